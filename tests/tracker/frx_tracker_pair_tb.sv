// Tracker pair bench

// The heads lean towards source 11, a few cells ahead of E, with a small gap
// timeout, so that source 11 is often held (a stored head that is no start,
// with no packet open and no discard) while its gap age is read. Only that
// gap age may differ between the copies, and only while source 11 is held.
module frx_tracker_pair_tb;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg  [15:0]  cfg_gap_timeout = 16'd2;
    reg          pass = 1'b0;
    reg  [1:0]   pass_lane = 2'd0;
    reg          pass_error = 1'b0;
    reg  [4:0]   next_source = 5'd0;
    reg  [11:0]  pass_sequence = 12'd0;
    reg          pass_start = 1'b0;
    reg  [5:0]   pass_length = 6'd0;
    reg  [6:0]   free_slot = 7'd0;
    reg          free_any = 1'b1;
    reg          pending_match = 1'b0;
    reg  [4:0]   credit_free = 5'd16;
    reg  [1:0]   port_wait = 2'd0;
    reg          predictor_idle = 1'b1;
    reg          release_valid = 1'b0;
    reg          flush = 1'b0;

    reg          judge_valid = 1'b0;
    reg  [1:0]   judge_lane = 2'd0;
    reg          judge_error = 1'b0;
    reg  [4:0]   judge_source = 5'd0;
    reg  [11:0]  judge_sequence = 12'd0;
    reg          judge_start = 1'b0;
    reg  [5:0]   judge_length = 6'd0;
    reg  [4:0]   release_source = 5'd0;

    wire [153:0]  out_a, out_b;
    wire [2666:0] state_a, state_b;
    wire [15:0]   gap_a, gap_b;
    wire          held_a, held_b;

    always @(posedge clk) begin
        judge_valid <= pass && rst_n;
        judge_lane <= pass_lane;
        judge_error <= pass_error;
        judge_source <= next_source;
        judge_sequence <= pass_sequence;
        judge_start <= pass_start;
        judge_length <= pass_length;
        if (out_a[0] && predictor_idle)
            release_source <= out_a[5:1];
    end

