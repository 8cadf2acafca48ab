{
  "top": "whakatane_ldl",
  "files": [
    "rtl/fp32_fma.sv",
    "rtl/fp32_recip.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sync_clocked.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/pivot_unit.sv",
    "rtl/update_lane.sv",
    "rtl/operand_xbar.sv",
    "rtl/factor_seq.sv",
    "rtl/assembly.sv",
    "rtl/solve_seq.sv",
    "rtl/solver_core.sv",
    "rtl/stream_rx.sv",
    "rtl/config_store.sv",
    "rtl/stream_tx.sv",
    "rtl/whakatane_ldl.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.14, "target_ns": 7.14},
    {"port": "fabric_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "whakatane_ldl_tb",
    "files": ["tb/whakatane_ldl_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=pivots",
      "+test=malformed",
      "+test=limits",
      "+test=packet_during_step",
      "+test=reset_core +seed=1",
      "+test=reset_fabric +seed=2",
      "+test=reset_both +seed=3",
      "+test=corners",
      "+test=uncoupled",
      "+test=scan_mode +seed=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ldl.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "step_cycle_margin", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
