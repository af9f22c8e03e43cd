{
  "top": "brubru",
  "files": [
    "rtl/brubru_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/smp_fifo.sv",
    "rtl/pulse_detector.sv",
    "rtl/sample_broadcast.sv",
    "rtl/carrier_nco.sv",
    "rtl/code_nco.sv",
    "rtl/gold_code.sv",
    "rtl/correlator.sv",
    "rtl/lane.sv",
    "rtl/dump_arbiter.sv",
    "rtl/loop_engine.sv",
    "rtl/schedule_sequencer.sv",
    "rtl/meas_fifo.sv",
    "rtl/meas_output.sv",
    "rtl/ring_port.sv",
    "rtl/reg_file.sv",
    "rtl/timebase.sv",
    "rtl/mem_bist.sv",
    "rtl/brubru_core.sv",
    "rtl/brubru.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "smp_clk", "period_ns": 24.437, "target_ns": 24.437},
    {"port": "ring_clk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "smp_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "brubru_tb",
    "files": ["model/brubru_model.sv", "tb/brubru_stimulus.sv", "tb/brubru_scoreboard.sv", "tb/brubru_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=track",
      "+test=idle",
      "+test=ring",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_smp",
      "+test=reset_ring",
      "+test=reset_all",
      "+test=errors",
      "+test=park",
      "+test=jitter"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/brubru_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/mode_func.sdc"]},
  "goal": {"figure": "loop_dumps_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "Cellular automata pseudorandom sequence generation",
    "Cost Optimized Design Technique for Pseudo-Random Numbers in Cellular Automata"
  ]}
}
