{
  "top": "hailstone_bank",
  "files": [
    "rtl/hailstone_clock_gate.sv",
    "rtl/hailstone_bank_sram.sv",
    "rtl/hailstone_bank.sv",
    "rtl/hailstone_bank_arbiter.sv",
    "rtl/hailstone_bank_drain_queue.sv",
    "rtl/hailstone_bank_input_queue.sv",
    "rtl/hailstone_bank_pipeline.sv",
    "rtl/hailstone_bank_signature_table.sv",
    "rtl/hailstone_bank_victim_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "hailstone_tb",
    "files": [
      "rtl/hailstone_reset_sync.sv",
      "rtl/hailstone_sync.sv",
      "rtl/hailstone_admission.sv",
      "rtl/hailstone_ct.sv",
      "rtl/hailstone_drain_buffer.sv",
      "rtl/hailstone_event_counter.sv",
      "rtl/hailstone_intake.sv",
      "rtl/hailstone_l1_stage.sv",
      "rtl/hailstone_latency_check.sv",
      "rtl/hailstone_merge.sv",
      "rtl/hailstone_reg_block.sv",
      "rtl/hailstone_reg_front.sv",
      "rtl/hailstone_spine.sv",
      "rtl/hailstone_stamp.sv",
      "rtl/hailstone_steer.sv",
      "tb/hailstone_ref.sv",
      "tb/hailstone_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_bank0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=multipass,interleaved",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=l1_stall,interleave_two_small",
      "+test=overflow,interleave_two_large",
      "+test=victim",
      "+test=same_way",
      "+test=broadcast,interleave_four_large",
      "+test=flush",
      "+test=registers",
      "+test=random,interleave_four_small"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hailstone_ref.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
