{
  "top": "tcb",
  "files": [
    "rtl/tcb_pkg.sv",
    "rtl/tcb_clock_gate.sv",
    "rtl/tcb_sync.sv",
    "rtl/tcb_reset_sync.sv",
    "rtl/tcb_port_reset_sync.sv",
    "rtl/tcb_sram_256x128.sv",
    "rtl/tcb_sram_128x64.sv",
    "rtl/tcb_swizzle.sv",
    "rtl/tcb_bank_queue.sv",
    "rtl/tcb_bank_arbiter.sv",
    "rtl/tcb_bank.sv",
    "rtl/tcb_alloc_first.sv",
    "rtl/tcb_alloc_chunks.sv",
    "rtl/tcb_alloc.sv",
    "rtl/tcb_wave.sv",
    "rtl/tcb_desc.sv",
    "rtl/tcb_east_table.sv",
    "rtl/tcb_base.sv",
    "rtl/tcb_reg_port.sv",
    "rtl/tcb_reg_file.sv",
    "rtl/tcb_control.sv",
    "rtl/tcb_hull_path.sv",
    "rtl/tcb_request_path.sv",
    "rtl/tcb_return_path.sv",
    "rtl/tcb_pc_store.sv",
    "rtl/tcb.sv"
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
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "tcb_tb",
    "files": [
      "tb/tcb_tb_pkg.sv",
      "tb/tcb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/waves.case",
      "tests/cases/patches.case",
      "tests/cases/swizzle.case",
      "tests/cases/burst.case",
      "tests/cases/slots.case",
      "tests/cases/registers.case",
      "tests/cases/random_1.case",
      "tests/cases/random_2.case",
      "tests/cases/random_3.case"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=core_reset,core_reset_entry",
      "+test=reg_reset,register_across_core_reset",
      "+test=waves",
      "+test=patches",
      "+test=swizzle",
      "+test=burst",
      "+test=slots",
      "+test=registers",
      "+test=wave_full,retire_before_held_launch",
      "+test=close_order"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tcb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "tcb_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tcb/config.mk",
    "sdc": [
      "constraints/tcb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
