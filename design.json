{
  "top": "caledonia_seg",
  "files": [
    "rtl/cseg_pkg.sv",
    "rtl/caledonia_seg.sv",
    "rtl/cseg_clock_gate.sv",
    "rtl/cseg_config_memory.sv",
    "rtl/cseg_context_table.sv",
    "rtl/cseg_control.sv",
    "rtl/cseg_datapath.sv",
    "rtl/cseg_gather_walker.sv",
    "rtl/cseg_header_builder.sv",
    "rtl/cseg_icrc.sv",
    "rtl/cseg_intake.sv",
    "rtl/cseg_mbist.sv",
    "rtl/cseg_output.sv",
    "rtl/cseg_ram_256x128.sv",
    "rtl/cseg_ram_64x256.sv",
    "rtl/cseg_realigner.sv",
    "rtl/cseg_reg_port.sv",
    "rtl/cseg_regfile_128x64.sv",
    "rtl/cseg_request_queue.sv",
    "rtl/cseg_reset_sync.sv",
    "rtl/cseg_segmenter.sv",
    "rtl/cseg_staging.sv",
    "rtl/cseg_sync.sv",
    "rtl/cseg_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/caledonia_seg_tb_pkg.sv",
      "tb/caledonia_seg_tb.sv"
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
  "model": "model/caledonia_model.py",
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
