// Reset runs

  // Minimum reset lengths
  localparam int  RX_RESET_CYCLES = 4;
  localparam real CORE_RESET_NS   = 100.0;
  localparam real REG_RESET_NS    = 100.0;

  // Slots before a receive reset whose cells may still sit in the lane buffer
  // or the egress path, slots before a core reset whose cells may still wait
  // in the reorder buffer for a gap to time out, and slots of each frame where
  // the sweeps place their resets and start their handshakes
  localparam int MAY_SLOTS  = 10;
  localparam int HELD_SLOTS = 24;
  localparam int SWEEP_SLOT = 56;
  localparam int HANDSHAKE_SLOT = 54;

  // Gap timeout of the reset runs, 32 core_clk cycles. Single-cell packets
  // in sequence never age a gap, and a short timeout lets a source that lost
  // several cells close each gap before its later cells fill the window.
  localparam bit [15:0] RESET_GAP_TIMEOUT = 16'h0002;

  // Lane 3 starts 108 words after lane 0, and each lane more than two slots
  // after the one before, so that a lane that leaves lockstep can rejoin
  localparam int LATEST_LANE = 3;

  // Bench state of the reset runs
  bit  reset_watch   = 0;
  int  loss_budget   = 0;
  int  case_count    = 0;
  int  core_quiet    = 0;
  int  reg_quiet     = 0;
  real rx_fall [LANES];
  real core_fall     = 0.0;
  real reg_fall      = 0.0;
  real shortest_rx [LANES] = '{default: 1.0e9};
  real shortest_core = 1.0e9;
  real shortest_reg  = 1.0e9;
  int  lane_events [4] = '{LANE_OVERRUNS, LANE_ALIGN_LOSSES, LANE_MARKER_LOSSES, LANE_DISCARDS};

  // Seed of a random start state, and faults put in on the bench side to
  // see the checks fail
  int  start_seed  = 0;
  int  reset_fault = 0;

  localparam int FAULT_CORE_SHORT   = 1;
  localparam int FAULT_LOSS_NONE    = 2;
  localparam int FAULT_LOSS_EARLY   = 3;
  localparam int FAULT_MARKER_EARLY = 4;

  // Pulse lengths
  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_pulse
    always @(negedge rst_rx_n[lane]) rx_fall[lane] = $realtime;
    always @(posedge rst_rx_n[lane])
      if ($realtime - rx_fall[lane] < shortest_rx[lane]) shortest_rx[lane] = $realtime - rx_fall[lane];
  end

  always @(negedge rst_core_n) core_fall = $realtime;
  always @(posedge rst_core_n)
    if ($realtime - core_fall < shortest_core) shortest_core = $realtime - core_fall;

  always @(negedge rst_reg_n) reg_fall = $realtime;
  always @(posedge rst_reg_n)
    if ($realtime - reg_fall < shortest_reg) shortest_reg = $realtime - reg_fall;

  // Egress offers nothing from a core reset until its synchronizer lets go
  always @(negedge rst_core_n) begin
    #0.01;
    if (reset_watch && egress_valid) fail("egress_valid high at the assertion of rst_core_n");
  end

  always @(posedge core_clk) begin
    if (!rst_core_n) core_quiet <= 3;
    else if (core_quiet > 0) core_quiet <= core_quiet - 1;
    if (reset_watch && (!rst_core_n || core_quiet > 0) && egress_valid)
      fail($sformatf("egress_valid high %0s", rst_core_n ? "in the first core_clk cycles after rst_core_n"
                                                         : "while rst_core_n is low"));
  end

  // No register acknowledge from a register reset until its synchronizer lets go
  always @(negedge rst_reg_n) begin
    #0.01;
    if (reset_watch && reg_ack) fail("reg_ack high at the assertion of rst_reg_n");
  end

  always @(posedge reg_ack)
    if (reset_watch && !rst_reg_n) fail("reg_ack rose while rst_reg_n is low");

  always @(posedge reg_clk) begin
    if (!rst_reg_n) reg_quiet <= 2;
    else if (reg_quiet > 0) reg_quiet <= reg_quiet - 1;
    if (reset_watch && (!rst_reg_n || reg_quiet > 0) && reg_ack)
      fail($sformatf("reg_ack high %0s", rst_reg_n ? "in the first reg_clk cycles after rst_reg_n"
                                                   : "while rst_reg_n is low"));
  end

  // Reset pulses of exactly the minimum length, asserted just after the
  // next edge of the domain's clock
  task automatic pulse_rx(int lane);
    @(posedge rxclk[lane]);
    #0.5 rst_rx_n[lane] = 0;
    repeat (RX_RESET_CYCLES) @(posedge rxclk[lane]);
    #0.5 rst_rx_n[lane] = 1;
  endtask

  task automatic pulse_core();
    real length = (reset_fault == FAULT_CORE_SHORT) ? 1.0 : CORE_RESET_NS;
    @(posedge core_clk);
    #0.5 rst_core_n = 0;
    expect_core_loss();
    model.reset_sources();
    loss_budget = 0;
    #(length) rst_core_n = 1;
  endtask

  task automatic pulse_reg();
    @(posedge reg_clk);
    #1 rst_reg_n = 0;
    #(REG_RESET_NS) rst_reg_n = 1;
  endtask

  // Release resets after a start with all of them asserted, each held for
  // exactly its minimum length
  task automatic power_up_minimum();
    #1;
    rst_core_n = 0;
    rst_reg_n  = 0;
    fork
      pulse_rx(0);
      pulse_rx(1);
      pulse_rx(2);
      pulse_rx(3);
      begin
        #(CORE_RESET_NS);
        rst_core_n = 1;
        rst_reg_n  = 1;
      end
    join
    $display("[tb] resets released at %0t, each after its minimum length", $realtime);
  endtask

  function automatic void report_pulses();
    $display("[tb] shortest pulses: rst_rx_n %0.3f %0.3f %0.3f %0.3f ns, rst_core_n %0.3f ns, rst_reg_n %0.3f ns",
             shortest_rx[0], shortest_rx[1], shortest_rx[2], shortest_rx[3], shortest_core, shortest_reg);
  endfunction

  // Slot that a lane's PHY is sending now
  function automatic int lane_slot_now(int lane);
    int  frame = phy_frame[lane];
    int  word  = int'($floor(($realtime - phy_frame_time[lane][frame]) / rx_period[lane] + 0.25));
    if (word < 1) return frame * SLOTS;
    if (word >= FRAME_WORDS) return (frame + 1) * SLOTS;
    return frame * SLOTS + (word - 1) / SLOT_WORDS;
  endfunction

  // Wait for the rxclk edge at which a lane's PHY sends word 0 of a slot
  task automatic wait_lane_slot(int lane, int slot_number);
    int  frame = slot_number / SLOTS;
    real slot_time;
    while (phy_frame[lane] < frame) @(posedge rxclk[lane]);
    slot_time = phy_frame_time[lane][frame] + (1 + (slot_number % SLOTS) * SLOT_WORDS) * rx_period[lane];
    while ($realtime < slot_time - 0.1) @(posedge rxclk[lane]);
  endtask

  // Frame of lane 0 in which the next case can reach its slot
  function automatic int case_frame(int slot_in_frame);
    int frame = phy_frame[0];
    return (lane_slot_now(0) < frame * SLOTS + slot_in_frame - 2) ? frame : frame + 1;
  endfunction

  // Key of a planned cell, or -1 for an idle slot
  function automatic int planned_key(int lane, int slot_number);
    if (!lane_plan[lane].exists(slot_number) || !lane_plan[lane][slot_number].has_cell) return -1;
    return frx_ref_model::key_of(lane_plan[lane][slot_number].data[16:12],
                                 lane_plan[lane][slot_number].data[11:0]);
  endfunction

  // Slot of every planned cell, by key
  function automatic void planned_slots(ref int slot_of [int]);
    for (int lane = 0; lane < LANES; lane++) begin
      slot_t plan [int] = lane_plan[lane];
      foreach (plan[slot_number])
        if (plan[slot_number].has_cell)
          slot_of[frx_ref_model::key_of(plan[slot_number].data[16:12], plan[slot_number].data[11:0])] = slot_number;
    end
  endfunction

  // Let a cell go undelivered (1), or forbid its delivery (2). The reset
  // runs send single-cell packets, so a lost cell takes no other cell with it.
  function automatic void loosen(int key, int mark);
    if (!model.records.exists(key)) return;
    model.set_fate(5'(key / 4096), 12'(key % 4096), 0, mark == 2 || model.records[key][0].forbid);
    loss_budget++;
  endfunction

  // A receive reset: cells of the lane from the slot it lands in up to
  // last_slot never arrive, those a few slots before may be lost
  function automatic void expect_rx_loss(int lane, int reset_slot, int last_slot);
    if (reset_fault == FAULT_LOSS_NONE) return;
    if (reset_fault == FAULT_LOSS_EARLY) reset_slot = reset_slot - MAY_SLOTS;
    for (int slot_number = reset_slot - MAY_SLOTS; slot_number <= last_slot; slot_number++) begin
      int key = planned_key(lane, slot_number);
      if (key >= 0) loosen(key, (slot_number >= reset_slot) ? 2 : 1);
    end
  endfunction

  // A core reset: no cell still on its way arrives, from the last slots
  // before it to the end of the frame. Older cells must have left already.
  function automatic void expect_core_loss();
    int slot_of [int];
    int first_slot = lane_slot_now(0) - HELD_SLOTS;
    int last_slot  = (phy_frame[0] + 1) * SLOTS - 1;
    planned_slots(slot_of);
    foreach (slot_of[key])
      if (slot_of[key] >= first_slot && slot_of[key] <= last_slot &&
          model.records.exists(key) && model.records[key][0].delivered == 0)
        loosen(key, 2);
  endfunction

  // Counters after a reset: no cell duplicated, refused for room, beyond the
  // window, aborted, stranded or unsynchronized, no more declared lost than
  // the plan allows, and no receive-side event on the lane in turn
  task automatic check_counters(string what, int lane);
    int value;
    int lost;
    int zero_top [6] = '{TOP_DUPLICATES, TOP_BUFFER_FULL, TOP_BEYOND, TOP_UNSYNCED, TOP_ABORTS, TOP_STRANDED};
    foreach (zero_top[index]) begin
      read_top_counter(zero_top[index], value);
      check(value == 0, $sformatf("%s: top counter %0d is %0d, expected 0", what, zero_top[index], value));
    end
    read_top_counter(TOP_LOST, lost);
    check(lost <= loss_budget, $sformatf("%s: %0d cells declared lost, at most %0d planned",
                                         what, lost, loss_budget));
    foreach (lane_events[index]) begin
      read_lane_counter(lane, lane_events[index], value);
      check(value == 0, $sformatf("%s: lane %0d counter %0d is %0d, expected 0",
                                  what, lane, lane_events[index], value));
    end
  endtask

  // Receive-side counters of every lane
  task automatic check_lane_events(string what);
    for (int lane = 0; lane < LANES; lane++)
      foreach (lane_events[index])
        expect_lane_counter(lane, lane_events[index], 0, 0, $sformatf("%s counter %0d", what, lane_events[index]));
  endtask

  // Recovery: the lanes back in lockstep by slot 16 of a frame, the core
  // working with the configuration the register side holds, counters sane
  task automatic recover(int frame, string what);
    bit [15:0] control;
    bit [15:0] status;
    u_reg.read(REG_CTRL, control);
    wait_slot(frame * SLOTS + 16);
    wait_lockstep(control[7:4], 1.0, what);
    read_status(status);
    check(status[8] && status[7:4] == control[7:4],
          $sformatf("%s: STATUS 0x%04h with CTRL 0x%04h", what, status, control));
    check_counters(what, case_count % LANES);
    $display("[tb] %s: STATUS 0x%04h at frame %0d, %0d cells may be lost since the counters were zero",
             what, status, frame, loss_budget);
    case_count++;
  endtask

  // Stop the other lanes' clocks, so that one lane moves ahead of them
  task automatic lead_lane(int lane, real microseconds);
    foreach (rx_run[other]) if (other != lane) rx_run[other] = 0;
    wait_us(microseconds);
    foreach (rx_run[other]) rx_run[other] = 1;
  endtask

  // Traffic and start of the reset runs
  task automatic reset_setup(int frames, bit [3:0] lanes, bit sweep_idle);
    phy_offset = '{1, 3, 0, 2};
    set_skew(0, 36, 72, 108);
    traffic.min_cells = 1;
    traffic.max_cells = 1;
    traffic.short_percent = 0;

    // Idle slots where lanes realign after a receive reset
    for (int frame = 0; frame < frames; frame++)
      for (int lane = 0; lane < LANES; lane++) begin
        traffic.put_idle(frame * SLOTS + 40, lane);
        traffic.put_idle(frame * SLOTS + 41, lane);
        if (sweep_idle)
          for (int slot = SWEEP_SLOT + 2; slot < SLOTS; slot++) traffic.put_idle(frame * SLOTS + slot, lane);
      end
    traffic.fill(0, frames * SLOTS, 10, 1, lanes);
    void'(traffic.close_packets(frames * SLOTS));
    if ($value$plusargs("start_seed=%d", start_seed))
      $display("[tb] every flop and memory word of the design starts random, seed %0d", start_seed);
    void'($value$plusargs("reset_fault=%d", reset_fault));
    if (reset_fault != 0) $display("[tb] bench fault %0d injected", reset_fault);
    fork
      power_up_minimum();

      // Judge the ports from just after the first edge of both clocks in the
      // power-up reset. From a random start a synchronizer may already hold
      // its domain's reset low, with no edge for the flops to see until
      // their clock's next edge.
      begin
        #1.1;
        fork
          @(posedge reg_clk);
          @(posedge core_clk);
        join
        #0.1 reset_watch = 1;
      end
    join
    write_reg(REG_GAP_TIMEOUT, RESET_GAP_TIMEOUT);
    wait_slot(30);
    wait_lockstep(4'b1111, 1.0, "start");
    drop_settle();
  endtask

  task automatic reset_finish();
    reset_watch = 0;
    finish_traffic(1, 600);
    report_pulses();
    dump_counters();
  endtask

  // 11: each reset alone in mid-traffic at its minimum length, an access
  // in the first cycle after each, and all resets together
  task automatic run_reset_alone();
    int frame = 1;
    int reset_slot;
    int register_frame = 19;
    bit [15:0] value;
    watchdog_us = 320.0;
    ready_percent = 90;
    ready_mode = READY_RANDOM;

    // Lane 3 idle around the register reset, which disables it before, and
    // idle slots before the markers that the lanes miss
    for (int slot = register_frame * SLOTS; slot < (register_frame + 3) * SLOTS; slot++)
      traffic.put_idle(slot, 3);
    for (int lane = 0; lane < LANES; lane++)
      for (int slot = SLOTS - 4; slot < SLOTS; slot++) traffic.put_idle((4 * lane + 2) * SLOTS + slot, lane);
    reset_setup(27, 4'b1111, 0);

    // Each receive reset alone, then one that ends as the lane's marker
    // comes, so that the first word after it is the marker. The latest lane
    // is first put ahead of the others, since a lagging lane does not rejoin
    // on this RTL (run reset_rejoin).
    for (int lane = 0; lane < LANES; lane++) begin
      int  marker_frame = frame + 2;
      real marker_time;

      if (lane == LATEST_LANE) begin
        wait_slot(frame * SLOTS + 4);
        $display("[tb] reset_alone: lanes 0 to 2 held back 1.2 us, so that lane 3 leads");
        lead_lane(LATEST_LANE, 1.2);
      end
      wait_lane_slot(lane, frame * SLOTS + 20);
      reset_slot = lane_slot_now(lane);
      $display("[tb] reset_alone: rst_rx%0d_n alone at slot %0d, rejoin expected at frame %0d",
               lane, reset_slot, frame + 1);
      pulse_rx(lane);
      expect_rx_loss(lane, reset_slot, (frame + 1) * SLOTS - 1);
      recover(frame + 1, $sformatf("rst_rx%0d_n alone", lane));

      marker_time = phy_frame_time[lane][marker_frame - 1] + FRAME_WORDS * rx_period[lane];
      if (reset_fault == FAULT_MARKER_EARLY) marker_time = marker_time - 4 * SLOT_WORDS * rx_period[lane];
      while ($realtime < marker_time - (RX_RESET_CYCLES + 1) * rx_period[lane] - 0.1) @(posedge rxclk[lane]);
      reset_slot = lane_slot_now(lane);
      $display("[tb] reset_alone: rst_rx%0d_n ending as the marker of frame %0d comes, rejoin expected at frame %0d",
               lane, marker_frame, marker_frame + 1);
      pulse_rx(lane);
      check(phy_frame[lane] == marker_frame && $realtime - phy_frame_time[lane][marker_frame] < 1.0,
            $sformatf("bench: lane %0d marker of frame %0d not sent as its reset ended", lane, marker_frame));
      expect_rx_loss(lane, reset_slot, (marker_frame + 1) * SLOTS - 1);
      wait_us(1.0);
      read_status(value);
      check(!value[lane], $sformatf("STATUS 0x%04h: lane %0d up after missing its marker", value, lane));
      recover(marker_frame + 1, $sformatf("rst_rx%0d_n before a marker", lane));
      frame = marker_frame + 2;
    end

    // Core reset alone with a beat held, egress ready in the first
    // core_clk cycle after it and a counter read sampled by the first
    // reg_clk edge after it
    wait_slot(frame * SLOTS + 20);
    $display("[tb] reset_alone: rst_core_n alone at slot %0d, egress held", lane_slot_now(0));
    ready_mode = READY_LOW;
    core_cycles(20);
    fork
      pulse_core();
      begin
        @(negedge rst_core_n);
        #(CORE_RESET_NS - reg_period);
        u_reg.expect_read(lane_counter_address(0, LANE_GOOD_CELLS), 16'h0000, 16'hFFFF,
                          "lane 0 good cells just after rst_core_n");
      end
      begin
        @(negedge rst_core_n);
        @(posedge rst_core_n);
        egress_ready = 1;
        ready_mode = READY_RANDOM;
      end
    join
    read_status(value);
    check(value[7:4] == 0, $sformatf("STATUS 0x%04h: lanes in lockstep just after rst_core_n", value));
    recover(frame + 1, "rst_core_n alone");
    frame = frame + 2;

    // Register reset alone, with lane 3 disabled before it, and a read
    // sampled by the first reg_clk edge after it
    check(frame == register_frame, $sformatf("bench: register reset planned at frame %0d, now %0d",
                                             register_frame, frame));
    wait_slot(frame * SLOTS + 16);
    write_reg(REG_CTRL, 16'h0071);
    write_reg(REG_BUDGET, 16'h0123);
    wait_slot((frame + 1) * SLOTS + 20);
    read_status(value);
    check(value[7:4] == 4'b0111, $sformatf("STATUS 0x%04h with lane 3 disabled", value));
    $display("[tb] reset_alone: rst_reg_n alone, CTRL 0x0071 before it");
    begin
      bit [15:0] data;
      int cycles = 0;
      fork
        pulse_reg();
        begin
          @(negedge rst_reg_n);
          repeat (3) @(posedge reg_clk);
          u_reg.access(0, REG_CTRL, 16'h0000, data, 0);
        end
        begin
          @(posedge rst_reg_n);
          do begin
            @(posedge reg_clk);
            cycles++;
          end while (!reg_ack && cycles < 16);
        end
      join
      $display("[tb] CTRL read sampled by the first edge after rst_reg_n: 0x%04h, acknowledged at edge %0d",
               data, cycles);
      check(data == 16'h00F1, $sformatf("CTRL read 0x%04h just after rst_reg_n", data));
      check(cycles <= 2 + 4, $sformatf("CTRL acknowledged at edge %0d after rst_reg_n, limit 4 after its synchronizer",
                                       cycles));
    end
    u_reg.expect_read(REG_BUDGET, 16'h0400, 16'hFFFF, "BUDGET after rst_reg_n");
    u_reg.expect_read(REG_GAP_TIMEOUT, 16'h0080, 16'hFFFF, "GAP_TIMEOUT after rst_reg_n");
    write_reg(REG_GAP_TIMEOUT, RESET_GAP_TIMEOUT);
    recover(frame + 2, "rst_reg_n alone");
    frame = frame + 3;

    // All resets together, each for its minimum length, with a STATUS read
    // sampled by the first reg_clk edge after them
    wait_slot(frame * SLOTS + 20);
    $display("[tb] reset_alone: all resets together at slot %0d", lane_slot_now(0));
    begin
      int slots [LANES];
      bit [15:0] data;
      foreach (slots[lane]) slots[lane] = lane_slot_now(lane);
      fork
        pulse_rx(0);
        pulse_rx(1);
        pulse_rx(2);
        pulse_rx(3);
        pulse_core();
        pulse_reg();
        begin
          @(negedge rst_reg_n);
          repeat (3) @(posedge reg_clk);
          u_reg.access(0, REG_STATUS, 16'h0000, data, 0);
        end
        begin
          @(negedge rst_core_n);
          @(posedge rst_core_n);
          egress_ready = 1;
        end
      join
      // The core side has left reset when the read reaches it, so no lane is
      // up or in lockstep yet, and bit 8 follows the configuration transfer
      // that runs beside the read.
      check((data & 16'hFEFF) == 0, $sformatf("STATUS read 0x%04h just after all resets", data));
      for (int lane = 0; lane < LANES; lane++) expect_rx_loss(lane, slots[lane], (frame + 1) * SLOTS - 1);
    end
    u_reg.expect_read(REG_CTRL, 16'h00F1, 16'hFFFF, "CTRL after all resets");
    write_reg(REG_GAP_TIMEOUT, RESET_GAP_TIMEOUT);
    recover(frame + 1, "all resets together");

    wait_frame(frame + 3);
    reset_finish();
    expect_top_counter(TOP_DUPLICATES, 0, 0, "duplicates");
  endtask

  // Receive resets of the four lanes, each on its own clock, in every
  // rxclk cycle of a slot's write-pointer steps, and a second reset in
  // every cycle of the flush that follows
  task automatic rx_double(int lane, int frame, int phase, int again, output int reset_slot);
    wait_lane_slot(lane, frame * SLOTS + SWEEP_SLOT);
    repeat (phase) @(posedge rxclk[lane]);
    reset_slot = lane_slot_now(lane);
    pulse_rx(lane);
    if (again > 0) begin
      repeat (again - 1) @(posedge rxclk[lane]);
      pulse_rx(lane);
    end
  endtask

  // Receive resets of every lane starting within one core_clk cycle of now,
  // each after a number of its own rxclk cycles
  task automatic rx_all(int delay, ref int slots [LANES]);
    fork
      begin repeat (delay) @(posedge rxclk[0]); slots[0] = lane_slot_now(0); pulse_rx(0); end
      begin repeat (delay) @(posedge rxclk[1]); slots[1] = lane_slot_now(1); pulse_rx(1); end
      begin repeat (delay) @(posedge rxclk[2]); slots[2] = lane_slot_now(2); pulse_rx(2); end
      begin repeat (delay) @(posedge rxclk[3]); slots[3] = lane_slot_now(3); pulse_rx(3); end
    join
  endtask

  // 12: flush handshakes cut by receive resets and by a core reset
  task automatic run_reset_flush_rx();
    int slots [LANES];
    int frame;
    watchdog_us = 400.0;
    reset_setup(42, 4'b1111, 1);

    // A second receive reset in each cycle of the flush
    for (int cycle = 1; cycle <= 16; cycle++) begin
      frame = case_frame(SWEEP_SLOT);
      $display("[tb] flush_rx: every rst_rxN_n at write-pointer phase %0d, again %0d cycles after release",
               cycle, cycle);
      fork
        rx_double(0, frame, cycle, cycle, slots[0]);
        rx_double(1, frame, cycle, cycle, slots[1]);
        rx_double(2, frame, cycle, cycle, slots[2]);
        rx_double(3, frame, cycle, cycle, slots[3]);
      join
      for (int lane = 0; lane < LANES; lane++) expect_rx_loss(lane, slots[lane], (frame + 1) * SLOTS - 1);
      recover(frame + 1, $sformatf("flush_rx rx %0d", cycle));
    end
    check_lane_events("after the receive resets,");

    // A core reset in each core_clk cycle of the flush
    for (int cycle = 0; cycle <= 20; cycle++) begin
      frame = case_frame(SWEEP_SLOT);
      wait_slot(frame * SLOTS + SWEEP_SLOT);
      $display("[tb] flush_rx: every rst_rxN_n, then rst_core_n %0d core_clk cycles later", cycle);
      fork
        rx_all(0, slots);
        begin
          repeat (cycle) @(posedge core_clk);
          pulse_core();
        end
      join
      for (int lane = 0; lane < LANES; lane++) expect_rx_loss(lane, slots[lane], (frame + 1) * SLOTS - 1);
      recover(frame + 1, $sformatf("flush_rx core %0d", cycle));
    end
    reset_finish();
  endtask

  // 13: flush handshakes after a core reset, cut by a second core reset
  // and by receive resets
  task automatic run_reset_flush_core();
    int slots [LANES];
    int frame;
    watchdog_us = 380.0;
    reset_setup(40, 4'b1111, 1);

    // A second core reset in each cycle of the flush, the first one in
    // each core_clk cycle of a slot's read-pointer steps
    for (int cycle = 1; cycle <= 18; cycle++) begin
      frame = case_frame(SWEEP_SLOT);
      wait_slot(frame * SLOTS + SWEEP_SLOT);
      $display("[tb] flush_core: rst_core_n at read-pointer phase %0d, again %0d cycles after release",
               cycle, cycle);
      repeat (cycle - 1) @(posedge core_clk);
      pulse_core();
      repeat (cycle - 1) @(posedge core_clk);
      pulse_core();
      recover(frame + 1, $sformatf("flush_core core %0d", cycle));
    end

    // Receive resets in each rxclk cycle of the flush
    for (int cycle = 1; cycle <= 17; cycle++) begin
      frame = case_frame(SWEEP_SLOT);
      wait_slot(frame * SLOTS + SWEEP_SLOT);
      $display("[tb] flush_core: rst_core_n, then every rst_rxN_n %0d cycles after release", cycle);
      pulse_core();
      rx_all(cycle - 1, slots);
      for (int lane = 0; lane < LANES; lane++) expect_rx_loss(lane, slots[lane], (frame + 1) * SLOTS - 1);
      recover(frame + 1, $sformatf("flush_core rx %0d", cycle));
    end
    check_lane_events("after the core resets,");
    reset_finish();
  endtask

  // 14: configuration transfers cut by a core reset in each core_clk cycle
  // and by a register reset in each reg_clk cycle
  task automatic run_reset_config();
    int frame;
    watchdog_us = 520.0;
    reset_setup(58, 4'b1110, 0);
    for (int cycle = 0; cycle <= 40; cycle++) begin
      bit [15:0] written = cycle[0] ? 16'h00F1 : 16'h00E1;
      frame = case_frame(HANDSHAKE_SLOT);
      wait_slot(frame * SLOTS + HANDSHAKE_SLOT);
      $display("[tb] config: CTRL 0x%04h, rst_core_n %0d core_clk cycles after the request", written, cycle);
      fork
        write_reg(REG_CTRL, written);
        begin
          @(posedge reg_req);
          repeat (cycle) @(posedge core_clk);
          pulse_core();
        end
      join
      u_reg.expect_read(REG_CTRL, written, 16'hFFFF, $sformatf("CTRL, core reset at cycle %0d", cycle));
      recover(frame + 1, $sformatf("config core %0d", cycle));
    end

    // Lane 0 is enabled before each register reset, and the write in
    // flight disables it. The core must end with the defaults.
    write_reg(REG_CTRL, 16'h00F1);
    for (int cycle = 0; cycle <= 12; cycle++) begin
      frame = case_frame(HANDSHAKE_SLOT);
      wait_slot(frame * SLOTS + HANDSHAKE_SLOT);
      $display("[tb] config: CTRL 0x00E1, rst_reg_n %0d reg_clk cycles after the request", cycle);
      fork
        write_reg(REG_CTRL, 16'h00E1);
        begin
          @(posedge reg_req);
          repeat (cycle) @(posedge reg_clk);
          pulse_reg();
        end
      join
      u_reg.expect_read(REG_CTRL, 16'h00F1, 16'hFFFF, $sformatf("CTRL, register reset at cycle %0d", cycle));
      u_reg.expect_read(REG_GAP_TIMEOUT, 16'h0080, 16'hFFFF,
                        $sformatf("GAP_TIMEOUT, register reset at cycle %0d", cycle));
      write_reg(REG_GAP_TIMEOUT, RESET_GAP_TIMEOUT);
      recover(frame + 1, $sformatf("config reg %0d", cycle));
    end
    reset_finish();
  endtask

  // 15: counter reads cut by a core reset in each core_clk cycle and by a
  // register reset in each reg_clk cycle
  task automatic run_reset_counters();
    int frame;
    int earlier;
    int value;
    watchdog_us = 520.0;
    reset_setup(52, 4'b1111, 0);
    for (int cycle = 0; cycle <= 44; cycle++) begin
      frame = case_frame(HANDSHAKE_SLOT);
      wait_slot(frame * SLOTS + HANDSHAKE_SLOT - 4);
      read_top_counter(TOP_FORWARDED, earlier);
      wait_slot(frame * SLOTS + HANDSHAKE_SLOT);
      $display("[tb] counters: forwarded read, rst_core_n %0d core_clk cycles after the request", cycle);
      fork
        read_top_counter(TOP_FORWARDED, value);
        begin
          @(posedge reg_req);
          repeat (cycle) @(posedge core_clk);
          pulse_core();
        end
      join
      $display("[tb] forwarded read %0d, %0d before", value, earlier);
      check(value == 0 || (value >= earlier && value <= earlier + 64),
            $sformatf("forwarded read %0d across a core reset, %0d before", value, earlier));
      recover(frame + 1, $sformatf("counters core %0d", cycle));
    end

    // Register resets in each cycle of a read, then of a clear. The next
    // read waits for the register side's view of the core to settle, since
    // a read in the first cycles after the reset is run reset_access.
    for (int clear = 0; clear < 2; clear++)
      for (int cycle = 0; cycle <= 13; cycle++) begin
        read_top_counter(TOP_FORWARDED, earlier);
        $display("[tb] counters: %0s, rst_reg_n %0d reg_clk cycles after the request",
                 clear ? "COUNTER_CLEAR" : "forwarded read", cycle);
        fork
          begin
            bit [15:0] data;
            if (clear) u_reg.write(REG_CLEAR, 16'h0001);
            else u_reg.read(8'(8'h40 + TOP_FORWARDED), data);
          end
          begin
            @(posedge reg_req);
            repeat (cycle) @(posedge reg_clk);
            pulse_reg();
          end
        join
        repeat (4) @(posedge reg_clk);
        read_top_counter(TOP_FORWARDED, value);
        check(value <= earlier + 64 && (clear || value >= earlier),
              $sformatf("forwarded read %0d after a register reset, %0d before", value, earlier));
        u_reg.expect_read(REG_CTRL, 16'h00F1, 16'hFFFF, "CTRL after a register reset");
        write_reg(REG_GAP_TIMEOUT, RESET_GAP_TIMEOUT);
        wait_lockstep(4'b1111, 0.2, $sformatf("counters reg %0d", cycle));
        drop_settle();
      end
    check_counters("after the register resets", 0);
    reset_finish();
  endtask

  // 16: a counter read and a counter clear in the first reg_clk cycle after
  // a register reset, while the core side runs on
  task automatic run_reset_access();
    int earlier;
    int value;
    watchdog_us = 60.0;
    reset_setup(4, 4'b1111, 0);

    // Read after the reset
    read_top_counter(TOP_FORWARDED, earlier);
    $display("[tb] access: forwarded read in the first cycle after rst_reg_n, %0d before", earlier);
    pulse_reg();
    read_top_counter(TOP_FORWARDED, value);
    $display("[tb] forwarded read %0d", value);
    check(value >= earlier && value <= earlier + 64,
          $sformatf("forwarded read %0d in the first cycle after rst_reg_n, %0d before", value, earlier));
    write_reg(REG_GAP_TIMEOUT, RESET_GAP_TIMEOUT);

    // Clear after the reset
    read_top_counter(TOP_FORWARDED, earlier);
    $display("[tb] access: COUNTER_CLEAR in the first cycle after rst_reg_n, forwarded %0d before", earlier);
    pulse_reg();
    write_reg(REG_CLEAR, 16'h0001);
    read_top_counter(TOP_FORWARDED, value);
    $display("[tb] forwarded read %0d after the clear", value);
    check(value < 16 && value < earlier,
          $sformatf("forwarded read %0d after COUNTER_CLEAR in the first cycle after rst_reg_n, %0d before",
                    value, earlier));
    write_reg(REG_GAP_TIMEOUT, RESET_GAP_TIMEOUT);
    wait_frame(2);
    reset_finish();
  endtask

  // 17: the latest lane rejoining lockstep after its own receive reset, and
  // after it is disabled and enabled again
  task automatic run_reset_rejoin();
    int frame = 1;
    int reset_slot;
    watchdog_us = 110.0;
    for (int slot = 5 * SLOTS; slot < 7 * SLOTS; slot++) traffic.put_idle(slot, LATEST_LANE);
    reset_setup(9, 4'b1111, 0);

    // The lane has written nothing yet when the merge next reaches slot 0,
    // and at the slot 0 after it lags lane 2 by 2.25 slots
    wait_lane_slot(LATEST_LANE, frame * SLOTS + 20);
    reset_slot = lane_slot_now(LATEST_LANE);
    $display("[tb] reset_rejoin: rst_rx3_n alone at slot %0d, rejoin expected at frame %0d", reset_slot, frame + 2);
    pulse_rx(LATEST_LANE);
    expect_rx_loss(LATEST_LANE, reset_slot, (frame + 2) * SLOTS - 1);
    recover(frame + 2, "rst_rx3_n alone with lane 3 latest");

    // A core reset takes every lane back in at slot 0
    wait_slot(3 * SLOTS + 20);
    $display("[tb] reset_rejoin: rst_core_n to restart every lane");
    pulse_core();
    recover(4, "rst_core_n");

    // Disabled and enabled again while it carries no cells
    frame = 5;
    wait_slot(frame * SLOTS + 16);
    $display("[tb] reset_rejoin: lane 3 disabled and enabled again, rejoin expected at frame %0d", frame + 1);
    write_reg(REG_CTRL, 16'h0071);
    wait_slot(frame * SLOTS + 40);
    write_reg(REG_CTRL, 16'h00F1);
    recover(frame + 1, "lane 3 enabled again");
    wait_frame(frame + 3);
    reset_finish();
  endtask

  // 18: receive resets that meet a pop of the lane's head. Lanes 0 to 2
  // lead lane 3, so each rejoins at the next slot 0. In each frame every
  // one of them carries four single-cell packets of a source of its own,
  // up to the slot whose pop the reset is to meet, and idle slots after it.
  // The reset is placed from the egress time of the cell one slot before.
  localparam int POP_FRAMES = 8;
  localparam int POP_SLOTS [3] = '{20, 32, 48};
  localparam real POP_FIRST_CYCLES = 12.0;

  task automatic run_flush_pop();
    int  counted [3];
    real slot_ns = SLOT_WORDS * rx_period[LATEST_LANE];
    watchdog_us = 40.0 + 8.5 * POP_FRAMES;

    // Four cells before each reset, from source 5 + 3 * frame + lane
    for (int frame = 1; frame <= POP_FRAMES; frame++)
      for (int lane = 0; lane < 3; lane++)
        for (int position = 0; position < 4; position++)
          void'(place(frame * SLOTS + POP_SLOTS[lane] - 3 + position, lane, 5 + 3 * frame + lane, 1,
                      56, position));
    reset_setup(POP_FRAMES + 2, 4'b0000, 0);

    for (int frame = 1; frame <= POP_FRAMES + 1; frame++) begin
      int earlier [3];

      // Good cells of each lane, which carries none in slots 0 to 16
      wait_slot(frame * SLOTS + 4);
      foreach (counted[lane]) begin
        earlier[lane] = counted[lane];
        read_lane_counter(lane, LANE_GOOD_CELLS, counted[lane]);
      end

      // Judge the cases of the last frame
      if (frame > 1)
        for (int lane = 0; lane < 3; lane++) begin
          int source = 5 + 3 * (frame - 1) + lane;
          int left = 0;
          for (int position = 0; position < 4; position++)
            if (model.delivered_at.exists(frx_ref_model::key_of(5'(source), 12'(position)))) left++;
          $display("[tb] flush_pop: frame %0d lane %0d: %0d of 4 cells left, %0d counted",
                   frame - 1, lane, left, counted[lane] - earlier[lane]);
          check(counted[lane] - earlier[lane] == left,
                $sformatf("flush_pop: lane %0d counted %0d good cells in frame %0d, %0d of them left on egress",
                          lane, counted[lane] - earlier[lane], frame - 1, left));
        end
      if (frame > POP_FRAMES) break;

      // A receive reset of each lane, timed from the cell before
      for (int lane = 0; lane < 3; lane++) begin
        int  source = 5 + 3 * frame + lane;
        int  key_before = frx_ref_model::key_of(5'(source), 12'd2);
        int  key_met = frx_ref_model::key_of(5'(source), 12'd3);
        real offset = core_period * (POP_FIRST_CYCLES + (3 * (frame - 1) + lane) / 5.0);
        real assert_at;
        while (!model.delivered_at.exists(key_before) && lane_slot_now(LATEST_LANE) < frame * SLOTS + POP_SLOTS[lane] + 2)
          @(posedge core_clk);
        if (!model.delivered_at.exists(key_before)) begin
          fail($sformatf("flush_pop: frame %0d lane %0d: the cell of slot %0d did not leave",
                         frame, lane, POP_SLOTS[lane] - 1));
          continue;
        end
        assert_at = model.delivered_at[key_before] + slot_ns - offset;
        if (assert_at > $realtime) #(assert_at - $realtime);
        loosen(key_met, 1);
        rst_rx_n[lane] = 0;
        #(RX_RESET_CYCLES * rx_period[lane] + 0.5);
        rst_rx_n[lane] = 1;
        core_cycles(40);
        $display("[tb] flush_pop: frame %0d lane %0d: reset %0.2f cycles before the expected egress, the cell %0s",
                 frame, lane, offset / core_period, model.delivered_at.exists(key_met) ?
                 $sformatf("left %0.2f cycles after it", (model.delivered_at[key_met] - assert_at) / core_period) :
                 "did not leave");
      end
    end
    reset_finish();

    // The lanes' good cells are the top's judged ones, since no good head is skipped
    begin
      int lane_total = 0;
      int top_total = 0;
      int value;
      int judged [6] = '{TOP_FORWARDED, TOP_STORED, TOP_DUPLICATES, TOP_BEYOND, TOP_UNSYNCED, TOP_BUFFER_FULL};
      for (int lane = 0; lane < LANES; lane++) begin
        read_lane_counter(lane, LANE_GOOD_CELLS, value);
        lane_total += value;
      end
      foreach (judged[index]) begin
        read_top_counter(judged[index], value);
        top_total += value;
      end
      $display("[tb] flush_pop: %0d good cells counted by the lanes, %0d judged by the top", lane_total, top_total);
      check(lane_total == top_total, $sformatf("flush_pop: lanes counted %0d good cells, the top judged %0d",
                                               lane_total, top_total));
    end
  endtask
