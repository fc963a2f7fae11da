// Window and predictor cases

  // Lane orders of the four cells in one slot
  localparam int ORDER_REVERSE = 0;
  localparam int ORDER_RANDOM  = 1;

  // Put the next four cells of a source into one slot, one per lane
  function automatic void place_slot_cells(int slot_number, int source, int order);
    int lanes [4] = '{3, 2, 1, 0};
    if (order == ORDER_RANDOM)
      for (int index = 3; index > 0; index--) begin
        int other = traffic.rng.below(index + 1);
        int value = lanes[index];
        lanes[index] = lanes[other];
        lanes[other] = value;
      end
    for (int index = 0; index < 4; index++)
      traffic.put(slot_number, lanes[index], traffic.next_cell(source, slot_number));
  endfunction

  // Synchronize a source with a single-cell packet at its next sequence
  function automatic void place_sync(int slot_number, int lane, int source);
    void'(place(slot_number, lane, source, 1, 12, traffic.next_seq[source]));
    traffic.next_seq[source]++;
  endfunction

  // Top counters of cells dropped, lost, timed out, aborted or stranded,
  // which must not have moved since the last call
  localparam int LOSS_COUNTERS = 8;
  int loss_counters [LOSS_COUNTERS] = '{TOP_DUPLICATES, TOP_BEYOND, TOP_UNSYNCED, TOP_BUFFER_FULL, TOP_LOST,
                                        TOP_TIMEOUTS, TOP_ABORTS, TOP_STRANDED};
  int loss_seen [LOSS_COUNTERS] = '{default: 0};

  task automatic expect_no_losses(string what);
    int value;
    foreach (loss_counters[index]) begin
      read_top_counter(loss_counters[index], value);
      check(value == loss_seen[index], $sformatf("%s: top counter %0d rose by %0d, expected 0", what,
                                                 loss_counters[index], value - loss_seen[index]));
      loss_seen[index] = value;
    end
  endtask

  // Cells of a source that left, and those sent with it
  function automatic string source_tally(int source);
    int sent = 0;
    foreach (model.records[key])
      if (key / 4096 == source)
        for (int index = 0; index < model.records[key].size(); index++)
          if (!model.records[key][index].bad) sent++;
    return $sformatf("source %0d: %0d of %0d cells left", source, model.cells_by_source[source], sent);
  endfunction

  // Reordered cells within a slot, one source at a time, each case in
  // frames of its own so that its losses are counted apart. A single-cell
  // packet at n - 1 synchronizes each source first.
  task automatic run_reorder_slot();
    int short_source  = 3;
    int every_source  = 9;
    int second_source = 14;
    watchdog_us = 70.0;
    phy_offset = '{0, 2, 3, 1};
    traffic.min_cells = 1;
    traffic.max_cells = 4;
    traffic.next_seq[short_source] = 12'd4090;

    // Six slots of four cells in reverse lane order, packets of one to four cells
    place_sync(2, 0, short_source);
    for (int slot_number = 6; slot_number < 12; slot_number++)
      place_slot_cells(slot_number, short_source, ORDER_REVERSE);
    void'(traffic.close_packets(12));

    // Every slot of frame 1 in random lane order
    traffic.max_cells = 16;
    place_sync(40, 1, every_source);
    for (int slot_number = SLOTS; slot_number < 2 * SLOTS; slot_number++)
      place_slot_cells(slot_number, every_source, ORDER_RANDOM);
    void'(traffic.close_packets(2 * SLOTS));

    // Every second slot of frames 3 and 4 in reverse lane order
    place_sync(41, 2, second_source);
    for (int slot_number = 3 * SLOTS; slot_number < 5 * SLOTS; slot_number += 2)
      place_slot_cells(slot_number, second_source, ORDER_REVERSE);
    void'(traffic.close_packets(5 * SLOTS));

    // A gap timeout of 512 cycles ends what a case leaves open before the next one
    set_skew(0, 3, 6, 9);
    power_up();
    write_reg(REG_GAP_TIMEOUT, 16'h0020);
    $display("[tb] reorder_slot: source %0d, six slots of four cells in reverse lane order", short_source);
    wait_slot(60);
    $display("[tb] %s", source_tally(short_source));
    expect_no_losses("six slots in reverse lane order");

    $display("[tb] reorder_slot: source %0d on every slot of frame 1, random lane order", every_source);
    wait_slot(2 * SLOTS + 60);
    $display("[tb] %s", source_tally(every_source));
    expect_no_losses("one source on every slot");

    $display("[tb] reorder_slot: source %0d on every second slot of frames 3 and 4, reverse lane order",
             second_source);
    wait_frame(5);
    finish_traffic(1, 600);
    $display("[tb] %s", source_tally(second_source));
    expect_no_losses("one source on every second slot");
    expect_no_drops("reorder_slot");
  endtask

  // Full load of 32 sources taking turns by slot, each slot's four cells
  // in random lane order
  task automatic run_reorder_load();
    int   frames = 5;
    real  window_start;
    real  window_ns;
    int   in_window;
    int   forwarded, drained;
    real  gbps;
    watchdog_us = 150.0;
    phy_offset = '{0, 1, 2, 3};

    // Synchronize every source in lane order, then reorder every slot
    for (int source = 0; source < SOURCES; source++) place_sync(source / 4, source % 4, source);
    for (int slot_number = SOURCES / 4; slot_number < frames * SLOTS; slot_number++)
      place_slot_cells(slot_number, slot_number % SOURCES, ORDER_RANDOM);
    void'(traffic.close_packets(frames * SLOTS));

    set_skew(0, 5, 11, 17);
    power_up();
    $display("[tb] reorder_load: %0d frames at full load, one source per slot in random lane order", frames);
    wait_frame(frames);
    finish_traffic();

    // Rate over three whole frames from the first cell of frame 1
    window_start = 1.0e12;
    foreach (model.delivery_slot[index])
      if (model.delivery_slot[index] >= SLOTS && model.delivery_time[index] < window_start)
        window_start = model.delivery_time[index];
    window_ns = 3 * frame_ns();
    in_window = cells_between(window_start, window_start + window_ns);
    gbps = in_window * 512.0 / window_ns;
    $display("[tb] %0d cells in %0.1f ns from %0.1f ns", in_window, window_ns, window_start);
    $display("[tb] reordered egress rate %0.3f Gb/s", gbps);
    check(gbps >= 15.9, $sformatf("reordered egress rate %0.3f Gb/s is below 15.9", gbps));

    // Nothing dropped, lost or aborted, and every stored cell drained
    expect_no_drops("reorder_load");
    for (int lane = 0; lane < LANES; lane++)
      expect_lane_counter(lane, LANE_GOOD_CELLS, planned_good(lane), planned_good(lane), "good cells");
    read_top_counter(TOP_FORWARDED, forwarded);
    read_top_counter(TOP_DRAINED, drained);
    $display("[tb] forwarded %0d, from reorder buffer %0d", forwarded, drained);
    check(forwarded + drained == model.cells_delivered,
          $sformatf("forwarded %0d + drained %0d differ from %0d cells delivered",
                    forwarded, drained, model.cells_delivered));
    expect_top_counter(TOP_STORED, drained, drained, "stored");
  endtask

  // A lost report ahead of a missing E, then an intact packet far ahead.
  // The packet's start moves the window past the missing and the lost
  // cells alike, since nothing of the source is stored.
  task automatic run_lost_ahead();
    int jumps [8] = '{10, 14, 18, 22, 27, 31, 35, 39};
    int header_errors [LANES] = '{default: 0};
    int cell_errors   [LANES] = '{default: 0};
    int declared = 0;
    watchdog_us = 60.0;
    phy_offset = '{1, 0, 3, 2};

    // Single-cell q, start q + 1 with a header error, q + 3 with a cell error
    foreach (jumps[index]) begin
      int source = 4 + 3 * index;
      int first = 100 + 501 * index;
      int slot_number = 4 + 3 * index;
      int lane = index % LANES;
      void'(place(slot_number, lane, source, 1, 20, first));
      void'(place(slot_number + 1, (lane + 1) % LANES, source, 1, 0, first + 1, FAULT_HEADER));
      void'(place(slot_number + 2, (lane + 2) % LANES, source, 0, 0, first + 3, FAULT_CELL));
      header_errors[(lane + 1) % LANES]++;
      cell_errors[(lane + 2) % LANES]++;

      // Two frames later the packet q + j, q + j + 1
      void'(place(2 * SLOTS + slot_number + 2, lane, source, 1, 0, first + jumps[index]));
      void'(place(2 * SLOTS + slot_number + 3, (lane + 3) % LANES, source, 0, 5 + index,
                  first + jumps[index] + 1));
      declared += jumps[index] - 1;
    end

    set_skew(0, 2, 4, 6);
    power_up();
    $display("[tb] lost_ahead: lost reports ahead of a missing E on %0d sources", $size(jumps));
    wait_frame(2);
    $display("[tb] lost_ahead: intact packets %0d to %0d cells ahead", jumps[0], jumps[$size(jumps) - 1]);
    wait_slot(3 * SLOTS);
    finish_traffic(1, 600);

    for (int lane = 0; lane < LANES; lane++) begin
      expect_lane_counter(lane, LANE_HEADER_ERRORS, header_errors[lane], header_errors[lane], "header CRC errors");
      expect_lane_counter(lane, LANE_CELL_ERRORS, cell_errors[lane], cell_errors[lane], "cell CRC errors");
    end
    expect_top_counter(TOP_LOST_REPORTS, $size(jumps), $size(jumps), "lost-cell reports");
    expect_top_counter(TOP_LOST, declared, declared, "cells declared lost");
    expect_top_counter(TOP_BEYOND, 0, 0, "beyond the window");
    expect_top_counter(TOP_STRANDED, 0, 0, "stranded");
    expect_top_counter(TOP_ABORTS, 0, 0, "abort beats");
    expect_top_counter(TOP_TIMEOUTS, 0, 0, "gap timeouts");
    expect_top_counter(TOP_DUPLICATES, 0, 0, "duplicates");
    expect_top_counter(TOP_UNSYNCED, 0, 0, "unsynchronized");
  endtask

  // A cell-error copy of a held start at E, and of a stored cell behind
  // it, in five rounds over every source, so that a leaked buffer slot
  // per case would fill the reorder buffer by the last round
  localparam int STORED_ROUNDS = 5;
  localparam int ROUND_SLOTS   = 56;

  task automatic run_lost_stored();
    int first [SOURCES];
    int cell_errors [LANES] = '{default: 0};
    int copies = 0;
    int stored, drained, forwarded;
    watchdog_us = 80.0;
    phy_offset = '{2, 3, 1, 0};

    // q - 1 single-cell, then per round: end q + 2, start q, a cell-error
    // copy of q (of q + 2 too on odd sources), and q + 1 thirty slots later
    for (int source = 0; source < SOURCES; source++) begin
      first[source] = 7 * source + 1;
      void'(place(source / 4, source % 4, source, 1, 12, first[source] - 1));
    end
    for (int round = 0; round < STORED_ROUNDS; round++) begin
      int base = 10 + ROUND_SLOTS * round;
      for (int source = 0; source < SOURCES; source++) begin
        int q = first[source] + 3 * round;
        int lane = (source + round) % LANES;
        int row = source / 4;
        bit [511:0] start_cell;
        void'(place(base + row, lane, source, 0, 1 + (source + round) % 56, q + 2));
        start_cell = place(base + 8 + row, (lane + 1) % LANES, source, 1, 0, q);
        traffic.put(base + 16 + row, (lane + 2) % LANES, start_cell, FAULT_CELL, 0);
        cell_errors[(lane + 2) % LANES]++;
        copies++;
        if (source % 2 == 1) begin
          void'(place(base + 24 + row / 2, 2 * (row % 2) + (source / 2) % 2, source, 0,
                      1 + (source + round) % 56, q + 2, FAULT_CELL));
          cell_errors[2 * (row % 2) + (source / 2) % 2]++;
          copies++;
        end
        void'(place(base + 46 + row, (lane + 3) % LANES, source, 0, 0, q + 1));
      end
    end

    set_skew(0, 1, 2, 3);
    power_up();
    write_reg(REG_GAP_TIMEOUT, 16'h0000);
    $display("[tb] lost_stored: %0d rounds of held starts with a cell-error copy, gap timeout 0", STORED_ROUNDS);
    for (int round = 0; round < STORED_ROUNDS; round++) begin
      int full;
      wait_slot(10 + ROUND_SLOTS * round + ROUND_SLOTS - 1);
      read_top_counter(TOP_BUFFER_FULL, full);
      $display("[tb] lost_stored: round %0d done, %0d cells delivered, buffer full %0d", round,
               model.cells_delivered, full);
    end
    write_reg(REG_GAP_TIMEOUT, 16'h0080);
    finish_traffic(1, 600);

    for (int lane = 0; lane < LANES; lane++)
      expect_lane_counter(lane, LANE_CELL_ERRORS, cell_errors[lane], cell_errors[lane], "cell CRC errors");
    expect_top_counter(TOP_LOST_REPORTS, copies, copies, "lost-cell reports");
    expect_top_counter(TOP_LOST, 0, 0, "cells declared lost");
    expect_top_counter(TOP_BUFFER_FULL, 0, 0, "buffer full");
    expect_top_counter(TOP_STRANDED, 0, 0, "stranded");
    expect_top_counter(TOP_ABORTS, 0, 0, "abort beats");
    expect_top_counter(TOP_DUPLICATES, 0, 0, "duplicates");
    read_top_counter(TOP_STORED, stored);
    read_top_counter(TOP_DRAINED, drained);
    read_top_counter(TOP_FORWARDED, forwarded);
    $display("[tb] stored %0d, sent from the reorder buffer %0d, forwarded %0d", stored, drained, forwarded);
    check(drained == stored, $sformatf("%0d cells stored and %0d sent from the reorder buffer", stored, drained));
    // Ends and held starts are stored, and q + 1 is forwarded when the start
    // is released as it comes
    check(stored >= 2 * SOURCES * STORED_ROUNDS && stored <= 3 * SOURCES * STORED_ROUNDS + SOURCES,
          $sformatf("%0d cells stored, expected %0d to %0d", stored, 2 * SOURCES * STORED_ROUNDS,
                    3 * SOURCES * STORED_ROUNDS + SOURCES));
    check(forwarded + drained == model.cells_delivered,
          $sformatf("forwarded %0d + drained %0d differ from %0d cells delivered",
                    forwarded, drained, model.cells_delivered));
  endtask

  // Held starts whose missing cell sits only in the queue of lane 0, which
  // leads by 1.2 us and is disabled, so the merge skips its heads. The
  // predictor serves one held start at a time until it times out, so the
  // cases are 40 slots apart.
  localparam int SKIPPED_CASES = 6;
  localparam int SKIPPED_SPACING = 40;

  task automatic run_lookup_skipped();
    int first_slot = SLOTS + 16;
    int last_slot = first_slot + SKIPPED_SPACING * SKIPPED_CASES;
    int lead = 150;
    watchdog_us = 80.0;
    phy_offset = '{3, 1, 0, 2};

    // Single-cell q, then end q + 3 at b - 1, start q + 1 at b, and q + 2
    // on lane 0 alone 9 to 14 slots later; a single-cell q + 4 follows
    for (int index = 0; index < SKIPPED_CASES; index++) begin
      int source = 8 + index;
      int base = first_slot + SKIPPED_SPACING * index;
      void'(place(4 + index / 3, 1 + index % 3, source, 1, 12, 0));
      void'(place(base - 1, 2, source, 0, 20 + index, 3));
      void'(place(base, 1, source, 1, 0, 1));
      void'(place(base + 9 + index, 0, source, 0, 0, 2, FAULT_NONE, 0));
      void'(place(last_slot + 4 + index, 3, source, 1, 30, 4));
      for (int sequence_number = 1; sequence_number <= 3; sequence_number++)
        model.set_fate(5'(source), 12'(sequence_number), 0, 1);
    end

    void'($value$plusargs("lead=%d", lead));
    set_skew(0, lead, lead + 4, lead + 8);
    power_up();
    write_reg(REG_GAP_TIMEOUT, 16'd40);
    wait_lockstep(4'b1111, 12.0, "start");
    write_reg(REG_CTRL, 16'h00E1);
    wait_us(0.5);
    begin
      bit [15:0] status;
      read_status(status);
      check(status[0] && status[7:4] == 4'b1110,
            $sformatf("STATUS 0x%04h: lane 0 should be up and out of lockstep", status));
    end
    $display("[tb] lookup_skipped: lane 0 leads by %0d words and is disabled; %0d held starts from slot %0d",
             lead, SKIPPED_CASES, first_slot);
    for (int index = 0; index < SKIPPED_CASES; index++) begin
      wait_slot(first_slot + SKIPPED_SPACING * (index + 1) - 1);
      $display("[tb] lookup_skipped: case %0d, source %0d, q + 2 on lane 0 at b + %0d: %0d abort beats so far",
               index, 8 + index, 9 + index, model.aborts);
    end
    wait_slot(last_slot + 20);
    finish_traffic(1, 600);

    check(model.aborts == 0, $sformatf("%0d abort beats seen, expected none", model.aborts));
    expect_top_counter(TOP_ABORTS, 0, 0, "abort beats");
    expect_top_counter(TOP_STRANDED, 2 * SKIPPED_CASES, 2 * SKIPPED_CASES, "stranded");
    expect_top_counter(TOP_LOST, SKIPPED_CASES, SKIPPED_CASES, "cells declared lost");
    expect_top_counter(TOP_DUPLICATES, 0, 0, "duplicates");
    expect_top_counter(TOP_BEYOND, 0, 0, "beyond the window");
  endtask

  // Every lane held in receive reset for 70 us while the core runs, with
  // one source in each state: an open packet, none, a held start, a lost report
  task automatic run_lane_outage();
    int sources [4] = '{20, 21, 22, 23};
    int resume [4] = '{3, 2, 1, 1};
    int jumps [4] = '{2100, 2127, 2153, 2179};
    int back_frame = 11;
    watchdog_us = 120.0;
    phy_offset = '{1, 2, 0, 3};

    // Source 20: single-cell 0, open packet 1, 2 (both leave)
    void'(place(4, 0, 20, 1, 12, 0));
    void'(place(5, 0, 20, 1, 0, 1));
    void'(place(6, 0, 20, 0, 0, 2));

    // Source 21: single-cell 0 and 1
    void'(place(4, 1, 21, 1, 12, 0));
    void'(place(5, 1, 21, 1, 40, 1));

    // Source 22: single-cell 0, end 3 stored, start 1 held behind the missing 2
    void'(place(3, 2, 22, 1, 12, 0));
    void'(place(4, 2, 22, 0, 30, 3, FAULT_NONE, 0));
    void'(place(5, 2, 22, 1, 0, 1, FAULT_NONE, 0));
    model.set_fate(5'd22, 12'd1, 0, 1);
    model.set_fate(5'd22, 12'd3, 0, 1);

    // Source 23: single-cell 0, cell error on 2
    void'(place(4, 3, 23, 1, 12, 0));
    void'(place(5, 3, 23, 1, 0, 2, FAULT_CELL));

    // After the outage: start E + J, its end, and a single-cell packet
    foreach (sources[index]) begin
      int next = resume[index] + jumps[index];
      int slot_number = back_frame * SLOTS + 4 + 4 * index;
      void'(place(slot_number, index, sources[index], 1, 0, next));
      void'(place(slot_number + 1, index, sources[index], 0, 17 + index, next + 1));
      void'(place(slot_number + 2, (index + 1) % LANES, sources[index], 1, 8, next + 2));
    end

    // The gap timeout is off, so the outage alone ends what the sources hold
    set_skew(0, 2, 4, 6);
    power_up();
    write_reg(REG_GAP_TIMEOUT, 16'h0000);
    wait_slot(20);
    check(model.open[20], "source 20: packet not open before the outage");
    $display("[tb] lane_outage: every rst_rxN_n low for 70 us from slot 20, gap timeout off");
    foreach (rst_rx_n[lane]) rst_rx_n[lane] = 0;
    wait_us(70.0);
    foreach (rst_rx_n[lane]) rst_rx_n[lane] = 1;
    model.restart_sources();
    $display("[tb] lane_outage: receive resets released in frame %0d, %0d abort beats so far", phy_frame[0],
             model.aborts);
    check(phy_frame[0] < back_frame - 1, $sformatf("outage ended in frame %0d, too late", phy_frame[0]));
    wait_lockstep(4'b1111, 12.0, "after the outage");
    wait_frame(back_frame + 1);
    finish_traffic(1, 600);

    check(model.aborts == 1, $sformatf("%0d abort beats seen, expected 1 for source 20", model.aborts));
    expect_top_counter(TOP_DUPLICATES, 0, 0, "duplicates");
    expect_top_counter(TOP_UNSYNCED, 0, 0, "unsynchronized");
    expect_top_counter(TOP_ABORTS, 1, 1, "abort beats");
    expect_top_counter(TOP_TIMEOUTS, 0, 0, "gap timeouts");
    expect_top_counter(TOP_STRANDED, 2, 2, "stranded");
    expect_top_counter(TOP_BEYOND, 0, 0, "beyond the window");
    expect_top_counter(TOP_LOST, 4, 4, "cells declared lost");
  endtask
