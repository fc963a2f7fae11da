{
  "top": "frx_top",
  "files": [
    "rtl/frx_clock_gate.v",
    "rtl/frx_lane.v",
    "rtl/frx_lane_buffer_write.v",
    "rtl/frx_lane_cell_stage.v",
    "rtl/frx_lane_counters.v",
    "rtl/frx_lane_crc_check.v",
    "rtl/frx_lane_delineate.v",
    "rtl/frx_lane_flush_rx.v",
    "rtl/frx_lane_head_control.v",
    "rtl/frx_lane_header_prefetch.v",
    "rtl/frx_lane_header_queue.v",
    "rtl/frx_lane_read_pointer.v",
    "rtl/frx_lane_slot_status.v",
    "rtl/frx_lane_word_align.v",
    "rtl/frx_reset_sync.v",
    "rtl/frx_sram_2p_256x16.v",
    "rtl/frx_sram_2p_256x32.v",
    "rtl/frx_sync_bit.v",
    "rtl/frx_sync_gray.v",
    "rtl/frx_top.v",
    "rtl/frx_top_config_sync.v",
    "rtl/frx_top_core.v",
    "rtl/frx_top_counters.v",
    "rtl/frx_top_egress.v",
    "rtl/frx_top_egress_fifo.v",
    "rtl/frx_top_merge.v",
    "rtl/frx_top_predictor.v",
    "rtl/frx_top_regs.v",
    "rtl/frx_top_reorder.v",
    "rtl/frx_top_status_port.v",
    "rtl/frx_top_tracker.v",
    "rtl/frx_top_window.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.6667,
      "target_ns": 6.6667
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
      "tb/frx_tb_pkg.sv",
      "tb/frx_ref_model.sv",
      "tb/frx_tb_egress_check.sv",
      "tb/frx_tb_phy.sv",
      "tb/frx_tb_reg_driver.sv",
      "tb/frx_tb_traffic.sv",
      "tb/frx_tb.sv"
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
  "model": "tb/frx_ref_model.sv",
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
