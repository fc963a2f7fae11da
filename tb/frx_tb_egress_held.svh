// STATUS egress flag

  // Time after a reset edge, in reg_clk cycles, from which a request is
  // taken to launch two cycles after it is sampled
  localparam int HELD_SETTLE_CYCLES = 8;

  // core_clk edges from the edge that takes a request to the acknowledge
  localparam int HELD_ACK_EDGES = 8;

  // The status port loads its read data six edges after it takes the
  // request, from its own copy of the flag, which lags the flag by one edge.
  localparam int HELD_READ_EDGES = 5;

  // Register port monitor that feeds the model's egress flag
  bit  held_access_open     = 0;
  bit  held_access_clear    = 0;
  bit  held_access_status   = 0;
  bit  held_access_certain  = 0;
  bit  held_access_in_reset = 0;
  int  held_access_epoch    = 0;
  real held_access_begun    = 0.0;
  real held_core_change     = -1.0e9;
  real held_reg_release     = -1.0e9;

  // Held beats, sampled between core_clk edges
  always @(posedge core_clk) if (model != null) model.held_core_edge();
  always @(negedge core_clk)
    if (model != null) model.held_sample(rst_core_n === 1'b1 && egress_valid === 1'b1 && egress_ready === 1'b0);

  always @(negedge rst_core_n) begin
    held_core_change = $realtime;
    if (model != null) model.held_reset_edge(1);
  end

  always @(posedge rst_core_n) begin
    held_core_change = $realtime;
    if (model != null) model.held_reset_edge(0);
  end

  always @(posedge rst_reg_n) held_reg_release = $realtime;

  // A clear cut short may still act once its request has launched
  always @(negedge rst_reg_n) begin
    if (model != null && held_access_open && held_access_clear &&
        $realtime >= held_access_begun + 2 * reg_period)
      model.held_cleared(0, model.held_edge_before($realtime, 1) + 1 + 3, 0);
    held_access_open = 0;
  end

  always @(posedge reg_clk) begin
    if (model == null || !rst_reg_n) begin
      held_access_open = 0;
    end else if (held_access_open && !reg_req && !reg_ack) begin
      held_access_open = 0;
    end else if (!held_access_open && reg_req && !reg_ack) begin
      held_access_open     = 1;
      held_access_begun    = $realtime;
      held_access_clear    = reg_write && reg_addr == REG_CLEAR && reg_wdata[0];
      held_access_status   = !reg_write && reg_addr == REG_STATUS;
      held_access_epoch    = model.held_epoch;
      held_access_in_reset = !rst_core_n;
      held_access_certain  = rst_core_n && $realtime - held_core_change >= HELD_SETTLE_CYCLES * reg_period &&
                             $realtime - held_reg_release >= HELD_SETTLE_CYCLES * reg_period;
    end else if (held_access_open && reg_ack) begin
      held_access_open = 0;
      if (held_access_clear || held_access_status) held_access_done();
    end
  end

  // The core side takes a request at the first or second core_clk edge
  // after its launch. Near a reset the register side may launch it later,
  // so the window then runs to the latest edge that the acknowledge allows.
  function automatic void held_access_done();
    longint first = model.held_edge_before(held_access_begun + 2 * reg_period, 0) + 1;
    longint last;
    bit     overlapped = model.held_epoch != held_access_epoch;
    if (held_access_certain) last = first + 1;
    else last = model.held_edge_before($realtime - 2 * reg_period, 1) - HELD_ACK_EDGES;

    // Judge the read or note the clear
    // A read samples the flag as of HELD_READ_EDGES after the request is
    // taken, and a clear acts three edges after it.
    if (held_access_status)
      model.held_status_read(reg_rdata[10], first + HELD_READ_EDGES, last + HELD_READ_EDGES,
                             held_access_in_reset || last < first, overlapped);
    else if (overlapped)
      model.held_cleared(0, last + 3, 0);
    else if (!held_access_in_reset && last >= first)
      model.held_cleared(first + 3, last + 3, 1);
  endfunction

  function automatic void held_close();
    if (model != null) model.held_summary();
  endfunction

  // Check that a time lies at least 1 ns from every core_clk edge
  function automatic bit held_clean(real at_ns);
    real period = model.held_period();
    real since = at_ns - model.held_last_edge_ns();
    real phase = since - period * $floor(since / period);
    return phase > 1.0 && period - phase > 1.0;
  endfunction

  // Pick a reg_clk edge for a request whose launch misses every core_clk edge
  // A launch that coincides with an edge would let the simulator take it
  // one edge late, and the edge-exact cases would then test nothing. The
  // design may sample the request one reg_clk edge early in a simulator
  // that runs the driver's update first, so both launches are checked.
  function automatic real held_clean_edge(int ahead);
    real edge_ns = drop_reg_edge + ahead * reg_period;
    for (int tries = 0; tries < 32; tries++) begin
      if (held_clean(edge_ns + reg_period) && held_clean(edge_ns + 2 * reg_period)) break;
      edge_ns += reg_period;
    end
    return edge_ns;
  endfunction

  // Wait for the launch of a request due at a reg_clk edge, as the monitor saw it
  task automatic held_wait_launch(real edge_ns, output real launch_ns);
    #(edge_ns - reg_period + 0.5 - $realtime);
    if (!held_access_open) #(reg_period);
    launch_ns = held_access_begun + 2 * reg_period;
    #(launch_ns + 0.5 - $realtime);
  endtask

  // Hold egress_ready low for a number of edges
  task automatic held_ready_low(int cycles);
    int saved = ready_mode;
    ready_mode = READY_LOW;
    egress_ready = 0;
    repeat (cycles) @(posedge core_clk);
    #0.1;
    ready_mode = saved;
    egress_ready = 1;
  endtask

  // Wait for an offered beat
  task automatic held_wait_beat(real limit_us, output bit found);
    real give_up = $realtime + limit_us * 1000.0;
    found = 0;
    while (!found && $realtime < give_up) begin
      @(posedge core_clk);
      #0.1;
      found = egress_valid === 1'b1;
    end
  endtask

  // Hold the next beat offered
  task automatic held_stall(int cycles, string what);
    bit found;
    held_wait_beat(5.0, found);
    check(found, $sformatf("%s: no beat offered within 5 us", what));
    if (found) held_ready_low(cycles);
  endtask

  task automatic held_expect(bit expected, string what);
    bit [15:0] status;
    read_status(status);
    $display("[tb] egress_held: %s: STATUS 0x%04h", what, status);
    check(status[10] == expected, $sformatf("%s: STATUS 0x%04h, bit 10 expected %0b", what, status, expected));
  endtask

  // Read STATUS with one beat held at an edge relative to its first sample
  task automatic held_read_trial(int offset, output bit held, output bit [15:0] status);
    real edge_ns = held_clean_edge(3);
    held = 0;
    fork
      drop_access_at(edge_ns, 0, REG_STATUS, 16'h0000, status);
      begin
        longint target;
        real launch_ns;
        held_wait_launch(edge_ns, launch_ns);
        target = model.held_edge_before(launch_ns, 0) + 1 + HELD_READ_EDGES + offset;
        while (model.held_edges < target - 1) begin
          @(posedge core_clk);
          #0.1;
        end
        if (model.held_edges == target - 1 && egress_valid === 1'b1) begin
          held = 1;
          held_ready_low(1);
        end
      end
    join
  endtask

  // End a stall at the edge where a clear acts
  task automatic held_clear_at_stall_end();
    real edge_ns = held_clean_edge(3);
    bit [15:0] unused;
    fork
      drop_access_at(edge_ns, 1, REG_CLEAR, 16'h0001, unused);
      begin
        longint clear_edge;
        real launch_ns;
        held_wait_launch(edge_ns, launch_ns);
        clear_edge = model.held_edge_before(launch_ns, 0) + 1 + 3;
        while (model.held_edges < clear_edge) begin
          @(posedge core_clk);
          #0.1;
        end
        check(model.held_edges == clear_edge && egress_valid === 1'b1,
              "bench: stall did not reach the edge of the clear");
        ready_mode = READY_HIGH;
        egress_ready = 1;
      end
    join
  endtask

  // Reads timed to the edge of a set, beats taken at once, and one held beat
  task automatic run_held_traffic();
    bit held;
    bit [15:0] status;
    int offsets [3] = '{0, 1, 2};
    $display("[tb] egress_held: STATUS bit 10 in mid-traffic from %0.1f us", $realtime / 1000.0);
    ready_mode = READY_HIGH;
    foreach (offsets[index]) begin
      int trials = 0;
      do begin
        write_reg(REG_CLEAR, 16'h0001);
        held_read_trial(offsets[index], held, status);
        trials++;
      end while (!held && trials < 16);
      $display("[tb] egress_held: beat held %0d edges after the first the read samples, after %0d trials: STATUS 0x%04h",
               offsets[index], trials, status);
      check(held, $sformatf("bench: no beat offered at the edge of the read in %0d trials", trials));
      check(offsets[index] == 1 || status[10] == (offsets[index] == 0),
            $sformatf("beat held %0d edges after the first the read samples: STATUS 0x%04h", offsets[index], status));
    end
    write_reg(REG_CLEAR, 16'h0001);
    held_expect(0, "beats taken at once since COUNTER_CLEAR");
    held_stall(1, "one beat held");
    held_expect(1, "one beat held for one cycle");
  endtask

  // Clear in mid-stall, and at the stall's last edge
  task automatic run_held_stall_clears(real stall_end);
    if ($realtime < stall_end - 18000.0) #(stall_end - 18000.0 - $realtime);
    $display("[tb] egress_held: COUNTER_CLEAR during the stall");
    write_reg(REG_CLEAR, 16'h0001);
    held_expect(1, "COUNTER_CLEAR during a stall");
    #(stall_end - 1000.0 - $realtime);
    $display("[tb] egress_held: COUNTER_CLEAR at the stall's last edge");
    held_clear_at_stall_end();
    held_expect(0, "COUNTER_CLEAR at the last held edge");
    if ($realtime < stall_end) #(stall_end - $realtime);
  endtask

  // Lower egress_ready with no beat offered
  task automatic run_held_idle();
    bit offered = 0;
    ready_mode = READY_LOW;
    repeat (64) begin
      @(posedge core_clk);
      offered |= egress_valid === 1'b1;
    end
    ready_mode = READY_HIGH;
    check(!offered, "bench: a beat was offered on an idle egress");
    held_expect(0, "egress_ready low with no beat offered");
  endtask

  // Hold one cell of a source in sequence at the egress
  task automatic held_stall_cell(int source, string what);
    bit found;
    void'(place(drop_free_slot(4), 0, source, 1, 12, traffic.next_seq[source]));
    traffic.next_seq[source]++;
    ready_mode = READY_LOW;
    held_wait_beat(8.0, found);
    check(found, $sformatf("%s: the cell did not reach the egress within 8 us", what));
    repeat (4) @(posedge core_clk);
    #0.1;
    ready_mode = READY_HIGH;
    egress_ready = 1;
    held_expect(1, what);
  endtask
