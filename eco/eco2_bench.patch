diff -ruN a/tb/frx_ref_model.sv b/tb/frx_ref_model.sv
--- a/tb/frx_ref_model.sv
+++ b/tb/frx_ref_model.sv
@@ -445,6 +445,160 @@
                drop_exact, drop_windowed, drop_widest_ns / 1000.0, drop_unbracketed, drop_overlapped);
     endfunction
 
+    // STATUS bit 10, EGRESS_HELD (ECO 2 of release 2.1). Every core_clk edge
+    // that samples egress_valid high and egress_ready low sets the flag, and
+    // both are ports, so the model keeps those edges. The request
+    // synchronizer leaves open by one edge where the status port samples a
+    // read or acts on a clear, so a read is judged exactly unless the first
+    // held beat after the last clear falls within the edges it may sample.
+    localparam longint HELD_NONE = 64'h7FFF_FFFF_FFFF_FFFF;
+    localparam int     HELD_EDGES_KEPT = 1024;
+
+    // Rising core_clk edges from 1, and the times of the latest
+    longint     held_edges = 0;
+    longint     held_edge_number [$];
+    real        held_edge_time [$];
+
+    // Edges that sampled a held beat, in runs
+    longint     held_run_first [$];
+    longint     held_run_last [$];
+
+    // Edges where the last clear or core reset may have acted
+    bit         held_known      = 0;
+    int         held_epoch      = 0;
+    longint     held_clear_low  = 0;
+    longint     held_clear_high = 0;
+
+    // Outcomes
+    int         held_exact      = 0;
+    int         held_exact_ones = 0;
+    int         held_windowed   = 0;
+    int         held_overlapped = 0;
+    int         held_unknown    = 0;
+    int         held_clears     = 0;
+    longint     held_widest     = 0;
+
+    function void held_core_edge();
+      held_edges++;
+      held_edge_number.push_back(held_edges);
+      held_edge_time.push_back($realtime);
+      if (held_edge_time.size() > HELD_EDGES_KEPT) begin
+        void'(held_edge_number.pop_front());
+        void'(held_edge_time.pop_front());
+      end
+    endfunction
+
+    // Note a held beat for the next rising edge
+    function void held_sample(bit stalled);
+      longint edge_number = held_edges + 1;
+      if (!stalled || !held_known) return;
+      if (held_run_last.size() > 0 && held_run_last[held_run_last.size() - 1] >= edge_number - 1) begin
+        held_run_last[held_run_last.size() - 1] = edge_number;
+        return;
+      end
+      held_run_first.push_back(edge_number);
+      held_run_last.push_back(edge_number);
+    endfunction
+
+    // Find the last edge before a time, or at it
+    function longint held_edge_before(real at_ns, bit inclusive);
+      for (int index = held_edge_time.size() - 1; index >= 0; index--)
+        if (held_edge_time[index] < at_ns || (inclusive && held_edge_time[index] == at_ns))
+          return held_edge_number[index];
+      return (held_edge_number.size() > 0) ? held_edge_number[0] - 1 : 0;
+    endfunction
+
+    // Mean core_clk period over the kept edges
+    function real held_period();
+      int last = held_edge_time.size() - 1;
+      if (last < 1) return 0.0;
+      return (held_edge_time[last] - held_edge_time[0]) / last;
+    endfunction
+
+    function real held_last_edge_ns();
+      return (held_edge_time.size() > 0) ? held_edge_time[$] : 0.0;
+    endfunction
+
+    // First edge after a given one that sampled a held beat
+    function longint held_first_after(longint edge_number);
+      foreach (held_run_last[index])
+        if (held_run_last[index] > edge_number)
+          return (held_run_first[index] > edge_number) ? held_run_first[index] : edge_number + 1;
+      return HELD_NONE;
+    endfunction
+
+    // Wipe the flag at a core reset, and start an epoch at either edge
+    function void held_reset_edge(bit asserted);
+      held_epoch++;
+      if (!asserted) return;
+      held_known      = 1;
+      held_clear_low  = held_edges;
+      held_clear_high = held_edges;
+      held_run_first.delete();
+      held_run_last.delete();
+    endfunction
+
+    // Note a clear that acted between two edges, or may have
+    function void held_cleared(longint low, longint high, bit certain);
+      if (!certain) begin
+        if (high > held_clear_high) held_clear_high = high;
+        return;
+      end
+      held_clears++;
+      held_clear_low  = low;
+      held_clear_high = high;
+      while (held_run_last.size() > 0 && held_run_last[0] <= low) begin
+        void'(held_run_first.pop_front());
+        void'(held_run_last.pop_front());
+      end
+    endfunction
+
+    // Judge bit 10 of a STATUS read that sampled the flag at an edge from low to high
+    function void held_status_read(bit value, longint low, longint high, bit in_reset, bit overlapped);
+      longint must_edge;
+      longint may_edge;
+      if (!held_known) begin
+        held_unknown++;
+        return;
+      end
+      if (overlapped) begin
+        held_overlapped++;
+        return;
+      end
+      if (in_reset) begin
+        held_exact++;
+        if (value) fail("STATUS bit 10 reads 1 while the core side is in reset");
+        return;
+      end
+
+      must_edge = held_first_after(held_clear_high);
+      may_edge  = held_first_after(held_clear_low);
+      if (must_edge <= low) begin
+        held_exact++;
+        held_exact_ones++;
+        if (!value)
+          fail($sformatf("STATUS bit 10 reads 0, but core_clk edge %0d held a beat after the last clear, and the read sampled edge %0d or later",
+                         must_edge, low));
+      end else if (may_edge > high) begin
+        held_exact++;
+        if (value)
+          fail($sformatf("STATUS bit 10 reads 1 with no beat held from the last clear (edge %0d to %0d) to the last edge the read may sample (%0d)",
+                         held_clear_low, held_clear_high, high));
+      end else begin
+        held_windowed++;
+        if (high - low > held_widest) held_widest = high - low;
+        if (verbose > 0)
+          $display("[model] STATUS bit 10 reads %0b, first held beat at edge %0d, read sampled edges %0d to %0d",
+                   value, may_edge, low, high);
+      end
+    endfunction
+
+    function void held_summary();
+      $display("[model] STATUS bit 10: %0d reads judged exactly (%0d at 1), %0d within a crossing window (widest %0d edges), %0d across a core reset edge, %0d before the first core reset, %0d clears",
+               held_exact, held_exact_ones, held_windowed, (held_windowed > 0) ? held_widest + 1 : 0,
+               held_overlapped, held_unknown, held_clears);
+    endfunction
+
     function int final_check(bit packets_closed);
       int missing = missing_cells(1);
       if (missing > 0) begin
