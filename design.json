{
  "top": "grk_top",
  "files": [
    "rtl/grk_pkg.sv",
    "rtl/grk_clock_gate.sv",
    "rtl/grk_sync2.sv",
    "rtl/grk_reset_sync.sv",
    "rtl/grk_mbist_collar.sv",
    "rtl/grk_sram_port.sv",
    "rtl/grk_sram_1p_256x48.sv",
    "rtl/grk_sram_1p_256x16.sv",
    "rtl/grk_sram_1p_256x32.sv",
    "rtl/grk_sram_1p_64x64.sv",
    "rtl/grk_sram_2p_256x32.sv",
    "rtl/grk_ingest.sv",
    "rtl/grk_records.sv",
    "rtl/grk_pulse.sv",
    "rtl/grk_mac_norm.sv",
    "rtl/grk_mac_finish.sv",
    "rtl/grk_pivot_recip.sv",
    "rtl/grk_mac_lane.sv",
    "rtl/grk_mac_array.sv",
    "rtl/grk_weights.sv",
    "rtl/grk_seq.sv",
    "rtl/grk_mbist.sv",
    "rtl/grk_axi_regs.sv",
    "rtl/grk_tap.sv",
    "rtl/grk_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.14, "target_ns": 7.14},
    {"port": "axi_aclk", "period_ns": 14.28, "target_ns": 14.28},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_aresetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "grk_tb",
    "files": ["tb/grk_tb_pkg.sv", "tb/grk_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stress +seed=1",
      "+test=sparse",
      "+test=clamp",
      "+test=imbalance",
      "+test=history",
      "+test=mbist",
      "+test=mbist_fault",
      "+test=mbist_abort",
      "+test=resets",
      "+test=tap",
      "+test=axi"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/grk_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/grk_flow.sdc"]},
  "goal": {"figure": "bench_update_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
