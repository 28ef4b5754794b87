#!/bin/sh
libraries=$(for library in "$@"; do printf "'%s', " "$library"; done | sed 's/, $//')
cat <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: 'caledonia_seg'
verilog_design2_top: 'caledonia_seg'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'reg_clk', 'tck']
control_rule: off
constants: {scan_en: 0}
hints: ['inputs/stages']
threads: 8
budget_wall_s: 1800
JOB
