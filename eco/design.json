{
  "top": "navelwort_trc",
  "files": [
    "build/skip_loss/src/rtl/trc_pkg.sv",
    "build/skip_loss/src/rtl/trc_tracker_pkg.sv",
    "build/skip_loss/src/rtl/trc_sync.sv",
    "build/skip_loss/src/rtl/trc_reset_sync.sv",
    "build/skip_loss/src/rtl/trc_clock_gate.sv",
    "build/skip_loss/src/rtl/trc_sram_tag.sv",
    "build/skip_loss/src/rtl/trc_sram_fifo.sv",
    "build/skip_loss/src/rtl/trc_capture.sv",
    "build/skip_loss/src/rtl/trc_filter.sv",
    "build/skip_loss/src/rtl/trc_dict_table.sv",
    "build/skip_loss/src/rtl/trc_dict.sv",
    "build/skip_loss/src/rtl/trc_tracker_slot.sv",
    "build/skip_loss/src/rtl/trc_tracker_queue.sv",
    "build/skip_loss/src/rtl/trc_tracker_record_queue.sv",
    "build/skip_loss/src/rtl/trc_tracker_entries.sv",
    "build/skip_loss/src/rtl/trc_tracker_bank.sv",
    "build/skip_loss/src/rtl/trc_tracker.sv",
    "build/skip_loss/src/rtl/trc_packer_queue.sv",
    "build/skip_loss/src/rtl/trc_packer.sv",
    "build/skip_loss/src/rtl/trc_trace_fifo.sv",
    "build/skip_loss/src/rtl/trc_apb_regs.sv",
    "build/skip_loss/src/rtl/navelwort_trc.sv"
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
      "build/skip_loss/src/tb/trc_tb_if.sv",
      "build/skip_loss/src/tb/trc_tb_pkg.sv",
      "build/skip_loss/src/tb/trc_tb_tracker_pkg.sv",
      "build/skip_loss/src/tb/trc_tb_checker_pkg.sv",
      "build/skip_loss/src/tb/trc_tb_workload_pkg.sv",
      "build/skip_loss/src/tb/trc_tb_bench_pkg.sv",
      "build/skip_loss/src/tb/navelwort_trc_tb.sv"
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
