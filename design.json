{
  "top": "camaqua_irr",
  "files": [
    "rtl/irr_reset_sync.sv",
    "rtl/irr_clock_gate.sv",
    "rtl/irr_sram_1024x8.sv",
    "rtl/irr_sram_512x32.sv",
    "rtl/irr_ingress.sv",
    "rtl/irr_window.sv",
    "rtl/irr_history.sv",
    "rtl/irr_band_scorer.sv",
    "rtl/irr_neighbor_scorer.sv",
    "rtl/irr_mirror_predictor.sv",
    "rtl/irr_branch_metric.sv",
    "rtl/irr_trellis.sv",
    "rtl/irr_survivor_store.sv",
    "rtl/irr_traceback.sv",
    "rtl/irr_egress.sv",
    "rtl/irr_registers.sv",
    "rtl/camaqua_irr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.0, "target_ns": 12.0},
    {"port": "ctrl_clk", "period_ns": 24.0, "target_ns": 24.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ctrl_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "camaqua_irr_tb",
    "files": ["tb/camaqua_irr_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors +case=gaps",
      "+test=vectors +case=framing",
      "+test=vectors +case=config",
      "+test=vectors +case=core_reset",
      "+test=vectors +case=held_start",
      "+test=stalls",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+23",
      "+test=reset_phases",
      "+test=axi",
      "+test=boundary"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/irr_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_8x1024_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
