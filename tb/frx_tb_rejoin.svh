// Lane rejoin after a receive reset

  localparam int REJOIN_CASES        = 10;
  localparam int REJOIN_EXTRA_CASES  = 5;
  localparam int REJOIN_ALL_CASES    = REJOIN_CASES + REJOIN_EXTRA_CASES;
  localparam int REJOIN_FIRST_FRAME  = 2;
  localparam int REJOIN_CASE_FRAMES  = 5;
  localparam int REJOIN_LANE_SOURCES = SOURCES / LANES;
  localparam int REJOIN_RESET_SLOT   = 32;
  localparam int REJOIN_QUIET_SLOTS  = 4;
  localparam int REJOIN_EXTRA_QUIET_SLOTS = 16;
  localparam int REJOIN_RESYNC_SLOT  = 56;
  localparam int REJOIN_WATCH_SLOT   = 20;
  localparam int REJOIN_WINDOW_SLOT  = 24;
  localparam int REJOIN_HOME_SLOTS   = 2;

  // Extra cases: the lane set 1.5 us behind the others, the latest lane's
  // slot at which a lane's rxclk stops, the times after the latest lane's
  // marker of a reset and a disable, and the time a STATUS read may take
  localparam int  REJOIN_LATE_LANE  = 3;
  localparam real REJOIN_SPREAD_NS  = 1500.0;
  localparam int  REJOIN_STOP_SLOT  = 60;
  localparam real REJOIN_DOWN_NS    = 500.0;
  localparam real REJOIN_DISABLE_NS = 600.0;
  localparam real REJOIN_READ_NS    = 600.0;

  // Egress gap bounds in core_clk cycles. Unless the merge waits for a lane
  // out of lockstep, the latest lane in lockstep presents a slot every 17.6
  // cycles, so no gap reaches one slot time. A lane within range brings its
  // slot 0 within 229 cycles of the move, and a lane waited for in vain
  // holds the merge for 275. A receive reset reaches the merge as lane_up low
  // within 8 cycles (two-flop synchronizer and a register at each end), and
  // a CTRL write within 14 of its acknowledge (one transfer handshake).
  localparam int REJOIN_GAP_SLOT     = 18;
  localparam int REJOIN_GAP_REJOIN   = 229 + REJOIN_GAP_SLOT;
  localparam int REJOIN_GAP_HOLD     = 275 + REJOIN_GAP_SLOT;
  localparam int REJOIN_DOWN_CYCLES  = 8;
  localparam int REJOIN_CONFIG_CYCLES = 14;

  // Lane and return skew of each case, in ns against the latest other lane, lagging positive
  int    rejoin_lane [REJOIN_ALL_CASES] = '{0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 0, 1, 2, 0, 1};
  real   rejoin_skew [REJOIN_ALL_CASES] = '{0.0, -32.0, -64.0, -96.0, 32.0, 64.0, 96.0, 1500.0,
                                            -256.0, 256.0, 1400.0, 1900.0, 500.0, 1000.0, 1000.0};
  string rejoin_name [REJOIN_ALL_CASES] = '{"level", "1/4 slot leading", "1/2 slot leading",
                                            "3/4 slot leading", "1/4 slot lagging", "1/2 slot lagging",
                                            "3/4 slot lagging", "1.5 us lagging", "2 slots leading",
                                            "2 slots lagging", "1.4 us lagging, lanes 1.5 us apart",
                                            "1.9 us lagging, lanes 1.5 us apart",
                                            "0.5 us lagging, rxclk stopped before slot 0",
                                            "1.0 us lagging, reset while waited for",
                                            "1.0 us lagging, disabled while waited for"};
  string ordinal_word [6] = '{"", "first", "second", "third", "fourth", "fifth"};
  bit    rejoin_pass [REJOIN_ALL_CASES];
  int    rejoin_lost_total = 0;

  // Each extra case has a spare frame before it, to read counters and set the lanes' skew
  function automatic int rejoin_start(int index);
    if (index < REJOIN_CASES) return REJOIN_FIRST_FRAME + index * REJOIN_CASE_FRAMES;
    return REJOIN_FIRST_FRAME + REJOIN_CASES * REJOIN_CASE_FRAMES + 1 + (index - REJOIN_CASES) * (REJOIN_CASE_FRAMES + 1);
  endfunction

  // Idle slots before a case's reset, as many as the lane can hold in its
  // buffer then, which is more for the lane 1.5 us ahead in case 10
  function automatic int rejoin_quiet_slots(int index);
    return (index < REJOIN_CASES) ? REJOIN_QUIET_SLOTS : REJOIN_EXTRA_QUIET_SLOTS;
  endfunction

  // Slots where a case's lane carries no cell: before its reset, after its
  // PHY leaves the frame, and from the end of the case through its recovery
  function automatic bit rejoin_quiet(int lane, int key);
    for (int index = 0; index < REJOIN_ALL_CASES; index++) begin
      int base = rejoin_start(index) * SLOTS;
      if (rejoin_lane[index] != lane) continue;
      if (key >= base + REJOIN_RESET_SLOT - rejoin_quiet_slots(index) && key < base + REJOIN_RESET_SLOT) return 1;
      if (key >= base + REJOIN_RESYNC_SLOT && key < base + SLOTS) return 1;
      if (key >= base + 4 * SLOTS + REJOIN_WINDOW_SLOT && key < base + 6 * SLOTS) return 1;
    end
    return 0;
  endfunction

  // Slots whose cells a case may lose, from the reset to the end of the case
  function automatic bit rejoin_excused(int lane, int key);
    for (int index = 0; index < REJOIN_ALL_CASES; index++) begin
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

  // Return a lane that left lockstep two slots ahead of the latest other lane,
  // where it holds its slot 0, once its receive reset has begun
  task automatic bring_home(int index, int lane, int start);
    int home = latest_other(lane, start + 4);
    bit [15:0] status;
    return_at(lane, home, start + 5, -REJOIN_HOME_SLOTS * SLOT_WORDS * rx_period[home]);
    while (phy_frame[home] < start + 5) @(posedge rxclk[home]);
    do read_status(status);
    while (status[7:0] != 8'hFF && $realtime < line_time(home, start + 5, 16, 0));
    check(status[7:0] == 8'hFF, $sformatf("rejoin %0d: lane %0d not back in lockstep two slots ahead, STATUS 0x%04h",
                                          index, lane, status));
  endtask

  // Record egress gaps of eight cycles or more while egress_ready is high
  bit  rejoin_gap_watch = 0;
  real rejoin_gap_time [$];
  int  rejoin_gap_cycles [$];
  int  rejoin_gap_run = 0;
  real rejoin_gap_began = 0.0;

  always @(posedge core_clk) begin
    if (!rejoin_gap_watch) begin
      rejoin_gap_run = 0;
    end else if (rst_core_n && egress_ready && !egress_valid) begin
      if (rejoin_gap_run == 0) rejoin_gap_began = $realtime;
      rejoin_gap_run++;
    end else begin
      if (rejoin_gap_run >= 8) begin
        rejoin_gap_time.push_back(rejoin_gap_began);
        rejoin_gap_cycles.push_back(rejoin_gap_run);
      end
      rejoin_gap_run = 0;
    end
  end

  // Find the longest egress gap around the move to a frame's slot 0, which
  // comes after the latest lane's marker and ends within 2.0 us of it
  function automatic int move_gap(int reference, int frame);
    real marker = phy_frame_time[reference][frame];
    int  longest = 0;
    foreach (rejoin_gap_time[index])
      if (rejoin_gap_time[index] >= marker - 1000.0 && rejoin_gap_time[index] < marker + 3000.0 &&
          rejoin_gap_cycles[index] > longest)
        longest = rejoin_gap_cycles[index];
    return longest;
  endfunction

  // Time at which a running lane will send a word of a later frame
  function automatic real line_due(int lane, int frame, int slot_number, int word);
    int last = phy_frame[lane];
    return phy_frame_time[lane][last] +
           ((frame - last) * FRAME_WORDS + 1 + slot_number * SLOT_WORDS + word) * rx_period[lane];
  endfunction

  // Stop receive clocks so that every lane but one is level with the latest
  // of them, and that one lags them by a spread
  task automatic set_spread(int late_lane, real spread_ns);
    int  frame = phy_frame[0];
    int  count = 0;
    real target, began;
    real delay [LANES];
    bit  stopped [LANES];
    foreach (phy_frame[lane]) if (phy_frame[lane] < frame) frame = phy_frame[lane];
    target = phy_frame_time[late_lane][frame] - spread_ns;
    for (int lane = 0; lane < LANES; lane++)
      if (lane != late_lane && phy_frame_time[lane][frame] > target) target = phy_frame_time[lane][frame];
    began = $realtime;
    for (int lane = 0; lane < LANES; lane++) begin
      delay[lane] = target - phy_frame_time[lane][frame] + ((lane == late_lane) ? spread_ns : 0.0);
      stopped[lane] = delay[lane] > rx_period[lane];
      if (stopped[lane]) begin
        rx_run[lane] = 0;
        count++;
      end
    end

    // Start the clocks again in order of their delays
    repeat (count) begin
      int next = -1;
      for (int lane = 0; lane < LANES; lane++)
        if (stopped[lane] && (next < 0 || delay[lane] < delay[next])) next = lane;
      if (began + delay[next] > $realtime) #(began + delay[next] - $realtime);
      rx_run[next] = 1;
      stopped[next] = 0;
    end
  endtask

  // STATUS as watched through an extra case
  bit    watch_down, watch_up_lost, watch_left;
  real   watch_up_time, watch_join_time;
  int    watch_up_frame;
  string watch_others;

  // Read STATUS until a time, noting the lane's changes and any other lane
  // that leaves, and stop reading early enough to act at that time
  task automatic watch_until(int lane, real until_ns);
    bit [15:0] status;
    while ($realtime + REJOIN_READ_NS < until_ns) begin
      read_status(status);
      if (!status[lane] && !status[4 + lane]) watch_down = 1;
      if (watch_down && status[lane] && watch_up_time < 0.0) begin
        watch_up_time  = $realtime;
        watch_up_frame = phy_frame[lane];
      end
      if (watch_up_time >= 0.0 && !status[lane]) watch_up_lost = 1;
      if (watch_down && status[4 + lane] && watch_join_time < 0.0) watch_join_time = $realtime;
      if (watch_join_time >= 0.0 && !status[4 + lane]) watch_left = 1;
      for (int other = 0; other < LANES; other++)
        if (other != lane && !(status[other] && status[4 + other]) && watch_others == "")
          watch_others = $sformatf("lane %0d left with STATUS 0x%04h at %0.1f us", other, status,
                                   $realtime / 1000.0);
    end
    if ($realtime < until_ns) #(until_ns - $realtime);
  endtask

  // Sum of the overrun and discard counters of every lane
  task automatic read_overflows(output int overruns, output int discards);
    int value;
    overruns = 0;
    discards = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      read_lane_counter(lane, LANE_OVERRUNS, value);
      overruns += value;
      read_lane_counter(lane, LANE_DISCARDS, value);
      discards += value;
    end
  endtask

  // One case: reset, return at the case's skew, watch, then bring the lane home
  task automatic rejoin_case(int index);
    int    lane  = rejoin_lane[index];
    real   skew  = rejoin_skew[index];
    int    start = rejoin_start(index);
    int    window_first = start * SLOTS + REJOIN_RESET_SLOT;
    int    window_end   = (start + 4) * SLOTS + REJOIN_WINDOW_SLOT;
    int    reference = -1;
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
    bring_home(index, lane, start);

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

  // Overrun and discard counts, summed over the lanes, before each extra case
  int rejoin_overruns = 0;
  int rejoin_discards = 0;

  // One extra case: reset and return as above, with the lanes 1.5 us apart
  // (10 and 11), its rxclk stopped (12), a receive reset (13) or a disable
  // through CTRL (14) while out of lockstep, and the egress gap at each move
  // to slot 0 checked
  task automatic rejoin_extra_case(int index);
    int    lane  = rejoin_lane[index];
    real   skew  = rejoin_skew[index];
    int    start = rejoin_start(index);
    int    window_first = start * SLOTS + REJOIN_RESET_SLOT;
    int    window_end   = (start + 4) * SLOTS + REJOIN_WINDOW_SLOT;
    int    reference = -1, join_frame = -1, join_expected = -1;
    int    leaves_before, leaves_after, skipped_before, skipped_after;
    int    overruns, discards, planned, expected, actual;
    int    gap [int];
    int    gap_limit [int];
    int    held = 0;
    bit    gaps_ok = 1, join_ok, frozen = 0;
    real   spread = 0.0, event_time = -1.0, measured;
    string gap_text = "", join_text;

    // Set the lanes' skew in the spare frame
    if (index == REJOIN_CASES) set_spread(REJOIN_LATE_LANE, REJOIN_SPREAD_NS);
    if (index == REJOIN_CASES + 2) set_spread(REJOIN_LATE_LANE, 0.0);
    read_top_counter(TOP_LOCKSTEP_OUT, leaves_before);
    read_top_counter(TOP_SKIPPED, skipped_before);

    // Reset the lane's receive side in mid-slot
    wait_line(lane, start, REJOIN_RESET_SLOT, 4);
    for (int first = 0; first < LANES; first++)
      for (int last = 0; last < LANES; last++)
        if (first != lane && last != lane && phy_frame_time[last][start] - phy_frame_time[first][start] > spread)
          spread = phy_frame_time[last][start] - phy_frame_time[first][start];
    receive_reset(lane);
    watch_down      = 0;
    watch_up_lost   = 0;
    watch_left      = 0;
    watch_up_time   = -1.0;
    watch_join_time = -1.0;
    watch_up_frame  = -1;
    watch_others    = "";

    // Leave the frame, then come back at the next one at the case's skew
    watch_until(lane, line_time(lane, start, REJOIN_RESYNC_SLOT, 0));
    reference = latest_other(lane, start);
    return_at(lane, reference, start + 1, skew);

    case (index - REJOIN_CASES)
      2: begin
        // Stop the lane's rxclk once it has shown its last heads of the frame
        watch_until(lane, line_due(reference, start + 1, REJOIN_STOP_SLOT, 0));
        rx_run[lane] = 0;
        frozen = 1;
      end
      3: begin
        // Hold a receive reset from just after the move to the slot 0 that waits for the lane
        watch_until(lane, line_due(reference, start + 2, 0, -1) + REJOIN_DOWN_NS);
        rst_rx_n[lane] = 0;
        event_time = $realtime;
      end
      4: begin
        // Disable the lane just after that move, and enable it again a frame later
        watch_until(lane, line_due(reference, start + 2, 0, -1) + REJOIN_DISABLE_NS);
        write_reg(REG_CTRL, 16'h00F1 & ~(16'h0010 << lane));
        event_time = $realtime;
        watch_until(lane, line_due(reference, start + 3, REJOIN_WATCH_SLOT, 0));
        write_reg(REG_CTRL, 16'h00F1);
      end
      default: ;
    endcase
    watch_until(lane, line_due(reference, start + 4, REJOIN_WATCH_SLOT, 0));
    read_top_counter(TOP_LOCKSTEP_OUT, leaves_after);
    read_top_counter(TOP_SKIPPED, skipped_after);

    // Find the slot 0 the lane rejoined at
    if (watch_join_time >= 0.0)
      for (int frame = start; frame <= start + 4; frame++)
        if (phy_frame_time[reference].exists(frame) && phy_frame_time[reference][frame] <= watch_join_time)
          join_frame = frame;
    case (index - REJOIN_CASES)
      0: join_expected = start + 2;
      4: join_expected = start + 4;
      default: ;
    endcase
    if (join_expected >= 0) join_ok = join_frame == join_expected && !watch_left;
    else join_ok = join_frame < 0;
    if (index - REJOIN_CASES == 3) join_ok = join_ok && watch_up_lost;
    if (join_frame >= 0) join_text = $sformatf("rejoined at the slot 0 of frame %0d", join_frame);
    else join_text = "stayed out of lockstep";

    // Bound the egress gap at each move to slot 0
    for (int frame = start + 1; frame <= start + 4; frame++) begin
      gap[frame] = move_gap(reference, frame);
      gap_limit[frame] = REJOIN_GAP_SLOT;
    end
    if (join_expected >= 0) gap_limit[join_expected] = REJOIN_GAP_REJOIN;
    case (index - REJOIN_CASES)
      2: foreach (gap_limit[frame]) gap_limit[frame] = REJOIN_GAP_HOLD;
      3: gap_limit[start + 2] = $ceil((event_time - phy_frame_time[reference][start + 2]) / core_period) +
                                REJOIN_DOWN_CYCLES + REJOIN_GAP_SLOT;
      4: gap_limit[start + 2] = $ceil((event_time - phy_frame_time[reference][start + 2]) / core_period) +
                                REJOIN_CONFIG_CYCLES + REJOIN_GAP_SLOT;
      default: ;
    endcase
    foreach (gap[frame]) begin
      if (gap[frame] > gap_limit[frame]) gaps_ok = 0;
      if (gap[frame] > REJOIN_GAP_SLOT) held++;
      if (gap_text != "") gap_text = {gap_text, ", "};
      gap_text = {gap_text, $sformatf("%0d (limit %0d)", gap[frame], gap_limit[frame])};
    end
    if (index - REJOIN_CASES == 2 && held > 1) gaps_ok = 0;

    // Bring the lane home, its rxclk running again
    if (frozen) begin
      wait_line(reference, start + 4, REJOIN_RESET_SLOT, 4);
      rx_run[lane] = 1;
    end else begin
      wait_line(lane, start + 4, REJOIN_RESET_SLOT, 4);
    end
    receive_reset(lane);
    bring_home(index, lane, start);
    read_overflows(overruns, discards);

    // Allow the cells up to the slot 0 the lane should rejoin at, or all of them
    count_cells(lane, window_first, (join_expected >= 0) ? join_expected * SLOTS : window_end, expected, planned);
    count_cells(lane, window_first, window_end, planned, actual);
    rejoin_lost_total += actual;
    measured = phy_frame_time[lane][start + 1] - phy_frame_time[reference][start + 1];

    rejoin_pass[index] = join_ok && gaps_ok && actual == expected && watch_up_frame == start + 1 &&
                         watch_others == "" && leaves_after - leaves_before == 1 &&
                         overruns == rejoin_overruns && discards == rejoin_discards;
    $display("[tb] rejoin %0d: lane %0d %s (%0.1f ns against lane %0d, others %0.1f ns apart), up in frame %0d, %s, cells lost %0d expected %0d, %0d slots skipped: %s",
             index, lane, rejoin_name[index], measured, reference, spread, watch_up_frame, join_text,
             actual, expected, skipped_after - skipped_before, rejoin_pass[index] ? "pass" : "FAIL");
    $display("[tb] rejoin %0d: longest egress gaps at slot 0 of frames %0d to %0d: %s cycles",
             index, start + 1, start + 4, gap_text);

    // Report each failed condition
    if (index - REJOIN_CASES < 2)
      check(spread > REJOIN_SPREAD_NS - 2.0 * rx_period[lane] && spread < REJOIN_SPREAD_NS + 2.0 * rx_period[lane],
            $sformatf("rejoin %0d: lanes in lockstep %0.1f ns apart, not %0.1f", index, spread, REJOIN_SPREAD_NS));
    check(watch_up_frame == start + 1, $sformatf("rejoin %0d: lane %0d came up in frame %0d, not at its first marker in frame %0d",
                                                 index, lane, watch_up_frame, start + 1));
    if (join_expected >= 0)
      check(join_ok, $sformatf("rejoin %0d: lane %0d %s, expected to rejoin at the slot 0 of frame %0d and stay",
                               index, lane, join_text, join_expected));
    else if (index - REJOIN_CASES == 3)
      check(join_ok, $sformatf("rejoin %0d: lane %0d %s and %s after its receive reset", index, lane, join_text,
                               watch_up_lost ? "went down" : "stayed up"));
    else
      check(join_ok, $sformatf("rejoin %0d: lane %0d %s, expected to stay out of lockstep", index, lane, join_text));
    if (index - REJOIN_CASES == 2)
      check(held <= 1, $sformatf("rejoin %0d: the merge held at %0d moves to slot 0 for the stopped lane, at most one expected",
                                 index, held));
    foreach (gap[frame])
      check(gap[frame] <= gap_limit[frame],
            $sformatf("rejoin %0d: egress gap of %0d cycles at the slot 0 of frame %0d, limit %0d",
                      index, gap[frame], frame, gap_limit[frame]));
    check(actual == expected, $sformatf("rejoin %0d: lane %0d lost %0d cells, the outage accounts for %0d",
                                        index, lane, actual, expected));
    check(watch_others == "", $sformatf("rejoin %0d: %s", index, watch_others));
    check(leaves_after - leaves_before == 1,
          $sformatf("rejoin %0d: %0d lanes left lockstep, expected 1", index, leaves_after - leaves_before));
    check(overruns == rejoin_overruns && discards == rejoin_discards,
          $sformatf("rejoin %0d: %0d overruns and %0d discards in the lanes", index,
                    overruns - rejoin_overruns, discards - rejoin_discards));
    rejoin_overruns = overruns;
    rejoin_discards = discards;
  endtask

  // 11: a lane rejoining lockstep after a receive reset, at ten skews, then
  // with the lanes 1.5 us apart, beyond the range, and going away while waited for
  task automatic run_rejoin();
    int frames = rejoin_start(REJOIN_ALL_CASES) + 1;
    int sent [LANES] = '{default: 0};
    int passed = 0;
    int value;
    string failed_text = "";
    watchdog_us = (frames + 6) * FRAME_WORDS * 8.0 / 1000.0;
    phy_offset = '{1, 1, 1, 1};
    rejoin_gap_watch = 1;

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
             REJOIN_ALL_CASES, REJOIN_RESET_SLOT);

    for (int index = 0; index < REJOIN_CASES; index++) rejoin_case(index);
    read_overflows(rejoin_overruns, rejoin_discards);
    for (int index = REJOIN_CASES; index < REJOIN_ALL_CASES; index++) rejoin_extra_case(index);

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
    $display("[tb] rejoin: %0d of %0d cases pass%s", passed, REJOIN_ALL_CASES, failed_text);
  endtask
