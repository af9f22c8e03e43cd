{
  "top": "brubru",
  "files": [
    "build/compact/src/rtl/brubru_pkg.sv",
    "build/compact/src/rtl/clock_gate.sv",
    "build/compact/src/rtl/sram_bypass.sv",
    "build/compact/src/rtl/clock_mux.sv",
    "build/compact/src/rtl/sync_cell.sv",
    "build/compact/src/rtl/reset_sync.sv",
    "build/compact/src/rtl/sram_1p_256x32.sv",
    "build/compact/src/rtl/sram_1p_256x64.sv",
    "build/compact/src/rtl/sram_2p_256x32.sv",
    "build/compact/src/rtl/smp_fifo.sv",
    "build/compact/src/rtl/pulse_detector.sv",
    "build/compact/src/rtl/sample_broadcast.sv",
    "build/compact/src/rtl/carrier_nco.sv",
    "build/compact/src/rtl/code_nco.sv",
    "build/compact/src/rtl/gold_code.sv",
    "build/compact/src/rtl/correlator.sv",
    "build/compact/src/rtl/lane.sv",
    "build/compact/src/rtl/dump_arbiter.sv",
    "build/compact/src/rtl/loop_engine.sv",
    "build/compact/src/rtl/schedule_sequencer.sv",
    "build/compact/src/rtl/meas_fifo.sv",
    "build/compact/src/rtl/meas_output.sv",
    "build/compact/src/rtl/ring_port.sv",
    "build/compact/src/rtl/reg_file.sv",
    "build/compact/src/rtl/timebase.sv",
    "build/compact/src/rtl/mem_bist.sv",
    "build/compact/src/rtl/brubru_core.sv",
    "build/compact/src/rtl/brubru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "smp_clk",
      "period_ns": 24.437,
      "target_ns": 24.437
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brubru_tb",
    "files": [
      "build/compact/src/model/brubru_model.sv",
      "build/compact/src/tb/brubru_stimulus.sv",
      "build/compact/src/tb/brubru_scoreboard.sv",
      "build/compact/src/tb/brubru_tb.sv"
    ],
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
  "model": "build/compact/src/model/brubru_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mode_func.sdc"
    ]
  },
  "goal": {
    "figure": "loop_dumps_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Cellular automata pseudorandom sequence generation",
      "Cost Optimized Design Technique for Pseudo-Random Numbers in Cellular Automata"
    ]
  }
}
