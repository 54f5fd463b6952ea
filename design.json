{
  "top": "roughy_irc",
  "files": [
    "rtl/roughy_irc_pkg.sv",
    "rtl/scrambling_code_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/register_port.sv",
    "rtl/config_crossing.sv",
    "rtl/buffer_ram.sv",
    "rtl/sample_buffer.sv",
    "rtl/scrambling_code.sv",
    "rtl/channel_estimator.sv",
    "rtl/residual_window.sv",
    "rtl/covariance_lane.sv",
    "rtl/covariance_bank.sv",
    "rtl/reciprocal_sqrt.sv",
    "rtl/solver_ram.sv",
    "rtl/solver.sv",
    "rtl/equalizer_fir.sv",
    "rtl/roughy_irc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10.850, "target_ns": 10.850},
    {"port": "reg_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "roughy_irc_tb",
    "files": ["tb/register_agent.sv", "tb/roughy_irc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=resets",
      "+test=sweep +verilator+rand+reset+2",
      "+test=power_up +order=core +verilator+rand+reset+2",
      "+test=power_up +order=register +verilator+rand+reset+2",
      "+test=apply",
      "+test=drain",
      "+test=pivots",
      "+test=tpc",
      "+test=formats",
      "+test=saturations"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/roughy/stream.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/func.sdc", "constraints/shift.sdc", "constraints/capture.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