diff -ruN a/tb/frx_tb.sv b/tb/frx_tb.sv
--- a/tb/frx_tb.sv
+++ b/tb/frx_tb.sv
@@ -819,6 +819,7 @@
   task automatic run_backpressure();
     int stored_before, beyond_before, delivered_before, burst_cells;
     int stored_after, beyond_after;
+    real stall_start;
     watchdog_us = 160.0;
     phy_offset = '{3, 2, 1, 0};
 
@@ -878,11 +879,19 @@
           $sformatf("source 5: %0d delivered and %0d beyond the window of 40",
                     burst_cells, beyond_after - beyond_before));
 
-    // 20 us with egress_ready low at full load
+    // 20 us with egress_ready low at full load, and counter clears in it
+    // The clears would hide these two counts, so they are read just before.
     wait_slot(2 * SLOTS + 4);
     $display("[tb] backpressure: egress_ready low for 20 us");
     ready_mode = READY_LOW;
-    wait_us(20.0);
+    stall_start = $realtime;
+    wait_us(1.2);
+    expect_top_counter(TOP_UNSYNCED, 0, 0, "unsynchronized before the clears");
+    expect_top_counter(TOP_LOCKSTEP_OUT, 0, 0, "lanes leaving lockstep before the clears");
+    run_held_stall_clears(stall_start + 20000.0);
+
+    // STATUS bit 10 while the stall's backlog drains
+    run_held_traffic();
     ready_mode = READY_RANDOM;
     ready_percent = 93;
     $display("[tb] backpressure: egress_ready random again");
