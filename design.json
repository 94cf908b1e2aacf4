{
  "top": "taconite_ddp",
  "files": [
    "rtl/taconite_pkg.sv",
    "rtl/boundary_tracker.sv",
    "rtl/capture_input.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/config_engine.sv",
    "rtl/connection_cam.sv",
    "rtl/context_store.sv",
    "rtl/crc32c_check.sv",
    "rtl/ddp_decoder.sv",
    "rtl/egress_fifo.sv",
    "rtl/frame_parser.sv",
    "rtl/ingress_fifo.sv",
    "rtl/marker_strip.sv",
    "rtl/payload_aligner.sv",
    "rtl/record_builder.sv",
    "rtl/record_output.sv",
    "rtl/regfile_128x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/region_lookup.sv",
    "rtl/reorder_manager.sv",
    "rtl/reorder_store.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/status_counters.sv",
    "rtl/sync_cell.sv",
    "rtl/taconite_ddp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.024,
      "target_ns": 1.024
    },
    {
      "port": "rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rec_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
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
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rec_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "taconite_ddp_tb",
    "files": [
      "tb/taconite_ddp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic-cut_beat-split_markers-header_table-untagged_splits",
      "+test=reorder-replay_ranges-replay_entries-freed_entry-replay_drop",
      "+test=reorder_rate-short_runs-swap_line_rate-swap_drain-swap_pace-swap_catch_up-swap_settle-swap_beside-close_train-close_behind-close_short_fpdus-close_short_wait-close_short_commit-swap_neighbour-swap_short-swap_short_aligned-replay_joins-extend_stamps-back_to_back-split_lengths-last_lane_lengths",
      "+test=markers_crc-headers +stall=30 +seed=2",
      "+test=config-shared_rows-frame_ends-config_rate-config_data_rate-config_pairs-register_pairs-register_data",
      "+test=aging-aging_hunt-aging_merge-aging_holds-hunt_unheld-hunt_no_block-hunt_leading-hunt_fill",
      "+test=backpressure",
      "+test=flood",
      "+test=resets +seed=1",
      "+test=reset_phases +seed=1",
      "+test=replays-marker_cuts-marker_edges-hunt_starts-header_lru-block_picks-bounds-layouts-late_faults-long_frame-late_fault_markers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/taconite_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
