{
  "top": "rre_slice",
  "files": [
    "rtl/rre_pkg.sv",
    "rtl/rre_slice.sv",
    "rtl/slice_input_queues.sv",
    "rtl/slice_fifo.sv",
    "rtl/slice_gated_register.sv",
    "rtl/clock_gate.sv",
    "rtl/slice_lookup.sv",
    "rtl/slice_compare.sv",
    "rtl/slice_decide.sv",
    "rtl/slice_output_queues.sv",
    "rtl/slice_collapse_queue.sv",
    "rtl/slice_pw_table.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "methone_rre_tb",
    "instance": "dut.u_slice_0",
    "files": [
      "tb/sensor_stim_pkg.sv",
      "rtl/methone_rre.sv",
      "rtl/collapse_merge.sv",
      "rtl/age_matrix.sv",
      "models/droop_temp_sensor.sv",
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
      "rtl/sensor_if.sv",
      "tb/rre_ref_model.sv",
      "tb/methone_rre_tb.sv"
    ],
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
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rre_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
