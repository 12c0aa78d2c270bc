{
  "top": "hailstone_ct",
  "files": [
    "build/eco/source/rtl/hailstone_clock_gate.sv",
    "build/eco/source/rtl/hailstone_reset_sync.sv",
    "build/eco/source/rtl/hailstone_sync.sv",
    "build/eco/source/rtl/hailstone_bank_sram.sv",
    "build/eco/source/rtl/hailstone_admission.sv",
    "build/eco/source/rtl/hailstone_bank.sv",
    "build/eco/source/rtl/hailstone_bank_arbiter.sv",
    "build/eco/source/rtl/hailstone_bank_drain_queue.sv",
    "build/eco/source/rtl/hailstone_bank_input_queue.sv",
    "build/eco/source/rtl/hailstone_bank_pipeline.sv",
    "build/eco/source/rtl/hailstone_bank_signature_table.sv",
    "build/eco/source/rtl/hailstone_bank_victim_buffer.sv",
    "build/eco/source/rtl/hailstone_ct.sv",
    "build/eco/source/rtl/hailstone_drain_buffer.sv",
    "build/eco/source/rtl/hailstone_event_counter.sv",
    "build/eco/source/rtl/hailstone_intake.sv",
    "build/eco/source/rtl/hailstone_l1_stage.sv",
    "build/eco/source/rtl/hailstone_latency_check.sv",
    "build/eco/source/rtl/hailstone_merge.sv",
    "build/eco/source/rtl/hailstone_reg_block.sv",
    "build/eco/source/rtl/hailstone_reg_front.sv",
    "build/eco/source/rtl/hailstone_spine.sv",
    "build/eco/source/rtl/hailstone_stamp.sv",
    "build/eco/source/rtl/hailstone_steer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hailstone_tb",
    "files": [
      "build/eco/source/tb/hailstone_ref.sv",
      "build/eco/source/tb/hailstone_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=multipass",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=l1_stall",
      "+test=overflow",
      "+test=victim",
      "+test=same_way",
      "+test=broadcast,flush",
      "+test=registers",
      "+test=random",
      "+test=divergent"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hailstone_ref.sv",
  "macros": [
    "fakeregfile_64x64",
    "hailstone_bank"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
