// Underrun predictor

module frx_top_predictor #(
    parameter SLOT_CYCLES = 20
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [15:0]  cfg_budget,
    input  wire [5:0]   current_slot,

    input  wire         handoff_valid,
    input  wire [4:0]   handoff_source,
    input  wire [11:0]  handoff_expected,
    input  wire [7:0]   handoff_missing,
    input  wire         store_valid,
    input  wire [4:0]   store_source,
    input  wire [11:0]  store_sequence,
    input  wire         pass_valid,
    input  wire [4:0]   pass_source,
    input  wire [11:0]  pass_sequence,
    output wire         idle,

    input  wire [3:0]   head_waiting,
    input  wire [19:0]  head_source,
    input  wire [47:0]  head_sequence,
    input  wire [3:0]   head_start,
    input  wire [23:0]  head_length,
    input  wire [23:0]  head_slot,

    output reg          lookup_valid,
    output reg  [4:0]   lookup_source,
    output reg  [11:0]  lookup_sequence,
    input  wire [3:0]   lookup_done,
    input  wire [3:0]   lookup_hit,
    input  wire [23:0]  lookup_slot,
    input  wire [3:0]   lookup_start,
    input  wire [23:0]  lookup_length,

    output wire         release_valid,
    output wire [4:0]   release_source
);

    // Count no less than a slot's 128 ns at the clock in use
    // A slot takes 17.6 cycles at 137.5 MHz and 19.2 cycles at 150 MHz, so
    // 20 serves both. A cell counted early can leave a released packet
    // waiting on egress for longer than the budget.
    localparam integer SLOT_SIZE = SLOT_CYCLES;
    localparam [11:0] SLOT_COUNT = SLOT_SIZE[11:0];

    // Add the cycles that the merge takes to reach and serve a slot
    // The merge can step to slot k up to 12 cycles before the latest lane
    // has staged its good cell of k, and it then passes one good head every
    // 4 cycles at most, behind the entry read and the egress write port.
    localparam [11:0] SERVE_COUNT = 12'd40;

    integer lane_a;
    integer lane_b;
    integer lane_c;
    integer lane_d;
    integer position_a;
    integer position_b;
    integer position_c;
    integer lane_e;
    integer slot_index;

    reg         busy;
    reg  [4:0]  source;
    reg  [11:0] expected;
    reg  [7:0]  remaining;
    reg  [7:0]  pending;
    reg  [2:0]  outstanding;
    reg         released;
    reg         stale;
    reg  [4:0]  result_tag;
    reg  [2:0]  lookup_position;
    reg  [14:0] result_position;

    // Pick the next gap cell of the range that is still to be shown due
    reg  [2:0]  next_position;
    always @* begin
        next_position = 3'd0;
        for (position_a = 7; position_a >= 0; position_a = position_a - 1) begin
            if (remaining[position_a] & pending_now[position_a])
                next_position = position_a[2:0];
        end
    end

    // Count a gap cell due at once when a lane in lockstep presents it at
    // its head, by the same rule as a lookup. When every gap cell of the
    // range is at a head, the packet is released without lookups.
    // The due flags are registered, so a head is counted from its second
    // cycle at the lane's head and against the slot of one cycle before,
    // which can only count it later. A head that the merge takes in that
    // second cycle still counts, since it has reached the head; the merge's
    // take of this cycle stays off the comparison.
    reg  [11:0] head_offset;
    reg  [5:0]  head_distance;
    reg  [6:0]  head_slots;
    reg  [11:0] head_cycles;
    reg  [3:0]  head_due;
    reg  [7:0]  head_cover;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_due <= 4'd0;
        end else begin
            for (lane_e = 0; lane_e < 4; lane_e = lane_e + 1) begin
                head_distance = head_slot[lane_e*6 +: 6] - current_slot;
                head_slots = {1'b0, head_distance} + 7'd1;
                head_cycles = {5'd0, head_slots} * SLOT_COUNT + SERVE_COUNT;
                head_due[lane_e] <= head_waiting[lane_e] && ({4'd0, head_cycles} <= cfg_budget);
            end
        end
    end

    // Compare the heads with the packet in every cycle of its judgment, so
    // a gap cell that comes to a head later counts too. The handoff itself
    // is only registered, which keeps the heads off the tracker's path.
    reg  [7:0]  head_cover_start;
    reg  [7:0]  head_cover_end;
    reg  [7:0]  head_range;
    always @* begin
        head_cover = 8'd0;
        head_cover_start = 8'd0;
        head_cover_end = 8'd0;
        for (lane_d = 0; lane_d < 4; lane_d = lane_d + 1) begin
            head_offset = head_sequence[lane_d*12 +: 12] - expected;
            for (position_b = 0; position_b < 8; position_b = position_b + 1) begin
                if (head_due[lane_d] && (head_source[lane_d*5 +: 5] == source)
                    && (head_offset == position_b)) begin
                    head_cover[position_b] = 1'b1;
                    head_cover_start[position_b] = head_start[lane_d];
                    head_cover_end[position_b] = (head_length[lane_d*6 +: 6] != 6'd0);
                end
            end
        end
        // A head that starts a packet ends the range before it, and a head
        // that ends one ends the range after it, as for queued cells
        head_range[0] = 1'b1;
        for (position_b = 1; position_b < 8; position_b = position_b + 1) begin
            head_range[position_b] = head_range[position_b - 1] & ~head_cover_end[position_b - 1] & ~head_cover_start[position_b];
        end
    end

    // Look up only the gap cells of the range that no head presents
    wire [7:0] pending_now = pending & head_range & ~head_cover;

    wire issue = busy && ((remaining & pending_now) != 8'd0);
    wire result = result_tag[4];
    wire [2:0] result_at = result_position[14:12];

    // Count a cell in slot s due ((s - k) mod 64 + 1) slot times and the
    // serve time from now
    reg  [5:0]  distance;
    reg  [6:0]  slots_away;
    reg  [47:0] cycles_away;
    reg  [3:0]  found;
    reg  [3:0]  found_start;
    reg  [3:0]  found_end;
    always @* begin
        for (lane_a = 0; lane_a < 4; lane_a = lane_a + 1) begin
            distance = lookup_slot[lane_a*6 +: 6] - current_slot;
            slots_away = {1'b0, distance} + 7'd1;
            cycles_away[lane_a*12 +: 12] = {5'd0, slots_away} * SLOT_COUNT + SERVE_COUNT;
            found[lane_a] = lookup_done[lane_a] && lookup_hit[lane_a];
            found_start[lane_a] = found[lane_a] && lookup_start[lane_a];
            found_end[lane_a] = found[lane_a] && (lookup_length[lane_a*6 +: 6] != 6'd0);
        end
    end

    // Register the distance before the budget compare, to keep the slot
    // counter's path to the due flag within one cycle
    reg  [47:0] cycles_held;
    reg  [23:0] slot_held;
    reg  [3:0]  found_held;
    reg  [3:0]  start_held;
    reg  [3:0]  end_held;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycles_held <= 48'd0;
            slot_held <= 24'd0;
            found_held <= 4'd0;
            start_held <= 4'd0;
            end_held <= 4'd0;
        end else begin
            cycles_held <= cycles_away;
            slot_held <= lookup_slot;
            found_held <= found;
            start_held <= found_start;
            end_held <= found_end;
        end
    end

    reg  [3:0]  due_lane;
    always @* begin
        for (lane_b = 0; lane_b < 4; lane_b = lane_b + 1) begin
            due_lane[lane_b] = found_held[lane_b] && ({4'd0, cycles_held[lane_b*12 +: 12]} <= cfg_budget);
        end
    end

    // Count a gap cell due once a lookup finds it due or once it is stored
    // A queued start ends the range before it, and a queued end cell that
    // is due ends the range after it.
    reg  [7:0]  above_result;
    reg  [7:0]  from_result;
    always @* begin
        for (position_c = 0; position_c < 8; position_c = position_c + 1) begin
            above_result[position_c] = (position_c > result_at);
            from_result[position_c] = (position_c >= result_at);
        end
    end

    wire [11:0] store_offset = store_sequence - expected;
    wire        store_hit = store_valid && (store_source == source) && (store_offset[11:3] == 9'd0);
    wire [7:0]  store_clear = store_hit ? (8'd1 << store_offset[2:0]) : 8'd0;

    reg  [7:0]  result_clear;
    always @* begin
        result_clear = 8'd0;
        if (result) begin
            if (start_held != 4'd0)
                result_clear = from_result;
            else if (due_lane != 4'd0)
                result_clear = ((due_lane & end_held) != 4'd0) ? (above_result | (8'd1 << result_at)) : (8'd1 << result_at);
        end
    end

    wire [7:0] pending_next = pending_now & ~store_clear & ~result_clear;

    // The result is void once the start leaves E
    wire changed = pass_valid && (pass_source == source) && (pass_sequence == expected);
    wire finish = busy && (outstanding == 3'd0) && ((pending & remaining) == 8'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            source <= 5'd0;
            expected <= 12'd0;
            remaining <= 8'd0;
            pending <= 8'd0;
            outstanding <= 3'd0;
            released <= 1'b0;
            stale <= 1'b0;
        end else if (!busy) begin
            if (handoff_valid) begin
                busy <= 1'b1;
                source <= handoff_source;
                expected <= handoff_expected;
                remaining <= handoff_missing;
                pending <= handoff_missing;
                outstanding <= 3'd0;
                released <= 1'b0;
                stale <= 1'b0;
            end
        end else begin
            if (issue)
                remaining[next_position] <= 1'b0;
            outstanding <= outstanding + {2'd0, issue} - {2'd0, result};
            pending <= pending_next;
            if (release_valid)
                released <= 1'b1;
            if (changed)
                stale <= 1'b1;
            if (finish)
                busy <= 1'b0;
        end
    end

    // Send one lookup per cycle to every lane
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
            lookup_source <= 5'd0;
            lookup_sequence <= 12'd0;
            result_tag <= 5'd0;
            lookup_position <= 3'd0;
            result_position <= 15'd0;
        end else begin
            lookup_valid <= issue;
            lookup_source <= source;
            lookup_sequence <= expected + {9'd0, next_position};
            result_tag <= {result_tag[3:0], lookup_valid};
            lookup_position <= next_position;
            result_position <= {result_position[11:0], lookup_position};
        end
    end

    // Check that each cell counted due reaches the head within the budget
    // A cell has reached the head once the merge's current slot steps past
    // its slot s, since the merge serves s in every lane in lockstep first.
    // Cycle 0 is the cycle that read k, and each slot keeps the shortest
    // time left. A jump of the current slot (merge turned off or restarted)
    // clears the slots, because those counted are then not served.
    reg  [5:0]    slot_seen;
    reg  [63:0]   watch_armed;
    reg  [1023:0] watch_left;
    reg  [3:0]    watch_new;
    reg  [3:0]    watch_shorter;
    reg  [5:0]    watch_slot;
    reg  [15:0]   watch_count;
    reg           watch_late;

    wire slot_step = (current_slot == slot_seen + 6'd1);
    wire slot_jump = (current_slot != slot_seen) && !slot_step;

    always @* begin
        watch_count = cfg_budget - 16'd2;
        for (lane_c = 0; lane_c < 4; lane_c = lane_c + 1) begin
            watch_slot = slot_held[lane_c*6 +: 6];
            watch_new[lane_c] = result && due_lane[lane_c] && !slot_jump && !(slot_step && slot_seen == watch_slot);
            watch_shorter[lane_c] = !watch_armed[watch_slot] || (watch_count < watch_left[watch_slot*16 +: 16]);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_seen <= 6'd0;
            watch_armed <= 64'd0;
            watch_left <= 1024'd0;
        end else begin
            slot_seen <= current_slot;
            for (slot_index = 0; slot_index < 64; slot_index = slot_index + 1) begin
                if (watch_left[slot_index*16 +: 16] != 16'd0)
                    watch_left[slot_index*16 +: 16] <= watch_left[slot_index*16 +: 16] - 16'd1;
            end
            if (slot_step)
                watch_armed[slot_seen] <= 1'b0;
            if (slot_jump)
                watch_armed <= 64'd0;
            for (lane_c = 0; lane_c < 4; lane_c = lane_c + 1) begin
                if (watch_new[lane_c])
                    watch_armed[slot_held[lane_c*6 +: 6]] <= 1'b1;
                if (watch_new[lane_c] && watch_shorter[lane_c])
                    watch_left[slot_held[lane_c*6 +: 6]*16 +: 16] <= watch_count;
            end
        end
    end

    always @* begin
        watch_late = 1'b0;
        for (slot_index = 0; slot_index < 64; slot_index = slot_index + 1) begin
            watch_late = watch_late | (watch_armed[slot_index] && watch_left[slot_index*16 +: 16] == 16'd0 && !(slot_step && slot_seen == slot_index[5:0]));
        end
    end

    always @(posedge clk) begin
        if (rst_n)
            assert (!watch_late) else $error("cell counted due did not reach the head within the budget");
    end

    assign idle = !busy;
    assign release_valid = busy && (pending == 8'd0) && !released && !stale && !changed;
    assign release_source = source;

endmodule
