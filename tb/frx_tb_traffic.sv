// Packet traffic sprayed over the four planes

`timescale 1ns/1ps

package frx_tb_traffic_pkg;
  import frx_tb_pkg::*;
  import frx_ref_model_pkg::*;

  class frx_tb_traffic;
    frx_tb_random  rng;
    frx_ref_model  model;

    bit [11:0] next_seq  [SOURCES];
    int        remaining [SOURCES];
    int        min_cells;
    int        max_cells;
    int        short_percent;
    int        source_count;
    int        cells_made;
    int        length_list [$];
    int        length_index;
    int        must_from_slot;
    int        packet_slot [SOURCES];
    int        active_count;
    int        active [$];

    function new(frx_ref_model model_handle, bit [63:0] seed);
      model         = model_handle;
      rng           = new(seed);
      min_cells     = 1;
      max_cells     = 16;
      short_percent = 50;
      source_count  = SOURCES;
      cells_made    = 0;
      length_index  = 0;
      must_from_slot = 0;
      active_count  = 0;
      foreach (next_seq[source]) begin
        next_seq[source]    = '0;
        remaining[source]   = 0;
        packet_slot[source] = 0;
      end
    endfunction

    function bit [447:0] random_payload();
      bit [447:0] payload;
      for (int word = 0; word < 14; word++) payload[32*word +: 32] = rng.next();
      return payload;
    endfunction

    // Make the next cell of a source, opening a packet when none is open
    function bit [511:0] next_cell(int source, int slot_number = 0);
      bit start = 0;
      bit [5:0] length = 0;
      bit [511:0] data;
      if (remaining[source] == 0) begin
        start = 1;
        packet_slot[source] = slot_number;
        if (rng.chance(short_percent)) remaining[source] = rng.range(min_cells, (min_cells > 2) ? min_cells : 2);
        else remaining[source] = rng.range(min_cells, max_cells);
      end
      remaining[source]--;
      if (remaining[source] == 0) begin
        if (length_list.size() > 0) begin
          length = 6'(length_list[length_index % length_list.size()]);
          length_index++;
        end else begin
          length = 6'(rng.range(1, 56));
        end
      end
      data = make_cell(start, length, 5'(source), next_seq[source], random_payload());
      next_seq[source]++;
      cells_made++;
      return data;
    endfunction

    // Make a cell with fields given outright
    function bit [511:0] exact_cell(int source, bit start, int length, int sequence_number);
      return make_cell(start, 6'(length), 5'(source), 12'(sequence_number), random_payload());
    endfunction

    // Pick uniformly, or among a few sources with packets in progress
    function int pick_source();
      int choice;
      if (active_count == 0) return rng.below(source_count);
      while (active.size() < active_count) begin
        int candidate = rng.below(source_count);
        bit taken = 0;
        foreach (active[index]) if (active[index] == candidate) taken = 1;
        if (!taken) active.push_back(candidate);
      end
      choice = rng.below(active.size());
      return active[choice];
    endfunction

    // Retire a source from the active set once its packet has ended
    function void note_sent(int source);
      if (active_count == 0 || remaining[source] != 0) return;
      foreach (active[index])
        if (active[index] == source) begin
          active.delete(index);
          break;
        end
    endfunction

    // Send the rest of every open packet, four cells a slot, from a given slot on
    function int close_packets(int first_slot, bit must = 1);
      int slot_number = first_slot;
      int lane = 0;
      for (int source = 0; source < SOURCES; source++) begin
        while (remaining[source] > 0) begin
          while (lane_plan[lane].exists(slot_number)) begin
            lane++;
            if (lane == LANES) begin
              lane = 0;
              slot_number++;
            end
          end
          put(slot_number, lane, next_cell(source, slot_number), FAULT_NONE,
              must && packet_slot[source] >= must_from_slot);
        end
      end
      active.delete();
      return slot_number + 1;
    endfunction

    // Put a cell into a lane's slot and tell the model
    function void put(int slot_number, int lane, bit [511:0] data, fault_t fault = FAULT_NONE,
                      bit must = 1);
      slot_t entry;
      if (lane_plan[lane].exists(slot_number))
        $display("BENCH FAIL: bench: slot %0d of lane %0d planned twice", slot_number, lane);
      entry.has_cell  = 1;
      entry.fault = fault;
      entry.data  = data;
      if (fault == FAULT_HEADER) entry.data[9] = ~entry.data[9];
      if (fault == FAULT_CELL)   entry.data[300] = ~entry.data[300];
      lane_plan[lane][slot_number] = entry;
      model.sent(entry.data, slot_number, lane, fault != FAULT_NONE, must);
    endfunction

    function void put_idle(int slot_number, int lane);
      slot_t entry;
      entry.has_cell  = 0;
      entry.fault = FAULT_NONE;
      entry.data  = '0;
      lane_plan[lane][slot_number] = entry;
    endfunction

    // Fill slots with sprayed traffic, lane i mod 4 for cell i of each slot
    function void fill(int first_slot, int slots, int idle_percent = 0, bit must = 1,
                       bit [3:0] lanes = 4'b1111);
      for (int slot_number = first_slot; slot_number < first_slot + slots; slot_number++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int source;
          if (lane_plan[lane].exists(slot_number)) continue;
          if (!lanes[lane] || (idle_percent > 0 && rng.chance(idle_percent))) begin
            put_idle(slot_number, lane);
            continue;
          end
          source = pick_source();
          begin
            bit [511:0] data = next_cell(source, slot_number);
            put(slot_number, lane, data, FAULT_NONE, must && packet_slot[source] >= must_from_slot);
            note_sent(source);
          end
        end
      end
    endfunction

    // Fill slots at a load drawn for every 16 slots, each cell sent up to a
    // few places from its turn, and some with a header or a cell error
    // Places run in the merge's order, lane by lane within a slot. Every
    // held_every-th packet of three or more cells that may not be lost is
    // sent with its third cell ahead of its start and its second cell 6 to
    // 10 slots later in an idle slot of lane 0. Its source then sends
    // nothing else for 16 slots, which keeps the packet within the window.
    // The packets still open at the end are closed in the slots after, which
    // the caller keeps free, and the first slot after them is returned. A
    // packet with a faulted cell need not arrive.
    function int fill_displaced(int first_slot, int slots, int low_percent, int high_percent,
                                int places, int error_permille, int held_every);
      int         place_slot [$];
      int         place_lane [$];
      bit [511:0] cells [$];
      int         packets [$];
      fault_t     faults [$];
      int         keys [$];
      int         order [$];
      int         position_of [$];
      bit         faulted [int];
      int         packet_cells [int][$];
      int         last_packet [int];
      int         next_slot [int];
      int         loss_slot [int];
      bit         excused [int];
      int         packet_of [SOURCES];
      int         packet_count = 0;
      int         held_count = 0;
      int         load = low_percent;
      int         slot_number;
      int         close_lane = 0;

      // Choose the places that carry a cell
      for (slot_number = first_slot; slot_number < first_slot + slots; slot_number++) begin
        if ((slot_number - first_slot) % 16 == 0) load = rng.range(low_percent, high_percent);
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_plan[lane].exists(slot_number)) continue;
          if (rng.chance(load)) begin
            place_slot.push_back(slot_number);
            place_lane.push_back(lane);
          end else begin
            put_idle(slot_number, lane);
          end
        end
      end

      // Make the cells in order
      foreach (place_slot[index]) begin
        int source = pick_source();
        if (remaining[source] == 0) packet_of[source] = packet_count++;
        packets.push_back(packet_of[source]);
        cells.push_back(next_cell(source, place_slot[index]));
        note_sent(source);
      end
      active.delete();

      // Close the packets still open, four cells a slot
      for (int source = 0; source < SOURCES; source++)
        while (remaining[source] > 0) begin
          place_slot.push_back(slot_number);
          place_lane.push_back(close_lane);
          packets.push_back(packet_of[source]);
          cells.push_back(next_cell(source, slot_number));
          close_lane++;
          if (close_lane == LANES) begin
            close_lane = 0;
            slot_number++;
          end
        end
      if (close_lane != 0) slot_number++;

      // Pick the faults
      foreach (cells[index]) begin
        int draw = rng.below(1000);
        fault_t fault = FAULT_NONE;
        if (draw < error_permille) fault = FAULT_HEADER;
        else if (draw < 2 * error_permille) fault = FAULT_CELL;
        faults.push_back(fault);
        if (fault != FAULT_NONE) faulted[packets[index]] = 1;
        packet_cells[packets[index]].push_back(index);
      end

      // Find the slot of each packet's next packet from the same source, and
      // excuse a packet that starts within 96 slots of a faulted or excused
      // packet of its source
      // A lost cell holds its source's window for up to two gap timeouts, so
      // the next packet's cells can lie beyond the window and be lost too.
      foreach (packet_cells[packet]) begin
        int source = cells[packet_cells[packet][0]][16:12];
        int first = place_slot[packet_cells[packet][0]];
        if (last_packet.exists(source)) next_slot[last_packet[source]] = first;
        last_packet[source] = packet;
        if (loss_slot.exists(source) && first < loss_slot[source] + 96) excused[packet] = 1;
        if (faulted.exists(packet) || excused.exists(packet)) loss_slot[source] = first;
      end

      // Order the cells by place plus a random lag of up to the given places,
      // which moves no cell further than that
      foreach (cells[index]) begin
        int key = index + rng.range(0, places);
        int at = order.size();
        while (at > 0 && keys[at - 1] > key) at--;
        keys.insert(at, key);
        order.insert(at, index);
      end
      foreach (order[position]) position_of.push_back(0);
      foreach (order[position]) position_of[order[position]] = position;

      // Hold back some packets' second cells behind their third
      foreach (packet_cells[packet]) begin
        int start_at;
        int third_at;
        int late_slot;
        int offset;
        if (packet_cells[packet].size() < 3 || faulted.exists(packet) || excused.exists(packet)) continue;
        if (next_slot.exists(packet) &&
            next_slot[packet] < place_slot[packet_cells[packet][packet_cells[packet].size() - 1]] + 16) continue;
        held_count++;
        if (held_count % held_every != 0) continue;
        start_at = position_of[packet_cells[packet][0]];
        third_at = position_of[packet_cells[packet][2]];
        late_slot = -1;
        offset = rng.below(5);
        for (int tried = 0; tried < 5 && late_slot < 0; tried++) begin
          int candidate = place_slot[start_at > third_at ? start_at : third_at] + 6 + (offset + tried) % 5;
          if (candidate < first_slot + slots && lane_plan[0].exists(candidate) && !lane_plan[0][candidate].has_cell)
            late_slot = candidate;
        end
        if (late_slot < 0) continue;
        if (third_at > start_at) begin
          order[start_at] = packet_cells[packet][2];
          order[third_at] = packet_cells[packet][0];
        end
        order[position_of[packet_cells[packet][1]]] = -1;
        lane_plan[0].delete(late_slot);
        place_slot.push_back(late_slot);
        place_lane.push_back(0);
        order.push_back(packet_cells[packet][1]);
      end

      foreach (order[position])
        if (order[position] < 0)
          put_idle(place_slot[position], place_lane[position]);
        else
          put(place_slot[position], place_lane[position], cells[order[position]], faults[order[position]],
              !faulted.exists(packets[order[position]]) && !excused.exists(packets[order[position]]));
      return slot_number;
    endfunction

    // Count idle slots planned on a lane
    function int idle_slots(int lane, int first_slot, int last_slot);
      int count = 0;
      for (int slot_number = first_slot; slot_number <= last_slot; slot_number++)
        if (!lane_plan[lane].exists(slot_number) || !lane_plan[lane][slot_number].has_cell) count++;
      return count;
    endfunction

    function void fill_idle(int first_slot, int slots);
      for (int slot_number = first_slot; slot_number < first_slot + slots; slot_number++)
        for (int lane = 0; lane < LANES; lane++) put_idle(slot_number, lane);
    endfunction

  endclass

endpackage
