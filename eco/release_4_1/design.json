{
  "top": "naivasha_ici",
  "files": [
    "build/eco_4_1/rtl/ici_sync.v",
    "build/eco_4_1/rtl/ici_reset_sync.v",
    "build/eco_4_1/rtl/ici_clock_gate.v",
    "build/eco_4_1/rtl/ici_sram_2048x64.v",
    "build/eco_4_1/rtl/ici_input_writer.v",
    "build/eco_4_1/rtl/ici_ring.v",
    "build/eco_4_1/rtl/ici_pass_sequencer.v",
    "build/eco_4_1/rtl/ici_leakage_regen.v",
    "build/eco_4_1/rtl/ici_cancel_equalize.v",
    "build/eco_4_1/rtl/ici_slicer.v",
    "build/eco_4_1/rtl/ici_output_stage.v",
    "build/eco_4_1/rtl/ici_regfile.v",
    "build/eco_4_1/rtl/ici_ahb_bridge.v",
    "build/eco_4_1/rtl/ici_mbist.v",
    "build/eco_4_1/rtl/naivasha_ici.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.75, "target_ns": 8.75},
    {"port": "hclk", "period_ns": 20.8333, "target_ns": 20.8333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "naivasha_ici_tb",
    "files": ["build/eco_4_1/tb/naivasha_ici_mbist_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke+mbist_idle +mbist_check +mbist_complete=4 +period_ns=8.75",
      "+test=workload +period_ns=8.75",
      "+test=partial +period_ns=8.75",
      "+test=idle +period_ns=8.75",
      "+test=mbist +mbist_check +mbist_complete=1 +period_ns=8.75",
      "+test=backpressure+framing +period_ns=8.75",
      "+test=latency8k+ring_full+paced_source +period_ns=8.75",
      "+test=registers +mbist_check +mbist_complete=1 +period_ns=8.75",
      "+test=compute_reset+fabric_reset +mbist_check +mbist_complete=1 +period_ns=8.75",
      "+test=mbist_faults +mbist_check +mbist_fault=ring0:sa0,ring1:sa1,ring2:cf,ring3:bridge,ring4:sa0,dec:sa1 +period_ns=8.75",
      "+test=mbist_faults +mbist_check +mbist_complete=1 +mbist_restart +mbist_fault=ring0:cf,ring1:bridge,ring2:sa0,ring3:sa1,ring4:bridge,dec:cf +period_ns=8.75",
      "+test=smoke +verilator+rand+reset+2 +verilator+seed+7 +period_ns=8.75"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/naivasha_model.py",
  "macros": ["RM_IHPSG13_1P_2048x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config_114.mk", "sdc": ["constraints/naivasha_ici_114.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
