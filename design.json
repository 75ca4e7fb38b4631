{
  "top": "fsync",
  "files": [
    "rtl/fsync_pkg.sv",
    "rtl/fsync_aligner.sv",
    "rtl/fsync_clock_gate.sv",
    "rtl/fsync_config.sv",
    "rtl/fsync_config_answer_read.sv",
    "rtl/fsync_config_answer_write.sv",
    "rtl/fsync_config_registers.sv",
    "rtl/fsync_dpll.sv",
    "rtl/fsync_dpll_filter.sv",
    "rtl/fsync_dpll_flow.sv",
    "rtl/fsync_dpll_reference.sv",
    "rtl/fsync_frame_pointers.sv",
    "rtl/fsync_frame_pointers_flow.sv",
    "rtl/fsync_ingress.sv",
    "rtl/fsync_ingress_reader.sv",
    "rtl/fsync_ingress_writer.sv",
    "rtl/fsync_mbist.sv",
    "rtl/fsync_mbist_collar.sv",
    "rtl/fsync_parser.sv",
    "rtl/fsync_parser_match.sv",
    "rtl/fsync_parser_segments.sv",
    "rtl/fsync_parser_sequence.sv",
    "rtl/fsync_parser_shifter.sv",
    "rtl/fsync_reset_sync.sv",
    "rtl/fsync_scheduler.sv",
    "rtl/fsync_scheduler_round_robin.sv",
    "rtl/fsync_scheduler_write_buffer.sv",
    "rtl/fsync_sram_1p.sv",
    "rtl/fsync_sram_2p.sv",
    "rtl/fsync_sync.sv",
    "rtl/fsync_unpacker.sv",
    "rtl/fsync_unpacker_lane.sv",
    "rtl/fsync_unpacker_skid.sv",
    "rtl/fsync_video_out.sv",
    "rtl/fsync_video_out_fifo.sv",
    "rtl/fsync_video_out_flush.sv",
    "rtl/fsync_video_out_raster.sv",
    "rtl/fsync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "net_clk",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "vid_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "net_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "vid_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fsync_tb",
    "files": [
      "tb/fsync_tb_pkg.sv",
      "tb/fsync_model.sv",
      "tb/fsync_tb_mac.sv",
      "tb/fsync_tb_memory.sv",
      "tb/fsync_tb_video.sv",
      "tb/fsync_tb_ports.sv",
      "tb/fsync_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=idle",
      "+test=config",
      "+test=sync,guard_older,start_at_decision,completion_at_pulse",
      "+test=damage",
      "+test=disable,drain_black,disable_underrun",
      "+test=axi",
      "+test=reset_net,reset_ingress",
      "+test=reset_core,reset_core_ready,reset_core_grant",
      "+test=reset_vid,reset_core_pixels,reset_core_syncs",
      "+test=bist"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/fsync_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/clocks.sdc",
      "constraints/mode_func.sdc",
      "constraints/interfaces.sdc",
      "constraints/crossings.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}