@@ -1290,19 +1299,31 @@
     wait_config();
     write_reg(REG_GAP_TIMEOUT, 16'h0010);
 
-    // Core reset, 4 reg_clk cycles, with sequences near 3000 and 4095
+    // Core reset, 4 reg_clk cycles in a stall, with sequences near 3000 and 4095
     wait_slot(SLOTS + 20);
     expect_top_counter(TOP_DUPLICATES, 0, 0, "duplicates before the core reset");
-    $display("[tb] resets: rst_core_n low for 4 reg_clk cycles, sequences %0d and %0d",
+    begin
+      bit found;
+      held_wait_beat(2.0, found);
+      check(found, "no beat offered before the core reset");
+      ready_mode = READY_LOW;
+      egress_ready = 0;
+      held_expect(1, "a beat held before the core reset");
+    end
+    $display("[tb] resets: rst_core_n low for 4 reg_clk cycles in a stall, sequences %0d and %0d",
              model.last_seq[0], model.last_seq[16]);
     @(posedge reg_clk);
     #1 rst_core_n = 0;
     model.reset_sources();
+    ready_mode = READY_HIGH;
     repeat (4) @(posedge reg_clk);
     #1 rst_core_n = 1;
     u_reg.expect_read(REG_GAP_TIMEOUT, 16'h0010, 16'hFFFF, "GAP_TIMEOUT after core reset");
     wait_config();
+    held_expect(0, "after a core reset in mid-stall");
     wait_lockstep(4'b1111, 12.0, "after core reset");
+    held_stall(2, "a beat held after the core reset");
+    held_expect(1, "a beat held after the core reset");
     wait_slot(3 * SLOTS + 10);
     read_top_counter(TOP_UNSYNCED, unsynced);
     $display("[tb] cells dropped ahead of their source's synchronization: %0d", unsynced);
@@ -1621,7 +1642,7 @@
     u_reg.expect_read(REG_GAP_TIMEOUT, 16'h0080, 16'hFFFF, "GAP_TIMEOUT");
     u_reg.expect_read(REG_CLEAR, 16'h0000, 16'hFFFF, "COUNTER_CLEAR");
     wait_config();
-    u_reg.expect_read(REG_STATUS, 16'h0100, 16'hFC00, "STATUS reserved bits");
+    u_reg.expect_read(REG_STATUS, 16'h0100, 16'hF800, "STATUS reserved bits");
 
     // Read and write patterns that leave the traffic alone
     $display("[tb] registers: read and write");
@@ -1665,6 +1686,8 @@
     expect_top_counter(TOP_FORWARDED, 1, model.cells_delivered, "forwarded");
     for (int index = TOP_DUPLICATES; index <= TOP_SKIPPED; index++)
       expect_top_counter(index, 0, 0, $sformatf("counter %0d", index));
+    held_expect(0, "a frame of traffic with egress_ready high");
+    run_held_idle();
 
     // Counters ignore writes
     read_lane_counter(0, LANE_GOOD_CELLS, previous);
@@ -1738,6 +1761,7 @@
   endtask
 
   `include "frx_tb_drop_seen.svh"
+  `include "frx_tb_egress_held.svh"
   `include "frx_tb_rejoin.svh"
   `include "frx_tb_reset_cases.svh"
   `include "frx_tb_corners.svh"
@@ -1782,6 +1806,7 @@
     endcase
 
     drop_close();
+    held_close();
     errors += model.errors + u_reg.errors + u_check.errors;
     if (errors == 0) begin
       $display("[tb] test %s finished at %0t", test_name, $realtime);
diff -ruN a/tb/frx_tb_drop_seen.svh b/tb/frx_tb_drop_seen.svh
--- a/tb/frx_tb_drop_seen.svh
+++ b/tb/frx_tb_drop_seen.svh
@@ -230,7 +230,8 @@
       expect_drop_seen(1, TOP_LOST, "cells declared lost");
     end
 
-    // Neither a receive nor a register reset clears the flag
+    // Neither a receive nor a register reset clears either flag
+    held_stall_cell(source_order, "a cell held before the receive and register resets");
     for (int lane = 0; lane < LANES; lane++) begin
       real release_ns;
       $display("[tb] drop_seen: STATUS read in the first reg_clk cycle after rst_rx%0d_n", lane);
@@ -247,6 +248,7 @@
       $display("[tb] drop_seen: STATUS 0x%04h after rst_rx%0d_n", status, lane);
       check(status[9] == model.drop_known(), $sformatf("STATUS 0x%04h just after rst_rx%0d_n, bit 9 expected %0b",
                                                        status, lane, model.drop_known()));
+      check(status[10], $sformatf("STATUS 0x%04h just after rst_rx%0d_n, bit 10 expected 1", status, lane));
     end
     $display("[tb] drop_seen: STATUS read in the first reg_clk cycle after rst_reg_n");
     @(posedge reg_clk);
@@ -258,6 +260,7 @@
     $display("[tb] drop_seen: STATUS 0x%04h after rst_reg_n", status);
     check(status[9] == model.drop_known(), $sformatf("STATUS 0x%04h just after rst_reg_n, bit 9 expected %0b",
                                                      status, model.drop_known()));
+    check(status[10], $sformatf("STATUS 0x%04h just after rst_reg_n, bit 10 expected 1", status));
     wait_lockstep(4'b1111, 24.0, "after the receive resets");
     expect_drop_seen(1, TOP_LOST, "after the receive and register resets");
 
diff -ruN a/tb/frx_tb_egress_held.svh b/tb/frx_tb_egress_held.svh
--- a/tb/frx_tb_egress_held.svh
+++ b/tb/frx_tb_egress_held.svh
@@ -0,0 +1,274 @@
+// STATUS egress flag
+
+  // Time after a reset edge, in reg_clk cycles, from which a request is
+  // taken to launch two cycles after it is sampled
+  localparam int HELD_SETTLE_CYCLES = 8;
+
+  // core_clk edges from the edge that takes a request to the acknowledge
+  localparam int HELD_ACK_EDGES = 8;
+
+  // The status port loads its read data six edges after it takes the
+  // request, from its own copy of the flag, which lags the flag by one edge.
+  localparam int HELD_READ_EDGES = 5;
+
+  // Register port monitor that feeds the model's egress flag
+  bit  held_access_open     = 0;
+  bit  held_access_clear    = 0;
+  bit  held_access_status   = 0;
+  bit  held_access_certain  = 0;
+  bit  held_access_in_reset = 0;
+  int  held_access_epoch    = 0;
+  real held_access_begun    = 0.0;
+  real held_core_change     = -1.0e9;
+  real held_reg_release     = -1.0e9;
+
+  // Held beats, sampled between core_clk edges
+  always @(posedge core_clk) if (model != null) model.held_core_edge();
+  always @(negedge core_clk)
+    if (model != null) model.held_sample(rst_core_n === 1'b1 && egress_valid === 1'b1 && egress_ready === 1'b0);
+
+  always @(negedge rst_core_n) begin
+    held_core_change = $realtime;
+    if (model != null) model.held_reset_edge(1);
+  end
+
+  always @(posedge rst_core_n) begin
+    held_core_change = $realtime;
+    if (model != null) model.held_reset_edge(0);
+  end
+
+  always @(posedge rst_reg_n) held_reg_release = $realtime;
+
+  // A clear cut short may still act once its request has launched
+  always @(negedge rst_reg_n) begin
+    if (model != null && held_access_open && held_access_clear &&
+        $realtime >= held_access_begun + 2 * reg_period)
+      model.held_cleared(0, model.held_edge_before($realtime, 1) + 1 + 3, 0);
+    held_access_open = 0;
+  end
+
+  always @(posedge reg_clk) begin
+    if (model == null || !rst_reg_n) begin
+      held_access_open = 0;
+    end else if (held_access_open && !reg_req && !reg_ack) begin
+      held_access_open = 0;
+    end else if (!held_access_open && reg_req && !reg_ack) begin
+      held_access_open     = 1;
+      held_access_begun    = $realtime;
+      held_access_clear    = reg_write && reg_addr == REG_CLEAR && reg_wdata[0];
+      held_access_status   = !reg_write && reg_addr == REG_STATUS;
+      held_access_epoch    = model.held_epoch;
+      held_access_in_reset = !rst_core_n;
+      held_access_certain  = rst_core_n && $realtime - held_core_change >= HELD_SETTLE_CYCLES * reg_period &&
+                             $realtime - held_reg_release >= HELD_SETTLE_CYCLES * reg_period;
+    end else if (held_access_open && reg_ack) begin
+      held_access_open = 0;
+      if (held_access_clear || held_access_status) held_access_done();
+    end
+  end
+
+  // The core side takes a request at the first or second core_clk edge
+  // after its launch. Near a reset the register side may launch it later,
+  // so the window then runs to the latest edge that the acknowledge allows.
+  function automatic void held_access_done();
+    longint first = model.held_edge_before(held_access_begun + 2 * reg_period, 0) + 1;
+    longint last;
+    bit     overlapped = model.held_epoch != held_access_epoch;
+    if (held_access_certain) last = first + 1;
+    else last = model.held_edge_before($realtime - 2 * reg_period, 1) - HELD_ACK_EDGES;
+
+    // Judge the read or note the clear
+    // A read samples the flag as of HELD_READ_EDGES after the request is
+    // taken, and a clear acts three edges after it.
+    if (held_access_status)
+      model.held_status_read(reg_rdata[10], first + HELD_READ_EDGES, last + HELD_READ_EDGES,
+                             held_access_in_reset || last < first, overlapped);
+    else if (overlapped)
+      model.held_cleared(0, last + 3, 0);
+    else if (!held_access_in_reset && last >= first)
+      model.held_cleared(first + 3, last + 3, 1);
+  endfunction
+
+  function automatic void held_close();
+    if (model != null) model.held_summary();
+  endfunction
+
+  // Check that a time lies at least 1 ns from every core_clk edge
+  function automatic bit held_clean(real at_ns);
+    real period = model.held_period();
+    real since = at_ns - model.held_last_edge_ns();
+    real phase = since - period * $floor(since / period);
+    return phase > 1.0 && period - phase > 1.0;
+  endfunction
+
+  // Pick a reg_clk edge for a request whose launch misses every core_clk edge
+  // A launch that coincides with an edge would let the simulator take it
+  // one edge late, and the edge-exact cases would then test nothing. The
+  // design may sample the request one reg_clk edge early in a simulator
+  // that runs the driver's update first, so both launches are checked.
+  function automatic real held_clean_edge(int ahead);
+    real edge_ns = drop_reg_edge + ahead * reg_period;
+    for (int tries = 0; tries < 32; tries++) begin
+      if (held_clean(edge_ns + reg_period) && held_clean(edge_ns + 2 * reg_period)) break;
+      edge_ns += reg_period;
+    end
+    return edge_ns;
+  endfunction
+
+  // Wait for the launch of a request due at a reg_clk edge, as the monitor saw it
+  task automatic held_wait_launch(real edge_ns, output real launch_ns);
+    #(edge_ns - reg_period + 0.5 - $realtime);
+    if (!held_access_open) #(reg_period);
+    launch_ns = held_access_begun + 2 * reg_period;
+    #(launch_ns + 0.5 - $realtime);
+  endtask
+
+  // Hold egress_ready low for a number of edges
+  task automatic held_ready_low(int cycles);
+    int saved = ready_mode;
+    ready_mode = READY_LOW;
+    egress_ready = 0;
+    repeat (cycles) @(posedge core_clk);
+    #0.1;
+    ready_mode = saved;
+    egress_ready = 1;
+  endtask
+
+  // Wait for an offered beat
+  task automatic held_wait_beat(real limit_us, output bit found);
+    real give_up = $realtime + limit_us * 1000.0;
+    found = 0;
+    while (!found && $realtime < give_up) begin
+      @(posedge core_clk);
+      #0.1;
+      found = egress_valid === 1'b1;
+    end
+  endtask
+
+  // Hold the next beat offered
+  task automatic held_stall(int cycles, string what);
+    bit found;
+    held_wait_beat(5.0, found);
+    check(found, $sformatf("%s: no beat offered within 5 us", what));
+    if (found) held_ready_low(cycles);
+  endtask
+
+  task automatic held_expect(bit expected, string what);
+    bit [15:0] status;
+    read_status(status);
+    $display("[tb] egress_held: %s: STATUS 0x%04h", what, status);
+    check(status[10] == expected, $sformatf("%s: STATUS 0x%04h, bit 10 expected %0b", what, status, expected));
+  endtask
+
+  // Read STATUS with one beat held at an edge relative to its first sample
+  task automatic held_read_trial(int offset, output bit held, output bit [15:0] status);
+    real edge_ns = held_clean_edge(3);
+    held = 0;
+    fork
+      drop_access_at(edge_ns, 0, REG_STATUS, 16'h0000, status);
+      begin
+        longint target;
+        real launch_ns;
+        held_wait_launch(edge_ns, launch_ns);
+        target = model.held_edge_before(launch_ns, 0) + 1 + HELD_READ_EDGES + offset;
+        while (model.held_edges < target - 1) begin
+          @(posedge core_clk);
+          #0.1;
+        end
+        if (model.held_edges == target - 1 && egress_valid === 1'b1) begin
+          held = 1;
+          held_ready_low(1);
+        end
+      end
+    join
+  endtask
+
+  // End a stall at the edge where a clear acts
+  task automatic held_clear_at_stall_end();
+    real edge_ns = held_clean_edge(3);
+    bit [15:0] unused;
+    fork
+      drop_access_at(edge_ns, 1, REG_CLEAR, 16'h0001, unused);
+      begin
+        longint clear_edge;
+        real launch_ns;
+        held_wait_launch(edge_ns, launch_ns);
+        clear_edge = model.held_edge_before(launch_ns, 0) + 1 + 3;
+        while (model.held_edges < clear_edge) begin
+          @(posedge core_clk);
+          #0.1;
+        end
+        check(model.held_edges == clear_edge && egress_valid === 1'b1,
+              "bench: stall did not reach the edge of the clear");
+        ready_mode = READY_HIGH;
+        egress_ready = 1;
+      end
+    join
+  endtask
+
+  // Reads timed to the edge of a set, beats taken at once, and one held beat
+  task automatic run_held_traffic();
+    bit held;
+    bit [15:0] status;
+    int offsets [3] = '{0, 1, 2};
+    $display("[tb] egress_held: STATUS bit 10 in mid-traffic from %0.1f us", $realtime / 1000.0);
+    ready_mode = READY_HIGH;
+    foreach (offsets[index]) begin
+      int trials = 0;
+      do begin
+        write_reg(REG_CLEAR, 16'h0001);
+        held_read_trial(offsets[index], held, status);
+        trials++;
+      end while (!held && trials < 16);
+      $display("[tb] egress_held: beat held %0d edges after the first the read samples, after %0d trials: STATUS 0x%04h",
+               offsets[index], trials, status);
+      check(held, $sformatf("bench: no beat offered at the edge of the read in %0d trials", trials));
+      check(offsets[index] == 1 || status[10] == (offsets[index] == 0),
+            $sformatf("beat held %0d edges after the first the read samples: STATUS 0x%04h", offsets[index], status));
+    end
+    write_reg(REG_CLEAR, 16'h0001);
+    held_expect(0, "beats taken at once since COUNTER_CLEAR");
+    held_stall(1, "one beat held");
+    held_expect(1, "one beat held for one cycle");
+  endtask
+
+  // Clear in mid-stall, and at the stall's last edge
+  task automatic run_held_stall_clears(real stall_end);
+    if ($realtime < stall_end - 18000.0) #(stall_end - 18000.0 - $realtime);
+    $display("[tb] egress_held: COUNTER_CLEAR during the stall");
+    write_reg(REG_CLEAR, 16'h0001);
+    held_expect(1, "COUNTER_CLEAR during a stall");
+    #(stall_end - 1000.0 - $realtime);
+    $display("[tb] egress_held: COUNTER_CLEAR at the stall's last edge");
+    held_clear_at_stall_end();
+    held_expect(0, "COUNTER_CLEAR at the last held edge");
+    if ($realtime < stall_end) #(stall_end - $realtime);
+  endtask
+
+  // Lower egress_ready with no beat offered
+  task automatic run_held_idle();
+    bit offered = 0;
+    ready_mode = READY_LOW;
+    repeat (64) begin
+      @(posedge core_clk);
+      offered |= egress_valid === 1'b1;
+    end
+    ready_mode = READY_HIGH;
+    check(!offered, "bench: a beat was offered on an idle egress");
+    held_expect(0, "egress_ready low with no beat offered");
+  endtask
+
+  // Hold one cell of a source in sequence at the egress
+  task automatic held_stall_cell(int source, string what);
+    bit found;
+    void'(place(drop_free_slot(4), 0, source, 1, 12, traffic.next_seq[source]));
+    traffic.next_seq[source]++;
+    ready_mode = READY_LOW;
+    held_wait_beat(8.0, found);
+    check(found, $sformatf("%s: the cell did not reach the egress within 8 us", what));
+    repeat (4) @(posedge core_clk);
+    #0.1;
+    ready_mode = READY_HIGH;
+    egress_ready = 1;
+    held_expect(1, what);
+  endtask
