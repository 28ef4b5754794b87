{
  "top": "caledonia_seg",
  "files": [
    "build/eco/src/rtl/cseg_pkg.sv",
    "build/eco/src/rtl/caledonia_seg.sv",
    "build/eco/src/rtl/cseg_clock_gate.sv",
    "build/eco/src/rtl/cseg_config_memory.sv",
    "build/eco/src/rtl/cseg_context_table.sv",
    "build/eco/src/rtl/cseg_control.sv",
    "build/eco/src/rtl/cseg_datapath.sv",
    "build/eco/src/rtl/cseg_gather_walker.sv",
    "build/eco/src/rtl/cseg_header_builder.sv",
    "build/eco/src/rtl/cseg_icrc.sv",
    "build/eco/src/rtl/cseg_intake.sv",
    "build/eco/src/rtl/cseg_mbist.sv",
    "build/eco/src/rtl/cseg_output.sv",
    "build/eco/src/rtl/cseg_ram_256x128.sv",
    "build/eco/src/rtl/cseg_ram_64x256.sv",
    "build/eco/src/rtl/cseg_realigner.sv",
    "build/eco/src/rtl/cseg_reg_port.sv",
    "build/eco/src/rtl/cseg_regfile_128x64.sv",
    "build/eco/src/rtl/cseg_request_queue.sv",
    "build/eco/src/rtl/cseg_reset_sync.sv",
    "build/eco/src/rtl/cseg_segmenter.sv",
    "build/eco/src/rtl/cseg_staging.sv",
    "build/eco/src/rtl/cseg_sync.sv",
    "build/eco/src/rtl/cseg_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "caledonia_seg_tb",
    "files": [
      "build/eco/src/tb/models/fakeram7_64x256.sv",
      "build/eco/src/tb/models/fakeram_256x128.sv",
      "build/eco/src/tb/models/fakeregfile_128x64.sv",
      "build/eco/src/tb/caledonia_seg_tb_pkg.sv",
      "build/eco/src/tb/caledonia_seg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=gather",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=regport",
      "+test=bist",
      "+test=bist_fault +memory_stuck_bit=u_stage_b0_hi,u_stage_b1_hi,u_qpc_ram,u_rq_ram0,u_rq_ram2",
      "+test=bist_fault +memory_stuck_zero=u_stage_b0_lo,u_stage_b1_lo,u_av_ram,u_sge_ram,u_rq_ram1",
      "+test=tck_stopped"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/caledonia_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packet_cycles",
    "claimed": 66.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
