// Corner runs of the bench

  // 11: a power-up reset with the core clock stopped, a merge restart on
  // held slots, lookups answered from lane 3's queue, and a gap flag at slot 1
  task automatic run_corners();
    int catchup_lanes [6] = '{0, 1, 2, 3, 2, 0};
    int p1 = 19;
    int p2 = 30;
    int synced [8] = '{12, 13, 14, 15, 16, 17, 19, 30};
    int first_slot = 3 * SLOTS + 24;
    int key_p1_start, key_p1_end, key_p2_start, key_p2_end;
    real lead_limit_ns = 13 * SLOT_WORDS * rx_period[0];
    watchdog_us = 160.0;
    phy_offset = '{2, 3, 0, 1};

    // Frame 0: one single-cell packet for each source used later
    foreach (synced[index])
      void'(place(4 + index / 4, index % 4, synced[index], 1, 12, 0));

    // Frame 1: a single cell after an idle slot, three slots apart and
    // one lane at a time, in the slots the lanes hold while the merge is off
    foreach (catchup_lanes[index])
      void'(place(SLOTS + 2 + 3 * index, catchup_lanes[index], 12 + index, 1, 9, 1));

    // Frame 3: P2 is held with E'+1 in lane 3's queue and its end E'+2
    // late. P1 is held with its end E+1 late and Q1's start E+2 in lane 3's
    // queue, so its lookups meet a queued start. P2's source comes eleven
    // after P1's, so the drain scan hands P2 over right after P1's lookups.
    void'(place(first_slot - 3, 1, p2, 1, 36, 4));
    void'(place(first_slot - 2, 2, p1, 0, 10, 4));
    void'(place(first_slot - 1, 1, p2, 1, 0, 1));
    void'(place(first_slot, 1, p1, 1, 0, 1));
    void'(place(first_slot + 6, 3, p1, 1, 0, 3));
    void'(place(first_slot + 7, 3, p2, 0, 0, 2));
    void'(place(first_slot + 30, 1, p1, 0, 20, 2));
    void'(place(first_slot + 31, 0, p2, 0, 24, 3));

    // Hold the core clock low through the power-up reset and start it
    // after the release, as a clock that comes up late does
    set_skew(0, 2, 4, 6);
    core_run = 0;
    power_up();
    wait_us(0.25);
    $display("[tb] corners: core clock started at %0t, after the resets were released", $realtime);
    core_run = 1;
    for (int cycle = 0; cycle < 100; cycle++) begin
      @(posedge core_clk);
      check(!egress_valid, $sformatf("egress_valid high in core cycle %0d after a reset with the clock stopped",
                                     cycle));
    end

    // Stop the merge long enough for every lane to hold about 20 slots, and
    // let it catch up from slot 0 of frame 1
    wait_slot(56);
    $display("[tb] corners: merge stopped from slot 56 to slot %0d", SLOTS + 18);
    write_reg(REG_CTRL, 16'h00F0);
    wait_slot(SLOTS + 18);
    write_reg(REG_CTRL, 16'h00F1);
    wait_lockstep(4'b1111, 4.0, "merge restarted on held slots");
    expect_lane_counter(2, LANE_DISCARDS, 0, 0, "discards while the merge was stopped");

    // Put lane 3 1.5 us ahead of the others, budget of 12 slots
    wait_slot(2 * SLOTS + 8);
    write_reg(REG_BUDGET, 16'd216);
    $display("[tb] corners: lanes 0 to 2 made 1.5 us later than lane 3");
    rx_run[0] = 0;
    rx_run[1] = 0;
    rx_run[2] = 0;
    wait_us(1.5);
    rx_run[0] = 1;
    rx_run[1] = 1;
    rx_run[2] = 1;
    wait_slot(first_slot + 40);
    finish_traffic(1, 600);
    expect_top_counter(TOP_LOCKSTEP_OUT, 0, 0, "lanes leaving lockstep");
    expect_top_counter(TOP_STRANDED, 0, 0, "stranded");
    expect_top_counter(TOP_ABORTS, 0, 0, "abort beats");

    // Neither P1 nor P2 may start before its late end cell is due
    key_p1_start = frx_ref_model::key_of(5'(p1), 12'd1);
    key_p1_end = frx_ref_model::key_of(5'(p1), 12'd2);
    key_p2_start = frx_ref_model::key_of(5'(p2), 12'd1);
    key_p2_end = frx_ref_model::key_of(5'(p2), 12'd3);
    if (model.delivered_at.exists(key_p1_start) && model.delivered_at.exists(key_p1_end) &&
        model.delivered_at.exists(key_p2_start) && model.delivered_at.exists(key_p2_end)) begin
      real p1_lead = model.delivered_at[key_p1_end] - model.delivered_at[key_p1_start];
      real p2_lead = model.delivered_at[key_p2_end] - model.delivered_at[key_p2_start];
      $display("[tb] P1 started %0.1f ns and P2 %0.1f ns ahead of their late end cells", p1_lead, p2_lead);
      check(p1_lead <= lead_limit_ns,
            $sformatf("P1 started %0.1f ns ahead of its late end cell", p1_lead));
      check(p2_lead <= lead_limit_ns,
            $sformatf("P2 started %0.1f ns ahead of its late end cell, past a queued cell that is not a start",
                      p2_lead));
    end else begin
      fail("P1 or P2 was not delivered whole");
    end

    run_gap_turn(5);
    run_flush_frame();
  endtask

  // Wait until a given lane sends a given slot
  task automatic wait_slot_start(int lane, int slot_number);
    int frame = slot_number / SLOTS;
    while (phy_frame[lane] < frame) @(posedge rxclk[lane]);
    while (1) begin
      real slot_time = phy_frame_time[lane][frame] + (1 + (slot_number % SLOTS) * SLOT_WORDS) * rx_period[lane];
      if ($realtime >= slot_time) break;
      #(slot_time - $realtime + 0.001);
    end
  endtask

  // A frame with the merge stopped makes lanes 0 and 2 overrun at slot 1,
  // so after the restart they hold nothing behind slot 0. While the merge
  // waits at slot 1 for the stopped lane 0, lane 2 discards the slot 0 of
  // its next frame and presents slot 1 with the gap flag.
  task automatic run_gap_turn(int frame);
    int left_before, left_after;
    bit [15:0] status;
    read_top_counter(TOP_LOCKSTEP_OUT, left_before);
    wait_slot(frame * SLOTS + 10);
    $display("[tb] corners: lanes 0 and 2 alone, merge stopped for a frame");
    write_reg(REG_CTRL, 16'h0050);
    wait_slot((frame + 1) * SLOTS + 20);
    write_reg(REG_CTRL, 16'h0051);
    wait_slot((frame + 1) * SLOTS + 44);
    read_status(status);
    check(status[7:4] == 4'b0101, $sformatf("STATUS 0x%04h: lanes 0 and 2 not in lockstep after the merge restart", status));

    // Stop lane 0 before its next marker
    $display("[tb] corners: rxclk0 stopped, lane 2 fills its buffer from its next marker");
    rx_run[0] = 0;
    wait_slot_start(2, (frame + 2) * SLOTS + 16);
    read_status(status);
    check(status[7:4] == 4'b0101, $sformatf("STATUS 0x%04h: the merge no longer waits for lane 0", status));

    // Lane 2 discards its slot 0 once 32 slots are written, then lane 0 is late
    wait_slot_start(2, (frame + 2) * SLOTS + 32);
    wait_us(2.8);
    read_status(status);
    read_top_counter(TOP_LOCKSTEP_OUT, left_after);
    $display("[tb] STATUS 0x%04h, %0d lanes left lockstep, after lane 2's gap flag", status, left_after - left_before);
    check(status[7:4] == 4'b0000, $sformatf("STATUS 0x%04h: lane 2 still in lockstep after a head with the gap flag on slot 1",
                                            status));
    check(left_after - left_before == 2, $sformatf("%0d lanes left lockstep, expected lane 0 late and lane 2 on its gap flag",
                                                   left_after - left_before));

    // Every lane back
    rx_run[0] = 1;
    write_reg(REG_CTRL, 16'h00F1);
    wait_lockstep(4'b1111, 30.0, "all lanes after the gap flag");
  endtask
