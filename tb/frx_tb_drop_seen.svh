// STATUS drop flag

  localparam bit [7:0] DROP_FIRST_COUNTER = 8'h40 + TOP_DUPLICATES;
  localparam bit [7:0] DROP_LAST_COUNTER  = 8'h40 + TOP_LOST;
  localparam int       DROP_SWEEP_TRIALS  = 16;

  // Minimum reset pulses, to whose release a STATUS read is timed
  localparam int  DROP_RX_RESET_CYCLES = 4;
  localparam real DROP_REG_RESET_NS    = 100.0;

  // Register port monitor that feeds the model's drop flag
  bit  drop_access_open  = 0;
  bit  drop_access_clear = 0;
  bit  drop_access_write = 0;
  bit [7:0] drop_access_address;
  real drop_reg_edge = 0.0;

  always @(negedge rst_core_n) if (model != null) model.drop_cleared();
  always @(posedge rst_core_n) if (model != null) model.drop_cleared();

  always @(posedge reg_clk) begin
    drop_reg_edge = $realtime;
    if (model == null) begin
      drop_access_open = 0;
    end else if (!rst_reg_n || (drop_access_open && !reg_req && !reg_ack)) begin
      // A clear cut short may still reach the core side
      if (drop_access_open && drop_access_clear) model.drop_cleared();
      drop_access_open = 0;
    end else if (!drop_access_open && reg_req && !reg_ack) begin
      drop_access_open    = 1;
      drop_access_write   = reg_write;
      drop_access_address = reg_addr;
      drop_access_clear   = reg_write && reg_addr == REG_CLEAR && reg_wdata[0];
      if (drop_access_clear) model.drop_cleared();
      model.drop_access_begin(!rst_core_n);
    end else if (drop_access_open && reg_ack) begin
      drop_access_open = 0;
      if (drop_access_clear) model.drop_cleared();
      else if (!drop_access_write && drop_access_address == REG_STATUS) model.drop_status_read(reg_rdata[9]);
      else if (!drop_access_write && drop_access_address >= DROP_FIRST_COUNTER &&
               drop_access_address <= DROP_LAST_COUNTER)
        model.drop_counter_read(int'(drop_access_address - 8'h40), reg_rdata);
    end
  end

  // Read the drop counters while STATUS reads wait for them
  task automatic drop_settle();
    int value;
    if (model == null || model.drop_open() == 0 || !rst_core_n || !rst_reg_n) return;
    for (int index = TOP_DUPLICATES; index <= TOP_LOST; index++) read_top_counter(index, value);
  endtask

  // Judge a STATUS read of 1 that no drop count explains yet at once, so
  // that a clear or a core reset can't end its epoch first
  task automatic drop_follow(bit [15:0] status);
    if (status[9] && model != null && !model.drop_known()) drop_settle();
  endtask

  // Judge the STATUS reads still open at the end of a run
  task automatic drop_close();
    if (model == null) return;
    drop_settle();
    model.drop_summary();
  endtask

  // Line time of word 0 of a slot, later frames included
  function automatic real drop_line_ns(int lane, int slot_number);
    int frame = phy_frame[lane];
    return phy_frame_time[lane][frame] + ((slot_number / SLOTS - frame) * FRAME_WORDS + 1 +
                                          (slot_number % SLOTS) * SLOT_WORDS) * rx_period[lane];
  endfunction

  // First slot that no lane has started to send, plus a margin
  function automatic int drop_free_slot(int margin);
    int latest = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (lane_slot_now(lane) > latest) latest = lane_slot_now(lane);
    return latest + margin;
  endfunction

  // Run a register access whose request the given reg_clk edge samples first
  task automatic drop_access_at(real edge_ns, bit write, bit [7:0] address, bit [15:0] wdata,
                                output bit [15:0] rdata);
    real call_ns = edge_ns - 2 * reg_period + 0.1;
    if ($realtime >= edge_ns - reg_period)
      fail($sformatf("bench: access for the reg_clk edge at %0.1f ns called too late", edge_ns));
    else if ($realtime < call_ns) #(call_ns - $realtime);
    u_reg.access(write, address, wdata, rdata, 0);
  endtask

  // Read STATUS with the request sampled by the first reg_clk edge after a release
  task automatic drop_status_after(real release_ns, output bit [15:0] status);
    real edge_ns = drop_reg_edge;
    while (edge_ns + reg_period < release_ns) edge_ns += reg_period;
    drop_access_at(edge_ns + reg_period, 0, REG_STATUS, 16'h0000, status);
  endtask

  // Poll a top counter until it counts
  task automatic drop_wait_count(int index, real limit_us, output int value);
    real give_up = $realtime + limit_us * 1000.0;
    do read_top_counter(index, value);
    while (value == 0 && $realtime < give_up);
    check(value > 0, $sformatf("top counter %0d did not count within %0.1f us", index, limit_us));
  endtask

  // STATUS bit 9 and the drop counters, of which only one may have counted
  task automatic expect_drop_seen(bit expected, int counted, string what);
    bit [15:0] status;
    int value [5];
    read_status(status);
    for (int index = 0; index < 5; index++) read_top_counter(TOP_DUPLICATES + index, value[index]);
    $display("[tb] drop_seen: %s: STATUS 0x%04h, top counters 3 to 7: %0d %0d %0d %0d %0d", what, status,
             value[0], value[1], value[2], value[3], value[4]);
    check(status[9] == expected, $sformatf("%s: STATUS 0x%04h, bit 9 expected %0b", what, status, expected));
    for (int index = 0; index < 5; index++)
      check((value[index] > 0) == (TOP_DUPLICATES + index == counted),
            $sformatf("%s: top counter %0d is %0d", what, TOP_DUPLICATES + index, value[index]));
  endtask

  task automatic drop_clear(string what);
    write_reg(REG_CLEAR, 16'h0001);
    expect_drop_seen(0, -1, what);
  endtask

  // Each event that sets the flag, clears, resets and a clear in the cycle of an event
  task automatic run_drop_seen();
    int source_order = 20;
    int source_beyond = 21;
    int source_lost = 23;
    int source_unsynced = 26;
    int base;
    int value;
    bit [15:0] status;
    watchdog_us = $realtime / 1000.0 + 200.0;
    $display("[tb] drop_seen: STATUS bit 9 from %0.1f us", $realtime / 1000.0);
    drop_clear("after COUNTER_CLEAR");
    for (int source = 0; source < source_unsynced; source++)
      check(model.synced[source] || source == 19 || source == 22,
            $sformatf("bench: source %0d not synchronized by frame 0", source));

    // Cells stored and sent from the reorder buffer are no drop
    begin
      int first = traffic.next_seq[source_order];
      base = drop_free_slot(4);
      $display("[tb] drop_seen: a packet out of order, source %0d at slot %0d", source_order, base);
      void'(place(base, 0, source_order, 0, 30, first + 1));
      void'(place(base + 1, 0, source_order, 1, 0, first));
      traffic.next_seq[source_order] += 2;
      drop_wait_count(TOP_DRAINED, 4.0, value);
      expect_drop_seen(0, -1, "cells stored and drained");
    end

    // Duplicate of a cell delivered in frame 0
    begin
      slot_t plan [int] = lane_plan[0];
      bit [511:0] copy = '0;
      foreach (plan[slot_number])
        if (slot_number < SLOTS && plan[slot_number].has_cell && plan[slot_number].fault == FAULT_NONE) begin
          copy = plan[slot_number].data;
          break;
        end
      base = drop_free_slot(4);
      $display("[tb] drop_seen: duplicate of source %0d seq %0d at slot %0d", copy[16:12], copy[11:0], base);
      place_copy(base, 1, copy);
      drop_wait_count(TOP_DUPLICATES, 4.0, value);
      expect_drop_seen(1, TOP_DUPLICATES, "duplicate");
      drop_clear("COUNTER_CLEAR after the duplicate");
    end

    // A cell beyond the window while the packet's start is held for a
    // missing cell, so nothing in front of it is declared lost. The
    // missing cell comes 16 slots later, past every lane's header queue.
    begin
      int first = traffic.next_seq[source_beyond];
      base = drop_free_slot(4);
      $display("[tb] drop_seen: cell 11 ahead of a held start, source %0d at slot %0d", source_beyond, base);
      void'(place(base, 0, source_beyond, 0, 0, first + 1));
      void'(place(base, 1, source_beyond, 0, 20, first + 3));
      void'(place(base + 1, 0, source_beyond, 1, 0, first));
      void'(place(base + 1, 1, source_beyond, 1, 9, first + 11, FAULT_NONE, 0));
      model.set_fate(5'(source_beyond), 12'(first + 11), 0, 1);
      void'(place(base + 16, 0, source_beyond, 0, 0, first + 2));
      traffic.next_seq[source_beyond] += 4;
      drop_wait_count(TOP_BEYOND, 4.0, value);
      wait_slot(base + 24);
      drain();
      expect_drop_seen(1, TOP_BEYOND, "beyond the window");
      drop_clear("COUNTER_CLEAR after the cell beyond the window");
    end

    // Fill the reorder buffer with 128 cells behind missing starts, then
    // one cell each of two more sources, which finds no room
    begin
      int stored = 0;
      int slot_number;
      base = drop_free_slot(4);
      $display("[tb] drop_seen: reorder buffer filled from slot %0d", base);
      for (int position = 1; position <= 7; position++)
        for (int source = 0; source <= 18; source++) begin
          if (source == 18 && position > 2) continue;
          void'(place(base + stored / 4, stored % 4, source, 0, (position == ((source == 18) ? 2 : 7)) ? 17 : 0,
                      traffic.next_seq[source] + position));
          stored++;
        end
      slot_number = base + stored / 4;
      for (int index = 0; index < 2; index++) begin
        int source = 24 + index;
        void'(place(slot_number, index, source, 0, 0, traffic.next_seq[source] + 1, FAULT_NONE, 0));
        model.set_fate(5'(source), traffic.next_seq[source] + 12'd1, 0, 1);
      end
      for (int source = 0; source <= 18; source++) begin
        void'(place(slot_number + 1 + source / 4, source % 4, source, 1, 0, traffic.next_seq[source]));
        traffic.next_seq[source] += (source == 18) ? 3 : 8;
      end
      drop_wait_count(TOP_BUFFER_FULL, 8.0, value);
      drain();
      expect_drop_seen(1, TOP_BUFFER_FULL, "reorder buffer full");
      drop_clear("COUNTER_CLEAR after the full reorder buffer");
    end

    // A start ten ahead of an idle source, whose ten missing cells are lost
    begin
      int first = traffic.next_seq[source_lost];
      base = drop_free_slot(4);
      $display("[tb] drop_seen: source %0d starts ten cells ahead at slot %0d", source_lost, base);
      void'(place(base, 2, source_lost, 1, 10, first + 10));
      traffic.next_seq[source_lost] += 11;
      drop_wait_count(TOP_LOST, 4.0, value);
      drain();
      expect_drop_seen(1, TOP_LOST, "cells declared lost");
    end

    // Neither a receive nor a register reset clears either flag
    held_stall_cell(source_order, "a cell held before the receive and register resets");
    for (int lane = 0; lane < LANES; lane++) begin
      real release_ns;
      $display("[tb] drop_seen: STATUS read in the first reg_clk cycle after rst_rx%0d_n", lane);
      @(posedge rxclk[lane]);
      #0.5 rst_rx_n[lane] = 0;
      release_ns = $realtime + DROP_RX_RESET_CYCLES * rx_period[lane];
      fork
        begin
          repeat (DROP_RX_RESET_CYCLES) @(posedge rxclk[lane]);
          #0.5 rst_rx_n[lane] = 1;
        end
        drop_status_after(release_ns, status);
      join
      $display("[tb] drop_seen: STATUS 0x%04h after rst_rx%0d_n", status, lane);
      check(status[9] == model.drop_known(), $sformatf("STATUS 0x%04h just after rst_rx%0d_n, bit 9 expected %0b",
                                                       status, lane, model.drop_known()));
      check(status[10], $sformatf("STATUS 0x%04h just after rst_rx%0d_n, bit 10 expected 1", status, lane));
    end
    $display("[tb] drop_seen: STATUS read in the first reg_clk cycle after rst_reg_n");
    @(posedge reg_clk);
    #1 rst_reg_n = 0;
    fork
      #(DROP_REG_RESET_NS) rst_reg_n = 1;
      drop_status_after($realtime + DROP_REG_RESET_NS, status);
    join
    $display("[tb] drop_seen: STATUS 0x%04h after rst_reg_n", status);
    check(status[9] == model.drop_known(), $sformatf("STATUS 0x%04h just after rst_reg_n, bit 9 expected %0b",
                                                     status, model.drop_known()));
    check(status[10], $sformatf("STATUS 0x%04h just after rst_reg_n, bit 10 expected 1", status));
    wait_lockstep(4'b1111, 24.0, "after the receive resets");
    expect_drop_seen(1, TOP_LOST, "after the receive and register resets");

    // A core reset clears the flag, which reads 0 throughout it
    $display("[tb] drop_seen: STATUS read while the core side is in reset");
    @(posedge reg_clk);
    #1 rst_core_n = 0;
    model.reset_sources();
    wait_us(0.3);
    u_reg.expect_read(REG_STATUS, 16'h0000, 16'hFFFF, "STATUS while the core side is in reset");
    $display("[tb] drop_seen: STATUS read in the first reg_clk cycle after rst_core_n");
    @(posedge reg_clk);
    #1;
    fork
      #(reg_period) rst_core_n = 1;
      drop_status_after($realtime + reg_period, status);
    join
    $display("[tb] drop_seen: STATUS 0x%04h after rst_core_n", status);
    check((status & 16'hFEFF) == 0, $sformatf("STATUS 0x%04h just after rst_core_n", status));
    wait_config();
    wait_lockstep(4'b1111, 24.0, "after the core reset");
    expect_drop_seen(0, -1, "after the core reset");

    // Every source is unsynchronized after the core reset
    base = drop_free_slot(4);
    $display("[tb] drop_seen: a cell of unsynchronized source %0d at slot %0d", source_unsynced, base);
    void'(place(base, 3, source_unsynced, 0, 0, 100, FAULT_NONE, 0));
    model.set_fate(5'(source_unsynced), 12'd100, 0, 1);
    drop_wait_count(TOP_UNSYNCED, 4.0, value);
    expect_drop_seen(1, TOP_UNSYNCED, "unsynchronized");
    drop_clear("COUNTER_CLEAR after the unsynchronized cell");

    run_drop_sweep();
    finish_traffic();
  endtask

  // One cell of an unsynchronized source on lane 3, the latest lane, and a
  // clear whose request is first sampled a given time after the lane sends
  // the slot. Returns the unsynchronized count after the clear.
  int drop_trial_seq = 200;

  task automatic drop_trial(real offset_ns, real wait_ns, output real actual_ns, output int counted);
    int  slot_number = lane_slot_now(3) + 2;
    int  best = slot_number;
    real best_gap = 1.0e9;
    real edge_ns;
    bit [15:0] status;

    // Pick the slot whose line time puts a reg_clk edge closest after the offset
    for (int candidate = slot_number; candidate < slot_number + 9; candidate++) begin
      real target = drop_line_ns(3, candidate) + offset_ns;
      real reg_edge_ns = drop_reg_edge + $ceil((target - drop_reg_edge) / reg_period) * reg_period;
      if (reg_edge_ns - target < best_gap) begin
        best_gap = reg_edge_ns - target;
        best = candidate;
      end
    end
    edge_ns = drop_reg_edge + $ceil((drop_line_ns(3, best) + offset_ns - drop_reg_edge) / reg_period) * reg_period;
    actual_ns = edge_ns - drop_line_ns(3, best);
    void'(place(best, 3, 27 + drop_trial_seq % 5, 0, 0, drop_trial_seq, FAULT_NONE, 0));
    model.set_fate(5'(27 + drop_trial_seq % 5), 12'(drop_trial_seq), 0, 1);
    drop_trial_seq++;

    drop_access_at(edge_ns, 1, REG_CLEAR, 16'h0001, status);
    if ($realtime < drop_line_ns(3, best) + wait_ns) #(drop_line_ns(3, best) + wait_ns - $realtime);
    read_status(status);
    read_top_counter(TOP_UNSYNCED, counted);
    drop_settle();
    $display("[tb] drop_seen: clear sampled %0.1f ns after slot %0d on lane 3: unsynchronized %0d, STATUS bit 9 %0b",
             actual_ns, best, counted, status[9]);
    check(status[9] == (counted > 0), $sformatf("clear %0.1f ns after the slot: STATUS 0x%04h with %0d unsynchronized",
                                                actual_ns, status, counted));
  endtask

  // Find the clear time at which the event moves from after the clear to
  // before it, then clear around that time in steps of a few ns. The
  // sweep crosses the cycle in which the clear and the event meet, which
  // the bench cannot see from the ports.
  task automatic run_drop_sweep();
    real low = 0.0;
    real high = 1200.0;
    real actual;
    int  counted;
    int  ahead = 0, behind = 0;
    $display("[tb] drop_seen: clears swept across an unsynchronized cell");
    drop_trial(low, high + 400.0, actual, counted);
    check(counted > 0, "sweep: a clear well ahead of the cell left no count");
    drop_trial(high, high + 400.0, actual, counted);
    check(counted == 0, "sweep: a clear well after the cell left a count");
    while (high - low > reg_period) begin
      real middle = (low + high) / 2.0;
      drop_trial(middle, high + 400.0, actual, counted);
      if (counted > 0) low = actual;
      else high = actual;
    end
    $display("[tb] drop_seen: the cell counts after a clear sampled up to %0.1f ns, not from %0.1f ns", low, high);
    for (int trial = 0; trial < DROP_SWEEP_TRIALS; trial++) begin
      drop_trial(low - 2.0 + trial * (high - low + 12.0) / DROP_SWEEP_TRIALS, high + 400.0, actual, counted);
      if (counted > 0) ahead++;
      else behind++;
    end
    $display("[tb] drop_seen: sweep of %0d clears, %0d ahead of the cell and %0d with or after it",
             DROP_SWEEP_TRIALS, ahead, behind);
    check(ahead > 0 && behind > 0, "sweep: the clears did not cross the cell");
    drop_clear("COUNTER_CLEAR after the sweep");
  endtask
