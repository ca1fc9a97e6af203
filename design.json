{
  "top": "abelia_gdc",
  "files": [
    "rtl/abelia_pkg.sv",
    "rtl/pixel_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/buffer_handshake.sv",
    "rtl/clock_reset.sv",
    "rtl/command_fetcher.sv",
    "rtl/commit_crossing.sv",
    "rtl/compositor.sv",
    "rtl/compositor_blend.sv",
    "rtl/compositor_layer.sv",
    "rtl/compositor_yuv.sv",
    "rtl/display_controller.sv",
    "rtl/display_timing.sv",
    "rtl/event_crossing.sv",
    "rtl/fetch_unit.sv",
    "rtl/landing_fifo.sv",
    "rtl/layer_fetcher.sv",
    "rtl/line_address.sv",
    "rtl/line_sequencer.sv",
    "rtl/memory_port.sv",
    "rtl/panel_output.sv",
    "rtl/pixel_blend.sv",
    "rtl/pixel_command.sv",
    "rtl/stream_buffer.sv",
    "rtl/pixel_datapath.sv",
    "rtl/pixel_divider.sv",
    "rtl/pixel_fifo.sv",
    "rtl/pixel_line.sv",
    "rtl/pixel_multiplier.sv",
    "rtl/pixel_packer.sv",
    "rtl/pixel_planner.sv",
    "rtl/pixel_polygon.sv",
    "rtl/pixel_processor.sv",
    "rtl/pixel_span.sv",
    "rtl/pixel_writer.sv",
    "rtl/register_block.sv",
    "rtl/ring_node.sv",
    "rtl/shadow_registers.sv",
    "rtl/snapshot_crossing.sv",
    "rtl/standby_control.sv",
    "rtl/timing_crossing.sv",
    "rtl/wake_control.sv",
    "rtl/write_tracker.sv",
    "rtl/abelia_gdc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.52,
      "target_ns": 7.52
    },
    {
      "port": "pix_clk",
      "period_ns": 19.531,
      "target_ns": 19.531
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "abelia_gdc_tb",
    "files": [
      "model/abelia_model.sv",
      "tb/bench_signals.sv",
      "tb/bench_pkg.sv",
      "tb/scoreboard.sv",
      "tb/ring_master.sv",
      "tb/reset_driver.sv",
      "tb/host.sv",
      "tb/axi_memory.sv",
      "tb/panel_monitor.sv",
      "tb/abelia_gdc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=ring",
      "+test=standby",
      "+test=commit",
      "+test=draw +seed=1",
      "+test=draw +seed=2",
      "+test=errors",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_commit",
      "+test=reset_lines +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_status +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/abelia_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/abelia_gdc.func.sdc",
      "constraints/abelia_gdc.shift.sdc"
    ]
  },
  "goal": {
    "figure": "fill_rate_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
