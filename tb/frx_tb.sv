// Lowick-FRX top-level testbench

`timescale 1ns/1ps

module frx_tb;
  import frx_tb_pkg::*;
  import frx_ref_model_pkg::*;
  import frx_tb_traffic_pkg::*;

  // Clocks and resets
  real  core_period = 7.2727;
  real  reg_period  = 25.0;
  real  rx_period [LANES] = '{7.9992, 7.99944, 7.99968, 7.99992};
  real  rx_phase  [LANES] = '{0.0, 2.1, 4.45, 6.3};
  bit   rx_run    [LANES] = '{default: 1};
  bit   core_run = 1;

  logic core_clk = 0;
  logic scan_enable = 0;
  logic reg_clk  = 0;
  logic rxclk [LANES] = '{default: 0};

  // Start the resets high so that asserting them makes an edge, which a
  // random start state needs to be cleared
  logic rst_core_n = 1;
  logic rst_reg_n  = 1;
  logic rst_rx_n [LANES] = '{default: 1};

  // Ports of the block
  logic [31:0]  rx_data [LANES];
  logic [3:0]   rx_k    [LANES];
  logic [127:0] egress_data;
  logic         egress_valid;
  logic         egress_ready = 0;
  logic         egress_start;
  logic         egress_end;
  logic [4:0]   egress_bytes;
  logic         egress_error;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [15:0]  reg_wdata;
  logic         reg_ack;
  logic [15:0]  reg_rdata;
  logic [12:0]  scan_out;
  bit           chains_seen = 0;

  frx_top dut (
    .rxclk0       (rxclk[0]),
    .rxclk1       (rxclk[1]),
    .rxclk2       (rxclk[2]),
    .rxclk3       (rxclk[3]),
    .rst_rx0_n    (rst_rx_n[0]),
    .rst_rx1_n    (rst_rx_n[1]),
    .rst_rx2_n    (rst_rx_n[2]),
    .rst_rx3_n    (rst_rx_n[3]),
    .rx0_data     (rx_data[0]),
    .rx0_k        (rx_k[0]),
    .rx1_data     (rx_data[1]),
    .rx1_k        (rx_k[1]),
    .rx2_data     (rx_data[2]),
    .rx2_k        (rx_k[2]),
    .rx3_data     (rx_data[3]),
    .rx3_k        (rx_k[3]),
    .core_clk     (core_clk),
    .rst_core_n   (rst_core_n),
    .egress_data  (egress_data),
    .egress_valid (egress_valid),
    .egress_ready (egress_ready),
    .egress_start (egress_start),
    .egress_end   (egress_end),
    .egress_bytes (egress_bytes),
    .egress_error (egress_error),
    .reg_clk      (reg_clk),
    .rst_reg_n    (rst_reg_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (1'b0),
    .scan_en      (scan_enable),
    .scan_in      (13'd0),
    .scan_out     (scan_out)
  );

  frx_tb_phy u_phy0 (.lane(0), .rxclk(rxclk[0]), .data(rx_data[0]), .k(rx_k[0]));
  frx_tb_phy u_phy1 (.lane(1), .rxclk(rxclk[1]), .data(rx_data[1]), .k(rx_k[1]));
  frx_tb_phy u_phy2 (.lane(2), .rxclk(rxclk[2]), .data(rx_data[2]), .k(rx_k[2]));
  frx_tb_phy u_phy3 (.lane(3), .rxclk(rxclk[3]), .data(rx_data[3]), .k(rx_k[3]));

  frx_tb_reg_driver u_reg (
    .reg_clk   (reg_clk),
    .rst_reg_n (rst_reg_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  frx_tb_egress_check u_check (
    .core_clk     (core_clk),
    .rst_core_n   (rst_core_n),
    .egress_data  (egress_data),
    .egress_valid (egress_valid),
    .egress_ready (egress_ready),
    .egress_start (egress_start),
    .egress_end   (egress_end),
    .egress_bytes (egress_bytes),
    .egress_error (egress_error)
  );

  // Register map
  localparam bit [7:0] REG_ID          = 8'h00;
  localparam bit [7:0] REG_CTRL        = 8'h01;
  localparam bit [7:0] REG_BUDGET      = 8'h02;
  localparam bit [7:0] REG_GAP_TIMEOUT = 8'h03;
  localparam bit [7:0] REG_CLEAR       = 8'h04;
  localparam bit [7:0] REG_STATUS      = 8'h05;

  localparam int LANE_HEADER_ERRORS = 0;
  localparam int LANE_CELL_ERRORS   = 1;
  localparam int LANE_IDLE_SLOTS    = 2;
  localparam int LANE_OVERRUNS      = 3;
  localparam int LANE_ALIGN_LOSSES  = 4;
  localparam int LANE_MARKER_LOSSES = 5;
  localparam int LANE_DISCARDS      = 6;
  localparam int LANE_GOOD_CELLS    = 7;

  localparam int TOP_FORWARDED    = 0;
  localparam int TOP_STORED       = 1;
  localparam int TOP_DRAINED      = 2;
  localparam int TOP_DUPLICATES   = 3;
  localparam int TOP_BEYOND       = 4;
  localparam int TOP_UNSYNCED     = 5;
  localparam int TOP_BUFFER_FULL  = 6;
  localparam int TOP_LOST         = 7;
  localparam int TOP_TIMEOUTS     = 8;
  localparam int TOP_ABORTS       = 9;
  localparam int TOP_STRANDED     = 10;
  localparam int TOP_LOCKSTEP_OUT = 11;
  localparam int TOP_LOST_REPORTS = 12;
  localparam int TOP_SKIPPED      = 13;

  // Bench state
  frx_ref_model  model;
  frx_tb_traffic traffic;
  frx_tb_random  ready_rng;
  string         test_name    = "workload";
  int            seed         = 1;
  int            errors       = 0;
  longint        core_cycle   = 0;
  int            ready_mode   = 0;
  int            ready_percent = 100;
  real           watchdog_us  = 200.0;
  int            start_words  = 150;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  // Core and register clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = core_run ? ~core_clk : 1'b0;
    end
  end

  initial forever begin
    #(reg_period / 2.0);
    reg_clk = ~reg_clk;
  end

  // Receive clocks, each with its own period and phase
  for (genvar lane = 0; lane < LANES; lane++) begin : g_rxclk
    initial begin
      real next_edge;
      next_edge = rx_phase[lane];
      forever begin
        next_edge = next_edge + rx_period[lane] / 2.0;
        #(next_edge - $realtime);
        rxclk[lane] = rx_run[lane] ? ~rxclk[lane] : 1'b0;
      end
    end
  end

  // Egress ready pattern
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    case (ready_mode)
      READY_HIGH: egress_ready <= 1'b1;
      READY_LOW:  egress_ready <= 1'b0;
      default:    egress_ready <= (ready_rng != null) ? ready_rng.chance(ready_percent) : 1'b1;
    endcase
  end

  // Egress monitor
  always @(posedge core_clk) begin
    if (rst_core_n && egress_valid && egress_ready && model != null)
      model.beat(egress_data, egress_start, egress_end, egress_bytes, egress_error, core_cycle);
  end

  // Watchdog
  initial begin
    #1;
    while ($realtime < watchdog_us * 1000.0) #1000;
    $display("BENCH FAIL: watchdog expired at %0t in test %s", $realtime, test_name);
    $finish;
  end

  // Common tasks

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL: %s (t=%0t)", text, $realtime);
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition) fail(text);
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_us(real microseconds);
    #(microseconds * 1000.0);
  endtask

  // Frame time of lane 0, used to place waits on the frame grid
  function automatic real frame_ns();
    return FRAME_WORDS * rx_period[0];
  endfunction

  // Wait until lane 0 has sent the marker of a frame
  task automatic wait_frame(int frame);
    while (phy_frame[0] < frame) @(posedge rxclk[0]);
  endtask

  // Wait until lane 0 sends a given slot
  task automatic wait_slot(int slot_number);
    int frame = slot_number / SLOTS;
    wait_frame(frame);
    while (1) begin
      real slot_time = phy_frame_time[0][frame] + (1 + (slot_number % SLOTS) * SLOT_WORDS) * rx_period[0];
      if ($realtime >= slot_time) break;
      #(slot_time - $realtime + 0.001);
    end
  endtask

  // Wait until the egress has been quiet for a while
  task automatic drain(int quiet_cycles = 400, int limit_cycles = 20000);
    int quiet = 0;
    int spent = 0;
    while (quiet < quiet_cycles && spent < limit_cycles) begin
      @(posedge core_clk);
      spent++;
      if (egress_valid) quiet = 0;
      else quiet++;
    end
  endtask

  function automatic bit [7:0] lane_counter_address(int lane, int index);
    return 8'(8'h10 + 8 * lane + index);
  endfunction

  task automatic read_lane_counter(int lane, int index, output int value);
    bit [15:0] data;
    u_reg.read(lane_counter_address(lane, index), data);
    value = data;
  endtask

  task automatic read_top_counter(int index, output int value);
    bit [15:0] data;
    u_reg.read(8'(8'h40 + index), data);
    value = data;
  endtask

  task automatic expect_lane_counter(int lane, int index, int low, int high, string name);
    int value;
    read_lane_counter(lane, index, value);
    $display("[tb] lane %0d %s = %0d", lane, name, value);
    check(value >= low && value <= high,
          $sformatf("lane %0d counter %0d (%s) is %0d, expected %0d to %0d",
                    lane, index, name, value, low, high));
  endtask

  task automatic expect_top_counter(int index, int low, int high, string name);
    int value;
    read_top_counter(index, value);
    $display("[tb] top %s = %0d", name, value);
    check(value >= low && value <= high,
          $sformatf("top counter %0d (%s) is %0d, expected %0d to %0d",
                    index, name, value, low, high));
  endtask

  task automatic read_status(output bit [15:0] status);
    u_reg.read(REG_STATUS, status);
    drop_follow(status);
  endtask

  // Wait for the lanes in a mask to be up and in lockstep
  task automatic wait_lockstep(bit [3:0] lanes, real limit_us, string what);
    bit [15:0] status = 0;
    real give_up = $realtime + limit_us * 1000.0;
    while ($realtime < give_up) begin
      read_status(status);
      if ((status[3:0] & lanes) == lanes && (status[7:4] & lanes) == lanes) break;
      wait_us(0.5);
    end
    check((status[3:0] & lanes) == lanes && (status[7:4] & lanes) == lanes,
          $sformatf("%s: STATUS 0x%04h, lanes 0x%0h not up and in lockstep after %0.1f us",
                    what, status, lanes, limit_us));
  endtask

  // Release resets after a start with all of them asserted
  task automatic power_up();
    #1;
    rst_core_n = 0;
    rst_reg_n  = 0;
    foreach (rst_rx_n[lane]) rst_rx_n[lane] = 0;
    #60;
    foreach (rst_rx_n[lane]) rst_rx_n[lane] = 1;
    #90.3;
    rst_reg_n  = 1;
    #20.1;
    rst_core_n = 1;
    $display("[tb] resets released at %0t", $realtime);
  endtask

  // Place each lane's first marker, with skew in words
  task automatic set_skew(int skew0, int skew1, int skew2, int skew3);
    phy_start_words[0] = start_words + skew0;
    phy_start_words[1] = start_words + skew1;
    phy_start_words[2] = start_words + skew2;
    phy_start_words[3] = start_words + skew3;
  endtask

  // Count cells delivered in a time window, by their beat 0
  function automatic int cells_between(real from_ns, real to_ns);
    int count = 0;
    foreach (model.delivery_time[index])
      if (model.delivery_time[index] >= from_ns && model.delivery_time[index] < to_ns) count++;
    return count;
  endfunction

  // Print every counter
  task automatic dump_counters();
    int value;
    string text = "[tb] lane counters:";
    for (int lane = 0; lane < LANES; lane++)
      for (int index = 0; index < 8; index++) begin
        read_lane_counter(lane, index, value);
        text = {text, $sformatf(" %0d", value)};
      end
    $display("%s", text);
    text = "[tb] top counters:";
    for (int index = 0; index <= TOP_SKIPPED; index++) begin
      read_top_counter(index, value);
      text = {text, $sformatf(" %0d", value)};
    end
    $display("%s", text);
  endtask

  // Counters that must stay at zero when nothing is lost
  task automatic expect_no_drops(string what);
    int value;
    int lane_drops [4] = '{LANE_HEADER_ERRORS, LANE_CELL_ERRORS, LANE_OVERRUNS, LANE_DISCARDS};
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (lane_drops[index]) begin
        read_lane_counter(lane, lane_drops[index], value);
        check(value == 0, $sformatf("%s: lane %0d counter %0d is %0d, expected 0",
                                    what, lane, lane_drops[index], value));
      end
    end
    for (int index = TOP_DUPLICATES; index <= TOP_SKIPPED; index++) begin
      read_top_counter(index, value);
      check(value == 0, $sformatf("%s: top counter %0d is %0d, expected 0", what, index, value));
    end
  endtask

  // Every counter reads 0 after COUNTER_CLEAR, but idle slots, which keep coming
  task automatic expect_cleared(real clear_time, string what);
    int value;
    $display("[tb] %s: every counter after COUNTER_CLEAR", what);
    for (int lane = 0; lane < LANES; lane++)
      for (int index = 0; index < 8; index++) begin
        int limit = 0;
        read_lane_counter(lane, index, value);
        if (index == LANE_IDLE_SLOTS)
          limit = int'(($realtime - clear_time) / (SLOT_WORDS * rx_period[lane])) + 2;
        check(value <= limit, $sformatf("%s: lane %0d counter %0d is %0d after a clear, expected 0 to %0d",
                                        what, lane, index, value, limit));
      end
    for (int index = 0; index <= TOP_SKIPPED; index++) begin
      read_top_counter(index, value);
      check(value == 0, $sformatf("%s: top counter %0d is %0d after a clear", what, index, value));
    end
  endtask

  // Runs

  // Put one cell of given fields into a lane's slot
  function automatic bit [511:0] place(int slot_number, int lane, int source, bit start,
                                       int length, int sequence_number, fault_t fault = FAULT_NONE,
                                       bit must = 1);
    bit [511:0] data = traffic.exact_cell(source, start, length, sequence_number);
    traffic.put(slot_number, lane, data, fault, must);
    return data;
  endfunction

  // Send a copy of a cell already sent
  function automatic void place_copy(int slot_number, int lane, bit [511:0] data);
    slot_t entry;
    entry.has_cell  = 1;
    entry.fault = FAULT_NONE;
    entry.data  = data;
    lane_plan[lane][slot_number] = entry;
    model.sent(data, slot_number, lane, 0, 0);
  endfunction

  // Cells a lane was given without a fault
  function automatic int planned_good(int lane);
    int count = 0;
    slot_t plan [int] = lane_plan[lane];
    foreach (plan[slot_number])
      if (plan[slot_number].has_cell && plan[slot_number].fault == FAULT_NONE) count++;
    return count;
  endfunction

  // Cells a lane was given with one kind of fault
  function automatic int planned_faults(int lane, fault_t fault);
    int count = 0;
    slot_t plan [int] = lane_plan[lane];
    foreach (plan[slot_number])
      if (plan[slot_number].has_cell && plan[slot_number].fault == fault) count++;
    return count;
  endfunction

  task automatic write_reg(bit [7:0] address, bit [15:0] value);
    u_reg.write(address, value);
  endtask

  // Wait for the configuration to reach the core side
  task automatic wait_config(real limit_us = 5.0);
    bit [15:0] status = 0;
    real give_up = $realtime + limit_us * 1000.0;
    do begin
      read_status(status);
    end while (!status[8] && $realtime < give_up);
    check(status[8], $sformatf("STATUS 0x%04h: configuration not applied", status));
  endtask

  task automatic finish_traffic(bit packets_closed = 1, int quiet_cycles = 400);
    drain(quiet_cycles);
    if (model.verbose > 0) dump_counters();
    void'(model.final_check(packets_closed));
  endtask

  // 1: full load on four lanes, throughput figure
  task automatic run_workload();
    int   frames = 5;
    real  window_start = 0.0;
    real  window_ns;
    int   in_window;
    int   forwarded, drained;
    real  gbps;
    watchdog_us = 150.0;
    phy_offset = '{0, 1, 2, 3};
    traffic.fill(0, frames * SLOTS);
    void'(traffic.close_packets(frames * SLOTS));
    set_skew(0, 5, 11, 17);
    power_up();
    $display("[tb] workload: %0d frames at full load, 32 sources", frames);
    wait_frame(frames);
    finish_traffic();

    // Measure over three whole frames from the first cell of frame 1
    window_start = 1.0e12;
    foreach (model.delivery_slot[index])
      if (model.delivery_slot[index] >= SLOTS && model.delivery_time[index] < window_start)
        window_start = model.delivery_time[index];
    window_ns = 3 * frame_ns();
    in_window = cells_between(window_start, window_start + window_ns);
    for (int frame = 0; frame < frames; frame++) begin
      int count = 0;
      real first = 1.0e12, last = 0.0;
      foreach (model.delivery_slot[index])
        if (model.delivery_slot[index] / SLOTS == frame) begin
          count++;
          if (model.delivery_time[index] < first) first = model.delivery_time[index];
          if (model.delivery_time[index] > last) last = model.delivery_time[index];
        end
      $display("[tb] frame %0d: %0d cells from %0.1f to %0.1f ns", frame, count, first, last);
    end
    gbps = in_window * 512.0 / window_ns;
    $display("[tb] %0d cells in %0.1f ns from %0.1f ns", in_window, window_ns, window_start);
    $display("FIGURE egress_gbps %0.3f", gbps);
    check(gbps >= 15.9, $sformatf("egress rate %0.3f Gb/s is below 15.9", gbps));

    // Every cell arrived, nothing was dropped
    expect_no_drops("workload");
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

  // 2: deskew, a lane falling out of lockstep and rejoining, a start with skew
  task automatic run_deskew();
    int rejoin_frame = 6;
    int reset_frame  = 8;
    int reset_slot;
    bit [15:0] status;
    watchdog_us = 150.0;
    phy_offset = '{2, 0, 3, 1};

    // Lane 3 carries no cells while it is out of lockstep
    traffic.fill(0, 2 * SLOTS);
    traffic.fill(2 * SLOTS, (rejoin_frame - 2) * SLOTS, 0, 1, 4'b0111);
    traffic.fill(rejoin_frame * SLOTS, 2 * SLOTS);
    reset_slot = traffic.close_packets(reset_frame * SLOTS) + 16;
    traffic.must_from_slot = (reset_frame + 1) * SLOTS;
    traffic.fill((reset_frame + 1) * SLOTS, SLOTS);
    void'(traffic.close_packets((reset_frame + 2) * SLOTS));
    set_skew(0, 2, 4, 6);
    power_up();

    // Make lanes 1 and 2 1.0 and 1.5 us late by stopping their clocks
    wait_slot(10);
    $display("[tb] deskew: lanes 1 and 2 made 1.0 and 1.5 us late");
    rx_run[1] = 0;
    rx_run[2] = 0;
    wait_us(1.0);
    rx_run[1] = 1;
    wait_us(0.5);
    rx_run[2] = 1;
    wait_frame(1);
    wait_lockstep(4'b1111, 1.0, "skewed lanes");
    wait_frame(2);
    expect_no_drops("skewed lanes");
    expect_top_counter(TOP_LOCKSTEP_OUT, 0, 0, "lanes leaving lockstep");

    // Make lane 3 2.5 us later than lane 2 by stopping its clock
    wait_slot(2 * SLOTS + 8);
    $display("[tb] deskew: stopping rxclk3 for 4.0 us");
    rx_run[3] = 0;
    wait_us(4.0);
    rx_run[3] = 1;
    wait_us(3.0);
    read_status(status);
    $display("[tb] STATUS 0x%04h after the late lane", status);
    check(status[7:4] == 4'b0111, $sformatf("STATUS 0x%04h: lane 3 still in lockstep", status));
    expect_top_counter(TOP_LOCKSTEP_OUT, 1, 1, "lanes leaving lockstep");

    // Realign lane 3 to lane 0, now the earliest, so it joins at slot 0
    wait_slot((rejoin_frame - 2) * SLOTS + 8);
    phy_resync_ref[3] = 0;
    phy_resync_ns[3]  = 0.0;
    phy_resync[3]     = 1;
    $display("[tb] deskew: lane 3 realigns at frame %0d", rejoin_frame);
    wait_frame(rejoin_frame + 1);
    wait_lockstep(4'b1111, 1.0, "rejoin");
    wait_frame(reset_frame);
    expect_top_counter(TOP_LOCKSTEP_OUT, 1, 1, "lanes leaving lockstep");
    for (int lane = 0; lane < 3; lane++) expect_lane_counter(lane, LANE_DISCARDS, 0, 0, "discards");

    // Restart the merge by a core reset, lanes at 0, 1.0, 1.5 and 0 us
    drop_settle();
    wait_slot(reset_slot);
    $display("[tb] deskew: core reset, merge starts with lanes 1.0 and 1.5 us apart");
    @(posedge reg_clk);
    #1 rst_core_n = 0;
    model.reset_sources();
    repeat (4) @(posedge reg_clk);
    #1 rst_core_n = 1;
    wait_frame(reset_frame + 1);
    wait_lockstep(4'b1111, 3.0, "start with skewed lanes");
    wait_frame(reset_frame + 2);
    finish_traffic();
    expect_top_counter(TOP_LOCKSTEP_OUT, 0, 0, "lanes leaving lockstep after the core reset");
  endtask

  // 2b: power-up with lanes 1.0 and 1.5 us apart
  task automatic run_deskew_start();
    watchdog_us = 60.0;
    phy_offset = '{1, 2, 3, 0};
    traffic.fill(0, 2 * SLOTS);
    void'(traffic.close_packets(2 * SLOTS));
    set_skew(0, 125, 188, 63);
    power_up();
    $display("[tb] deskew_start: first markers at 0, 1.0, 1.5 and 0.5 us");
    wait_frame(1);
    wait_lockstep(4'b1111, 1.0, "start with skewed lanes");
    wait_frame(2);
    finish_traffic();
    expect_no_drops("start with skewed lanes");
  endtask

  // 3: idle slots, CRC errors, duplicates and a cell beyond the window
  task automatic run_errors();
    int header_errors [LANES] = '{default: 0};
    int cell_errors   [LANES] = '{default: 0};
    int good_cells    [LANES] = '{default: 0};
    int idle_planned  [LANES];
    int last_slot = 3 * SLOTS + 16;
    real clear_time;
    bit [511:0] copy_first, copy_second;
    watchdog_us = 120.0;
    phy_offset = '{1, 3, 0, 2};
    traffic.source_count = 24;

    // One case per source 24 to 31, eight slots each
    for (int case_index = 0; case_index < 8; case_index++) begin
      int source = 24 + case_index;
      int base   = 2 + 8 * case_index;
      fault_t faults [5] = '{default: FAULT_NONE};
      bit send [5] = '{default: 1};
      int lane;
      case (case_index)
        0: faults[1] = FAULT_CELL;
        1: faults[2] = FAULT_CELL;
        2: faults[4] = FAULT_CELL;
        3: faults[2] = FAULT_HEADER;
        4: faults[4] = FAULT_HEADER;
        5: faults[1] = FAULT_HEADER;
        6: faults[2] = FAULT_KFLAG;
        default: ;
      endcase
      lane = case_index % 4;
      if (case_index == 0) copy_first = place(base, lane, source, 1, 20, 0);
      else void'(place(base, lane, source, 1, 20, 0));
      if (case_index == 7) begin
        // Cells 1, 3, 4 and then 12, eight ahead of the gap at 2
        void'(place(base + 1, (lane + 1) % 4, source, 1, 0, 1));
        void'(place(base + 2, (lane + 2) % 4, source, 0, 0, 3, FAULT_NONE, 0));
        void'(place(base + 3, (lane + 3) % 4, source, 0, 0, 4, FAULT_NONE, 0));
        void'(place(base + 4, lane, source, 0, 0, 12, FAULT_NONE, 0));
        model.set_fate(5'(source), 12'd3, 0, 1);
        model.set_fate(5'(source), 12'd4, 0, 1);
        model.set_fate(5'(source), 12'd12, 0, 1);
      end else begin
        // Packet A, cells 1 to 4, whose cells ahead of the fault must arrive
        int fault_cell = 5;
        for (int position = 4; position >= 1; position--) if (faults[position] != FAULT_NONE) fault_cell = position;
        for (int position = 1; position <= 4; position++) begin
          int cell_lane = (lane + position) % 4;
          void'(place(base + position, cell_lane, source, position == 1, (position == 4) ? 33 : 0, position,
                      faults[position], position < fault_cell));
          if (faults[position] == FAULT_HEADER) header_errors[cell_lane]++;
          else if (faults[position] != FAULT_NONE) cell_errors[cell_lane]++;
        end
        // A packet that loses its start must never show
        if (faults[1] != FAULT_NONE)
          for (int position = 2; position <= 4; position++) model.set_fate(5'(source), 12'(position), 0, 1);
        if (case_index == 2) copy_second = lane_plan[(lane + 1) % 4][base + 1].data;
      end

      // Packet B, cells 5 and 6, must arrive except after a lost first cell header
      void'(place(base + 5, (lane + 1) % 4, source, 1, 0, 5, FAULT_NONE, case_index != 5));
      void'(place(base + 6, (lane + 2) % 4, source, 0, 7, 6, FAULT_NONE, case_index != 5));
    end

    // Two duplicates of cells already delivered
    place_copy(100, 1, copy_first);
    place_copy(110, 2, copy_second);

    // Background traffic on sources 0 to 23 with idle slots
    traffic.fill(0, 3 * SLOTS, 15);
    void'(traffic.close_packets(3 * SLOTS));
    for (int lane = 0; lane < LANES; lane++) begin
      good_cells[lane] = planned_good(lane);
      idle_planned[lane] = traffic.idle_slots(lane, 0, last_slot);
    end

    set_skew(0, 3, 6, 9);
    power_up();
    $display("[tb] errors: faults on sources 24 to 31");
    wait_frame(3);
    $display("[tb] errors: waiting for the gap timeouts");
    wait_us(16.0);
    finish_traffic(1, 600);

    // Lane counters
    for (int lane = 0; lane < LANES; lane++) begin
      expect_lane_counter(lane, LANE_HEADER_ERRORS, header_errors[lane], header_errors[lane], "header CRC errors");
      expect_lane_counter(lane, LANE_CELL_ERRORS, cell_errors[lane], cell_errors[lane], "cell CRC errors");
      expect_lane_counter(lane, LANE_GOOD_CELLS, good_cells[lane], good_cells[lane], "good cells");
      expect_lane_counter(lane, LANE_IDLE_SLOTS, idle_planned[lane], idle_planned[lane] + 4 * SLOTS, "idle slots");
      expect_lane_counter(lane, LANE_OVERRUNS, 0, 0, "overruns");
      expect_lane_counter(lane, LANE_ALIGN_LOSSES, 0, 0, "alignment losses");
      expect_lane_counter(lane, LANE_MARKER_LOSSES, 0, 0, "marker losses");
      expect_lane_counter(lane, LANE_DISCARDS, 0, 0, "discards");
    end

    // Top counters, case by case
    expect_top_counter(TOP_DUPLICATES, 2, 2, "duplicates");
    expect_top_counter(TOP_BEYOND, 1, 1, "beyond the window");
    expect_top_counter(TOP_UNSYNCED, 0, 0, "unsynchronized");
    expect_top_counter(TOP_BUFFER_FULL, 0, 0, "buffer full");
    expect_top_counter(TOP_LOST, 8, 8, "cells declared lost");
    expect_top_counter(TOP_TIMEOUTS, 3, 3, "gap timeouts");
    expect_top_counter(TOP_ABORTS, 6, 6, "abort beats");
    expect_top_counter(TOP_STRANDED, 11, 16, "stranded");
    expect_top_counter(TOP_LOCKSTEP_OUT, 0, 0, "lanes leaving lockstep");
    expect_top_counter(TOP_LOST_REPORTS, 4, 4, "lost-cell reports");
    check(model.aborts == 6, $sformatf("%0d abort beats seen, expected 6", model.aborts));

    // Clear the error counts
    clear_time = $realtime;
    write_reg(REG_CLEAR, 16'h0001);
    expect_cleared(clear_time, "errors");
  endtask

  // 4: out-of-order cells, a full reorder buffer and gap timeouts
  task automatic run_reorder();
    int order0 [8] = '{0, 2, 1, 4, 3, 5, 7, 6};
    int order1 [4] = '{2, 3, 4, 1};
    int order2 [6] = '{1, 4, 2, 6, 3, 5};
    int slot_number;
    int first_seq [SOURCES];
    int stored, drained, forwarded;
    watchdog_us = 120.0;
    phy_offset = '{0, 2, 1, 3};

    // Synchronize every source with a one-cell packet
    for (int source = 0; source < SOURCES; source++)
      void'(place(source / 4, source % 4, source, 1, 12, 0));

    // Source 0: one packet out of order
    for (int index = 0; index < 8; index++)
      void'(place(10 + index, index % 4, 0, order0[index] == 0, (order0[index] == 7) ? 40 : 0,
                  1 + order0[index]));
    // Source 1: start arrives last, after the rest of its packet
    for (int index = 0; index < 4; index++)
      void'(place(10 + index, (index + 1) % 4, 1, order1[index] == 1, (order1[index] == 4) ? 3 : 0,
                  order1[index]));
    // Source 2: another packet out of order
    for (int index = 0; index < 6; index++)
      void'(place(10 + index, (index + 2) % 4, 2, order2[index] == 1, (order2[index] == 6) ? 56 : 0,
                  order2[index]));
    // Source 3: cell 3 never comes, so the gap timeout ends the packet
    void'(place(20, 3, 3, 1, 0, 1));
    void'(place(21, 3, 3, 0, 0, 2));
    void'(place(23, 3, 3, 0, 9, 4, FAULT_NONE, 0));
    model.set_fate(5'd3, 12'd4, 0, 1);
    void'(place(24, 3, 3, 1, 0, 5));
    void'(place(25, 3, 3, 0, 30, 6));
    // Source 4: start 1 held behind missing cell 4 times out, so it and the
    // stored cells 2 and 3 are freed in consecutive cycles. Cell 4 comes
    // after the timeout, cell 5 is freed, and the single cell 6 clears the discard.
    void'(place(22, 2, 4, 0, 0, 2, FAULT_NONE, 0));
    void'(place(23, 2, 4, 0, 0, 3, FAULT_NONE, 0));
    void'(place(24, 2, 4, 0, 10, 5, FAULT_NONE, 0));
    void'(place(25, 2, 4, 1, 0, 1, FAULT_NONE, 0));
    void'(place(46, 2, 4, 0, 0, 4, FAULT_NONE, 0));
    void'(place(47, 2, 4, 1, 7, 6));
    for (int sequence_number = 1; sequence_number <= 5; sequence_number++)
      model.set_fate(5'd4, 12'(sequence_number), 0, 1);

    // Every source: cells 1 to 7 of an 8-cell packet, then its start
    foreach (first_seq[source]) first_seq[source] = (source == 0) ? 9 : (source == 1) ? 5 : (source < 5) ? 7 : 1;
    slot_number = SLOTS;
    for (int position = 1; position < 8; position++) begin
      for (int source = 0; source < SOURCES; source++) begin
        int index = (position - 1) * SOURCES + source;
        void'(place(SLOTS + index / 4, index % 4, source, 0, (position == 7) ? 17 : 0,
                    first_seq[source] + position, FAULT_NONE, position <= 4));
        if (position > 4) model.set_fate(5'(source), 12'(first_seq[source] + position), 0, 1);
      end
    end
    for (int source = 0; source < SOURCES; source++)
      void'(place(SLOTS + 56 + source / 4, source % 4, source, 1, 0, first_seq[source]));

    set_skew(0, 2, 4, 6);
    power_up();
    write_reg(REG_GAP_TIMEOUT, 16'h0010);
    $display("[tb] reorder: out-of-order packets on sources 0 to 3");
    wait_slot(50);
    write_reg(REG_GAP_TIMEOUT, 16'h0080);
    expect_top_counter(TOP_TIMEOUTS, 2, 2, "gap timeouts");
    expect_top_counter(TOP_STRANDED, 6, 6, "stranded");
    $display("[tb] reorder: 224 cells behind 32 missing starts");
    wait_slot(2 * SLOTS + 8);
    expect_top_counter(TOP_BUFFER_FULL, 96, 96, "buffer full");
    write_reg(REG_GAP_TIMEOUT, 16'h0020);
    wait_us(10.0);
    finish_traffic(1, 600);

    // A start that meets a full egress FIFO is stored too, so allow for those
    read_top_counter(TOP_STORED, stored);
    read_top_counter(TOP_DRAINED, drained);
    read_top_counter(TOP_FORWARDED, forwarded);
    $display("[tb] stored %0d, sent from the reorder buffer %0d, forwarded %0d", stored, drained, forwarded);
    check(stored >= 143 && stored <= 143 + SOURCES, $sformatf("%0d cells stored, expected 143 to 175", stored));
    check(drained == stored - 5, $sformatf("%0d cells sent from the reorder buffer, expected %0d",
                                           drained, stored - 5));
    check(forwarded + drained == model.cells_delivered,
          $sformatf("forwarded %0d + drained %0d differ from %0d cells delivered",
                    forwarded, drained, model.cells_delivered));
    expect_top_counter(TOP_BUFFER_FULL, 96, 96, "buffer full");
    expect_top_counter(TOP_ABORTS, 33, 33, "abort beats");
    expect_top_counter(TOP_STRANDED, 6, 6, "stranded");
    expect_top_counter(TOP_TIMEOUTS, 34, 98, "gap timeouts");
    expect_top_counter(TOP_LOST, 33, 97, "cells declared lost");
    expect_top_counter(TOP_DUPLICATES, 0, 0, "duplicates");
    expect_top_counter(TOP_BEYOND, 0, 0, "beyond the window");
    expect_top_counter(TOP_UNSYNCED, 0, 0, "unsynchronized");
    foreach (first_seq[source]) begin
      int aborted = 0;
      foreach (model.abort_source[index])
        if (model.abort_source[index] == source && model.abort_seq[index] == first_seq[source] + 5)
          aborted++;
      check(aborted == 1, $sformatf("source %0d: %0d aborts naming seq %0d", source, aborted,
                                    first_seq[source] + 5));
    end
  endtask

  // 5: random and stalled egress_ready at full load
  task automatic run_backpressure();
    int stored_before, beyond_before, delivered_before, burst_cells;
    int stored_after, beyond_after;
    real stall_start;
    watchdog_us = 160.0;
    phy_offset = '{3, 2, 1, 0};

    // Frame 0: full load, ready 93% of cycles
    traffic.active_count = 4;
    traffic.fill(0, SLOTS);
    // Frame 1: one source alone at full load while ready is low
    for (int index = 0; index < 40; index++)
      void'(place(SLOTS + 8 + index / 4, index % 4, 5, index == 0, (index == 39) ? 50 : 0,
                  traffic.next_seq[5] + index, FAULT_NONE, 0));
    traffic.next_seq[5] += 40;
    traffic.fill(SLOTS, 32, 100);
    traffic.fill(SLOTS + 32, SLOTS - 32, 0, 0);
    // Frames 2 and 3: full load through a 20 us stall
    traffic.fill(2 * SLOTS, 2 * SLOTS, 0, 0);
    traffic.fill_idle(4 * SLOTS, SLOTS);
    // Start every source eight ahead, so that cells still missing from the stall close at once
    foreach (traffic.remaining[source]) begin
      traffic.remaining[source] = 0;
      traffic.next_seq[source] += 8;
    end
    traffic.must_from_slot = 5 * SLOTS;
    traffic.fill(5 * SLOTS, SLOTS, 30, 1);
    void'(traffic.close_packets(6 * SLOTS));

    for (int lane = 0; lane < LANES && model.verbose > 0; lane++) begin
      slot_t plan [int] = lane_plan[lane];
      foreach (plan[slot_number])
        if (plan[slot_number].has_cell && plan[slot_number].data[16:12] == model.watch_source)
          $display("[tb] plan slot %0d lane %0d: start %0b L %0d seq %0d", slot_number, lane,
                   plan[slot_number].data[23], plan[slot_number].data[22:17], plan[slot_number].data[11:0]);
    end
    set_skew(0, 4, 8, 12);
    ready_percent = 93;
    ready_mode = READY_RANDOM;
    power_up();
    write_reg(REG_GAP_TIMEOUT, 16'h0020);
    $display("[tb] backpressure: egress_ready high in 93%% of cycles");
    wait_frame(1);
    wait_slot(SLOTS + 4);
    ready_mode = READY_LOW;
    read_top_counter(TOP_STORED, stored_before);
    read_top_counter(TOP_BEYOND, beyond_before);
    delivered_before = model.cells_by_source[5];
    $display("[tb] backpressure: source 5 alone, egress_ready low");
    wait_slot(SLOTS + 22);
    ready_mode = READY_HIGH;
    wait_slot(SLOTS + 30);
    read_top_counter(TOP_STORED, stored_after);
    read_top_counter(TOP_BEYOND, beyond_after);
    burst_cells = model.cells_by_source[5] - delivered_before;
    $display("[tb] source 5: %0d cells left, %0d stored, %0d beyond the window", burst_cells,
             stored_after - stored_before, beyond_after - beyond_before);
    check(stored_after - stored_before == 8,
          $sformatf("source 5: %0d cells stored, expected 8", stored_after - stored_before));
    check(burst_cells > 8 && burst_cells + beyond_after - beyond_before == 40,
          $sformatf("source 5: %0d delivered and %0d beyond the window of 40",
                    burst_cells, beyond_after - beyond_before));

    // 20 us with egress_ready low at full load, and counter clears in it
    // The clears would hide these two counts, so they are read just before.
    wait_slot(2 * SLOTS + 4);
    $display("[tb] backpressure: egress_ready low for 20 us");
    ready_mode = READY_LOW;
    stall_start = $realtime;
    wait_us(1.2);
    expect_top_counter(TOP_UNSYNCED, 0, 0, "unsynchronized before the clears");
    expect_top_counter(TOP_LOCKSTEP_OUT, 0, 0, "lanes leaving lockstep before the clears");
    run_held_stall_clears(stall_start + 20000.0);

    // STATUS bit 10 while the stall's backlog drains
    run_held_traffic();
    ready_mode = READY_RANDOM;
    ready_percent = 93;
    $display("[tb] backpressure: egress_ready random again");
    wait_frame(6);
    wait_us(5.0);
    finish_traffic(1, 600);
    expect_top_counter(TOP_UNSYNCED, 0, 0, "unsynchronized");
    expect_top_counter(TOP_LOCKSTEP_OUT, 0, 0, "lanes leaving lockstep");
  endtask

  // 6: underrun predictor and budget
  localparam int LOOKUP_PACKETS = 96;

  task automatic run_predictor();
    int lookup_source [LOOKUP_PACKETS];
    int lookup_first  [LOOKUP_PACKETS];
    int next_seq [SOURCES];
    real min_lead_ns;
    int base;
    int seq24, seq25;
    int value;
    watchdog_us = 150.0;
    phy_offset = '{1, 1, 2, 2};

    // Frame 0: 32 sources, 8-cell packets, one cell each in turn
    for (int index = 0; index < SLOTS * LANES; index++) begin
      int source = index % SOURCES;
      int position   = index / SOURCES;
      void'(place(index / 4, index % 4, source, position == 0, (position == 7) ? 1 + index % 56 : 0, position));
    end
    foreach (traffic.next_seq[source]) traffic.next_seq[source] = 8;

    // Frame 1: lane 3 1.0 us late, background with idle slots
    base  = SLOTS + 20;
    seq24 = 8;
    seq25 = 8;
    // Packet P is seq24 to +3, and Q is +4 to +6 with +5 sent 20 slots late
    void'(place(base, 0, 24, 0, 0, seq24 + 1));
    void'(place(base, 1, 24, 0, 30, seq24 + 3));
    void'(place(base, 2, 24, 0, 20, seq24 + 6));
    void'(place(base, 3, 24, 1, 0, seq24));
    void'(place(base + 3, 0, 24, 0, 0, seq24 + 2));
    void'(place(base + 4, 1, 24, 1, 0, seq24 + 4));
    void'(place(base + 24, 0, 24, 0, 0, seq24 + 5));
    // Source 25: cell 2 of 5 four slots late, within the budget
    void'(place(base + 6, 0, 25, 0, 0, seq25 + 1));
    void'(place(base + 6, 1, 25, 0, 0, seq25 + 3));
    void'(place(base + 6, 2, 25, 0, 44, seq25 + 4));
    void'(place(base + 6, 3, 25, 1, 0, seq25));
    void'(place(base + 10, 1, 25, 0, 0, seq25 + 2));
    traffic.source_count = 24;
    traffic.fill(SLOTS, SLOTS, 20);
    void'(traffic.close_packets(2 * SLOTS));

    set_skew(0, 1, 2, 3);
    power_up();
    $display("[tb] predictor: 32 sources, 8-cell packets, one cell each");
    wait_slot(SLOTS + 1);
    expect_top_counter(TOP_BUFFER_FULL, 0, 0, "buffer full");

    // Budget of 8 slots, lane 3 made 1.0 us late
    write_reg(REG_BUDGET, 16'd144);
    wait_slot(SLOTS + 4);
    $display("[tb] predictor: lane 3 1.0 us late, budget 144 cycles");
    rx_run[3] = 0;
    wait_us(1.0);
    rx_run[3] = 1;
    model.open_wait_limit = 144 + 64;
    model.wait_sources = 32'h0300_0000;
    model.max_open_wait = 0;
    wait_frame(2);
    finish_traffic(1, 600);
    $display("[tb] longest wait of an open packet %0d cycles, limit %0d", model.max_open_wait,
             model.open_wait_limit);
    expect_top_counter(TOP_BUFFER_FULL, 0, 0, "buffer full");
    expect_top_counter(TOP_LOCKSTEP_OUT, 0, 0, "lanes leaving lockstep");
    expect_top_counter(TOP_ABORTS, 0, 0, "abort beats");
    expect_top_counter(TOP_STRANDED, 0, 0, "stranded");
    read_top_counter(TOP_STORED, value);
    check(value >= 5, $sformatf("only %0d cells stored, the held packets did not wait", value));

    // Q waits for its late cell to come within the budget, P does not wait for Q
    begin
      int  key_p = frx_ref_model::key_of(5'd24, 12'(seq24));
      int  key_p_end = frx_ref_model::key_of(5'd24, 12'(seq24 + 3));
      int  key_q = frx_ref_model::key_of(5'd24, 12'(seq24 + 4));
      if (model.delivered_at.exists(key_p) && model.delivered_at.exists(key_p_end) &&
          model.delivered_at.exists(key_q)) begin
        real p_time = model.delivered_at[key_p_end] - model.delivered_at[key_p];
        real q_hold = model.delivered_at[key_q] - model.delivered_at[key_p_end];
        $display("[tb] packet P took %0.1f ns, Q started %0.1f ns after P ended", p_time, q_hold);
        check(p_time < 8 * SLOT_WORDS * rx_period[0],
              $sformatf("packet P took %0.1f ns, it waited for packet Q", p_time));
        check(q_hold > 10 * SLOT_WORDS * rx_period[0],
              $sformatf("packet Q started %0.1f ns after P, before its late cell was due", q_hold));
      end
    end

    // Frames 4 to 6: held packets, one every other slot, each with its
    // missing cell in lane 0 ten slots ahead. Lane 0 runs 1.5 us ahead of
    // the other lanes, so the cell is in its queue when the start arrives.
    // The second 48 packets take the complements of the first 48's sources.
    wait_slot(3 * SLOTS + 8);
    check(phy_frame[0] < 4, "lookup packets planned too late");
    write_reg(REG_BUDGET, 16'd216);
    model.open_wait_limit = 216 + 64;
    foreach (next_seq[source]) next_seq[source] = int'(model.last_seq[source]) + 1;
    for (int index = 0; index < LOOKUP_PACKETS; index++) begin
      int slot_number = 4 * SLOTS + 1 + 2 * index;
      int source = (index < 48) ? index % SOURCES : SOURCES - 1 - (index - 48) % SOURCES;
      int first = next_seq[source];
      next_seq[source] += 3;
      lookup_source[index] = source;
      lookup_first[index]  = first;
      void'(place(slot_number - 1, 2 + index % 2, source, 0, 1 + index % 56, first + 2));
      void'(place(slot_number, 1, source, 1, 0, first));
      void'(place(slot_number + 10, 0, source, 0, 0, first + 1));
    end
    model.wait_sources = '1;
    model.max_open_wait = 0;
    $display("[tb] predictor: lanes 1 to 3 made 1.5 us late, %0d packets held on lane 0's queue",
             LOOKUP_PACKETS);
    rx_run[1] = 0;
    rx_run[2] = 0;
    rx_run[3] = 0;
    wait_us(0.5);
    rx_run[3] = 1;
    wait_us(1.0);
    rx_run[1] = 1;
    rx_run[2] = 1;
    wait_slot(7 * SLOTS + 4);
    finish_traffic(1, 600);
    $display("[tb] longest wait of an open packet %0d cycles, limit %0d", model.max_open_wait,
             model.open_wait_limit);
    expect_top_counter(TOP_LOCKSTEP_OUT, 0, 0, "lanes leaving lockstep");
    expect_top_counter(TOP_STRANDED, 0, 0, "stranded");

    // Each start leaves at least two slot times ahead of its missing cell
    min_lead_ns = 1.0e9;
    for (int index = 0; index < LOOKUP_PACKETS; index++) begin
      int key_start = frx_ref_model::key_of(5'(lookup_source[index]), 12'(lookup_first[index]));
      int key_gap = frx_ref_model::key_of(5'(lookup_source[index]), 12'(lookup_first[index] + 1));
      if (model.delivered_at.exists(key_start) && model.delivered_at.exists(key_gap)) begin
        real lead_ns = model.delivered_at[key_gap] - model.delivered_at[key_start];
        if (lead_ns < min_lead_ns) min_lead_ns = lead_ns;
        check(lead_ns >= 2 * SLOT_WORDS * rx_period[0],
              $sformatf("source %0d seq %0d: start left only %0.1f ns ahead of its missing cell",
                        lookup_source[index], lookup_first[index], lead_ns));
      end
    end
    $display("[tb] shortest lead of a released start over its missing cell %0.1f ns", min_lead_ns);

    run_range_ends(next_seq);
    run_lane_lookups(next_seq);
  endtask

  // Packets whose range is ended by a queued cell, or runs on past one
  localparam int RANGE_PACKETS = 16;

  task automatic run_range_ends(ref int next_seq [SOURCES]);
    int end_lengths [RANGE_PACKETS] = '{1, 2, 4, 8, 16, 32, 56, 11, 45, 0, 0, 0, 0, 0, 0, 0};
    int first_seq [RANGE_PACKETS];
    int first_slot = 8 * SLOTS + 16;
    int filler_source = 20;
    int late_source [$];
    int late_first [$];
    int late_gap [$];
    real min_lead_ns = 1.0e9;
    real max_late_ns = 0.0;

    // Packets 9 to 15 come first, then 0 to 8.
    // Packets 0 to 6: start E held, E+1 ends P from lane 0's queue ten slots
    // ahead, Q's start E+2 comes 30 slots late and its end E+3 is stored first.
    // Packets 7 and 8: P is the single cell E, E+1 starts Q from the queue.
    // Packets 9 to 15: E+1 is queued and due but does not end P, and the end
    // E+2 comes 30 slots late, behind the single-cell Q at E+3.
    foreach (phy_frame[lane])
      check(phy_frame[lane] < 8, $sformatf("range cases planned too late, lane %0d in frame %0d",
                                          lane, phy_frame[lane]));
    for (int index = 0; index < RANGE_PACKETS; index++) begin
      int slot_number = (index < 9) ? first_slot + 49 + 4 * index : first_slot + 7 * (index - 9);
      int first = next_seq[index];
      first_seq[index] = first;
      if (index < 7) begin
        void'(place(slot_number - 1, 2 + index % 2, index, 0, 20, first + 3));
        void'(place(slot_number, 1, index, 1, 0, first));
        void'(place(slot_number + 10, 0, index, 0, end_lengths[index], first + 1));
        void'(place(slot_number + 30, 3, index, 1, 0, first + 2));
        next_seq[index] += 4;
      end else if (index < 9) begin
        void'(place(slot_number - 1, 2 + index % 2, index, 0, 20, first + 2));
        void'(place(slot_number, 1, index, 1, end_lengths[index], first));
        void'(place(slot_number + 10, 0, index, 1, 0, first + 1));
        next_seq[index] += 3;
      end else begin
        void'(place(slot_number - 1, 2 + index % 2, index, 1, 36, first + 3));
        void'(place(slot_number, 1, index, 1, 0, first));
        void'(place(slot_number + 10, 0, index, 0, 0, first + 1));
        void'(place(slot_number + 30, 3, index, 0, 24, first + 2));
        late_source.push_back(index);
        late_first.push_back(first);
        late_gap.push_back(2);
        next_seq[index] += 4;
      end
    end

    // Source 16: cells E+1 to E+7 but E+6 come ahead of the start E, and E+6
    // comes 30 slots late and is not queued, so E must wait for it
    begin
      int slot_number = first_slot + 3;
      int first = next_seq[16];
      int placed = 0;
      for (int position = 1; position < 8; position++) begin
        if (position == 6) continue;
        void'(place(slot_number - 2 + placed / 3, 1 + placed % 3, 16, 0, (position == 7) ? 27 : 0,
                    first + position));
        placed++;
      end
      void'(place(slot_number, 1, 16, 1, 0, first));
      void'(place(slot_number + 30, 2, 16, 0, 0, first + 6));
      late_source.push_back(16);
      late_first.push_back(first);
      late_gap.push_back(6);
      next_seq[16] += 8;
    end

    // Source 17: the single cell P at E+2 waits behind E+1 with the lost
    // single cell E+3 after it, and must be sent once E+1 arrives
    begin
      int slot_number = first_slot + 8;
      int first = next_seq[17];
      void'(place(slot_number, 2, 17, 1, 0, first));
      void'(place(slot_number + 1, 2, 17, 1, 20, first + 2));
      void'(place(slot_number + 2, 2, 17, 1, 5, first + 3, FAULT_CELL));
      void'(place(slot_number + 3, 2, 17, 0, 10, first + 1));
      next_seq[17] += 4;
    end

    // Fill lane 0's other slots with single cells whose length has bit 2 set,
    // so that most header queue entries hold a nonzero length when the
    // packets of zero-length cells, seven slots apart, are looked up
    for (int slot_number = 8 * SLOTS; slot_number < first_slot + 49 + 36 + 12; slot_number++) begin
      if (lane_plan[0].exists(slot_number)) continue;
      void'(place(slot_number, 0, filler_source, 1, 4 + 8 * (slot_number % 7), next_seq[filler_source]));
      next_seq[filler_source]++;
      filler_source = (filler_source == SOURCES - 1) ? 20 : filler_source + 1;
    end

    $display("[tb] predictor: %0d packets whose range ends at or runs past a queued cell", RANGE_PACKETS);
    wait_slot(10 * SLOTS + 8);
    finish_traffic(1, 600);
    expect_top_counter(TOP_STRANDED, 0, 0, "stranded");
    expect_top_counter(TOP_ABORTS, 0, 0, "abort beats");

    // P leaves at least two slot times ahead of E+1 where E+1 ends it or
    // starts Q, and no more than the budget of 12 slots and one slot of
    // margin ahead of a late cell that is missing from its range
    for (int index = 0; index < RANGE_PACKETS; index++) begin
      int key_start = frx_ref_model::key_of(5'(index), 12'(first_seq[index]));
      int key_next = frx_ref_model::key_of(5'(index), 12'(first_seq[index] + 1));
      if (index < 9 && model.delivered_at.exists(key_start) && model.delivered_at.exists(key_next)) begin
        real lead_ns = model.delivered_at[key_next] - model.delivered_at[key_start];
        if (lead_ns < min_lead_ns) min_lead_ns = lead_ns;
        check(lead_ns >= 2 * SLOT_WORDS * rx_period[0],
              $sformatf("source %0d seq %0d (E+1 L %0d): start left only %0.1f ns ahead of E+1",
                        index, first_seq[index], end_lengths[index], lead_ns));
      end
    end
    foreach (late_source[index]) begin
      int key_start = frx_ref_model::key_of(5'(late_source[index]), 12'(late_first[index]));
      int key_late = frx_ref_model::key_of(5'(late_source[index]), 12'(late_first[index] + late_gap[index]));
      if (model.delivered_at.exists(key_start) && model.delivered_at.exists(key_late)) begin
        real late_ns = model.delivered_at[key_late] - model.delivered_at[key_start];
        if (late_ns > max_late_ns) max_late_ns = late_ns;
        check(late_ns <= 13 * SLOT_WORDS * rx_period[0],
              $sformatf("source %0d seq %0d: start left %0.1f ns ahead of its late cell E+%0d",
                        late_source[index], late_first[index], late_ns, late_gap[index]));
      end
    end
    $display("[tb] shortest lead of P over its queued cell %0.1f ns", min_lead_ns);
    $display("[tb] longest lead of P over its late end cell %0.1f ns", max_late_ns);
  endtask

  // Packets ended by a cell in the queue of lane 1 or 2, both 1.5 us ahead
  task automatic run_lane_lookups(ref int next_seq [SOURCES]);
    int sources [6] = '{2, 3, 6, 7, 10, 11};
    int end_lengths [6] = '{1, 6, 40, 56, 3, 17};
    int first_seq [6];
    int first_slot = 12 * SLOTS + 16;
    real min_lead_ns = 1.0e9;

    // Move the lead from lane 0 to lanes 1 and 2
    $display("[tb] predictor: lanes 0 and 3 made 1.5 us later than lanes 1 and 2");
    rx_run[0] = 0;
    rx_run[3] = 0;
    wait_us(1.5);
    rx_run[3] = 1;
    wait_us(1.5);
    rx_run[0] = 1;
    foreach (phy_frame[lane])
      check(phy_frame[lane] < 12, $sformatf("lane lookup cases planned too late, lane %0d in frame %0d",
                                           lane, phy_frame[lane]));

    // Start E held behind the stored E+3, E+1 ends P from lane 2's queue,
    // or from lane 1's for the last two sources
    foreach (sources[index]) begin
      int slot_number = first_slot + 4 * index;
      int source = sources[index];
      int first = next_seq[source];
      first_seq[index] = first;
      void'(place(slot_number - 1, 3, source, 0, 20, first + 3));
      void'(place(slot_number, 0, source, 1, 0, first));
      void'(place(slot_number + 10, (index < 4) ? 2 : 1, source, 0, end_lengths[index], first + 1));
      void'(place(slot_number + 30, 3, source, 1, 0, first + 2));
      next_seq[source] += 4;
    end
    wait_slot(13 * SLOTS + 24);
    finish_traffic(1, 600);
    expect_top_counter(TOP_LOCKSTEP_OUT, 0, 0, "lanes leaving lockstep");

    // Each P leaves at least two slot times ahead of E+1
    foreach (sources[index]) begin
      int key_start = frx_ref_model::key_of(5'(sources[index]), 12'(first_seq[index]));
      int key_next = frx_ref_model::key_of(5'(sources[index]), 12'(first_seq[index] + 1));
      if (model.delivered_at.exists(key_start) && model.delivered_at.exists(key_next)) begin
        real lead_ns = model.delivered_at[key_next] - model.delivered_at[key_start];
        if (lead_ns < min_lead_ns) min_lead_ns = lead_ns;
        check(lead_ns >= 2 * SLOT_WORDS * rx_period[0],
              $sformatf("source %0d seq %0d: start left only %0.1f ns ahead of E+1 in lane %0d",
                        sources[index], first_seq[index], lead_ns, (index < 4) ? 2 : 1));
      end
    end
    $display("[tb] shortest lead of P over its cell in lane 1 or 2 %0.1f ns", min_lead_ns);
  endtask

  // 7: last-cell lengths
  task automatic run_lengths();
    int lengths [10] = '{1, 8, 9, 24, 25, 40, 41, 56, 57, 63};
    watchdog_us = 80.0;
    phy_offset = '{0, 3, 2, 1};
    foreach (lengths[index]) traffic.length_list.push_back(lengths[index]);
    traffic.min_cells = 1;
    traffic.max_cells = 3;
    traffic.fill(0, 2 * SLOTS);
    void'(traffic.close_packets(2 * SLOTS));
    set_skew(0, 7, 3, 9);
    ready_percent = 90;
    ready_mode = READY_RANDOM;
    power_up();
    $display("[tb] lengths: L = 1, 8, 9, 24, 25, 40, 41, 56, 57, 63");
    wait_frame(2);
    finish_traffic();
    foreach (lengths[index]) begin
      $display("[tb] L %0d: %0d cells", lengths[index], model.lengths_seen[lengths[index]]);
      check(model.lengths_seen[lengths[index]] > 0, $sformatf("no cell with L %0d", lengths[index]));
    end
    expect_no_drops("lengths");
  endtask

  // 8: each reset alone, all together, and resets during configuration transfers
  task automatic run_resets();
    int unsynced;
    int frame;
    bit [15:0] value;
    watchdog_us = 200.0;
    phy_offset = '{1, 0, 2, 3};
    for (int source = 0; source < SOURCES; source++)
      traffic.next_seq[source] = (source < 16) ? 12'd2985 : 12'd4080;
    traffic.must_from_slot = 5 * SLOTS;
    traffic.active_count = 4;
    traffic.fill(0, 6 * SLOTS, 10);
    void'(traffic.close_packets(6 * SLOTS));
    set_skew(30, 0, 32, 34);
    power_up();
    write_reg(REG_GAP_TIMEOUT, 16'h0010);
    wait_frame(0);

    // Receive reset of lane 1, four rxclk1 cycles
    wait_slot(30);
    $display("[tb] resets: rst_rx1_n low for 4 cycles");
    @(posedge rxclk[1]);
    #0.5 rst_rx_n[1] = 0;
    repeat (4) @(posedge rxclk[1]);
    #0.5 rst_rx_n[1] = 1;

    // Register reset, 4 reg_clk cycles, with an access in the first cycle after
    wait_slot(40);
    write_reg(REG_BUDGET, 16'h0123);
    $display("[tb] resets: rst_reg_n low for 4 cycles, with a request raised inside it");
    @(posedge reg_clk);
    #1 rst_reg_n = 0;
    fork
      begin
        bit [15:0] ignored;
        @(posedge reg_clk);
        u_reg.read(REG_ID, ignored);
      end
      begin
        repeat (4) @(posedge reg_clk);
        #1 rst_reg_n = 1;
      end
    join
    u_reg.expect_read(REG_BUDGET, 16'h0400, 16'hFFFF, "BUDGET after register reset");
    u_reg.expect_read(REG_ID, 16'h4658, 16'hFFFF, "ID after register reset");
    wait_config();
    write_reg(REG_GAP_TIMEOUT, 16'h0010);

    // Core reset, 4 reg_clk cycles in a stall, with sequences near 3000 and 4095
    wait_slot(SLOTS + 20);
    expect_top_counter(TOP_DUPLICATES, 0, 0, "duplicates before the core reset");
    begin
      bit found;
      held_wait_beat(2.0, found);
      check(found, "no beat offered before the core reset");
      ready_mode = READY_LOW;
      egress_ready = 0;
      held_expect(1, "a beat held before the core reset");
    end
    $display("[tb] resets: rst_core_n low for 4 reg_clk cycles in a stall, sequences %0d and %0d",
             model.last_seq[0], model.last_seq[16]);
    @(posedge reg_clk);
    #1 rst_core_n = 0;
    model.reset_sources();
    ready_mode = READY_HIGH;
    repeat (4) @(posedge reg_clk);
    #1 rst_core_n = 1;
    u_reg.expect_read(REG_GAP_TIMEOUT, 16'h0010, 16'hFFFF, "GAP_TIMEOUT after core reset");
    wait_config();
    held_expect(0, "after a core reset in mid-stall");
    wait_lockstep(4'b1111, 12.0, "after core reset");
    held_stall(2, "a beat held after the core reset");
    held_expect(1, "a beat held after the core reset");
    wait_slot(3 * SLOTS + 10);
    read_top_counter(TOP_UNSYNCED, unsynced);
    $display("[tb] cells dropped ahead of their source's synchronization: %0d", unsynced);
    check(unsynced > 0, "no cell counted as unsynchronized after the core reset");
    expect_top_counter(TOP_DUPLICATES, 0, 0, "duplicates after the core reset");

    // All resets together
    wait_slot(3 * SLOTS + 20);
    $display("[tb] resets: all together for 4 reg_clk cycles");
    @(posedge reg_clk);
    #1;
    rst_core_n = 0;
    rst_reg_n  = 0;
    foreach (rst_rx_n[lane]) rst_rx_n[lane] = 0;
    model.reset_sources();
    repeat (4) @(posedge reg_clk);
    #1;
    rst_core_n = 1;
    rst_reg_n  = 1;
    foreach (rst_rx_n[lane]) rst_rx_n[lane] = 1;
    u_reg.expect_read(REG_CTRL, 16'h00F1, 16'hFFFF, "CTRL after all resets");
    u_reg.expect_read(REG_GAP_TIMEOUT, 16'h0080, 16'hFFFF, "GAP_TIMEOUT after all resets");
    write_reg(REG_GAP_TIMEOUT, 16'h0010);
    wait_frame(6);
    finish_traffic(1, 600);
    wait_lockstep(4'b1111, 1.0, "after all resets");
    expect_top_counter(TOP_DUPLICATES, 0, 0, "duplicates after all resets");

    // Hold the core in reset, where counters and STATUS read 0
    drop_settle();
    $display("[tb] resets: rst_core_n held for 2 us");
    @(posedge reg_clk);
    #1 rst_core_n = 0;
    model.reset_sources();
    wait_us(0.5);
    u_reg.expect_read(REG_STATUS, 16'h0000, 16'hFFFF, "STATUS in core reset");
    u_reg.expect_read(lane_counter_address(0, LANE_IDLE_SLOTS), 16'h0000, 16'hFFFF,
                      "lane 0 idle slots in core reset");
    u_reg.expect_read(8'h40 + TOP_FORWARDED, 16'h0000, 16'hFFFF, "forwarded in core reset");
    write_reg(REG_CLEAR, 16'h0001);
    u_reg.expect_read(REG_CTRL, 16'h00F1, 16'hFFFF, "CTRL in core reset");
    wait_us(1.0);
    #1 rst_core_n = 1;
    wait_config();
    wait_lockstep(4'b1111, 12.0, "after the long core reset");
    drop_settle();

    // Core reset landing in each reg_clk cycle of a configuration transfer
    for (int offset = 0; offset < 10; offset++) begin
      bit [15:0] written = (offset % 2) ? 16'h00F1 : 16'h00E1;
      fork
        write_reg(REG_CTRL, written);
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge reg_clk);
          #1 rst_core_n = 0;
          repeat (4) @(posedge reg_clk);
          #1 rst_core_n = 1;
        end
      join
      u_reg.expect_read(REG_CTRL, written, 16'hFFFF, $sformatf("CTRL, core reset at cycle %0d", offset));
      wait_config();
      drop_settle();
    end

    // Register reset landing in each reg_clk cycle of a configuration transfer
    for (int offset = 0; offset < 10; offset++) begin
      fork
        write_reg(REG_BUDGET, 16'h0155);
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge reg_clk);
          #1 rst_reg_n = 0;
          repeat (4) @(posedge reg_clk);
          #1 rst_reg_n = 1;
        end
      join
      u_reg.expect_read(REG_BUDGET, 16'h0400, 16'hFFFF,
                        $sformatf("BUDGET, register reset at cycle %0d", offset));
      wait_config();
    end

    // A register reset brings lane 1 back through the default configuration
    write_reg(REG_CTRL, 16'h00D1);
    wait_us(0.5);
    read_status(value);
    check(value[5] == 0, $sformatf("STATUS 0x%04h: disabled lane 1 still in lockstep", value));
    @(posedge reg_clk);
    #1 rst_reg_n = 0;
    repeat (4) @(posedge reg_clk);
    #1 rst_reg_n = 1;
    wait_lockstep(4'b1111, 10.0, "default configuration after register reset");

    // Two receive resets of lane 0, the second after the first flush and
    // before the lane has written a slot. Lane 0 sends no marker in between,
    // so its read pointer is still zero when the second flush starts.
    frame = phy_frame[0] + 1;
    phy_word_override[0][(frame + 1) * FRAME_WORDS] = {4'b0001, IDLE_WORD};

    // Put lane 0 0.5 us ahead of the others, so that it rejoins at the first
    // slot 0 after its flush
    rx_run[1] = 0;
    rx_run[2] = 0;
    rx_run[3] = 0;
    wait_us(0.75);
    rx_run[1] = 1;
    rx_run[2] = 1;
    rx_run[3] = 1;
    wait_slot(frame * SLOTS + 40);
    $display("[tb] resets: rst_rx0_n low twice, 10 us apart, with no marker between");
    @(posedge rxclk[0]);
    #0.5 rst_rx_n[0] = 0;
    repeat (4) @(posedge rxclk[0]);
    #0.5 rst_rx_n[0] = 1;
    wait_us(10.0);
    read_status(value);
    check(value[0] == 0, $sformatf("STATUS 0x%04h: lane 0 up with no marker", value));
    @(posedge rxclk[0]);
    #0.5 rst_rx_n[0] = 0;
    repeat (4) @(posedge rxclk[0]);
    #0.5 rst_rx_n[0] = 1;
    wait_lockstep(4'b1111, 14.0, "lane 0 after two receive resets");
  endtask

  // 9: a stopped receive clock
  task automatic run_rxclk_stop();
    bit [15:0] status;
    watchdog_us = 120.0;
    phy_offset = '{2, 1, 0, 3};
    traffic.must_from_slot = 3 * SLOTS;
    traffic.active_count = 4;
    traffic.fill(0, 4 * SLOTS, 10);
    void'(traffic.close_packets(4 * SLOTS));
    set_skew(30, 32, 0, 34);
    power_up();
    write_reg(REG_GAP_TIMEOUT, 16'h0010);
    wait_frame(1);
    wait_lockstep(4'b1111, 1.0, "start");

    // Stop rxclk2 with its receive reset held, as a PHY that lost its clock does
    wait_slot(SLOTS + 10);
    $display("[tb] rxclk_stop: rxclk2 stopped");
    rx_run[2] = 0;
    #20 rst_rx_n[2] = 0;
    wait_us(1.5);
    read_status(status);
    $display("[tb] STATUS 0x%04h with rxclk2 stopped", status);
    check(status[2] == 0, $sformatf("STATUS 0x%04h: lane 2 reads up with its clock stopped", status));
    check(status[6] == 0, $sformatf("STATUS 0x%04h: lane 2 in lockstep with its clock stopped", status));
    check(status[3:0] == 4'b1011 && status[7:4] == 4'b1011,
          $sformatf("STATUS 0x%04h: other lanes left", status));
    wait_us(1.5);
    read_status(status);
    check(status[2] == 0, $sformatf("STATUS 0x%04h: lane 2 up while stopped", status));
    expect_top_counter(TOP_LOCKSTEP_OUT, 0, 1, "lanes leaving lockstep");

    // Restart it and release its reset
    rx_run[2] = 1;
    phy_resync_ref[2] = 0;
    phy_resync_ns[2]  = (phy_start_words[2] - phy_start_words[0]) * rx_period[0];
    phy_resync_ahead[2] = 1;
    phy_resync[2]     = 1;
    $display("[tb] rxclk_stop: rxclk2 restarted");
    repeat (8) @(posedge rxclk[2]);
    #0.5 rst_rx_n[2] = 1;
    if (model.verbose > 0)
      for (int frame = 1; frame <= 3; frame++)
        $display("[tb] frame %0d: lane 0 at %0.1f, lane 2 at %0.1f", frame, phy_frame_time[0][frame],
                 phy_frame_time[2].exists(frame) ? phy_frame_time[2][frame] : -1.0);
    while (model.verbose > 0 && phy_frame[0] < 4) begin
      read_status(status);
      $display("[tb] STATUS 0x%04h at %0t", status, $realtime);
      wait_us(0.4);
    end
    wait_frame(3);
    wait_lockstep(4'b1111, 0.5, "rejoin");
    wait_frame(4);
    finish_traffic(1, 600);
    expect_top_counter(TOP_LOCKSTEP_OUT, 0, 1, "lanes leaving lockstep");
    run_line_events();
  endtask

  // Line word of one lane's frame, word 0 being the marker
  function automatic int line_word(int frame, int slot_number, int word);
    return frame * FRAME_WORDS + 1 + slot_number * SLOT_WORDS + word;
  endfunction

  // Stop planned cells of lane 0 from counting as lost or from being delivered
  function automatic void excuse_lane0(int first_slot, int last_slot, bit forbid);
    slot_t plan [int] = lane_plan[0];
    foreach (plan[slot_number])
      if (slot_number >= first_slot && slot_number <= last_slot && plan[slot_number].has_cell)
        model.set_fate(plan[slot_number].data[16:12], plan[slot_number].data[11:0], 0, forbid);
  endfunction

  // 9b: stray commas, loss of word alignment, a missing and an early marker on lane 0
  task automatic run_line_events();
    int first = 6;
    int last = first + 4;
    bit [15:0] status;
    bit [35:0] stray = {4'b0100, 32'hB5BCB5B5};
    watchdog_us = 160.0;

    // Single-cell packets from every source, lane 0 idle where the events go
    foreach (phy_frame[lane])
      check(phy_frame[lane] < first, $sformatf("line events planned too late, lane %0d in frame %0d",
                                              lane, phy_frame[lane]));
    traffic.active_count = 0;
    traffic.min_cells = 1;
    traffic.max_cells = 1;
    traffic.short_percent = 0;
    traffic.put_idle(first * SLOTS + 8, 0);
    traffic.put_idle(first * SLOTS + 16, 0);
    traffic.put_idle(first * SLOTS + 40, 0);
    traffic.put_idle((first + 2) * SLOTS + 2, 0);
    traffic.put_idle((first + 3) * SLOTS + 24, 0);
    traffic.fill(first * SLOTS, (last - first + 1) * SLOTS, 15);

    // Put lane 0 0.5 us ahead of the others, so that it holds its slot 0
    // for the merge and rejoins at the frame after each event
    rx_run[1] = 0;
    rx_run[2] = 0;
    rx_run[3] = 0;
    wait_us(0.75);
    rx_run[1] = 1;
    rx_run[2] = 1;
    rx_run[3] = 1;

    // One comma at another byte position, and later three in a row
    phy_word_override[0][line_word(first, 8, 5)] = stray;
    for (int word = 4; word < 7; word++) phy_word_override[0][line_word(first, 16, word)] = stray;

    // Four in a row, which lose word alignment. The slots that lane 0 holds
    // ahead of the merge are skipped once it is down, so its cells from
    // eight slots before each event may be lost.
    for (int word = 4; word < 8; word++) phy_word_override[0][line_word(first, 40, word)] = stray;
    excuse_lane0(first * SLOTS + 32, (first + 1) * SLOTS - 1, 0);

    // A missing marker, and in the next frame an early one, after which the
    // lane writes nothing until the next marker
    phy_word_override[0][(first + 2) * FRAME_WORDS] = {4'b0001, IDLE_WORD};
    excuse_lane0((first + 2) * SLOTS - 8, (first + 2) * SLOTS - 1, 0);
    excuse_lane0((first + 2) * SLOTS, (first + 3) * SLOTS - 1, 1);
    phy_word_override[0][line_word(first + 3, 24, 5)] = {4'b0001, MARKER_WORD};
    excuse_lane0((first + 3) * SLOTS + 16, (first + 3) * SLOTS + 24, 0);
    excuse_lane0((first + 3) * SLOTS + 25, (first + 4) * SLOTS - 1, 1);

    // Fewer than four stray commas leave the lane alone
    wait_slot(first * SLOTS + 30);
    $display("[tb] line events: stray commas on lane 0");
    read_status(status);
    check(status[0] && status[4], $sformatf("STATUS 0x%04h: lane 0 left after fewer than four stray commas", status));
    expect_lane_counter(0, LANE_ALIGN_LOSSES, 0, 0, "alignment losses after stray commas");
    expect_lane_counter(0, LANE_MARKER_LOSSES, 0, 0, "marker losses after stray commas");

    // Four in a row are one loss of word alignment, and lane 0 is up a frame later
    wait_slot((first + 1) * SLOTS + 40);
    $display("[tb] line events: four stray commas on lane 0");
    expect_lane_counter(0, LANE_ALIGN_LOSSES, 1, 1, "alignment losses");
    expect_lane_counter(0, LANE_MARKER_LOSSES, 0, 0, "marker losses");
    read_status(status);
    check(status[0], $sformatf("STATUS 0x%04h: lane 0 not up a frame after realigning", status));

    // Missing marker: lane 0 down until the next marker
    wait_slot((first + 2) * SLOTS + 20);
    $display("[tb] line events: lane 0 missed its marker");
    read_status(status);
    check(!status[0] && !status[4], $sformatf("STATUS 0x%04h: lane 0 up after a missing marker", status));
    expect_lane_counter(0, LANE_MARKER_LOSSES, 1, 1, "marker losses after a missing marker");
    wait_slot((first + 3) * SLOTS + 10);
    read_status(status);
    check(status[0], $sformatf("STATUS 0x%04h: lane 0 not up at the marker after the missing one", status));

    // Early marker: lane 0 down at once
    wait_slot((first + 3) * SLOTS + 26);
    $display("[tb] line events: early marker on lane 0");
    read_status(status);
    check(!status[0] && !status[4], $sformatf("STATUS 0x%04h: lane 0 up after an early marker", status));
    expect_lane_counter(0, LANE_MARKER_LOSSES, 2, 2, "marker losses after an early marker");

    // Back in lockstep, nothing else lost
    wait_frame(last);
    wait_lockstep(4'b1111, 2.0, "after the line events");
    wait_frame(last + 1);
    finish_traffic(1, 600);
    expect_lane_counter(0, LANE_HEADER_ERRORS, 0, 0, "header CRC errors");
    expect_lane_counter(0, LANE_CELL_ERRORS, 0, 0, "cell CRC errors");
    expect_lane_counter(0, LANE_MARKER_LOSSES, 2, 2, "marker losses");
    for (int lane = 1; lane < LANES; lane++) begin
      expect_lane_counter(lane, LANE_ALIGN_LOSSES, 0, 0, "alignment losses");
      expect_lane_counter(lane, LANE_MARKER_LOSSES, 0, 0, "marker losses");
    end
  endtask

  // 10: every register and counter
  task automatic run_registers();
    int value;
    int previous;
    int idle_planned;
    real clear_time;
    bit [7:0] unmapped [10] = '{8'h06, 8'h07, 8'h0F, 8'h30, 8'h3F, 8'h4E, 8'h4F, 8'h50, 8'h80, 8'hFF};
    bit [15:0] patterns [4] = '{16'hFFFF, 16'h0000, 16'hA5C3, 16'h5A3C};
    bit [15:0] data;
    watchdog_us = 100.0;
    phy_offset = '{3, 0, 1, 2};
    traffic.fill(0, SLOTS, 10);
    void'(traffic.close_packets(SLOTS));
    set_skew(30, 32, 0, 34);
    power_up();

    // Defaults
    $display("[tb] registers: defaults");
    u_reg.expect_read(REG_ID, 16'h4658, 16'hFFFF, "ID");
    u_reg.expect_read(REG_CTRL, 16'h00F1, 16'hFFFF, "CTRL");
    u_reg.expect_read(REG_BUDGET, 16'h0400, 16'hFFFF, "BUDGET");
    u_reg.expect_read(REG_GAP_TIMEOUT, 16'h0080, 16'hFFFF, "GAP_TIMEOUT");
    u_reg.expect_read(REG_CLEAR, 16'h0000, 16'hFFFF, "COUNTER_CLEAR");
    wait_config();
    u_reg.expect_read(REG_STATUS, 16'h0100, 16'hF800, "STATUS reserved bits");

    // Read and write patterns that leave the traffic alone
    $display("[tb] registers: read and write");
    foreach (patterns[index]) begin
      write_reg(REG_BUDGET, patterns[index]);
      write_reg(REG_GAP_TIMEOUT, ~patterns[index]);
      u_reg.expect_read(REG_BUDGET, patterns[index], 16'hFFFF, "BUDGET");
      u_reg.expect_read(REG_GAP_TIMEOUT, ~patterns[index], 16'hFFFF, "GAP_TIMEOUT");
    end
    write_reg(REG_BUDGET, 16'h0400);
    write_reg(REG_GAP_TIMEOUT, 16'h0080);
    write_reg(REG_ID, 16'h1234);
    u_reg.expect_read(REG_ID, 16'h4658, 16'hFFFF, "ID after a write");
    write_reg(REG_STATUS, 16'h0000);
    write_reg(REG_CLEAR, 16'h0000);
    u_reg.expect_read(REG_CLEAR, 16'h0000, 16'hFFFF, "COUNTER_CLEAR");

    // Unmapped addresses read 0 and ignore writes
    foreach (unmapped[index]) begin
      write_reg(unmapped[index], 16'hFFFF);
      u_reg.expect_read(unmapped[index], 16'h0000, 16'hFFFF, $sformatf("unmapped 0x%02h", unmapped[index]));
    end
    u_reg.expect_read(REG_CTRL, 16'h00F1, 16'hFFFF, "CTRL after unmapped writes");
    u_reg.expect_read(REG_BUDGET, 16'h0400, 16'hFFFF, "BUDGET after unmapped writes");
    u_reg.expect_read(REG_GAP_TIMEOUT, 16'h0080, 16'hFFFF, "GAP_TIMEOUT after unmapped writes");
    wait_config();

    // Counters after one frame of traffic
    wait_lockstep(4'b1111, 12.0, "registers");
    wait_frame(1);
    drain();
    $display("[tb] registers: counters");
    for (int lane = 0; lane < LANES; lane++) begin
      idle_planned = traffic.idle_slots(lane, 0, SLOTS - 1);
      expect_lane_counter(lane, LANE_GOOD_CELLS, planned_good(lane), planned_good(lane), "good cells");
      expect_lane_counter(lane, LANE_IDLE_SLOTS, idle_planned, 3 * SLOTS, "idle slots");
      for (int index = 0; index < 8; index++)
        if (index != LANE_GOOD_CELLS && index != LANE_IDLE_SLOTS)
          expect_lane_counter(lane, index, 0, 0, $sformatf("counter %0d", index));
    end
    expect_top_counter(TOP_FORWARDED, 1, model.cells_delivered, "forwarded");
    for (int index = TOP_DUPLICATES; index <= TOP_SKIPPED; index++)
      expect_top_counter(index, 0, 0, $sformatf("counter %0d", index));
    held_expect(0, "a frame of traffic with egress_ready high");
    run_held_idle();

    // Counters ignore writes
    read_lane_counter(0, LANE_GOOD_CELLS, previous);
    write_reg(lane_counter_address(0, LANE_GOOD_CELLS), 16'h0000);
    write_reg(8'h40, 16'h0000);
    expect_lane_counter(0, LANE_GOOD_CELLS, previous, previous, "good cells after a write");
    expect_top_counter(TOP_FORWARDED, 1, model.cells_delivered, "forwarded after a write");

    // COUNTER_CLEAR with bit 0 clear does nothing, with bit 0 set clears all
    write_reg(REG_CLEAR, 16'hFFFE);
    expect_lane_counter(0, LANE_GOOD_CELLS, previous, previous, "good cells after writing 0xFFFE");
    clear_time = $realtime;
    write_reg(REG_CLEAR, 16'h0001);
    for (int lane = 0; lane < LANES; lane++) begin
      int elapsed;
      expect_lane_counter(lane, LANE_GOOD_CELLS, 0, 0, "good cells after clear");
      elapsed = int'(($realtime - clear_time) / (SLOT_WORDS * rx_period[lane])) + 2;
      expect_lane_counter(lane, LANE_IDLE_SLOTS, 0, elapsed, "idle slots after clear");
    end
    expect_top_counter(TOP_FORWARDED, 0, 0, "forwarded after clear");
    expect_top_counter(TOP_DRAINED, 0, 0, "drained after clear");
    u_reg.expect_read(REG_CLEAR, 16'h0000, 16'hFFFF, "COUNTER_CLEAR after a clear");
    void'(model.final_check(1));

    // CTRL keeps only its defined bits
    $display("[tb] registers: CTRL");
    foreach (patterns[index]) begin
      write_reg(REG_CTRL, patterns[index]);
      u_reg.expect_read(REG_CTRL, patterns[index] & 16'h00F1, 16'hFFFF, "CTRL");
    end
    write_reg(REG_CTRL, 16'h00F1);
    wait_lockstep(4'b1111, 12.0, "all lanes enabled again");

    // One lane disabled and enabled again, rejoining at slot 0
    write_reg(REG_CTRL, 16'h00B1);
    wait_us(0.5);
    read_status(data);
    check(data[6] == 0 && data[7:4] == 4'b1011,
          $sformatf("STATUS 0x%04h with lane 2 disabled", data));
    write_reg(REG_CTRL, 16'h00F1);
    wait_lockstep(4'b1111, 10.0, "lane 2 enabled again");

    // Spread the lanes at least two slots apart, so that each one that
    // leaves lockstep below holds its slot 0 for the merge and rejoins
    rx_run[1] = 0;
    rx_run[3] = 0;
    wait_us(0.4);
    rx_run[1] = 1;
    wait_us(0.4);
    rx_run[3] = 1;

    // Stop the merge for longer than a lane buffer lasts, so that every lane discards
    $display("[tb] registers: merge disabled for 6 us");
    write_reg(REG_CTRL, 16'h00F0);
    wait_us(6.0);
    for (int lane = 0; lane < LANES; lane++)
      expect_lane_counter(lane, LANE_DISCARDS, 1, 16'hFFFF, "discards with the merge stopped");
    write_reg(REG_CTRL, 16'h00F1);

    // The lanes overran while stopped, so they leave once more where their
    // slots jump and rejoin at the slot 0 after
    wait_frame(phy_frame[0] + 2);
    wait_lockstep(4'b1111, 10.0, "merge enabled again");
    drop_settle();
    write_reg(REG_CLEAR, 16'h0001);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_lane_counter(lane, LANE_OVERRUNS, 0, 0, "overruns after clear");
      expect_lane_counter(lane, LANE_DISCARDS, 0, 0, "discards after clear");
    end
    run_drop_seen();

    // scan_en alone opens every clock gate of the top's counters, which then
    // count in every cycle, test_mode staying low. Counter 7 adds the lost
    // amount, which is 0 here. Where scan_out has ever left 0 the block has
    // stitched chains, so scan_en also selects every scan flop's scan input,
    // and the step is skipped.
    if (chains_seen) begin
      $display("[tb] registers: scan_out has left 0, so the chains are stitched and the scan_en step is skipped");
      return;
    end
    $display("[tb] registers: scan_en alone for 64 core_clk cycles");
    write_reg(REG_CLEAR, 16'h0001);
    @(posedge core_clk);
    scan_enable = 1;
    repeat (64) @(posedge core_clk);
    scan_enable = 0;
    for (int index = TOP_FORWARDED; index <= TOP_SKIPPED; index++) begin
      int value;
      if (index == TOP_LOST) continue;
      read_top_counter(index, value);
      check(value >= 64, $sformatf("top counter %0d is %0d after 64 cycles of scan_en, expected 64 or more",
                                   index, value));
    end
    write_reg(REG_CLEAR, 16'h0001);
  endtask

  // A start released ahead of E that then meets a new gap
  // The start judged with its gap cell 5 found in lane 1's queue must be
  // judged again once cell 9 is stored above the missing cells 7 and 8,
  // which never come, so it is freed at the gap timeout and no packet starts
  // and ends in an abort beat.
  task automatic run_release_ahead();
    int source = 10;
    int aborts;
    watchdog_us = 80.0;
    phy_offset = '{0, 1, 2, 3};
    void'(place(10, 0, source, 1, 12, 0));
    void'(place(11, 0, source, 1, 0, 1));
    void'(place(12, 0, source, 0, 20, 3, FAULT_NONE, 0));
    void'(place(13, 0, source, 1, 0, 4, FAULT_NONE, 0));
    void'(place(14, 0, source, 0, 0, 6, FAULT_NONE, 0));
    void'(place(16, 0, source, 0, 0, 9, FAULT_NONE, 0));
    void'(place(16, 1, source, 0, 0, 5, FAULT_NONE, 0));
    void'(place(22, 0, source, 0, 0, 2));
    void'(place(40, 2, source, 1, 5, 11, FAULT_NONE, 0));
    set_skew(120, 0, 120, 120);
    power_up();
    write_reg(REG_GAP_TIMEOUT, 16'h0010);
    $display("[tb] release_ahead: start 4 judged ahead of E, then cells 7 and 8 missing below a stored 9");
    wait_frame(2);
    finish_traffic(1, 600);
    read_top_counter(TOP_ABORTS, aborts);
    $display("[tb] release_ahead: %0d abort beats, %0d in the model", aborts, model.aborts);
    check(aborts == 0 && model.aborts == 0,
          $sformatf("%0d abort beats: a released packet ran dry on a gap cell that its judgment did not see", aborts));
  endtask

  // One source at full load, its four cells of each slot out of order
  // The short case puts the highest sequence of each slot on lane 0 for six
  // slots from slot b, after a single-cell packet at q - 1 in slot 1. Each
  // row: slot offset, lane, sequence offset, start, end.
  function automatic void place_source_short(int frame, int b, int source, int q);
    int cells [24][5] = '{
      '{0, 0,  3, 0, 1}, '{0, 1,  2, 0, 0}, '{0, 2,  1, 1, 0}, '{0, 3,  0, 1, 1},
      '{1, 0,  7, 0, 1}, '{1, 1,  6, 1, 0}, '{1, 2,  5, 0, 1}, '{1, 3,  4, 1, 0},
      '{2, 0, 11, 1, 0}, '{2, 1, 10, 1, 1}, '{2, 2,  9, 1, 1}, '{2, 3,  8, 1, 1},
      '{3, 0, 15, 0, 0}, '{3, 1, 14, 0, 0}, '{3, 2, 13, 1, 0}, '{3, 3, 12, 0, 1},
      '{4, 0, 19, 1, 0}, '{4, 1, 18, 0, 1}, '{4, 2, 17, 0, 0}, '{4, 3, 16, 0, 0},
      '{5, 0, 23, 0, 1}, '{5, 1, 22, 0, 0}, '{5, 2, 21, 0, 0}, '{5, 3, 20, 0, 0}};
    void'(place(frame * SLOTS + 1, 0, source, 1, 12, (q + 4095) % 4096));
    foreach (cells[index])
      void'(place(frame * SLOTS + b + cells[index][0], cells[index][1], source, cells[index][3] != 0,
                  (cells[index][4] != 0) ? 20 + index : 0, (q + cells[index][2]) % 4096));
  endfunction

  // One source sends four cells in every slot, its whole line rate, for
  // several frames, each slot's cells in a random or reversed lane order
  task automatic run_reorder_source();
    int  short_source [4] = '{5, 6, 7, 8};
    int  short_q [4]      = '{100, 4084, 2000, 7};
    int  random_source    = 20;
    int  reverse_source   = 21;
    int  first_random     = 4 * SLOTS;
    int  first_reverse    = 10 * SLOTS + 8;
    real window_start;
    real window_ns;
    int  in_window;
    real gbps;
    watchdog_us = 200.0;
    phy_offset = '{0, 2, 3, 1};

    // Frames 0 to 3: the short case with b from 8 to 11
    foreach (short_source[index])
      place_source_short(index, 8 + index, short_source[index], short_q[index]);

    // Frames 4 to 9: random lane order, packets of one to sixteen cells
    traffic.min_cells = 1;
    traffic.max_cells = 16;
    place_sync(first_random, 0, random_source);
    for (int slot_number = first_random + 1; slot_number < 10 * SLOTS; slot_number++)
      place_slot_cells(slot_number, random_source, ORDER_RANDOM);
    void'(traffic.close_packets(10 * SLOTS));

    // Frames 10 to 15: reverse lane order
    place_sync(first_reverse, 0, reverse_source);
    for (int slot_number = first_reverse + 1; slot_number < 16 * SLOTS; slot_number++)
      place_slot_cells(slot_number, reverse_source, ORDER_REVERSE);
    void'(traffic.close_packets(16 * SLOTS));

    set_skew(0, 122, 183, 117);
    power_up();
    foreach (short_source[index]) begin
      $display("[tb] reorder_source: short case in slots %0d to %0d, source %0d from sequence %0d",
               index * SLOTS + 8 + index, index * SLOTS + 13 + index, short_source[index], short_q[index]);
      wait_slot((index + 1) * SLOTS);
      $display("[tb] %s", source_tally(short_source[index]));
      expect_no_losses($sformatf("short case from slot %0d", index * SLOTS + 8 + index));
    end

    $display("[tb] reorder_source: source %0d on every slot of frames 4 to 9, random lane order", random_source);
    wait_slot(10 * SLOTS + 8);
    $display("[tb] %s", source_tally(random_source));
    expect_no_losses("one source at full load, random lane order");

    // Rate over three whole frames from the first cell of frame 5
    window_start = 1.0e12;
    foreach (model.delivery_slot[index])
      if (model.delivery_slot[index] >= 5 * SLOTS && model.delivery_time[index] < window_start)
        window_start = model.delivery_time[index];
    window_ns = 3 * frame_ns();
    in_window = cells_between(window_start, window_start + window_ns);
    gbps = in_window * 512.0 / window_ns;
    $display("[tb] one source: %0d cells in %0.1f ns from %0.1f ns, %0.3f Gb/s", in_window, window_ns,
             window_start, gbps);
    check(gbps >= 15.9, $sformatf("one source's reordered egress rate %0.3f Gb/s is below 15.9", gbps));

    $display("[tb] reorder_source: source %0d on every slot of frames 10 to 15, reverse lane order",
             reverse_source);
    wait_frame(16);
    finish_traffic(1, 600);
    $display("[tb] %s", source_tally(reverse_source));
    expect_no_losses("one source at full load, reverse lane order");
    expect_no_drops("reorder_source");
  endtask

  `include "frx_tb_drop_seen.svh"
  `include "frx_tb_egress_held.svh"
  `include "frx_tb_rejoin.svh"
  `include "frx_tb_reset_cases.svh"
  `include "frx_tb_corners.svh"
  `include "frx_tb_flush_frame.svh"
  `include "frx_tb_window_cases.svh"

  // One source at half load in reverse lane order, at several lane skews
  localparam int HALF_SETS       = 6;
  localparam int HALF_SET_FRAMES = 4;
  localparam int HALF_HOLD_WORDS = 150;

  // Skews of the lanes in words behind the earliest, from one frame's markers
  function automatic void frame_skews(int frame, output int skews [LANES]);
    real first = phy_frame_time[0][frame];
    foreach (skews[lane])
      if (phy_frame_time[lane][frame] < first) first = phy_frame_time[lane][frame];
    foreach (skews[lane]) skews[lane] = int'((phy_frame_time[lane][frame] - first) / rx_period[lane]);
  endfunction

  // Hold back each lane by its own number of words
  // A lane stops just after a rising edge and restarts between the two edges
  // that end its last held word, so that its clock keeps its phase.
  task automatic hold_lanes(int words [LANES]);
    real restart [LANES];
    bit  held [LANES] = '{default: 0};
    foreach (words[lane]) begin
      if (words[lane] == 0) continue;
      @(posedge rxclk[lane]);
      restart[lane] = $realtime + (words[lane] + 0.75) * rx_period[lane];
      #0.01 rx_run[lane] = 0;
      held[lane] = 1;
    end
    while (held.or()) begin
      int next = -1;
      foreach (held[lane]) if (held[lane] && (next < 0 || restart[lane] < restart[next])) next = lane;
      if (restart[next] > $realtime) #(restart[next] - $realtime);
      rx_run[next] = 1;
      held[next] = 0;
    end
  endtask

  // Move the lanes from one set of skews to another
  // A lane held back for more than about 1.6 us leaves lockstep, so the move
  // goes in steps of at most HALF_HOLD_WORDS. Every pair of lanes stays
  // between its old and new distance, so the spread never exceeds the
  // larger of the two sets.
  task automatic move_skews(int from [LANES], int to [LANES]);
    int shift [LANES];
    int least = to[0] - from[0];
    int longest = 0;
    int steps;
    foreach (shift[lane]) if (to[lane] - from[lane] < least) least = to[lane] - from[lane];
    foreach (shift[lane]) begin
      shift[lane] = to[lane] - from[lane] - least;
      if (shift[lane] > longest) longest = shift[lane];
    end
    steps = (longest + HALF_HOLD_WORDS - 1) / HALF_HOLD_WORDS;
    for (int step = 1; step <= steps; step++) begin
      int words [LANES];
      foreach (words[lane]) words[lane] = shift[lane] * step / steps - shift[lane] * (step - 1) / steps;
      $display("[tb] holding back the lanes by %0d %0d %0d %0d words", words[0], words[1], words[2], words[3]);
      hold_lanes(words);
      wait_us(0.5);
    end
  endtask

  // Packets whose starts fall one lane later in each of three slots in a row
  // Four cells go in every second slot in reverse lane order, and the cycle
  // of 16 cells ends a packet. With lane 3 the latest, a start on lane 0, 1
  // and then 2, each in a packet that runs into the next slot, waits at E
  // for that slot's lowest cell, which the merge takes last. E then falls
  // one cell further behind each time, and the fourth slot's cell on lane 0
  // comes eight ahead of it.
  function automatic void place_half_chain(int first_slot, int rounds, int source);
    bit starts [16] = '{1, 0, 0, 1, 0, 1, 1, 0, 0, 1, 0, 0, 0, 1, 0, 0};
    bit ends   [16] = '{0, 0, 1, 0, 1, 1, 0, 0, 1, 0, 0, 0, 1, 0, 0, 1};
    for (int count = 0; count < 16 * rounds; count++) begin
      int length = ends[count % 16] ? 1 + count % 56 : 0;
      void'(place(first_slot + 2 * (count / 4), LANES - 1 - count % 4, source, starts[count % 16], length,
                  traffic.next_seq[source]));
      traffic.next_seq[source]++;
    end
  endfunction

  task automatic run_reorder_half();
    int skew_sets [HALF_SETS][LANES] = '{
      '{110, 88, 126, 166}, '{26, 107, 30, 158}, '{0, 60, 120, 180},
      '{183, 120, 60, 0}, '{90, 0, 183, 45}, '{5, 170, 95, 140}};
    int sources [HALF_SETS];
    int dropped_seen = 0;
    int beyond_seen = 0;
    watchdog_us = HALF_SETS * HALF_SET_FRAMES * 8.5 + 20.0;
    phy_offset = '{0, 2, 3, 1};
    traffic.min_cells = 1;
    traffic.max_cells = 16;

    // Plan each set's own source and frames
    // A single-cell packet synchronizes the source, then the chain fills the
    // first frame and random packets the second, four cells in every second
    // slot. The set's last two frames take its checks and the move to the
    // next set's skews.
    foreach (sources[set]) begin
      int first_slot = (1 + HALF_SET_FRAMES * set) * SLOTS;
      sources[set] = 4 + 5 * set;
      traffic.next_seq[sources[set]] = 12'(1361 * set);
      place_sync(first_slot + 1, 0, sources[set]);
      place_half_chain(first_slot + 4, 7, sources[set]);
      for (int slot_number = first_slot + SLOTS; slot_number < first_slot + 2 * SLOTS; slot_number += 2)
        place_slot_cells(slot_number, sources[set], ORDER_REVERSE);
      void'(traffic.close_packets(first_slot + 2 * SLOTS));
    end

    set_skew(skew_sets[0][0], skew_sets[0][1], skew_sets[0][2], skew_sets[0][3]);
    power_up();
    write_reg(REG_GAP_TIMEOUT, 16'h0000);

    foreach (sources[set]) begin
      int first_frame = 1 + HALF_SET_FRAMES * set;
      int measured [LANES];
      int wanted [LANES];
      int least = skew_sets[set][0];
      int dropped = 0;
      int beyond = 0;
      int value;
      string skews = $sformatf("%0d %0d %0d %0d", skew_sets[set][0], skew_sets[set][1], skew_sets[set][2],
                               skew_sets[set][3]);

      // Check the skews at the set's first markers
      foreach (phy_frame[lane])
        check(phy_frame[lane] < first_frame,
              $sformatf("reorder_half: skews %s planned too late, lane %0d in frame %0d", skews, lane, phy_frame[lane]));
      foreach (phy_frame[lane])
        while (phy_frame[lane] < first_frame) @(posedge rxclk[lane]);
      frame_skews(first_frame, measured);
      foreach (wanted[lane]) if (skew_sets[set][lane] < least) least = skew_sets[set][lane];
      foreach (wanted[lane]) begin
        wanted[lane] = skew_sets[set][lane] - least;
        check(measured[lane] >= wanted[lane] - 1 && measured[lane] <= wanted[lane] + 1,
              $sformatf("reorder_half: skews %s: lane %0d is %0d words behind the earliest, expected %0d",
                        skews, lane, measured[lane], wanted[lane]));
      end
      $display("[tb] reorder_half: skews %s words (%0d %0d %0d %0d behind the earliest), source %0d in frames %0d and %0d",
               skews, measured[0], measured[1], measured[2], measured[3], sources[set], first_frame, first_frame + 1);

      // Tally the set's cells and drops
      wait_slot((first_frame + 2) * SLOTS + 16);
      for (int index = TOP_DUPLICATES; index <= TOP_BUFFER_FULL; index++) begin
        read_top_counter(index, value);
        dropped += value;
        if (index == TOP_BEYOND) beyond = value;
      end
      $display("[tb] reorder_half: skews %s: %s, %0d dropped, %0d of them beyond the window",
               skews, source_tally(sources[set]), dropped - dropped_seen, beyond - beyond_seen);
      dropped_seen = dropped;
      beyond_seen = beyond;
      expect_no_losses($sformatf("skews %s", skews));

      // Move to the next set's skews
      if (set + 1 < HALF_SETS) begin
        int next [LANES];
        frame_skews(first_frame + 2, measured);
        foreach (next[lane]) next[lane] = skew_sets[set + 1][lane];
        move_skews(measured, next);
        wait_lockstep(4'b1111, 2.0, $sformatf("skews %0d %0d %0d %0d", next[0], next[1], next[2], next[3]));
      end
    end

    finish_traffic(1, 600);
    expect_no_drops("reorder_half");
  endtask

  // Predictor budget against the merge's time to serve a slot
  localparam int SERVE_CASES   = 8;
  localparam int SERVE_SPACING = 8;

  // Time before which the merge cannot have judged a slot's cell on a lane
  // The merge moves to slot s only once every lane in lockstep has sent slot
  // s - 1, and it serves slot s in lane order.
  function automatic real earliest_judgment(int slot_number, int lane);
    real latest = 0.0;
    for (int other = 0; other < LANES; other++) begin
      real sent = line_time(other, (slot_number - 1) / SLOTS, (slot_number - 1) % SLOTS, SLOT_WORDS);
      if (sent > latest) latest = sent;
      sent = line_time(other, slot_number / SLOTS, slot_number % SLOTS, SLOT_WORDS);
      if (other <= lane && sent > latest) latest = sent;
    end
    return latest;
  endfunction

  // Place of a sent cell in the merge's order
  function automatic int merge_place(int key);
    return model.records[key][0].slot_number * LANES + model.records[key][0].lane;
  endfunction

  // Count the starts that the predictor released, with every lane in lockstep
  // No port shows a release. A start of a packet that came whole is held
  // behind a known gap when a later cell of the packet reached the merge
  // ahead of it and a cell between them after it. Such a start counts as
  // released when it left before the cell between could reach the merge,
  // since the tracker frees it by itself only once the gap is closed. The
  // count is therefore a lower bound.
  function automatic int starts_released(int first_slot, int last_slot, output int held);
    int released = 0;
    held = 0;
    foreach (model.records[key]) begin
      int source = key / 4096;
      int members [$];
      bit whole = 1;
      bit gap = 0;
      bit early = 0;
      if (model.records[key].size() != 1 || model.records[key][0].bad || !model.records[key][0].data[23] ||
          model.records[key][0].delivered == 0 || model.records[key][0].slot_number < first_slot ||
          model.records[key][0].slot_number > last_slot)
        continue;

      // Gather the packet, every cell sent once, good and delivered
      for (int offset = 0; offset < 8; offset++) begin
        int member = frx_ref_model::key_of(5'(source), 12'(key + offset));
        if (!model.records.exists(member) || model.records[member].size() != 1 ||
            model.records[member][0].bad || model.records[member][0].delivered == 0 ||
            (offset > 0 && model.records[member][0].data[23])) begin
          whole = 0;
          break;
        end
        members.push_back(member);
        if (model.records[member][0].data[22:17] != 0) break;
      end
      if (!whole || model.records[members[members.size() - 1]][0].data[22:17] == 0) continue;

      // Find a later cell ahead of the start with a cell between them behind it
      for (int later = 2; later < members.size(); later++) begin
        if (merge_place(members[later]) > merge_place(key)) continue;
        for (int between = 1; between < later; between++) begin
          if (merge_place(members[between]) < merge_place(key)) continue;
          gap = 1;
          if (model.delivered_at[key] < earliest_judgment(model.records[members[between]][0].slot_number,
                                                          model.records[members[between]][0].lane))
            early = 1;
        end
      end
      if (gap) held++;
      if (early) released++;
    end
    return released;
  endfunction

  task automatic run_budget_serve();
    int budgets [8] = '{40, 60, 80, 100, 160, 180, 200, 260};
    int picks [$];
    int filler = 16;
    int first_random = 3 * SLOTS;
    int end_slot;
    int header_errors [LANES];
    int cell_errors [LANES];
    int held;
    int released;
    watchdog_us = 100.0;
    phy_offset = '{1, 3, 0, 2};

    // Synchronize every source
    for (int source = 0; source < SOURCES; source++) place_sync(2 + source / 4, source % 4, source);

    // Held starts whose gap cell is in slot k + 1, behind an idle slot k - 1
    // The start waits at E from slot k - 4 with its end stored above the gap
    // cell, which lane 0 or 1 holds in its queue. Lane 3 is the latest. It
    // presents its idle slot k - 1 as soon as the slot's status is known, so
    // the merge reaches k early, and its good cells of k and k + 1 only once
    // each is staged. A count of two slot times, 40 cycles, then falls short
    // of the merge's step past k + 1.
    for (int index = 0; index < SERVE_CASES; index++) begin
      int k = SLOTS + 8 + SERVE_SPACING * index;
      int first = traffic.next_seq[index];
      void'(place(k - 4, 0, index, 0, 1 + 7 * index, first + 2));
      void'(place(k - 4, 1, index, 1, 0, first));
      void'(place(k + 1, index % 2, index, 0, 0, first + 1));
      traffic.next_seq[index] += 3;
      for (int slot_number = k; slot_number <= k + 1; slot_number++)
        for (int lane = 0; lane < LANES; lane++)
          if (!lane_plan[lane].exists(slot_number)) begin
            place_sync(slot_number, lane, filler);
            filler = (filler == SOURCES - 1) ? 16 : filler + 1;
          end
    end

    // Random packets of 2 to 8 cells at 40% to 90% load
    // Each cell is sent up to three places from its turn, 1.5% with a header
    // error and 1.5% with a cell error, and every second packet that may
    // not be lost is held for the predictor.
    traffic.active_count = 1;
    traffic.min_cells = 2;
    traffic.max_cells = 8;
    traffic.short_percent = 0;
    end_slot = traffic.fill_displaced(first_random, 4 * SLOTS, 40, 90, 3, 15, 2);
    foreach (header_errors[lane]) begin
      header_errors[lane] = planned_faults(lane, FAULT_HEADER);
      cell_errors[lane] = planned_faults(lane, FAULT_CELL);
    end

    set_skew(0, 90, 170, 175);
    power_up();
    write_reg(REG_BUDGET, 16'd40);
    $display("[tb] budget_serve: %0d held starts, each with its gap cell one slot beyond an idle slot, budget 40",
             SERVE_CASES);
    wait_slot(2 * SLOTS + 32);
    $display("[tb] budget_serve: %0d cells delivered", model.cells_delivered);
    expect_no_losses("held starts at a budget of 40");

    // Rewrite the budget every 16 slots, each value twice
    $display("[tb] budget_serve: random traffic from slot %0d to %0d", first_random, end_slot);
    write_reg(REG_GAP_TIMEOUT, 16'h0020);
    repeat (2) foreach (budgets[index]) picks.insert(traffic.rng.below(picks.size() + 1), budgets[index]);
    foreach (picks[index]) begin
      wait_slot(first_random + 16 * index);
      write_reg(REG_BUDGET, 16'(picks[index]));
      $display("[tb] budget %0d from slot %0d", picks[index], first_random + 16 * index);
    end
    wait_slot(end_slot + 8);
    finish_traffic(1, 600);

    // Errors as planned, every lane in lockstep, starts released
    for (int lane = 0; lane < LANES; lane++) begin
      expect_lane_counter(lane, LANE_HEADER_ERRORS, header_errors[lane], header_errors[lane], "header CRC errors");
      expect_lane_counter(lane, LANE_CELL_ERRORS, cell_errors[lane], cell_errors[lane], "cell CRC errors");
      expect_lane_counter(lane, LANE_OVERRUNS, 0, 0, "overruns");
      expect_lane_counter(lane, LANE_DISCARDS, 0, 0, "discards");
    end
    expect_top_counter(TOP_LOCKSTEP_OUT, 0, 0, "lanes leaving lockstep");
    expect_top_counter(TOP_UNSYNCED, 0, 0, "unsynchronized");
    dump_counters();
    released = starts_released(first_random, end_slot, held);
    $display("[tb] budget_serve: %0d starts held behind a known gap, %0d of them seen released by the predictor",
             held, released);
    check(released > 0, "no start was seen released by the predictor");
  endtask

  // Note stitched scan chains, whose ends the RTL ties to 0
  always @(scan_out)
    if (scan_out !== 13'd0) chains_seen = 1;

  // Run selection and verdict
  initial begin
    void'($value$plusargs("test=%s", test_name));
    foreach (phy_period[lane]) phy_period[lane] = rx_period[lane];
    void'($value$plusargs("seed=%d", seed));
    model     = new();
    void'($value$plusargs("verbose=%d", model.verbose));
    void'($value$plusargs("watch=%d", model.watch_source));
    traffic   = new(model, 64'(seed) * 64'h2545F4914F6CDD1D + 64'd17);
    ready_rng = new(64'(seed) + 64'd99);
    $display("[tb] test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period);

    if (crc_self_test() != 0) fail("CRC check values are wrong");

    case (test_name)
      "workload":     run_workload();
      "deskew":       run_deskew();
      "deskew_start": run_deskew_start();
      "errors":       run_errors();
      "reorder":      run_reorder();
      "backpressure": run_backpressure();
      "predictor":    run_predictor();
      "lengths":      run_lengths();
      "resets":       run_resets();
      "rxclk_stop":   run_rxclk_stop();
      "registers":    run_registers();
      "rejoin":       run_rejoin();
      "reset_alone":      run_reset_alone();
      "reset_flush_rx":   run_reset_flush_rx();
      "reset_flush_core": run_reset_flush_core();
      "reset_config":     run_reset_config();
      "reset_counters":   run_reset_counters();
      "reset_access":     run_reset_access();
      "reset_rejoin":     run_reset_rejoin();
      "flush_pop":        run_flush_pop();
      "corners":      run_corners();
      "reorder_slot":   run_reorder_slot();
      "reorder_load":   run_reorder_load();
      "reorder_source": run_reorder_source();
      "release_ahead":  run_release_ahead();
      "lost_ahead":     run_lost_ahead();
      "lost_stored":    run_lost_stored();
      "lookup_skipped": run_lookup_skipped();
      "lane_outage":    run_lane_outage();
      "reorder_half":   run_reorder_half();
      "budget_serve":   run_budget_serve();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    drop_close();
    held_close();
    errors += model.errors + u_reg.errors + u_check.errors;
    if (errors == 0) begin
      $display("[tb] test %s finished at %0t", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  end

endmodule
