{
  "top": "tpe_slice",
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
    "rtl/tpe_slice.sv"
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
    }
  ],
  "reset": {
    "port": "rst_core",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "tpe_tb",
    "files": [
      "tb/models/INVx1_ASAP7_75t_R.sv",
      "tb/models/AOI22x1_ASAP7_75t_R.sv",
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
      "rtl/tpe_top.sv",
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
    ],
    "instance": "dut.u_slice0"
  },
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tpe_slice.sdc"
    ]
  }
}
