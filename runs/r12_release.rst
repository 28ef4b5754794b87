r12: release 1.0
================

``make release`` ran in a fresh clone of commit ``bf7882e`` with an empty build folder,
under ``taskset -c 0-7``, so on eight CPUs. It rebuilt the block from the RTL to GDS, built
the hand-off views, ran the project's own checks, ran the sign-off command with its release
bars and then the path and cell reports. It took 75 minutes and ended:

.. code-block:: text

   PASS  slack        120 of 120 items passed, 1353 s
   PASS  drc          3 of 3 items passed, 1632 s
   PASS  mutants      2 of 2 items passed, 1708 s
   PASS  ir           2 of 2 items passed, 1837 s
   PASS  faults       10 of 10 items passed, 196 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS caledonia_seg: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Two earlier attempts stopped before the sign-off command ran, and each left a fix:

* At ``e6b62d3`` the view check ran right after the GDS copy, before any other view
  existed, because the duplicate ``views`` line that was removed was the one carrying the
  check. Fixed in ``05e1838``.
* At ``05e1838`` with ``RECORD=1``, the command refused to record figures in a release
  run. The release target now refuses ``RECORD`` itself (``bf7882e``). No figure had moved,
  and the release run's ``record`` check compares with the committed ``signoff.csv``.

The routed DEF is byte for byte that of r10 and r11, and the GDS differs from r11's only in
the date stamps of its library and cell headers. Since r11 the constraints find the
BIST select flops and the ``tdo`` flop by their RTL names, the bench has a twelfth run,
the views are checked, and the own reports below were added; none of these moved the
layout.

The command's ``faults`` check planted its ten faults, the new one among them (the fail
flag of ``u_av_ram`` tied to 0, which the new ``bist_fault`` run must catch), and each was
caught. CI (``make check``, eight steps) passed at ``e6b62d3`` in a fresh clone with an
empty HOME in 14 minutes, beside the first release attempt, and again at ``1d272fb``,
the commit that records this run, in 7 minutes on an idle machine.

Constraints by RTL name
-----------------------

``mbist.sdc``, ``shift.sdc`` and ``test_access.sdc`` now find the ten BIST select flops and
the ``tdo`` flop by their RTL register names, where they named the cells with the
synthesis tool's suffixes. Before the commit, on r11's routed DEF with the flow's SPEF,
both versions were timed in openroad at SS and FF in ``mbist``, ``shift`` and ``tap``: the
slack of every endpoint (356,320 report lines), the summaries and the constraints written
back out were byte-identical. The ten select pins are the only pins with a case value in
``mbist``, and the bound from ``trst_n`` reaches only the ``tdo`` flop's reset pin
(+4,401.2 ps in ``shift`` and +19,401.2 ps in ``tap`` at SS). The router and synthesis read
the new files to the same constraints and the same netlist. With a register renamed in a
copy of the DEF, openroad and the router stop with an error, where the old names gave only
a warning. r12's ``mbist``, ``shift`` and ``tap`` figures equal r11's.

Views
-----

``make views`` built all sixteen views in the run, and the view check passed. The check
was seen to fail, naming the file, on a truncated Liberty file, one without groups, a
deleted pin order, a renamed netlist module and an emptied SPEF. The chain description
was seen to fail on a damaged chain list (two flops swapped, a domain changed, a lockup
removed) and on a damaged database (a stitch rewired, ``scan_out[7]`` cut, a TAP reset
tied off).

Slack by mode and corner
------------------------

