{
  "top": "tpe_top",
  "files": [
    "rtl/tpe_pkg.sv",
    "rtl/tpe_sync.sv",
    "rtl/tpe_clock_gate.sv",
    "rtl/tpe_sram_256x64.sv",
    "rtl/tpe_sram_256x32.sv",
    "rtl/tpe_find_first.sv",
    "rtl/tpe_allocator.sv",
    "rtl/tpe_slice_bist.sv",
    "rtl/tpe_lookup.sv",
    "rtl/tpe_directory.sv",
    "rtl/tpe_scoreboard.sv",
    "rtl/tpe_slice_fill.sv",
    "rtl/tpe_slice_response.sv",
    "rtl/tpe_slice.sv",
    "rtl/tpe_reset_mux.sv",
    "rtl/tpe_reset_sync.sv",
    "rtl/tpe_skid_buffer.sv",
    "rtl/tpe_ingress.sv",
    "rtl/tpe_hash.sv",
    "rtl/tpe_station.sv",
    "rtl/tpe_response_merge.sv",
    "rtl/tpe_egress.sv",
    "rtl/tpe_async_fifo.sv",
    "rtl/tpe_held_crossing.sv",
    "rtl/tpe_fill_master.sv",
    "rtl/tpe_free_counts.sv",
    "rtl/tpe_tap.sv",
    "rtl/tpe_bist_control.sv",
    "rtl/tpe_top.sv"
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
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "tb/tpe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=hit_throughput",
      "+test=hit_latency",
      "+test=resets",
      "+test=same_extent",
      "+test=config",
      "+test=scoreboard_full",
      "+test=pool_empty",
      "+test=fill_errors",
      "+test=bist"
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
      "constraints/tpe_top.sdc"
    ]
  }
}
