// Corner runs of the bench

  // 11: a power-up reset with the core clock stopped, a merge restart on
  // full lane buffers, and lookups answered from lane 3's queue
  task automatic run_corners();
    int catchup_lanes [6] = '{0, 1, 2, 3, 2, 0};
    int p1 = 19;
    int p2 = 30;
    int synced [8] = '{12, 13, 14, 15, 16, 17, 19, 30};
    int first_slot = 3 * SLOTS + 24;
    int key_p1_start, key_p1_end, key_p2_start, key_p2_end;
    real lead_limit_ns = 13 * SLOT_WORDS * rx_period[0];
    watchdog_us = 120.0;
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
    end
  endtask
