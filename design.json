{
  "top": "navelwort_trc",
  "files": [
    "rtl/trc_pkg.sv",
    "rtl/trc_tracker_pkg.sv",
    "rtl/trc_sync.sv",
    "rtl/trc_reset_sync.sv",
    "rtl/trc_clock_gate.sv",
    "rtl/trc_sram_tag.sv",
    "rtl/trc_sram_fifo.sv",
    "rtl/trc_capture.sv",
    "rtl/trc_filter.sv",
    "rtl/trc_dict_table.sv",
    "rtl/trc_dict.sv",
    "rtl/trc_tracker_slot.sv",
    "rtl/trc_tracker_queue.sv",
    "rtl/trc_tracker_record_queue.sv",
    "rtl/trc_tracker_entries.sv",
    "rtl/trc_tracker_bank.sv",
    "rtl/trc_tracker.sv",
    "rtl/trc_packer_queue.sv",
    "rtl/trc_packer.sv",
    "rtl/trc_trace_fifo.sv",
    "rtl/trc_apb_regs.sv",
    "rtl/navelwort_trc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "trace_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_pclk",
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
      "port": "trace_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "navelwort_trc_tb",
    "files": [
      "tb/trc_tb_if.sv",
      "tb/trc_tb_pkg.sv",
      "tb/trc_tb_tracker_pkg.sv",
      "tb/trc_tb_checker_pkg.sv",
      "tb/trc_tb_workload_pkg.sv",
      "tb/trc_tb_bench_pkg.sv",
      "tb/navelwort_trc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ready_random",
      "+test=overflow",
      "+test=byte_accounting",
      "+test=queue_drop",
      "+test=collision",
      "+test=long_latency",
      "+test=core_reset",
      "+test=trace_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=dictionary"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_trace_drain_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