The sign-off command times each mode at SS, TT and FF on its own extraction, with 5% OCV.
The table gives its worst setup and hold item of each mode and corner, where setup
includes output and recovery checks and hold includes output and removal checks.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - worst setup path
     - hold (ps)
     - worst hold path
   * - ``func``
     - SS
     - +3.0
     - ``scan_in[4]`` to ``u_tap.u_done_sync.stage[0]/SI``
     - +19.1
     - ``u_reg_port.read_data[216]/QN`` to ``u_control.u_config_memory.av_data_pin[216]/SI``
   * - ``func``
     - TT
     - +126.5
     - ``scan_in[4]`` to ``u_tap.u_done_sync.stage[0]/SI``
     - +15.6
     - ``u_datapath.u_staging.g_entry[0].g_half[0].data_q[48]/QN`` to ``u_datapath.u_staging.u_stage_b0_lo.read_data[51]/SI``
   * - ``func``
     - FF
     - +195.5
     - ``scan_in[4]`` to ``u_tap.u_done_sync.stage[0]/SI``
     - +9.6
     - ``u_control.u_context_table.g_store[2].fields[19]/QN`` to ``u_control.u_request_queue.buffer_data[0][189]/SI``
   * - ``shift``
     - SS
     - +4405.8
     - ``trst_n`` to ``u_tap.tdo/RESETN``
     - +19.1
     - ``u_reg_port.read_data[216]/QN`` to ``u_control.u_config_memory.av_data_pin[216]/SI``
   * - ``shift``
     - TT
     - +4562.0
     - ``trst_n`` to ``u_tap.tdo/RESETN``
     - +15.6
     - ``u_datapath.u_staging.g_entry[0].g_half[0].data_q[48]/QN`` to ``u_datapath.u_staging.u_stage_b0_lo.read_data[51]/SI``
   * - ``shift``
     - FF
     - +4653.4
     - ``trst_n`` to ``u_tap.tdo/RESETN``
     - +9.6
     - ``u_control.u_context_table.g_store[2].fields[19]/QN`` to ``u_control.u_request_queue.buffer_data[0][189]/SI``
   * - ``capture``
     - SS
     - +3.0
     - ``scan_in[4]`` to ``u_tap.u_done_sync.stage[0]/SI``
     - +19.1
     - ``u_reg_port.read_data[216]/QN`` to ``u_control.u_config_memory.av_data_pin[216]/SI``
   * - ``capture``
     - TT
     - +126.5
     - ``scan_in[4]`` to ``u_tap.u_done_sync.stage[0]/SI``
     - +15.6
     - ``u_datapath.u_staging.g_entry[0].g_half[0].data_q[48]/QN`` to ``u_datapath.u_staging.u_stage_b0_lo.read_data[51]/SI``
   * - ``capture``
     - FF
     - +195.5
     - ``scan_in[4]`` to ``u_tap.u_done_sync.stage[0]/SI``
     - +9.6
     - ``u_control.u_context_table.g_store[2].fields[19]/QN`` to ``u_control.u_request_queue.buffer_data[0][189]/SI``
   * - ``mbist``
     - SS
     - +3.0
     - ``scan_in[4]`` to ``u_tap.u_done_sync.stage[0]/SI``
     - +19.1
     - ``u_reg_port.read_data[216]/QN`` to ``u_control.u_config_memory.av_data_pin[216]/SI``
   * - ``mbist``
     - TT
     - +126.5
     - ``scan_in[4]`` to ``u_tap.u_done_sync.stage[0]/SI``
     - +15.6
     - ``u_datapath.u_staging.g_entry[0].g_half[0].data_q[48]/QN`` to ``u_datapath.u_staging.u_stage_b0_lo.read_data[51]/SI``
   * - ``mbist``
     - FF
     - +195.5
     - ``scan_in[4]`` to ``u_tap.u_done_sync.stage[0]/SI``
     - +9.6
     - ``u_control.u_context_table.g_store[2].fields[19]/QN`` to ``u_control.u_request_queue.buffer_data[0][189]/SI``
   * - ``tap``
     - SS
     - +3.0
     - ``scan_in[4]`` to ``u_tap.u_done_sync.stage[0]/SI``
     - +19.1
     - ``u_reg_port.read_data[216]/QN`` to ``u_control.u_config_memory.av_data_pin[216]/SI``
   * - ``tap``
     - TT
     - +126.5
     - ``scan_in[4]`` to ``u_tap.u_done_sync.stage[0]/SI``
     - +15.6
     - ``u_datapath.u_staging.g_entry[0].g_half[0].data_q[48]/QN`` to ``u_datapath.u_staging.u_stage_b0_lo.read_data[51]/SI``
   * - ``tap``
     - FF
     - +195.5
     - ``scan_in[4]`` to ``u_tap.u_done_sync.stage[0]/SI``
     - +9.6
     - ``u_control.u_context_table.g_store[2].fields[19]/QN`` to ``u_control.u_request_queue.buffer_data[0][189]/SI``

``capture``, ``mbist`` and ``tap`` run ``clk`` as ``func`` does, and their worst paths are
``func``'s. The worst setup path of those modes is a scan input, which outside shift
carries nothing and is timed at 470 ps against ``clk`` so that its flops stay timed.

Worst paths of ``func`` at SS by class, and of ``shift`` hold at FF:

