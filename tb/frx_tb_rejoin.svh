// Lane rejoin after a receive reset

  localparam int REJOIN_CASES        = 10;
  localparam int REJOIN_FIRST_FRAME  = 2;
  localparam int REJOIN_CASE_FRAMES  = 5;
  localparam int REJOIN_LANE_SOURCES = SOURCES / LANES;
  localparam int REJOIN_RESET_SLOT   = 32;
  localparam int REJOIN_QUIET_SLOTS  = 4;
  localparam int REJOIN_RESYNC_SLOT  = 56;
  localparam int REJOIN_WATCH_SLOT   = 20;
  localparam int REJOIN_WINDOW_SLOT  = 24;
  localparam int REJOIN_HOME_SLOTS   = 2;

  // Lane and return skew of each case, in ns against the latest other lane, lagging positive
  int    rejoin_lane [REJOIN_CASES] = '{0, 1, 2, 3, 0, 1, 2, 3, 0, 1};
  real   rejoin_skew [REJOIN_CASES] = '{0.0, -32.0, -64.0, -96.0, 32.0, 64.0, 96.0, 1500.0,
                                        -256.0, 256.0};
  string rejoin_name [REJOIN_CASES] = '{"level", "1/4 slot leading", "1/2 slot leading",
                                        "3/4 slot leading", "1/4 slot lagging", "1/2 slot lagging",
                                        "3/4 slot lagging", "1.5 us lagging", "2 slots leading",
                                        "2 slots lagging"};
  string ordinal_word [6] = '{"", "first", "second", "third", "fourth", "fifth"};
  bit    rejoin_pass [REJOIN_CASES];
  int    rejoin_lost_total = 0;

  function automatic int rejoin_start(int index);
    return REJOIN_FIRST_FRAME + index * REJOIN_CASE_FRAMES;
  endfunction

  // Slots where a case's lane carries no cell: before its reset, after its
  // PHY leaves the frame, and from the end of the case through its recovery
  function automatic bit rejoin_quiet(int lane, int key);
    for (int index = 0; index < REJOIN_CASES; index++) begin
      int base = rejoin_start(index) * SLOTS;
      if (rejoin_lane[index] != lane) continue;
      if (key >= base + REJOIN_RESET_SLOT - REJOIN_QUIET_SLOTS && key < base + REJOIN_RESET_SLOT) return 1;
      if (key >= base + REJOIN_RESYNC_SLOT && key < base + SLOTS) return 1;
      if (key >= base + 4 * SLOTS + REJOIN_WINDOW_SLOT && key < base + 6 * SLOTS) return 1;
    end
    return 0;
  endfunction

  // Slots whose cells a case may lose, from the reset to the end of the case
  function automatic bit rejoin_excused(int lane, int key);
    for (int index = 0; index < REJOIN_CASES; index++) begin
      int base = rejoin_start(index) * SLOTS;
      if (rejoin_lane[index] == lane && key >= base + REJOIN_RESET_SLOT &&
          key < base + 4 * SLOTS + REJOIN_WINDOW_SLOT) return 1;
    end
    return 0;
  endfunction

  // Time at which a lane's PHY sends a word of a slot
  function automatic real line_time(int lane, int frame, int slot_number, int word);
    return phy_frame_time[lane][frame] + (1 + slot_number * SLOT_WORDS + word) * rx_period[lane];
  endfunction

  task automatic wait_line(int lane, int frame, int slot_number, int word);
    while (phy_frame[lane] < frame) @(posedge rxclk[lane]);
    if (phy_frame[lane] > frame)
      fail($sformatf("rejoin: lane %0d already in frame %0d, waiting for frame %0d slot %0d",
                     lane, phy_frame[lane], frame, slot_number));
    else if ($realtime < line_time(lane, frame, slot_number, word))
      #(line_time(lane, frame, slot_number, word) - $realtime);
  endtask

  // Find the other lane whose marker of a frame came last
  function automatic int latest_other(int lane, int frame);
    int found = -1;
    for (int other = 0; other < LANES; other++)
      if (other != lane && phy_frame_time[other].exists(frame) &&
          (found < 0 || phy_frame_time[other][frame] > phy_frame_time[found][frame]))
        found = other;
    return found;
  endfunction

  // Hold a receive reset for its minimum of four rxclk cycles
  task automatic receive_reset(int lane);
    @(posedge rxclk[lane]);
    #0.5 rst_rx_n[lane] = 0;
    repeat (4) @(posedge rxclk[lane]);
    #0.5 rst_rx_n[lane] = 1;
  endtask

  // Send idle words, then start a frame at a skew against another lane's marker
  task automatic return_at(int lane, int reference, int frame, real skew_ns);
    phy_resync_ref[lane]   = reference;
    phy_resync_ahead[lane] = frame - phy_frame[reference];
    phy_resync_ns[lane]    = skew_ns;
    phy_resync[lane]       = 1;
  endtask

  // Count a lane's planned cells in a range of slots, and those never delivered
  function automatic void count_cells(int lane, int first_key, int end_key,
                                      output int planned, output int lost);
    planned = 0;
    lost = 0;
    for (int key = first_key; key < end_key; key++) begin
      bit [511:0] data;
      int record_key;
      bit delivered = 0;
      if (!lane_plan[lane].exists(key) || !lane_plan[lane][key].has_cell) continue;
      data = lane_plan[lane][key].data;
      record_key = frx_ref_model::key_of(data[16:12], data[11:0]);
      if (model.records.exists(record_key))
        for (int index = 0; index < model.records[record_key].size(); index++)
          if (model.records[record_key][index].data == data && model.records[record_key][index].delivered > 0)
            delivered = 1;
      planned++;
      if (!delivered) lost++;
    end
  endfunction

  // One case: reset, return at the case's skew, watch, then bring the lane home
  task automatic rejoin_case(int index);
    int    lane  = rejoin_lane[index];
    real   skew  = rejoin_skew[index];
    int    start = rejoin_start(index);
    int    window_first = start * SLOTS + REJOIN_RESET_SLOT;
    int    window_end   = (start + 4) * SLOTS + REJOIN_WINDOW_SLOT;
    int    reference = -1, home;
    int    leaves_before, leaves_after, skipped_before, skipped_after;
    bit    down_seen = 0, up_lost = 0, left_again = 0;
    real   up_time = -1.0, join_time = -1.0;
    int    up_frame = -1, first_frame, join_frame = -1, ordinal = 0, allowed_frame;
    int    planned, expected, actual, lost_after;
    real   measured;
    string others_text = "";
    string place_text, missed_text = "";
    bit [15:0] status;

    read_top_counter(TOP_LOCKSTEP_OUT, leaves_before);
    read_top_counter(TOP_SKIPPED, skipped_before);

    // Reset the lane's receive side in mid-slot
    wait_line(lane, start, REJOIN_RESET_SLOT, 4);
    receive_reset(lane);

    fork
      // Leave the frame, then come back at the next one at the case's skew
      begin
        wait_line(lane, start, REJOIN_RESYNC_SLOT, 0);
        reference = latest_other(lane, start);
        return_at(lane, reference, start + 1, skew);
      end

      // Watch the lane go down, come up and rejoin, and the other lanes stay
      begin
        while (phy_frame[lane] < start + 4 || $realtime < line_time(lane, start + 4, REJOIN_WATCH_SLOT, 0)) begin
          read_status(status);
          if (!status[lane] && !status[4 + lane]) down_seen = 1;
          if (down_seen && status[lane] && up_time < 0.0) begin
            up_time  = $realtime;
            up_frame = phy_frame[lane];
          end
          if (up_time >= 0.0 && !status[lane]) up_lost = 1;
          if (down_seen && status[4 + lane] && join_time < 0.0) join_time = $realtime;
          if (join_time >= 0.0 && !status[4 + lane]) left_again = 1;
          for (int other = 0; other < LANES; other++)
            if (other != lane && !(status[other] && status[4 + other]) && others_text == "")
              others_text = $sformatf("lane %0d left with STATUS 0x%04h at %0.1f us", other, status,
                                      $realtime / 1000.0);
        end
      end
    join
    read_top_counter(TOP_LOCKSTEP_OUT, leaves_after);
    read_top_counter(TOP_SKIPPED, skipped_after);

    // Number the slot 0s from the frame the lane came up in. A lane that lags
    // the latest lane comes up after the merge has moved to that frame's slot 0,
    // so its count starts at the next frame.
    first_frame = up_frame + ((skew > 0.0) ? 1 : 0);
    if (join_time >= 0.0)
      for (int frame = start; frame <= start + 4; frame++)
        if (phy_frame_time[reference].exists(frame) && phy_frame_time[reference][frame] <= join_time)
          join_frame = frame;
    if (join_frame >= 0) ordinal = (join_frame < first_frame) ? 1 : join_frame - first_frame + 1;
    if (ordinal == 0) place_text = "not by the third slot 0";
    else place_text = $sformatf("at the %s slot 0 (frame %0d)", ordinal_word[ordinal], join_frame);
    if (ordinal > 2) place_text = {place_text, ", later"};
    for (int frame = first_frame; frame < first_frame + 3; frame++)
      if (join_frame < 0 || frame < join_frame)
        missed_text = (missed_text == "") ? $sformatf("%0d", frame) : $sformatf("%s, %0d", missed_text, frame);

    // Bring the lane back two slots ahead of the latest lane, where it holds its
    // slot 0, and count the case's losses once its last cells have left
    wait_line(lane, start + 4, REJOIN_RESET_SLOT, 4);
    receive_reset(lane);
    home = latest_other(lane, start + 4);
    return_at(lane, home, start + 5, -REJOIN_HOME_SLOTS * SLOT_WORDS * rx_period[home]);
    while (phy_frame[home] < start + 5) @(posedge rxclk[home]);
    do read_status(status);
    while (status[7:0] != 8'hFF && $realtime < line_time(home, start + 5, 16, 0));
    check(status[7:0] == 8'hFF, $sformatf("rejoin %0d: lane %0d not back in lockstep two slots ahead, STATUS 0x%04h",
                                          index, lane, status));

    // Allow the cells up to the slot 0 it rejoined at, but no later than the second
    allowed_frame = (ordinal == 1 || ordinal == 2) ? join_frame : first_frame + 1;
    count_cells(lane, window_first, allowed_frame * SLOTS, expected, planned);
    count_cells(lane, window_first, window_end, planned, actual);
    count_cells(lane, allowed_frame * SLOTS, window_end, planned, lost_after);
    rejoin_lost_total += actual;
    measured = phy_frame_time[lane][start + 1] - phy_frame_time[reference][start + 1];

    rejoin_pass[index] = (ordinal == 1 || ordinal == 2) && actual == expected && up_frame == start + 1 &&
                         !up_lost && !left_again && others_text == "" &&
                         leaves_after - leaves_before == 1;
    $display("[tb] rejoin %0d: lane %0d %s (%0.1f ns against lane %0d), up in frame %0d, rejoined %s, cells lost %0d expected %0d, %0d slots skipped: %s",
             index, lane, rejoin_name[index], measured, reference, up_frame, place_text, actual, expected,
             skipped_after - skipped_before, rejoin_pass[index] ? "pass" : "FAIL");
    if (missed_text != "" && ordinal != 1)
      $display("[tb] rejoin %0d: lane %0d up and out of lockstep after slot 0 of frames %s",
               index, lane, missed_text);

    // Report each failed condition
    check(up_frame == start + 1, $sformatf("rejoin %0d: lane %0d came up in frame %0d, not at its first marker in frame %0d",
                                           index, lane, up_frame, start + 1));
    check(!up_lost, $sformatf("rejoin %0d: lane %0d went down again after coming up", index, lane));
    check(ordinal == 1 || ordinal == 2,
          $sformatf("rejoin %0d: lane %0d %s did not rejoin at the first or second slot 0 after its flush (frame %0d or %0d)",
                    index, lane, rejoin_name[index], first_frame, first_frame + 1));
    check(!left_again, $sformatf("rejoin %0d: lane %0d left lockstep again after rejoining", index, lane));
    check(actual == expected, $sformatf("rejoin %0d: lane %0d lost %0d cells, the outage accounts for %0d (%0d lost from frame %0d on)",
                                        index, lane, actual, expected, lost_after, allowed_frame));
    check(others_text == "", $sformatf("rejoin %0d: %s", index, others_text));
    check(leaves_after - leaves_before == 1,
          $sformatf("rejoin %0d: %0d lanes left lockstep, expected 1", index, leaves_after - leaves_before));
  endtask

  // 11: a lane rejoining lockstep after a receive reset, at ten skews
  task automatic run_rejoin();
    int frames = rejoin_start(REJOIN_CASES) + 2;
    int sent [LANES] = '{default: 0};
    int passed = 0;
    int value;
    string failed_text = "";
    watchdog_us = (frames + 6) * FRAME_WORDS * 8.0 / 1000.0;
    phy_offset = '{1, 1, 1, 1};

    // Plan full load of single-cell packets, each lane with sources of its own,
    // so that a lost cell takes no other cell with it
    traffic.min_cells = 1;
    traffic.max_cells = 1;
    traffic.short_percent = 0;
    for (int key = 0; key < frames * SLOTS; key++)
      for (int lane = 0; lane < LANES; lane++) begin
        int source = REJOIN_LANE_SOURCES * lane + sent[lane] % REJOIN_LANE_SOURCES;
        if (rejoin_quiet(lane, key)) begin
          traffic.put_idle(key, lane);
          continue;
        end
        sent[lane]++;
        traffic.put(key, lane, traffic.next_cell(source, key), FAULT_NONE, !rejoin_excused(lane, key));
      end

    set_skew(0, 3, 6, 9);
    power_up();
    write_reg(REG_GAP_TIMEOUT, 16'h0010);
    wait_frame(1);
    wait_lockstep(4'b1111, 1.0, "rejoin start");
    $display("[tb] rejoin: %0d cases, rst_rxN_n low for 4 rxclk cycles at slot %0d of a frame",
             REJOIN_CASES, REJOIN_RESET_SLOT);

    for (int index = 0; index < REJOIN_CASES; index++) rejoin_case(index);

    // Nothing lost outside the cases, and the block counts the same losses
    wait_frame(frames);
    finish_traffic(1, 600);
    read_top_counter(TOP_LOST, value);
    $display("[tb] rejoin: cells declared lost %0d, cells the scoreboard misses %0d", value, rejoin_lost_total);
    check(value == rejoin_lost_total,
          $sformatf("rejoin: %0d cells declared lost, the scoreboard misses %0d", value, rejoin_lost_total));
    for (int lane = 0; lane < LANES; lane++) begin
      expect_lane_counter(lane, LANE_HEADER_ERRORS, 0, 0, "header CRC errors");
      expect_lane_counter(lane, LANE_CELL_ERRORS, 0, 0, "cell CRC errors");
      expect_lane_counter(lane, LANE_OVERRUNS, 0, 0, "overruns");
      expect_lane_counter(lane, LANE_DISCARDS, 0, 0, "discards");
    end

    foreach (rejoin_pass[index]) begin
      if (rejoin_pass[index]) passed++;
      else failed_text = (failed_text == "") ? $sformatf("%0d", index) : $sformatf("%s, %0d", failed_text, index);
    end
    if (failed_text != "") failed_text = {", cases ", failed_text, " fail"};
    $display("[tb] rejoin: %0d of %0d cases pass%s", passed, REJOIN_CASES, failed_text);
  endtask
