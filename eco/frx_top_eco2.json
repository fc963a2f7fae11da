{
  "top": "frx_top",
  "files": [
    "build/eco2/rtl/frx_clock_gate.v",
    "build/eco2/rtl/frx_lane.v",
    "build/eco2/rtl/frx_lane_buffer_write.v",
    "build/eco2/rtl/frx_lane_cell_stage.v",
    "build/eco2/rtl/frx_lane_counters.v",
    "build/eco2/rtl/frx_lane_crc_check.v",
    "build/eco2/rtl/frx_lane_delineate.v",
    "build/eco2/rtl/frx_lane_flush_rx.v",
    "build/eco2/rtl/frx_lane_head_control.v",
    "build/eco2/rtl/frx_lane_header_prefetch.v",
    "build/eco2/rtl/frx_lane_header_queue.v",
    "build/eco2/rtl/frx_lane_read_pointer.v",
    "build/eco2/rtl/frx_lane_slot_status.v",
    "build/eco2/rtl/frx_lane_word_align.v",
    "build/eco2/rtl/frx_reset_sync.v",
    "build/eco2/rtl/frx_sram_2p_256x16.v",
    "build/eco2/rtl/frx_sram_2p_256x32.v",
    "build/eco2/rtl/frx_sync_bit.v",
    "build/eco2/rtl/frx_sync_gray.v",
    "build/eco2/rtl/frx_top.v",
    "build/eco2/rtl/frx_top_config_sync.v",
    "build/eco2/rtl/frx_top_core.v",
    "build/eco2/rtl/frx_top_counters.v",
    "build/eco2/rtl/frx_top_egress.v",
    "build/eco2/rtl/frx_top_egress_fifo.v",
    "build/eco2/rtl/frx_top_merge.v",
    "build/eco2/rtl/frx_top_predictor.v",
    "build/eco2/rtl/frx_top_regs.v",
    "build/eco2/rtl/frx_top_reorder.v",
    "build/eco2/rtl/frx_top_status_port.v",
    "build/eco2/rtl/frx_top_tracker.v",
    "build/eco2/rtl/frx_top_window.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "rxclk0",
      "period_ns": 8.0,
      "target_ns": 7.9992
    },
    {
      "port": "rxclk1",
      "period_ns": 8.0,
      "target_ns": 7.9992
    },
    {
      "port": "rxclk2",
      "period_ns": 8.0,
      "target_ns": 7.9992
    },
    {
      "port": "rxclk3",
      "period_ns": 8.0,
      "target_ns": 7.9992
    },
    {
      "port": "reg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frx_tb",
    "files": [
      "build/eco2/tb/frx_tb_pkg.sv",
      "build/eco2/tb/frx_ref_model.sv",
      "build/eco2/tb/frx_tb_egress_check.sv",
      "build/eco2/tb/frx_tb_phy.sv",
      "build/eco2/tb/frx_tb_reg_driver.sv",
      "build/eco2/tb/frx_tb_traffic.sv",
      "build/eco2/tb/frx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=deskew",
      "+test=errors",
      "+test=reorder",
      "+test=backpressure",
      "+test=predictor",
      "+test=lengths",
      "+test=resets",
      "+test=rxclk_stop",
      "+test=registers",
      "+test=rejoin",
      "+test=corners"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/tb/frx_ref_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "frx_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/frx_top/settings.tcl",
    "sdc": [
      "constraints/frx_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
