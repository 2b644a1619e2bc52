{
  "top": "orb_top",
  "files": [
    "rtl/orb_pkg.sv",
    "rtl/orb_backend_pkg.sv",
    "rtl/orb_icg.sv",
    "rtl/orb_sync.sv",
    "rtl/orb_rst_sync.sv",
    "rtl/orb_sram_256x128.sv",
    "rtl/orb_sram_2048x39.sv",
    "rtl/orb_sram_256x64.sv",
    "rtl/orb_sram_64x256.sv",
    "rtl/orb_bank_reg.sv",
    "rtl/orb_reg_fifo.sv",
    "rtl/orb_linebuf.sv",
    "rtl/orb_lane.sv",
    "rtl/orb_harris.sv",
    "rtl/orb_nms.sv",
    "rtl/orb_resample.sv",
    "rtl/orb_pass_ctrl.sv",
    "rtl/orb_frontend.sv",
    "rtl/orb_cand_fifo.sv",
    "rtl/orb_quota_div.sv",
    "rtl/orb_cand_wr.sv",
    "rtl/orb_list_ctrl.sv",
    "rtl/orb_distrib.sv",
    "rtl/orb_lists.sv",
    "rtl/orb_tile_fetch.sv",
    "rtl/orb_orient.sv",
    "rtl/orb_gauss.sv",
    "rtl/orb_patch.sv",
    "rtl/orb_brief.sv",
    "rtl/orb_kp_out.sv",
    "rtl/orb_backend.sv",
    "rtl/orb_read_buffer.sv",
    "rtl/orb_axi_rd.sv",
    "rtl/orb_axi_wr.sv",
    "rtl/orb_lvl_reader.sv",
    "rtl/orb_ring_port.sv",
    "rtl/orb_seq.sv",
    "rtl/orb_ring_node.sv",
    "rtl/orb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "orb_tb",
    "files": [
      "tb/orb_tb_axi_mem.sv",
      "tb/orb_tb_ring_master.sv",
      "tb/orb_tb_axis_sink.sv",
      "tb/orb_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=overflow",
      "+test=slow_writes",
      "+test=limits_wide",
      "+test=limits_small",
      "+test=budgets",
      "+test=descriptors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/orb_model/__init__.py",
  "macros": ["fakeram_256x128", "fakeram7_2048x39", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/orb_func.sdc"]},
  "goal": {"figure": "throughput_gpix_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
