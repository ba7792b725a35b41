{
  "top": "compute_tile",
  "files": [
    "rtl/engine_pkg.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/compute_tile.sv",
    "rtl/tile_depthwise_unit.sv",
    "rtl/tile_exchange.sv",
    "rtl/tile_feed_receiver.sv",
    "rtl/tile_line_buffers.sv",
    "rtl/tile_pointwise_array.sv",
    "rtl/tile_requantizer.sv",
    "rtl/tile_result_sender.sv",
    "rtl/tile_slot_control.sv",
    "rtl/tile_weight_memories.sv",
    "rtl/tile_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "shuffle_engine_tb",
    "files": [
      "rtl/clock_gate.sv",
      "rtl/reset_sync.sv",
      "rtl/stream_unit.sv",
      "rtl/stream_admit.sv",
      "rtl/stream_bypass.sv",
      "rtl/stream_feed.sv",
      "rtl/stream_input.sv",
      "rtl/stream_output.sv",
      "rtl/axil_regfile.sv",
      "rtl/clock_divider.sv",
      "rtl/domain_bridge.sv",
      "rtl/exchange_hub.sv",
      "rtl/link_station.sv",
      "rtl/reset_control.sv",
      "rtl/reset_station.sv",
      "rtl/skid_station.sv",
      "rtl/shuffle_engine.sv",
      "tb/shuffle_ref_pkg.sv",
      "tb/port_checker.sv",
      "tb/shuffle_engine_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=shuffle",
      "+test=idle_end",
      "+test=widths",
      "+test=stalls",
      "+test=load_order",
      "+test=edge_flags",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets",
      "+test=registers",
      "+test=vectors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/shuffle_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/compute_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
