{
  "top": "rc_lookup",
  "files": [
    "rtl/rc_lookup.v",
    "rtl/rc_lookup_flags.v",
    "rtl/rc_lookup_inflight.v",
    "rtl/rc_lookup_overlap.v",
    "rtl/rc_miss_queue.v",
    "rtl/rc_miss_table.v",
    "rtl/rc_plru_victim.v",
    "rtl/rc_scoreboard.v",
    "rtl/rc_scoreboard_entry.v",
    "rtl/rc_tag_ram.v",
    "rtl/rc_clock_gate.v",
    "model/macros/fakeram7_64x256.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mbalen_rc_tb",
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/100fs",
    "files": [
      "rtl/mbalen_rc.v",
      "rtl/rc_config.v",
      "rtl/rc_drain.v",
      "rtl/rc_drain_chain.v",
      "rtl/rc_fill_path.v",
      "rtl/rc_input_fifo.v",
      "rtl/rc_out_buffer.v",
      "rtl/rc_reset_sync.v",
      "rtl/rc_rotation.v",
      "rtl/rc_sync.v",
      "rtl/rc_slice.v",
      "rtl/rc_slice_band.v",
      "rtl/rc_slice_drain.v",
      "rtl/rc_slice_issue.v",
      "rtl/rc_slice_lane.v",
      "rtl/rc_slice_tile.v",
      "rtl/rc_band_ram.v",
      "rtl/rc_tile_ram.v",
      "model/macros/fakeram_256x128.v",
      "model/macros/fakeregfile_64x64.v",
      "tb/mbalen_rc_tb.sv"
    ],
    "instance": "dut.u_lookup",
    "plusargs": [
      "+test=workload",
      "+test=miss",
      "+test=order",
      "+test=backpressure",
      "+test=config",
      "+test=markers",
      "+test=core_reset",
      "+test=dec_reset",
      "+test=resets",
      "+test=drain",
      "+test=mixed",
      "+test=swath"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rc_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
