// Ordering and egress rules

`timescale 1ns/1ps

package frx_ref_model_pkg;
  import frx_tb_pkg::*;

  class frx_ref_model;

    // One cell as sent, with what the egress may do with it
    typedef struct {
      bit [511:0] data;
      bit         bad;
      bit         must;
      bit         forbid;
      int         sends;
      int         delivered;
      int         slot_number;
      int         lane;
    } record_t;

    record_t    records [int][$];

    // Egress state of each source
    bit         synced   [SOURCES];
    bit [11:0]  last_seq [SOURCES];
    bit         open     [SOURCES];
    longint     open_since [SOURCES];

    // Cell being assembled from beats
    bit         in_cell;
    int         beat_index;
    int         beats_expected;
    bit [511:0] cell_data;
    bit         cell_start_flag;

    // Results
    int         errors;
    int         cells_delivered;
    int         aborts;
    int         beats_taken;
    int         max_open_wait;
    int         open_wait_limit;
    int         verbose;
    real        delivery_time [$];
    int         delivery_slot [$];
    int         abort_source  [$];
    int         abort_seq     [$];
    int         cells_by_source [SOURCES];
    int         lengths_seen [64];
    bit [31:0]  wait_sources;
    int         watch_source = -1;
    real        delivered_at [int];

    function new();
      errors          = 0;
      cells_delivered = 0;
      aborts          = 0;
      beats_taken     = 0;
      max_open_wait   = 0;
      open_wait_limit = 0;
      verbose         = 0;
      in_cell         = 0;
      beat_index      = 0;
      beats_expected  = 0;
      cell_data       = '0;
      cell_start_flag = 0;
      reset_sources();
      foreach (cells_by_source[source]) cells_by_source[source] = 0;
      foreach (lengths_seen[length]) lengths_seen[length] = 0;
      wait_sources = '1;
    endfunction

    static function int key_of(bit [4:0] source, bit [11:0] sequence_number);
      return int'(source) * 4096 + int'(sequence_number);
    endfunction

    function void fail(string text);
      errors++;
      $display("BENCH FAIL: model: %s (t=%0t)", text, $realtime);
    endfunction

    // Forget every source's egress state, as a core reset does
    function void reset_sources();
      foreach (synced[source]) begin
        synced[source]     = 0;
        last_seq[source]   = '0;
        open[source]       = 0;
        open_since[source] = 0;
      end
      in_cell = 0;
      beat_index = 0;
    endfunction

    // Let every source without an open packet resume at any start cell, as
    // after an outage of every lane longer than 4,096 core_clk cycles
    function void restart_sources();
      foreach (synced[source]) if (!open[source]) synced[source] = 0;
    endfunction

    // Note a cell put on a lane
    function void sent(bit [511:0] data, int slot_number, int lane, bit bad, bit must);
      int key = key_of(data[16:12], data[11:0]);
      record_t entry;
      if (records.exists(key)) begin
        for (int index = 0; index < records[key].size(); index++) begin
          if (records[key][index].data == data) begin
            records[key][index].sends++;
            if (!must) records[key][index].must = 0;
            return;
          end
        end
      end
      entry.data        = data;
      entry.bad         = bad;
      entry.must        = must && !bad;
      entry.forbid      = bad;
      entry.sends       = 1;
      entry.delivered   = 0;
      entry.slot_number = slot_number;
      entry.lane        = lane;
      records[key].push_back(entry);
    endfunction

    // Change what is expected of a cell already sent
    function void set_fate(bit [4:0] source, bit [11:0] sequence_number, bit must, bit forbid);
      int key = key_of(source, sequence_number);
      if (!records.exists(key)) return;
      for (int index = 0; index < records[key].size(); index++) begin
        records[key][index].must   = must;
        records[key][index].forbid = forbid;
      end
    endfunction

    // Take one beat from the egress
    function void beat(bit [127:0] data, bit start, bit end_flag, bit [4:0] bytes,
                       bit error, longint cycle);
      beats_taken++;
      if (!in_cell) begin
        bit [23:0] header = data[23:0];
        bit [4:0]  source = header[16:12];
        if (error) begin
          check_abort(data, start, end_flag, bytes, cycle);
          return;
        end
        in_cell         = 1;
        beat_index      = 0;
        cell_data       = '0;
        cell_start_flag = header[23];
        beats_expected  = cell_beats(header[22:17]);
        if (start != header[23])
          fail($sformatf("source %0d seq %0d: egress_start %0b on beat 0 with header start %0b",
                         source, header[11:0], start, header[23]));
        note_wait(source, cycle);
      end else begin
        if (start) fail($sformatf("egress_start on beat %0d of a cell", beat_index));
        if (error) fail($sformatf("egress_error on beat %0d of a cell", beat_index));
      end

      cell_data[128*beat_index +: 128] = data;

      // Check the flags of this beat against its place in the cell
      begin
        bit [5:0] length = cell_data[22:17];
        bit last = (beat_index == beats_expected - 1);
        bit want_end = last && (length != 0);
        int want_bytes = last ? last_bytes(length) : 16;
        if (end_flag != want_end)
          fail($sformatf("source %0d seq %0d L %0d beat %0d: egress_end %0b, expected %0b",
                         cell_data[16:12], cell_data[11:0], length, beat_index, end_flag, want_end));
        if (bytes != want_bytes)
          fail($sformatf("source %0d seq %0d L %0d beat %0d: egress_bytes %0d, expected %0d",
                         cell_data[16:12], cell_data[11:0], length, beat_index, bytes, want_bytes));
        beat_index++;
        if (last) begin
          in_cell = 0;
          check_cell(cell_data, beats_expected, cycle);
        end
      end
    endfunction

    // Track how long an open packet waits for its next cell
    function void note_wait(bit [4:0] source, longint cycle);
      if (open[source]) begin
        int wait_cycles = int'(cycle - open_since[source]);
        if (verbose > 0 && source == watch_source)
          $display("[model] source %0d waited %0d cycles", source, wait_cycles);
        if (wait_sources[source] && wait_cycles > max_open_wait) max_open_wait = wait_cycles;
        if (open_wait_limit > 0 && wait_sources[source] && wait_cycles > open_wait_limit)
          fail($sformatf("source %0d: open packet waited %0d cycles for its next cell, limit %0d",
                         source, wait_cycles, open_wait_limit));
      end
    endfunction

    function void check_abort(bit [127:0] data, bit start, bit end_flag, bit [4:0] bytes,
                              longint cycle);
      bit [4:0]  source   = data[16:12];
      bit [11:0] sequence_number = data[11:0];
      aborts++;
      abort_source.push_back(source);
      abort_seq.push_back(sequence_number);
      note_wait(source, cycle);
      if (verbose > 0)
        $display("[model] abort source %0d seq %0d", source, sequence_number);
      if (!end_flag || bytes != 8 || start)
        fail($sformatf("abort beat source %0d: end %0b bytes %0d start %0b",
                       source, end_flag, bytes, start));
      if (data[23:17] != 0 || data[127:24] != 0)
        fail($sformatf("abort beat source %0d: header or fill not zero: %032h", source, data));
      if (!open[source]) begin
        fail($sformatf("abort beat for source %0d seq %0d with no open packet", source, sequence_number));
      end else if (sequence_number != last_seq[source] + 12'd1) begin
        fail($sformatf("abort beat for source %0d names seq %0d, first lost is %0d",
                       source, sequence_number, last_seq[source] + 12'd1));
      end
      open[source]     = 0;
      last_seq[source] = sequence_number;
    endfunction

    function void check_cell(bit [511:0] data, int beats, longint cycle);
      bit [4:0]  source   = data[16:12];
      bit [11:0] sequence_number = data[11:0];
      bit        start    = data[23];
      bit [5:0]  length   = data[22:17];
      int        key      = key_of(source, sequence_number);
      int        valid_bytes = (length == 0) ? 64 : 8 + ((length > 56) ? 56 : int'(length));
      bit [511:0] mask    = '0;
      int        found    = -1;

      for (int index = 0; index < valid_bytes; index++) mask[8*index +: 8] = 8'hFF;
      cells_delivered++;
      cells_by_source[source]++;
      lengths_seen[length]++;
      delivery_time.push_back($realtime);

      // Match the cell with one that was sent
      if (records.exists(key)) begin
        for (int index = 0; index < records[key].size(); index++) begin
          if (((records[key][index].data ^ data) & mask) == 0) begin
            if (found < 0 || records[key][found].delivered > 0) found = index;
          end
        end
      end
      if (found < 0) begin
        fail($sformatf("source %0d seq %0d: cell matches nothing that was sent", source, sequence_number));
        delivery_slot.push_back(-1);
      end else begin
        delivery_slot.push_back(records[key][found].slot_number);
        if (records[key][found].bad)
          fail($sformatf("source %0d seq %0d: cell sent with a CRC error was delivered",
                         source, sequence_number));
        else if (records[key][found].forbid)
          fail($sformatf("source %0d seq %0d: cell that must be dropped was delivered",
                         source, sequence_number));
        if (records[key][found].delivered > 0)
          fail($sformatf("source %0d seq %0d: cell delivered twice", source, sequence_number));
        records[key][found].delivered++;
        delivered_at[key] = $realtime;
      end
      if (verbose > 1 || (verbose == 1 && source == watch_source))
        $display("[model] cell source %0d seq %0d start %0b L %0d t=%0t", source, sequence_number, start, length, $realtime);

      // Per-source order and packet framing
      if (synced[source]) begin
        int distance = int'(sequence_number - last_seq[source]) & 12'hFFF;
        if (distance == 0 || distance >= 2048)
          fail($sformatf("source %0d: seq %0d after %0d is out of order",
                         source, sequence_number, last_seq[source]));
        else if (open[source] && distance != 1)
          fail($sformatf("source %0d: open packet skipped from seq %0d to %0d without abort",
                         source, last_seq[source], sequence_number));
      end
      if (open[source] && start)
        fail($sformatf("source %0d seq %0d: start cell inside an open packet", source, sequence_number));
      if (!open[source] && !start)
        fail($sformatf("source %0d seq %0d: cell outside a packet", source, sequence_number));
      synced[source]     = 1;
      last_seq[source]   = sequence_number;
      open[source]       = (length == 0);
      open_since[source] = cycle;
    endfunction

    // Count what must have arrived and did not
    function int missing_cells(bit report);
      int count = 0;
      foreach (records[key]) for (int index = 0; index < records[key].size(); index++) begin
        if (records[key][index].must && records[key][index].delivered == 0) begin
          count++;
          if (report && count <= 8)
            $display("BENCH FAIL: model: source %0d seq %0d (slot %0d lane %0d) was never delivered",
                     key / 4096, key % 4096, records[key][index].slot_number,
                     records[key][index].lane);
        end
      end
      return count;
    endfunction

    // Open packets whose next cell was sent and neither delivered nor aborted
    function int open_packets();
      int count = 0;
      foreach (open[source])
        if (open[source] && records.exists(key_of(5'(source), last_seq[source] + 12'd1))) count++;
      return count;
    endfunction

    // STATUS bit 9, DROP_SEEN (ECO 1 of release 1.1). The flag is 1 exactly
    // while one of top counters 3 to 7 is above 0, since the same events
    // raise both and the same clear and core reset zero both. No port shows
    // the events, so each STATUS read is judged by the drop counter reads
    // before and after it on the register port. Accesses never overlap, so
    // their order is the order of their samples in core_clk.
    localparam int DROP_NONE = 32'h7FFFFFFF;

    typedef struct {
      int  access;
      bit  value;
      real read_at;
    } drop_read_t;

    // Evidence of the current epoch, which a clear or a core reset edge ends
    int         drop_epoch       = 0;
    int         drop_access      = 0;
    int         drop_first_count = DROP_NONE;
    int         drop_zero_at [5] = '{default: -1};
    int         drop_first_one   = DROP_NONE;
    real        drop_first_one_at;
    real        drop_zero_ns [5] = '{default: 0.0};
    real        drop_zero_time   = 0.0;
    drop_read_t drop_pending [$];

    // Register access in flight
    int         access_index     = 0;
    int         access_epoch     = 0;
    bit         access_in_reset  = 0;
    real        access_begun_at  = 0.0;

    // Outcomes
    int         drop_exact       = 0;
    int         drop_windowed    = 0;
    int         drop_unbracketed = 0;
    int         drop_overlapped  = 0;
    real        drop_widest_ns   = 0.0;

    // Access index at which every drop counter has read 0
    function int drop_all_zero();
      int lowest = drop_zero_at[0];
      foreach (drop_zero_at[index]) if (drop_zero_at[index] < lowest) lowest = drop_zero_at[index];
      return lowest;
    endfunction

    // Close the epoch at a clear or a core reset edge
    function void drop_cleared();
      if (drop_pending.size() > 0 && verbose > 0)
        $display("[model] %0d STATUS reads from %0t left open: no drop counter read after them",
                 drop_pending.size(), drop_pending[0].read_at);
      drop_unbracketed += drop_pending.size();
      drop_pending.delete();
      drop_epoch++;
      drop_first_count = DROP_NONE;
      drop_zero_at     = '{default: -1};
      drop_zero_ns     = '{default: $realtime};
      drop_first_one   = DROP_NONE;
      drop_zero_time   = $realtime;
    endfunction

    // Set once a drop counter has read above 0 in this epoch
    function bit drop_known();
      return drop_first_count != DROP_NONE;
    endfunction

    // STATUS reads of this epoch still waiting for a drop counter read
    function int drop_open();
      return drop_pending.size();
    endfunction

    function void drop_access_begin(bit core_in_reset);
      drop_access++;
      access_index    = drop_access;
      access_epoch    = drop_epoch;
      access_in_reset = core_in_reset;
      access_begun_at = $realtime;
    endfunction

    // Judge one STATUS read of bit 9
    function void drop_status_read(bit value);
      if (access_in_reset && access_epoch == drop_epoch) begin
        drop_exact++;
        if (value) fail("STATUS bit 9 reads 1 while the core side is in reset");
        return;
      end

      // A core reset edge during the read lets it sample either side of
      // the edge, and nothing read after the edge speaks for the other side
      if (access_epoch != drop_epoch) begin
        drop_overlapped++;
        return;
      end

      if (!value && drop_first_one < access_index)
        fail($sformatf("STATUS bit 9 reads 0 after it read 1 at %0t with no clear between",
                       drop_first_one_at));
      if (value && drop_first_one == DROP_NONE) begin
        drop_first_one    = access_index;
        drop_first_one_at = $realtime;
      end

      if (drop_first_count < access_index) begin
        drop_exact++;
        if (!value) fail("STATUS bit 9 reads 0 after a drop counter read above 0 since the last clear");
      end else begin
        drop_read_t entry;
        entry.access  = access_index;
        entry.value   = value;
        entry.read_at = $realtime;
        drop_pending.push_back(entry);
      end
    endfunction

    // Judge the waiting STATUS reads by a drop counter read
    function void drop_counter_read(int index, bit [15:0] value);
      if (access_epoch != drop_epoch || access_in_reset || index < 3 || index > 7) return;
      if (value != 0) begin
        if (access_index < drop_first_count) drop_first_count = access_index;

        // The first drop fell between the last zero of all five and now
        if (drop_pending.size() > 0 && access_begun_at - drop_zero_time > drop_widest_ns)
          drop_widest_ns = access_begun_at - drop_zero_time;
        drop_windowed += drop_pending.size();
        drop_pending.delete();
        return;
      end

      drop_zero_at[index - 3] = access_index;
      drop_zero_ns[index - 3] = access_begun_at;
      if (drop_all_zero() < 0) return;
      foreach (drop_zero_ns[counter])
        if (drop_zero_at[counter] == drop_all_zero()) drop_zero_time = drop_zero_ns[counter];
      while (drop_pending.size() > 0 && drop_pending[0].access < drop_all_zero()) begin
        drop_exact++;
        if (drop_pending[0].value)
          fail($sformatf("STATUS bit 9 read 1 at %0t, but top counters 3 to 7 read 0 after it",
                         drop_pending[0].read_at));
        void'(drop_pending.pop_front());
      end
    endfunction

    function void drop_summary();
      drop_unbracketed += drop_pending.size();
      drop_pending.delete();
      $display("[model] STATUS bit 9: %0d reads judged exactly, %0d within the first drop's window (widest %0.1f us), %0d with no drop count after them, %0d across a core reset edge",
               drop_exact, drop_windowed, drop_widest_ns / 1000.0, drop_unbracketed, drop_overlapped);
    endfunction

    // STATUS bit 10, EGRESS_HELD (ECO 2 of release 2.1). Every core_clk edge
    // that samples egress_valid high and egress_ready low sets the flag, and
    // both are ports, so the model keeps those edges. The request
    // synchronizer leaves open by one edge where the status port samples a
    // read or acts on a clear, so a read is judged exactly unless the first
    // held beat after the last clear falls within the edges it may sample.
    localparam longint HELD_NONE = 64'h7FFF_FFFF_FFFF_FFFF;
    localparam int     HELD_EDGES_KEPT = 1024;

    // Rising core_clk edges from 1, and the times of the latest
    longint     held_edges = 0;
    longint     held_edge_number [$];
    real        held_edge_time [$];

    // Edges that sampled a held beat, in runs
    longint     held_run_first [$];
    longint     held_run_last [$];

    // Edges where the last clear or core reset may have acted
    bit         held_known      = 0;
    int         held_epoch      = 0;
    longint     held_clear_low  = 0;
    longint     held_clear_high = 0;

    // Outcomes
    int         held_exact      = 0;
    int         held_exact_ones = 0;
    int         held_windowed   = 0;
    int         held_overlapped = 0;
    int         held_unknown    = 0;
    int         held_clears     = 0;
    longint     held_widest     = 0;

    function void held_core_edge();
      held_edges++;
      held_edge_number.push_back(held_edges);
      held_edge_time.push_back($realtime);
      if (held_edge_time.size() > HELD_EDGES_KEPT) begin
        void'(held_edge_number.pop_front());
        void'(held_edge_time.pop_front());
      end
    endfunction

    // Note a held beat for the next rising edge
    function void held_sample(bit stalled);
      longint edge_number = held_edges + 1;
      if (!stalled || !held_known) return;
      if (held_run_last.size() > 0 && held_run_last[held_run_last.size() - 1] >= edge_number - 1) begin
        held_run_last[held_run_last.size() - 1] = edge_number;
        return;
      end
      held_run_first.push_back(edge_number);
      held_run_last.push_back(edge_number);
    endfunction

    // Find the last edge before a time, or at it
    function longint held_edge_before(real at_ns, bit inclusive);
      for (int index = held_edge_time.size() - 1; index >= 0; index--)
        if (held_edge_time[index] < at_ns || (inclusive && held_edge_time[index] == at_ns))
          return held_edge_number[index];
      return (held_edge_number.size() > 0) ? held_edge_number[0] - 1 : 0;
    endfunction

    // Mean core_clk period over the kept edges
    function real held_period();
      int last = held_edge_time.size() - 1;
      if (last < 1) return 0.0;
      return (held_edge_time[last] - held_edge_time[0]) / last;
    endfunction

    function real held_last_edge_ns();
      return (held_edge_time.size() > 0) ? held_edge_time[$] : 0.0;
    endfunction

    // First edge after a given one that sampled a held beat
    function longint held_first_after(longint edge_number);
      foreach (held_run_last[index])
        if (held_run_last[index] > edge_number)
          return (held_run_first[index] > edge_number) ? held_run_first[index] : edge_number + 1;
      return HELD_NONE;
    endfunction

    // Wipe the flag at a core reset, and start an epoch at either edge
    function void held_reset_edge(bit asserted);
      held_epoch++;
      if (!asserted) return;
      held_known      = 1;
      held_clear_low  = held_edges;
      held_clear_high = held_edges;
      held_run_first.delete();
      held_run_last.delete();
    endfunction

    // Note a clear that acted between two edges, or may have
    function void held_cleared(longint low, longint high, bit certain);
      if (!certain) begin
        if (high > held_clear_high) held_clear_high = high;
        return;
      end
      held_clears++;
      held_clear_low  = low;
      held_clear_high = high;
      while (held_run_last.size() > 0 && held_run_last[0] <= low) begin
        void'(held_run_first.pop_front());
        void'(held_run_last.pop_front());
      end
    endfunction

    // Judge bit 10 of a STATUS read that sampled the flag at an edge from low to high
    function void held_status_read(bit value, longint low, longint high, bit in_reset, bit overlapped);
      longint must_edge;
      longint may_edge;
      if (!held_known) begin
        held_unknown++;
        return;
      end
      if (overlapped) begin
        held_overlapped++;
        return;
      end
      if (in_reset) begin
        held_exact++;
        if (value) fail("STATUS bit 10 reads 1 while the core side is in reset");
        return;
      end

      must_edge = held_first_after(held_clear_high);
      may_edge  = held_first_after(held_clear_low);
      if (must_edge <= low) begin
        held_exact++;
        held_exact_ones++;
        if (!value)
          fail($sformatf("STATUS bit 10 reads 0, but core_clk edge %0d held a beat after the last clear, and the read sampled edge %0d or later",
                         must_edge, low));
      end else if (may_edge > high) begin
        held_exact++;
        if (value)
          fail($sformatf("STATUS bit 10 reads 1 with no beat held from the last clear (edge %0d to %0d) to the last edge the read may sample (%0d)",
                         held_clear_low, held_clear_high, high));
      end else begin
        held_windowed++;
        if (high - low > held_widest) held_widest = high - low;
        if (verbose > 0)
          $display("[model] STATUS bit 10 reads %0b, first held beat at edge %0d, read sampled edges %0d to %0d",
                   value, may_edge, low, high);
      end
    endfunction

    function void held_summary();
      $display("[model] STATUS bit 10: %0d reads judged exactly (%0d at 1), %0d within a crossing window (widest %0d edges), %0d across a core reset edge, %0d before the first core reset, %0d clears",
               held_exact, held_exact_ones, held_windowed, (held_windowed > 0) ? held_widest + 1 : 0,
               held_overlapped, held_unknown, held_clears);
    endfunction

    function int final_check(bit packets_closed);
      int missing = missing_cells(1);
      if (missing > 0) begin
        errors++;
        $display("BENCH FAIL: model: %0d cells that must arrive were not delivered", missing);
      end
      if (in_cell) fail("egress stopped inside a cell");
      if (packets_closed && open_packets() > 0) begin
        foreach (open[source])
          if (open[source] && records.exists(key_of(5'(source), last_seq[source] + 12'd1)))
            $display("BENCH FAIL: model: source %0d packet open after seq %0d", source, last_seq[source]);
        fail($sformatf("%0d packets left open", open_packets()));
      end
      $display("[model] %0d cells, %0d aborts, %0d beats, longest open wait %0d cycles",
               cells_delivered, aborts, beats_taken, max_open_wait);
      return errors;
    endfunction

  endclass

endpackage
