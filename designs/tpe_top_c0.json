{
  "top": "tpe_top",
  "files": [
    "build/tpe_top_c0/src/rtl/tpe_pkg.sv",
    "build/tpe_top_c0/src/rtl/tpe_sync.sv",
    "build/tpe_top_c0/src/rtl/tpe_clock_gate.sv",
    "build/tpe_top_c0/src/rtl/tpe_sram_256x64.sv",
    "build/tpe_top_c0/src/rtl/tpe_sram_256x32.sv",
    "build/tpe_top_c0/src/rtl/tpe_find_first.sv",
    "build/tpe_top_c0/src/rtl/tpe_allocator.sv",
    "build/tpe_top_c0/src/rtl/tpe_slice_bist.sv",
    "build/tpe_top_c0/src/rtl/tpe_lookup.sv",
    "build/tpe_top_c0/src/rtl/tpe_directory.sv",
    "build/tpe_top_c0/src/rtl/tpe_scoreboard.sv",
    "build/tpe_top_c0/src/rtl/tpe_slice_fill.sv",
    "build/tpe_top_c0/src/rtl/tpe_slice_response.sv",
    "build/tpe_top_c0/src/rtl/tpe_slice.sv",
    "build/tpe_top_c0/src/rtl/tpe_reset_mux.sv",
    "build/tpe_top_c0/src/rtl/tpe_reset_sync.sv",
    "build/tpe_top_c0/src/rtl/tpe_skid_buffer.sv",
    "build/tpe_top_c0/src/rtl/tpe_ingress.sv",
    "build/tpe_top_c0/src/rtl/tpe_hash.sv",
    "build/tpe_top_c0/src/rtl/tpe_station.sv",
    "build/tpe_top_c0/src/rtl/tpe_response_merge.sv",
    "build/tpe_top_c0/src/rtl/tpe_egress.sv",
    "build/tpe_top_c0/src/rtl/tpe_async_fifo.sv",
    "build/tpe_top_c0/src/rtl/tpe_held_crossing.sv",
    "build/tpe_top_c0/src/rtl/tpe_fill_master.sv",
    "build/tpe_top_c0/src/rtl/tpe_free_counts.sv",
    "build/tpe_top_c0/src/rtl/tpe_tap.sv",
    "build/tpe_top_c0/src/rtl/tpe_bist_control.sv",
    "build/tpe_top_c0/src/rtl/tpe_top.sv"
  ],
  "inc": [],
  "spec": "doc/plan.rst",
  "model": "model/tpe_model.py",
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Investigation on disturbance characteristics and test algorithm of SONOS embedded flash memory, sections 3.3 and 4"
    ]
  },
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.666,
      "target_ns": 1.666
    },
    {
      "port": "tck",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpe_tb",
    "files": [
      "build/tpe_top_c0/src/tb/tpe_tb.sv"
    ],
    "inc": [
      "build/tpe_top_c0/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=1.000",
      "+test=idle+status_both_resets +period_ns=1.000",
      "+test=quarter +period_ns=1.000",
      "+test=hit_throughput +period_ns=1.000",
      "+test=hit_latency+alloc_rate +period_ns=1.000",
      "+test=resets+status_resets+status_no_threshold +period_ns=1.000",
      "+test=same_extent+install_hold +period_ns=1.000",
      "+test=config+status_records+status_wrap_bit84 +period_ns=1.000",
      "+test=scoreboard_full +period_ns=1.000",
      "+test=pool_empty +period_ns=1.000",
      "+test=fill_errors+status_recovery_zero +period_ns=1.000",
      "+test=bist +period_ns=1.000"
    ]
  },
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "tpe_slice"
  ],
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tpe_top_c0.sdc"
    ]
  }
}
