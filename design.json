{
  "top": "pnce",
  "files": [
    "rtl/pnce_pkg.sv",
    "rtl/pnce_sync.sv",
    "rtl/pnce_reset_sync.sv",
    "rtl/pnce_clock_gate.sv",
    "rtl/pnce_sram_256x32.sv",
    "rtl/pnce_sram_256x48.sv",
    "rtl/pnce_sram_256x16.sv",
    "rtl/pnce_handshake.sv",
    "rtl/pnce_regs.sv",
    "rtl/pnce_intake.sv",
    "rtl/pnce_output.sv",
    "rtl/pnce_slicer.sv",
    "rtl/pnce_recip.sv",
    "rtl/pnce_multiplier.sv",
    "rtl/pnce_mac_lane.sv",
    "rtl/pnce_mac_array.sv",
    "rtl/pnce_solver.sv",
    "rtl/pnce_sequencer.sv",
    "rtl/pnce_bist_port.sv",
    "rtl/pnce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.272, "target_ns": 7.272},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pnce_tb",
    "files": ["tb/pnce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=qam +seed=2",
      "+test=acquire +seed=3",
      "+test=settings +seed=4",
      "+test=framing +seed=5",
      "+test=registers +seed=6",
      "+test=resets +seed=7",
      "+test=bist +seed=8",
      "+test=singular +seed=9",
      "+test=stall +seed=10",
      "+test=bist_release +seed=11",
      "+test=cases +cases=fade12,fade20,upper_ici +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pnce_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/pnce_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
