{
  "top": "naivasha_ici",
  "files": [
    "build/eco_1_2/rtl/ici_sync.v",
    "build/eco_1_2/rtl/ici_reset_sync.v",
    "build/eco_1_2/rtl/ici_clock_gate.v",
    "build/eco_1_2/rtl/ici_sram_2048x64.v",
    "build/eco_1_2/rtl/ici_input_writer.v",
    "build/eco_1_2/rtl/ici_ring.v",
    "build/eco_1_2/rtl/ici_pass_sequencer.v",
    "build/eco_1_2/rtl/ici_leakage_regen.v",
    "build/eco_1_2/rtl/ici_cancel_equalize.v",
    "build/eco_1_2/rtl/ici_slicer.v",
    "build/eco_1_2/rtl/ici_output_stage.v",
    "build/eco_1_2/rtl/ici_regfile.v",
    "build/eco_1_2/rtl/ici_ahb_bridge.v",
    "build/eco_1_2/rtl/naivasha_ici.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10.9375, "target_ns": 10.9375},
    {"port": "hclk", "period_ns": 20.8333, "target_ns": 20.8333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "naivasha_ici_tb",
    "files": ["build/eco_1_2/tb/naivasha_ici_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=latency8k",
      "+test=backpressure",
      "+test=framing",
      "+test=registers",
      "+test=compute_reset",
      "+test=fabric_reset",
      "+test=ring_full",
      "+test=smoke +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/naivasha_model.py",
  "macros": ["RM_IHPSG13_1P_2048x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/naivasha_ici.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
