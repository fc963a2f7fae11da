// Lockstep merge

module frx_top_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         merge_on,
    input  wire [3:0]   lane_enable,
    input  wire [3:0]   lane_up,
    input  wire [3:0]   head_valid,
    input  wire [7:0]   head_kind,
    input  wire [23:0]  head_slot,
    input  wire [3:0]   head_gap,
    input  wire [3:0]   head_start,
    input  wire [23:0]  head_length,
    input  wire [19:0]  head_source,
    input  wire [47:0]  head_sequence,
    input  wire [1:0]   port_wait,
    input  wire         head_read,
    input  wire         head_hold,

    output wire [3:0]   skip,
    output wire         merge_pass,
    output reg          judge_valid,
    output reg  [1:0]   judge_lane,
    output reg          judge_error,
    output reg  [4:0]   judge_source,
    output reg  [11:0]  judge_sequence,
    output reg          judge_start,
    output reg  [5:0]   judge_length,
    output wire [4:0]   next_source,
    output wire [11:0]  next_sequence,

    output wire [3:0]   lockstep,
    output wire [3:0]   waiting,
    output wire [5:0]   current_slot,
    output wire         event_leave,
    output wire         event_skip
);

    localparam KIND_GOOD = 2'd1;
    localparam KIND_CELL_ERROR = 2'd3;
    localparam LATE_CYCLES = 9'd275;

    localparam [4:0] HOLD_LIMIT = 5'd20;

    reg  [5:0]  slot_k;
    reg  [1:0]  turn;
    reg  [3:0]  member;
    reg  [3:0]  joining;
    reg  [8:0]  timer;
    reg         timer_run;
    reg  [3:0]  busy;
    reg  [3:0]  tail_seen;
    reg  [1:0]  pop_gap;
    reg  [4:0]  hold_count;
    integer lane_a;
    integer lane_b;
    integer lane_c;
    integer lane_d;

    wire [3:0] eligible = lane_enable & lane_up & {4{merge_on}};
    wire [3:0] ready = head_valid & ~busy;
    wire       idle_state = (member == 4'd0) && (joining == 4'd0);

    // Compare each head with slot k
    reg  [3:0] slot_zero;
    reg  [3:0] slot_match;
    always @* begin
        for (lane_a = 0; lane_a < 4; lane_a = lane_a + 1) begin
            slot_zero[lane_a] = (head_slot[lane_a*6 +: 6] == 6'd0);
            slot_match[lane_a] = (head_slot[lane_a*6 +: 6] == slot_k);
        end
    end

    wire [1:0] turn_kind = head_kind[turn*2 +: 2];
    wire [3:0] good_head = {head_kind[7:6] == KIND_GOOD, head_kind[5:4] == KIND_GOOD, head_kind[3:2] == KIND_GOOD, head_kind[1:0] == KIND_GOOD};
    wire       late = timer_run && (timer >= LATE_CYCLES);
    wire       pop_ok = (pop_gap == 2'd0) && (port_wait <= 2'd1);
    wire [3:0] presenting = (member | joining) & eligible & ready & slot_match;
    wire [3:0] starters = eligible & ready & slot_zero;

    // Serve the lane whose turn it is
    reg        pass;
    reg  [3:0] direct_skip;
    reg        leave;
    reg        advance;
    reg        join_now;
    reg        drop_join;

    always @* begin
        pass = 1'b0;
        direct_skip = 4'd0;
        leave = 1'b0;
        advance = 1'b0;
        join_now = 1'b0;
        drop_join = 1'b0;
        if (merge_on && !idle_state) begin
            if (member[turn]) begin
                if (!eligible[turn]) begin
                    advance = 1'b0;
                end else if (ready[turn]) begin
                    if (!slot_match[turn] || (head_gap[turn] && !slot_zero[turn])) begin
                        leave = 1'b1;
                        advance = 1'b1;
                    end else if (turn_kind == KIND_GOOD) begin
                        // Pass only with the source's entry read, so that
                        // the hold test applies from the head's first cycle
                        pass = pop_ok && head_read && !(head_hold && hold_count != HOLD_LIMIT);
                        advance = pass;
                    end else if (turn_kind == KIND_CELL_ERROR) begin
                        pass = 1'b1;
                        advance = 1'b1;
                    end else begin
                        direct_skip[turn] = 1'b1;
                        advance = 1'b1;
                    end
                end else if (late) begin
                    leave = 1'b1;
                    advance = 1'b1;
                end
            end else if (joining[turn]) begin
                if (eligible[turn] && ready[turn] && slot_zero[turn]) begin
                    join_now = 1'b1;
                end else if (late) begin
                    drop_join = 1'b1;
                    advance = 1'b1;
                end
            end else begin
                advance = 1'b1;
            end
        end
    end

    // Remove one disabled or down lane per cycle
    reg        drop;
    reg  [1:0] drop_lane;
    always @* begin
        drop = 1'b0;
        drop_lane = 2'd0;
        for (lane_b = 3; lane_b >= 0; lane_b = lane_b - 1) begin
            if (member[lane_b] && !eligible[lane_b]) begin
                drop = merge_on && !leave;
                drop_lane = lane_b[1:0];
            end
        end
    end

    // Skip heads of lanes out of lockstep, one per cycle
    reg  [3:0] hold;
    reg  [3:0] skip_other;
    always @* begin
        hold = slot_zero & eligible & ({4{slot_k[5] | idle_state}} | joining);
        skip_other = 4'd0;
        for (lane_c = 3; lane_c >= 0; lane_c = lane_c - 1) begin
            if (merge_on && ready[lane_c] && !member[lane_c] && !hold[lane_c]) begin
                skip_other = 4'd0;
                skip_other[lane_c] = 1'b1;
            end
        end
    end

    // Find heads of slot 51 or more, from lanes less than 1.5 us behind
    // Such a lane's slot 0 comes within 13 slots, well inside the 275 cycles
    // that the merge waits at slot 0.
    reg  [3:0] slot_tail;
    always @* begin
        for (lane_d = 0; lane_d < 4; lane_d = lane_d + 1) begin
            slot_tail[lane_d] = (head_slot[lane_d*6 +: 6] >= 6'd51);
        end
    end

    wire [3:0] issued = skip_other | direct_skip | (pass ? (4'd1 << turn) : 4'd0);
    wire       wrap = advance && (turn == 2'd3);
    wire       frame_wrap = wrap && (slot_k == 6'd63);

    // Find lanes that go down or are disabled, which are no longer waited for
    reg  [3:0] eligible_q;
    wire [3:0] lost = eligible_q & ~eligible;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            eligible_q <= 4'd0;
        else
            eligible_q <= eligible;
    end

    // Keep the slot, turn and lockstep flags
    reg  [3:0] member_next;
    always @* begin
        member_next = member;
        if (leave)
            member_next[turn] = 1'b0;
        if (drop)
            member_next[drop_lane] = 1'b0;
        if (join_now)
            member_next[turn] = 1'b1;
        if (wrap && slot_k == 6'd63)
            member_next = member_next | (starters & ~skip_other);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_k <= 6'd0;
            turn <= 2'd0;
            member <= 4'd0;
            joining <= 4'd0;
            timer <= 9'd0;
            timer_run <= 1'b0;
        end else if (!merge_on) begin
            slot_k <= 6'd0;
            turn <= 2'd0;
            member <= 4'd0;
            joining <= 4'd0;
            timer <= 9'd0;
            timer_run <= 1'b0;
        end else if (idle_state) begin
            if (starters != 4'd0) begin
                slot_k <= 6'd0;
                turn <= 2'd0;
                member <= starters;
                joining <= lane_enable & ~starters;
                timer <= 9'd0;
                timer_run <= 1'b1;
            end
        end else begin
            member <= member_next;
            joining <= joining & ~lost;
            if (join_now || drop_join)
                joining[turn] <= 1'b0;
            if (wrap) begin
                slot_k <= slot_k + 6'd1;
                turn <= 2'd0;
                if (frame_wrap)
                    joining <= eligible & ~member_next & ((ready & slot_tail) | (~ready & tail_seen));
                else
                    joining <= 4'd0;
                timer <= 9'd0;
                timer_run <= 1'b0;
            end else begin
                if (advance)
                    turn <= turn + 2'd1;
                if (timer_run && timer != 9'h1ff)
                    timer <= timer + 9'd1;
                else if (!timer_run && presenting != 4'd0)
                    timer_run <= 1'b1;
            end
        end
    end

    // Track commands still in flight to each lane
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            busy <= 4'd0;
        else
            busy <= (busy & head_valid) | issued;
    end

    // Remember whether the last head skipped out of lockstep was late in its frame
    // A lane whose next head has not arrived at the move to slot 0 is then
    // still waited for there, whatever the fraction of a slot it lags. The
    // flag serves one move only, so a lane that stops sending without going
    // down holds the merge once.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tail_seen <= 4'd0;
        else
            tail_seen <= ((tail_seen & ~skip_other) | (skip_other & slot_tail)) & eligible & ~member & ~{4{frame_wrap}};
    end

    // Count the cycles that a head beyond its source's window waits
    // The count clears only when the turn moves on, so one head waits for
    // at most HOLD_LIMIT cycles in all.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            hold_count <= 5'd0;
        else if (advance || !merge_on)
            hold_count <= 5'd0;
        else if (head_hold && hold_count != HOLD_LIMIT)
            hold_count <= hold_count + 5'd1;
    end

    // Space pops by one cell of beats
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pop_gap <= 2'd0;
        else if (pass && turn_kind == KIND_GOOD)
            pop_gap <= 2'd3;
        else if (pop_gap != 2'd0)
            pop_gap <= pop_gap - 2'd1;
    end

    // Register the head for the tracker
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            judge_valid <= 1'b0;
            judge_lane <= 2'd0;
            judge_error <= 1'b0;
            judge_source <= 5'd0;
            judge_sequence <= 12'd0;
            judge_start <= 1'b0;
            judge_length <= 6'd0;
        end else begin
            judge_valid <= pass;
            judge_lane <= turn;
            judge_error <= (turn_kind == KIND_CELL_ERROR);
            judge_source <= next_source;
            judge_sequence <= head_sequence[turn*12 +: 12];
            judge_start <= head_start[turn];
            judge_length <= head_length[turn*6 +: 6];
        end
    end

    // Pass the next head's source on for the tracker's early read
    assign next_source = head_source[turn*5 +: 5];
    assign next_sequence = head_sequence[turn*12 +: 12];

    assign skip = skip_other | direct_skip;
    assign merge_pass = pass;
    assign lockstep = member;
    assign waiting = good_head & member & eligible & ready & ~issued;
    assign current_slot = slot_k;
    assign event_leave = leave | drop;
    assign event_skip = skip_other != 4'd0;

endmodule
