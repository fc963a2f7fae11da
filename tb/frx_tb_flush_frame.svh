// First frame written after a flush

  // Sources of the cells in the marker's frame and the next, and the
  // marker places swept, in rxclk edges from the one that lowers the
  // acknowledge
  localparam int  FLUSH_FIRST_SOURCE = 20;
  localparam int  FLUSH_NEXT_SOURCE  = 21;
  localparam int  FLUSH_EARLIEST    = -5;
  localparam int  FLUSH_LATEST      = 0;
  localparam int  FLUSH_TAKEN_FROM  = -3;
  localparam int  FLUSH_CHECK_SLOT  = 12;

  // Every crossing of the handshake keeps this much time between the sending
  // edge and the sampling edge, so that no outcome hangs on the order of
  // two edges that nearly coincide
  localparam real FLUSH_MARGIN_NS = 0.75;

  // Handshake edges from the release of rst_core_n
  typedef struct {
    real release_time;
    real request_rise;
    real pointer_clear;
    real clearing;
    real pointer_zero;
    real ack_rise;
    real request_fall;
    real ack_fall;
    bit  margins_kept;
  } flush_plan_t;

  real flush_core_edge   = 0.0;
  real flush_core_period = 0.0;
  real flush_rx_edge [LANES] = '{default: 0.0};
  bit  flush_margins_kept;

  always @(posedge core_clk) begin
    if (flush_core_edge > 0.0) flush_core_period = $realtime - flush_core_edge;
    flush_core_edge = $realtime;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_flush_rx
    always @(posedge rxclk[lane]) flush_rx_edge[lane] = $realtime;
  end

  // Find a clock's edge number count after a time, and note a time too close to an edge
  function automatic real edge_after(real last_edge, real period, real time_ns, int count);
    real next_edge = last_edge + ($floor((time_ns - last_edge) / period) + 1.0) * period;
    if (next_edge - time_ns < FLUSH_MARGIN_NS || time_ns - (next_edge - period) < FLUSH_MARGIN_NS)
      flush_margins_kept = 0;
    return next_edge + (count - 1) * period;
  endfunction

  function automatic real core_edge_after(real time_ns, int count);
    return edge_after(flush_core_edge, flush_core_period, time_ns, count);
  endfunction

  function automatic real rx_edge_after(int lane, real time_ns, int count);
    return edge_after(flush_rx_edge[lane], rx_period[lane], time_ns, count);
  endfunction

  // Handshake after a core reset, with the receive side idle, as the
  // specification times it
  function automatic flush_plan_t plan_flush(int lane, real release_time);
    flush_plan_t plan;
    flush_margins_kept = 1;
    plan.release_time  = release_time;
    plan.request_rise  = core_edge_after(release_time, 3);
    plan.pointer_clear = plan.request_rise + flush_core_period;
    plan.clearing      = rx_edge_after(lane, plan.request_rise, 3);
    plan.pointer_zero  = rx_edge_after(lane, plan.pointer_clear, 3);
    plan.ack_rise      = ((plan.pointer_zero > plan.clearing) ? plan.pointer_zero : plan.clearing) +
                         rx_period[lane];
    plan.request_fall  = core_edge_after(plan.ack_rise, 3);
    plan.ack_fall      = rx_edge_after(lane, plan.request_fall, 3);
    plan.margins_kept  = flush_margins_kept;
    return plan;
  endfunction

  // Pick a release at mid-cycle of core_clk after a given time. The
  // receive side must also spend a cycle in the clearing state waiting for
  // the read pointer, so that the acknowledge waits on it.
  function automatic flush_plan_t pick_release(int lane, real earliest);
    flush_plan_t plan;
    real first = core_edge_after(earliest, 1) + flush_core_period / 2.0;
    for (int step = 0; step < 22; step++) begin
      plan = plan_flush(lane, first + step * flush_core_period);
      if (plan.margins_kept && plan.pointer_zero > plan.clearing + 1.0) return plan;
    end
    plan.margins_kept = 0;
    return plan;
  endfunction

  // One flush, with the marker sampled at a given edge from the one that
  // lowers the acknowledge
  task automatic flush_case(int lane, int index, int marker_edge);
    flush_plan_t plan;
    real assert_time;
    real marker_time;
    int  frame;
    int  first_key, next_key;
    int  idle_slots;
    int  good_cells;
    bit  expect_first = (marker_edge >= FLUSH_TAKEN_FROM);
    bit  first_seen, next_seen;
    int  errors_before = errors + model.errors;
    bit [15:0] status;

    // Reset the core and the lane's receive side together, the lane's head mid-frame
    wait_lane_slot(lane, phy_frame[lane] * SLOTS + FLUSH_CHECK_SLOT);
    @(posedge core_clk);
    #0.5;
    assert_time = $realtime;
    rst_core_n = 0;
    rst_rx_n[lane] = 0;
    model.reset_sources();

    // Send idle words from the next edge until the marker
    phy_resync_ref[lane]   = lane;
    phy_resync_ahead[lane] = 2;
    phy_resync_ns[lane]    = 1.0e6;
    phy_resync[lane]       = 1;
    frame = phy_frame[lane] + phy_resync_ahead[lane];

    // Cells of the marker's frame and the next, both in slot 0
    first_key = frx_ref_model::key_of(5'(FLUSH_FIRST_SOURCE), 12'(index));
    next_key  = frx_ref_model::key_of(5'(FLUSH_NEXT_SOURCE), 12'(index));
    void'(place(frame * SLOTS, lane, FLUSH_FIRST_SOURCE, 1, 12, index, FAULT_NONE, 0));
    void'(place((frame + 1) * SLOTS, lane, FLUSH_NEXT_SOURCE, 1, 12, index, FAULT_NONE, 0));
    model.set_fate(5'(FLUSH_FIRST_SOURCE), 12'(index), expect_first, !expect_first);
    model.set_fate(5'(FLUSH_NEXT_SOURCE), 12'(index), !expect_first, expect_first);

    // Release the receive side first, so that it waits idle for the request
    repeat (RX_RESET_CYCLES + 1) @(posedge rxclk[lane]);
    #0.5 rst_rx_n[lane] = 1;

    plan = pick_release(lane, assert_time + CORE_RESET_NS);
    if (!plan.margins_kept) begin
      fail("flush_frame: no release of rst_core_n keeps every crossing clear of the other clock's edges");
      return;
    end
    marker_time = plan.ack_fall + marker_edge * rx_period[lane];

    // The PHY sends the marker one edge before the lane samples it
    phy_resync_ns[lane] = marker_time - 1.5 * rx_period[lane] -
                          (phy_frame_time[lane][phy_frame[lane]] +
                           (frame - phy_frame[lane]) * FRAME_WORDS * phy_period[lane]);
    #(plan.release_time - $realtime) rst_core_n = 1;
    $display("[tb] flush_frame: lane %0d, rst_core_n released at %0.3f ns, acknowledge due to fall at %0.3f ns (request %0.3f, clearing %0.3f, read pointer zero %0.3f, acknowledge %0.3f, request low %0.3f)",
             lane, plan.release_time, plan.ack_fall, plan.request_rise, plan.clearing, plan.pointer_zero,
             plan.ack_rise, plan.request_fall);

    // Look at the marker's frame once its slots are under way
    wait_lane_slot(lane, frame * SLOTS + FLUSH_CHECK_SLOT);
    check(phy_frame_time[lane].exists(frame) &&
          phy_frame_time[lane][frame] > marker_time - 1.5 * rx_period[lane] &&
          phy_frame_time[lane][frame] < marker_time - 0.5 * rx_period[lane],
          $sformatf("flush_frame: lane %0d marker sent at %0.3f ns, not one edge before %0.3f ns",
                    lane, phy_frame_time[lane][frame], marker_time));
    read_lane_counter(lane, LANE_IDLE_SLOTS, idle_slots);
    first_seen = model.delivered_at.exists(first_key);
    $display("[tb] flush_frame: lane %0d marker sampled %0d rxclk edges from the fall, %0d idle slots counted by slot %0d, its cell %0s",
             lane, marker_edge, idle_slots, FLUSH_CHECK_SLOT, first_seen ? "delivered" : "not delivered");
    check(first_seen == expect_first,
          $sformatf("flush_frame: lane %0d marker sampled %0d edges from the acknowledge's fall, its frame %0s, expected %0s",
                    lane, marker_edge, first_seen ? "written" : "not written", expect_first ? "written" : "not written"));
    check(expect_first ? idle_slots > 0 : idle_slots == 0,
          $sformatf("flush_frame: lane %0d counted %0d idle slots by slot %0d of the marker's frame, expected %0s",
                    lane, idle_slots, FLUSH_CHECK_SLOT, expect_first ? "some" : "none"));

    // Without the marker's frame, the lane starts at the next one
    if (!expect_first) begin
      wait_lane_slot(lane, (frame + 1) * SLOTS + FLUSH_CHECK_SLOT);
      next_seen = model.delivered_at.exists(next_key);
      check(next_seen, $sformatf("flush_frame: lane %0d, the next frame's cell was not delivered", lane));
    end
    read_lane_counter(lane, LANE_GOOD_CELLS, good_cells);
    read_status(status);
    check(good_cells == 1, $sformatf("flush_frame: lane %0d counted %0d good cells, expected 1", lane, good_cells));
    check(status[lane] && status[4 + lane],
          $sformatf("flush_frame: STATUS 0x%04h, lane %0d not up and in lockstep", status, lane));
    drop_settle();
    $display("[tb] flush_frame: lane %0d marker sampled %0d rxclk edges from the fall: %0s, expected %0s frame",
             lane, marker_edge, (errors + model.errors == errors_before) ? "pass" : "FAIL",
             expect_first ? "the marker's" : "the next");
  endtask

  // A core reset with one lane's receive side reset during it, its marker
  // moved one rxclk cycle at a time across the end of the flush, on each
  // lane alone in turn
  task automatic run_flush_frame();
    int index = 0;
    drop_settle();
    for (int lane = 0; lane < LANES; lane++) begin
      if (watchdog_us < $realtime / 1000.0 + 60.0) watchdog_us = $realtime / 1000.0 + 60.0;
      $display("[tb] flush_frame: lane %0d alone, markers from %0d to %0d rxclk edges around the acknowledge's fall",
               lane, FLUSH_EARLIEST, FLUSH_LATEST);
      write_reg(REG_CTRL, 16'h0001 | (16'h0010 << lane));
      for (int marker_edge = FLUSH_EARLIEST; marker_edge <= FLUSH_LATEST; marker_edge++) begin
        flush_case(lane, index, marker_edge);
        index++;
      end
    end
    void'(model.final_check(1));
  endtask