.. list-table::
   :header-rows: 1

   * - class
     - setup (ps)
     - path
     - source
   * - register to register
     - +83.5
     - ``u_control.u_gather_walker.work_remaining[0]`` to ``saved_offset[3][31]``
     - ``make path-report``
   * - out of a macro (estimate)
     - +537.0
     - ``u_av_ram`` read data to ``u_control.u_config_memory.u_av_ram.read_data[94]``
     - ``make path-report``
   * - into a macro (estimate)
     - +131.0
     - ``u_mbist.bist_request[69]`` to ``u_av_ram`` write data
     - ``make path-report``
   * - input port
     - +28.4
     - ``req_valid`` to ``u_control.u_request_queue.stored_count[7]``
     - the command's ``clk`` group
   * - output port
     - +153.3
     - ``u_control.u_gather_walker.rdreq_len[5]`` to ``rdreq_len[5]``
     - the command's ``output_setup``
   * - scan input outside shift
     - +3.0
     - ``scan_in[4]`` to ``u_tap.u_done_sync.stage[0]/SI``
     - the command's ``setup``
   * - ``shift`` hold at FF
     - +9.6 (hold)
     - ``u_control.u_context_table.g_store[2].fields[19]`` to
       ``u_control.u_request_queue.buffer_data[0][189]/SI``
     - the command's ``hold``

The register and macro rows come from ``make path-report``, which times the final DEF on
the command's own SS parasitics with ``constraints/func.sdc``. Its register-to-register
hold (+19.1 ps) equals the command's ``hold/func/SS``, and its register setup equals the
command's report of the ``clk`` group. Port paths are left to the command, whose port
budgets replace the SDC's reference pin: on the same path ``scan_in[4]``, the SDC's own
budget reads 4.4 ps less. Paths into and out of the macros rest on their typical-only
models and are estimates.

Where the cells go
------------------

The outline was fixed at RTL freeze from the synthesized cells and macros, 8,679 and
11,432 um\ :sup:`2`, which fill 45.9% of the core. The routed block fills 53.3%.
``make count-cells`` puts every cell of the final layout in one class by its master, the
name that its flow stage gave it and the pins that its nets reach through buffers:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um\ :sup:`2`)
   * - logic as synthesized, with the clock gates and the 37 TAP flops
     - 32,270
     - 3,344.3
   * - logic resized or moved to another flavour by timing repair
     - 3,338
     - 321.6
   * - scan flops in place of the synthesized flops
     - 17,123
     - 6,241.7
   * - lockup latches
     - 9
     - 2.0
   * - port buffers
     - 1,517
     - 114.2
   * - scan-enable tree
     - 1,359
     - 107.4
   * - clock trees of clk, reg_clk and tck
     - 845
     - 175.7
   * - hold buffers on scan paths
     - 7,229
     - 552.8
   * - hold buffers on functional paths
     - 2,970
     - 243.3
   * - hold buffers on port paths
     - 2,802
     - 242.3
   * - setup, slew and load repair buffers
     - 4,566
     - 374.6
   * - gates of logic cones rebuilt by setup repair
     - 94
     - 10.6
   * - tie cells
     - 214
     - 9.4
   * - other
     - 0
     - 0.0
   * - **placed cells**
     - **74,336**
     - **11,739.8**
   * - well taps and end caps (not among the placed cells)
     - 1,797 and 3,926
     - 166.9

Of the 13,001 hold buffers, 7,229 sit between a flop's output and the next flop's scan
input. The hold buffers per scan segment (a scan input, lockup latch input or
``scan_out``) are:

.. list-table::
   :header-rows: 1

   * - hold buffers
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - scan segments
     - 10,729
     - 5,726
     - 592
     - 89
     - 8
     - 4

Hold buffers on scan paths
~~~~~~~~~~~~~~~~~~~~~~~~~~

We timed the routed block on the flow's extraction at FF in ``func``, where every scan
input's hold check is timed, and in ``shift`` (scripts in the build folder, not kept). A
scan segment has no logic: its delay is the launching flop's clock-to-QN, about 33 ps at
FF, and 0.2 ps of wire. Against it stand the SI hold time of SDFHx1 (6.5 to 7 ps for a
falling SI), the 8 ps hold uncertainty, the 5% derate on the clock branches that the two
flops do not share, and the skew between them.

The chains are stitched by placement and ignore the clock tree. Where both flops hang on
one leaf buffer (8,205 segments), pessimism removal returns nearly all of the derate, the
segment reads about 17.7 ps without a buffer, and one such segment has a buffer. Where a
segment passes from one clock gate's subtree to another (7,225 segments), the two clock
paths part a few levels below the root, about 7 ps of derate stays, and real skew adds 4 to
13 ps. These segments carry 6,798 of the buffers.

