{
  "top": "methone_rre",
  "files": [
    "rtl/rre_pkg.sv",
    "rtl/methone_rre.sv",
    "rtl/collapse_merge.sv",
    "rtl/age_matrix.sv",
    "rtl/clock_gate.sv",
    "rtl/droop_temp_sensor.sv",
    "rtl/ordering_unit.sv",
    "rtl/output_stage.sv",
    "rtl/release_merge.sv",
    "rtl/merge_queue.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/request_ingress.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_bridge.sv",
    "rtl/response_merge.sv",
    "rtl/ring_node.sv",
    "rtl/ring_core_regs.sv",
    "rtl/rre_slice.sv",
    "rtl/slice_input_queues.sv",
    "rtl/slice_fifo.sv",
    "rtl/slice_gated_register.sv",
    "rtl/slice_lookup.sv",
    "rtl/slice_compare.sv",
    "rtl/slice_decide.sv",
    "rtl/slice_output_queues.sv",
    "rtl/slice_collapse_queue.sv",
    "rtl/slice_pw_table.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sensor_if.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "methone_rre_tb",
    "files": ["tb/sensor_stim_pkg.sv", "tb/rre_ref_model.sv", "tb/methone_rre_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=droop",
      "+test=ordering,replica_order",
      "+test=full_table",
      "+test=collapse_release",
      "+test=ack_errors",
      "+test=resets,epoch_ring_after_core",
      "+test=ring_registers,register_writes",
      "+test=unknown_opcodes",
      "+test=random +seed=1",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rre_ref_model.sv",
  "macros": ["rre_slice", "fakeram_256x64", "fakeram_256x128", "droop_temp_sensor"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/methone_rre.sdc"]},
  "goal": {"figure": "bench_lookups_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
