{
  "top": "age_top",
  "files": [
    "rtl/age_pkg.sv",
    "rtl/age_clock_gate.sv",
    "rtl/age_sync.sv",
    "rtl/age_reset_sync.sv",
    "rtl/age_sram.sv",
    "rtl/age_slice_arbiter.sv",
    "rtl/age_slice_bank_arbiter.sv",
    "rtl/age_slice_bank_port.sv",
    "rtl/age_slice_drain_buffer.sv",
    "rtl/age_slice_drain_select.sv",
    "rtl/age_slice_pointers.sv",
    "rtl/age_slice_queue.sv",
    "rtl/age_slice_scoreboard.sv",
    "rtl/age_slice.sv",
    "rtl/age_ingress.sv",
    "rtl/age_spine_station.sv",
    "rtl/age_drain_relay.sv",
    "rtl/age_drain_station.sv",
    "rtl/age_chunk_tracker.sv",
    "rtl/age_dup_counter.sv",
    "rtl/age_config_sync.sv",
    "rtl/age_ahb_slave.sv",
    "rtl/age_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "age_tb",
    "files": ["tb/age_ref_model.sv", "tb/age_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=replay +seed=3",
      "+test=stall +seed=5",
      "+test=full_ring +seed=7",
      "+test=duplicate +seed=11",
      "+test=load +seed=13",
      "+test=core_reset +seed=17",
      "+test=fabric_reset +seed=19",
      "+test=handshake_reset +seed=23",
      "+test=ahb_errors +seed=29",
      "+test=chunk +seed=31",
      "+test=drain_backpressure +seed=41"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/age_ref_model.sv",
  "macros": ["age_slice", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/age_top/setup.tcl", "sdc": ["constraints/age_top.sdc"]},
  "goal": {"figure": "bench_sustained_flits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