.. list-table:: Median scan segment by hold buffers, FF, ``func``, ps
   :header-rows: 1

   * - buffers
     - segments
     - clock-to-QN
     - skew after pessimism removal
     - SI hold
     - uncertainty
     - derate
     - slack without buffers
     - slack
   * - 0
     - 10,695
     - 34.7
     - 0.3
     - 6.6
     - 8.0
     - 2.0
     - 17.7
     - 17.7
   * - 1
     - 5,726
     - 33.0
     - 3.9
     - 6.9
     - 8.0
     - 9.1
     - 6.1
     - 18.6
   * - 2
     - 592
     - 32.5
     - 9.2
     - 6.9
     - 8.0
     - 13.0
     - -1.4
     - 22.2
   * - 3 to 5
     - 85
     - 31.8
     - 12.5
     - 7.0
     - 8.0
     - 13.8
     - -7.6
     - 29.1

.. list-table:: Worst scan hold paths with buffers, FF, ``func``, ps
   :header-rows: 1

   * - launch to capture
     - buffers
     - launch clock
     - capture clock
     - skew
     - buffer delay
     - slack
     - without buffers
   * - ``context_table.g_store[1].fields[120]`` to ``header_builder.rkey_q[11]``
     - 1
     - 157.6
     - 188.8
     - 18.8
     - 12.9
     - 12.0
     - -0.9
   * - ``header_builder.context_desc_q[39]`` to ``header_builder.psn_q[9]``
     - 1
     - 153.9
     - 181.3
     - 18.7
     - 15.9
     - 12.1
     - -3.8
   * - ``mbist.bist_request[62]`` to ``header_builder.flow_label_q[6]``
     - 3
     - 154.6
     - 186.1
     - 26.0
     - 39.3
     - 27.1
     - -12.2
   * - ``header_builder.g_header[3].data_q[53]`` to ``header_builder.remote_address_q[10]``
     - 4
     - 152.8
     - 190.8
     - 32.5
     - 49.8
     - 31.0
     - -18.8

A typical buffered segment loses 6.9 ps to the SI hold time, 8 ps to uncertainty, 9 ps to
derate and 4 ps to skew, and keeps about 6 ps, less than the 12 ps that the routed repair
keeps as margin, so one BUFx2 (12 to 13 ps at FF) goes in. Without their buffers, 5,657 of
the 6,403 buffered segments would still meet hold at FF on this layout, and 746 segments
(1,385 buffers) would fail, the worst by 18.8 ps. The clock tree stage placed 4,497 of the
scan buffers on placement parasitics, global routing 1,179, the shift stage 180 and the
routed repair 1,312. Most scan hold buffers therefore come from the flow's margins and
early estimates and from chains that cross clock-gate subtrees. Stitching each chain by
clock gate within its band, or stitching again after the clock tree, would remove most of
them. We have not tried it, since the outline and the RTL are frozen and the block closes.

The port-path hold buffers (2,802, about 3.7 on each ``pld_tdata`` bit) come from the
inputs' minimum delay of 0: it counts from the registers' mean clock arrival, while the
capture flop's clock arrives late by its own latency and gets no pessimism credit.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through all sixteen chains, final netlist
     - pass, 1,070 or 1,071 flops a chain, 2,206 cycles
   * - memory BIST started and read through the TAP, final netlist
     - pass, pass bits 1111111111
   * - four-state reset check, TCK stopped, final netlist
     - pass
   * - floorplan check on the routed layout
     - all items pass
   * - utilization at RTL freeze, SLVT share, chain balance
     - 45.9%, 0.5% of cells, 1,070 to 1,071 flops
   * - core-domain skew, routed SPEF
     - 35.9 ps at SS, 25.9 at TT, 23.6 at FF
   * - hand-off views and the chain description
     - 16 views; 16 chains, 17,123 flops, 9 lockup latches, 37 flops off the chains
   * - cells by class
     - the classes add up to the 74,336 placed cells

Not checked
-----------

* The hold analysis above uses the flow's extraction, on which the worst scan hold reads
  11.9 ps at FF where the command's reads 9.6.
* In ``shift`` the flow's timer disables the rising edge of every clock gate once
  ``scan_en`` is held at 1, so the flow's own shift reports time about a third of the
  scan inputs. The sign-off command times them all, and its ``shift`` figures above are
  the ones that count.
* Three lockup-latch-to-SI checks (``g_store[0].fields[198]``, ``[199]`` and ``[250]``)
  are timed in neither mode by the flow's timer.
* Capture is timed but not simulated.