`define TRACKER_PORTS(out) \
        .clk (clk), .rst_n (rst_n), .test_enable (1'b0), .cfg_gap_timeout (cfg_gap_timeout), \
        .judge_valid (judge_valid), .judge_lane (judge_lane), .judge_error (judge_error), \
        .judge_source (judge_source), .judge_sequence (judge_sequence), .judge_start (judge_start), \
        .judge_length (judge_length), .next_source (next_source), .next_sequence (pass_sequence), \
        .merge_pass (pass), .flush (flush), \
        .free_slot (free_slot), .free_any (free_any), .pending_match (pending_match), \
        .credit_free (credit_free), .port_wait (port_wait), .predictor_idle (predictor_idle), \
        .release_valid (release_valid), .release_source (release_source), \
        .handoff_valid (out[0]), .handoff_source (out[5:1]), .handoff_expected (out[17:6]), \
        .handoff_missing (out[25:18]), .command_valid (out[26]), .command_lane (out[28:27]), \
        .command_pop (out[29]), .command_store (out[30]), .command_slot (out[37:31]), \
        .command_length (out[43:38]), .command_start (out[44]), .command_source (out[49:45]), \
        .command_index (out[52:50]), .drain_valid (out[53]), .drain_send (out[54]), \
        .drain_source (out[59:55]), .drain_index (out[62:60]), .pending_source (out[67:63]), \
        .pending_index (out[70:68]), .issue_valid (out[71]), .issue_beats (out[74:72]), \
        .abort_valid (out[75]), .abort_source (out[80:76]), .abort_sequence (out[92:81]), \
        .store_valid (out[93]), .store_source (out[98:94]), .store_sequence (out[110:99]), \
        .events (out[121:111]), .event_report (out[122]), .lost_amount (out[134:123]), \
        .pass_valid (out[135]), .pass_source (out[140:136]), .pass_sequence (out[152:141]), \
        .head_hold (out[153])

    frx_top_tracker_a u_rtl (
        `TRACKER_PORTS(out_a),
        .probe_state (state_a), .probe_gap11 (gap_a), .probe_held11 (held_a)
    );

    frx_top_tracker_b u_mutant (
        `TRACKER_PORTS(out_b),
        .probe_state (state_b), .probe_gap11 (gap_b), .probe_held11 (held_b)
    );

    always #5 clk = ~clk;

    integer cycles;
    integer failures = 0;
    integer held = 0;
    integer apart = 0;
    integer read_apart = 0;
    integer expired_apart = 0;
    integer need_apart = 0;
    integer flush_left = 0;
    integer flushed = 0;
    integer source;
    integer seed;

    // Check after each rising edge has settled
    always @(negedge clk) begin
        if (rst_n) begin
            if (out_a !== out_b || state_a !== state_b || (!held_a && gap_a !== gap_b)) begin
                failures = failures + 1;
                if (failures <= 5)
                    $error("the copies differ at %0t: outputs %0b, state %0b, gap age %0d and %0d, held %0b",
                           $time, out_a === out_b, state_a === state_b, gap_a, gap_b, held_a);
            end
            held = held + held_a;
            apart = apart + (gap_a != gap_b);
            read_apart = read_apart + (gap_a != gap_b && u_rtl.scan == 5'd11);
            expired_apart = expired_apart + (u_rtl.d_expired != u_mutant.d_expired);
            need_apart = need_apart + (u_rtl.expired[11] != u_mutant.expired[11]);
            flushed = flushed + flush;
        end
    end

    // Drive random inputs after the falling edge
    initial begin
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 200000;
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (cycles) begin
            @(negedge clk);
            #1;
            if ($urandom_range(0, 999) == 0)
                cfg_gap_timeout = $urandom_range(0, 3);
            source = ($urandom_range(0, 3) != 0) ? 11 : $urandom_range(0, 31);
            pass = ($urandom_range(0, 2) == 0);
            next_source = source;
            pass_lane = $urandom;
            pass_error = ($urandom_range(0, 9) == 0);
            pass_sequence = u_rtl.expected[source*12 +: 12] + (($urandom_range(0, 19) == 0) ? $urandom : $urandom_range(0, 9));
            pass_start = ($urandom_range(0, 2) == 0);
            pass_length = ($urandom_range(0, 1) == 0) ? 6'd0 : $urandom_range(1, 63);
            free_slot = $urandom;
            free_any = ($urandom_range(0, 9) != 0);

            // Hold a pending match for runs of cycles. The engine goes
            // straight to a held source 11 and frees its cell, so only a
            // match that lasts keeps it held across a tick of the gap age.
            if ($urandom_range(0, 49) == 0)
                pending_match = ($urandom_range(0, 2) == 0);
            credit_free = ($urandom_range(0, 4) == 0) ? $urandom_range(0, 5) : 5'd16;
            port_wait = ($urandom_range(0, 4) == 0) ? $urandom : 2'd0;
            predictor_idle = ($urandom_range(0, 4) != 0);
            release_valid = ($urandom_range(0, 19) == 0);

            // Hold flush now and then for a burst, as a long outage does
            if (flush_left > 0)
                flush_left = flush_left - 1;
            else if ($urandom_range(0, 1999) == 0)
                flush_left = $urandom_range(1, 64);
            flush = (flush_left > 0);
        end
        $display("%0d cycles: source 11 held in %0d, gap ages apart in %0d, of which %0d with the engine at source 11; d_expired apart in %0d, source 11's expired flag apart in %0d, flush in %0d",
                 cycles, held, apart, read_apart, expired_apart, need_apart, flushed);
        if (failures == 0)
            $display("RESULT PASS");
        else
            $error("%0d cycles in which the copies differ", failures);
        $finish;
    end

endmodule
