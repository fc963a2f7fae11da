// Predictor case bench

`timescale 1ns/1ps

module frx_predictor_tb #(
    parameter SLOT_CYCLES = 20
);

    localparam real    SLOT_NS = 128.0;
    localparam real    EDGE_SLACK_NS = 0.0005;
    localparam integer READ_EDGES = 5;
    localparam integer WATCHDOG_CYCLES = 4096;

    // Keep equal to SERVE_COUNT in the predictor, which adds it to every
    // count and offers no parameter to read it from
    localparam integer SERVE_CYCLES = 40;

    real         period_ns = 6.6667;
    real         half_ns = 3.333;
    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg  [15:0]  cfg_budget = 16'd1024;

    reg  [5:0]   current_slot = 6'd0;
    real         slot_end = SLOT_NS;
    integer      slot_cycle = 0;
    integer      cycle = 0;

    reg          handoff_valid = 1'b0;
    reg  [4:0]   handoff_source = 5'd0;
    reg  [11:0]  handoff_expected = 12'd0;
    reg  [7:0]   handoff_missing = 8'd0;
    reg          store_valid = 1'b0;
    reg  [4:0]   store_source = 5'd0;
    reg  [11:0]  store_sequence = 12'd0;
    reg          pass_valid = 1'b0;
    reg  [4:0]   pass_source = 5'd0;
    reg  [11:0]  pass_sequence = 12'd0;

    reg  [3:0]   head_waiting = 4'd0;
    reg  [19:0]  head_source = 20'd0;
    reg  [47:0]  head_sequence = 48'd0;
    reg  [3:0]   head_start = 4'd0;
    reg  [23:0]  head_length = 24'd0;
    reg  [23:0]  head_slot_port = 24'd0;

    wire         idle;
    wire         lookup_valid;
    wire [4:0]   lookup_source;
    wire [11:0]  lookup_sequence;
    reg  [3:0]   lookup_done = 4'd0;
    reg  [3:0]   lookup_hit = 4'd0;
    reg  [23:0]  lookup_slot = 24'd0;
    reg  [3:0]   lookup_start = 4'd0;
    reg  [23:0]  lookup_length = 24'd0;
    wire         release_valid;
    wire [4:0]   release_source;

    frx_top_predictor #(
        .SLOT_CYCLES (SLOT_CYCLES)
    ) dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .cfg_budget       (cfg_budget),
        .current_slot     (current_slot),
        .handoff_valid    (handoff_valid),
        .handoff_source   (handoff_source),
        .handoff_expected (handoff_expected),
        .handoff_missing  (handoff_missing),
        .store_valid      (store_valid),
        .store_source     (store_source),
        .store_sequence   (store_sequence),
        .pass_valid       (pass_valid),
        .pass_source      (pass_source),
        .pass_sequence    (pass_sequence),
        .idle             (idle),
        .head_waiting     (head_waiting),
        .head_source      (head_source),
        .head_sequence    (head_sequence),
        .head_start       (head_start),
        .head_length      (head_length),
        .head_slot        (head_slot_port),
        .lookup_valid     (lookup_valid),
        .lookup_source    (lookup_source),
        .lookup_sequence  (lookup_sequence),
        .lookup_done      (lookup_done),
        .lookup_hit       (lookup_hit),
        .lookup_slot      (lookup_slot),
        .lookup_start     (lookup_start),
        .lookup_length    (lookup_length),
        .release_valid    (release_valid),
        .release_source   (release_source)
    );

    // Round the half period to the time precision, so that the bench's
    // forecast of the slot steps sees the same edges as the clock
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        half_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
        // verilator lint_off ZERODLY
        forever #(half_ns) clk = ~clk;
        // verilator lint_on ZERODLY
    end

    // Step the merge's current slot every 128 ns of real time
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if ($realtime >= slot_end - EDGE_SLACK_NS) begin
            current_slot <= current_slot + 6'd1;
            slot_end = slot_end + SLOT_NS;
            slot_cycle <= 0;
        end else begin
            slot_cycle <= slot_cycle + 1;
        end
    end

    // Delay each lookup as the lane queue and the top's input registers do
    reg  [3:0]   request_valid = 4'd0;
    reg  [47:0]  request_sequence = 48'd0;
    reg  [19:0]  request_source = 20'd0;
    always @(posedge clk) begin
        request_valid <= {request_valid[2:0], lookup_valid};
        request_sequence <= {request_sequence[35:0], lookup_sequence};
        request_source <= {request_source[14:0], lookup_source};
    end

    // Gap cells of the next handoff, by offset from E
    // A gap cell in no lane (lane -1) is looked up and not found. A cell at
    // a head waits at the head of its lane, which is in lockstep, from the
    // handoff until the merge steps past its slot. A cell with a store time
    // is stored by the decision that many cycles after the handoff. A pass
    // time moves E that many cycles after the handoff, past the start or
    // past the cell pass_below cells below it.
    bit     cell_missing[0:7];
    bit     cell_head[0:7];
    integer cell_lane[0:7];
    integer cell_distance[0:7];
    integer cell_start[0:7];
    integer cell_length[0:7];
    integer cell_store[0:7];
    integer pass_delay;
    integer pass_below;
    integer handoff_cycle;

    // What each handoff saw
    bit     cell_read[0:7];
    bit     cell_looked_up[0:7];
    bit     cell_reached[0:7];
    integer read_cycle[0:7];
    integer read_phase[0:7];
    integer head_slot[0:7];
    integer head_cycle[0:7];
    bit     released;
    bit     heads_shown;
    integer lookups;

    string  case_file;
    string  words[$];
    integer packets;
    integer failures;
    integer due_cells;
    integer late_cells;
    integer farthest_due;

    // Split a line into words, dropping a comment
    function automatic void split(input string line);
        integer start;
        bit     blank;
        words.delete();
        start = 0;
        for (int position = 0; position <= line.len(); position++) begin
            if (position == line.len() || line[position] == "#")
                blank = 1'b1;
            else
                blank = (line[position] <= 8'd32);
            if (blank) begin
                if (position > start)
                    words.push_back(line.substr(start, position - 1));
                start = position + 1;
                if (position < line.len() && line[position] == "#")
                    break;
            end
        end
    endfunction

    // Read the value of key=value among the words of a line
    function automatic integer value(input string key, input integer otherwise);
        value = otherwise;
        for (int index = 1; index < words.size(); index++) begin
            if (words[index].len() > key.len() && words[index].substr(0, key.len()) == {key, "="})
                value = words[index].substr(key.len() + 1, words[index].len() - 1).atoi();
        end
    endfunction

    // Count the rising edges from the coming one to the next slot step
    function automatic integer edges_to_step();
        real edge_time;
        edge_time = $realtime + half_ns;
        edges_to_step = 0;
        while (edge_time < slot_end - EDGE_SLACK_NS) begin
            edge_time = edge_time + 2.0 * half_ns;
            edges_to_step = edges_to_step + 1;
        end
    endfunction

    function automatic void clear_cells();
        for (int offset = 0; offset < 8; offset++) begin
            cell_missing[offset] = 1'b0;
            cell_head[offset] = 1'b0;
            cell_lane[offset] = -1;
            cell_store[offset] = 0;
        end
        pass_delay = 0;
        pass_below = 0;
        handoff_cycle = -1;
    endfunction

    task automatic fail(input string message);
        failures = failures + 1;
        $error("cycle %0d: %s", cycle, message);
    endtask

    // Move to the next cycle, answer the lookups and note releases and heads
    task automatic next_cycle();
        integer offset;
        integer lane;
        @(negedge clk);
        handoff_valid = 1'b0;

        // Store a gap cell or move E when the case says
        store_valid = 1'b0;
        pass_valid = 1'b0;
        if (handoff_cycle >= 0) begin
            for (offset = 0; offset < 8; offset++) begin
                if (cell_missing[offset] && cell_store[offset] > 0 && cycle - handoff_cycle == cell_store[offset]) begin
                    store_valid = 1'b1;
                    store_source = handoff_source;
                    store_sequence = handoff_expected + 12'(offset);
                    $display("cycle %0d: sequence %0d stored", cycle, int'(handoff_expected) + offset);
                end
            end
            if (pass_delay > 0 && cycle - handoff_cycle == pass_delay) begin
                pass_valid = 1'b1;
                pass_source = handoff_source;
                pass_sequence = handoff_expected - 12'(pass_below);
                $display("cycle %0d: E moves past sequence %0d", cycle, pass_sequence);
            end
        end

        lookup_done = {4{request_valid[3]}};
        lookup_hit = 4'd0;
        lookup_slot = 24'd0;
        lookup_start = 4'd0;
        lookup_length = 24'd0;
        if (request_valid[3]) begin
            lookups = lookups + 1;
            offset = int'(request_sequence[47:36]) - int'(handoff_expected);
            if (request_source[19:15] != handoff_source || offset < 0 || offset > 7 || !cell_missing[offset]) begin
                fail($sformatf("lookup of source %0d sequence %0d is outside the range handed off",
                               request_source[19:15], request_sequence[47:36]));
            end else if (cell_lane[offset] >= 0) begin
                lane = cell_lane[offset];
                lookup_hit[lane] = 1'b1;
                lookup_slot[lane*6 +: 6] = current_slot + cell_distance[offset][5:0];
                lookup_start[lane] = cell_start[offset][0];
                lookup_length[lane*6 +: 6] = cell_length[offset][5:0];
                cell_read[offset] = 1'b1;
                cell_looked_up[offset] = 1'b1;
                read_cycle[offset] = cycle;
                read_phase[offset] = slot_cycle;
                head_slot[offset] = (int'(current_slot) + cell_distance[offset] + 1) % 64;
                $display("cycle %0d: sequence %0d read in lane %0d, %0d slots from the head (current slot %0d, cycle %0d of it)",
                         cycle, int'(handoff_expected) + offset, lane, cell_distance[offset], current_slot, slot_cycle);
            end else begin
                $display("cycle %0d: sequence %0d is in no lane queue", cycle, int'(handoff_expected) + offset);
            end
        end

        if (release_valid) begin
            released = 1'b1;
            $display("cycle %0d: release of source %0d", cycle, release_source);
            if (release_source != handoff_source)
                fail($sformatf("release of source %0d, not of source %0d", release_source, handoff_source));
        end

        for (offset = 0; offset < 8; offset++) begin
            if (cell_read[offset] && !cell_reached[offset] && current_slot == head_slot[offset][5:0]) begin
                cell_reached[offset] = 1'b1;
                head_cycle[offset] = cycle;
            end
        end
        show_heads();
    endtask

    // Mark the cells at heads as read in this cycle and show them
    function automatic void show_cells_at_heads(input integer expected);
        for (int offset = 0; offset < 8; offset++) begin
            cell_read[offset] = 1'b0;
            cell_looked_up[offset] = 1'b0;
            cell_reached[offset] = 1'b0;
            if (cell_missing[offset] && cell_head[offset]) begin
                cell_read[offset] = 1'b1;
                read_cycle[offset] = cycle;
                read_phase[offset] = slot_cycle;
                head_slot[offset] = (int'(current_slot) + cell_distance[offset] + 1) % 64;
                $display("cycle %0d: sequence %0d waits at the head of lane %0d, %0d slots from the head (current slot %0d, cycle %0d of it)",
                         cycle, expected + offset, cell_lane[offset], cell_distance[offset], current_slot, slot_cycle);
            end
        end
        heads_shown = 1'b1;
        show_heads();
    endfunction

    // Present each cell at a head until the merge steps past its slot
    function automatic void show_heads();
        head_waiting = 4'd0;
        head_source = 20'd0;
        head_sequence = 48'd0;
        head_start = 4'd0;
        head_length = 24'd0;
        head_slot_port = 24'd0;
        if (heads_shown) begin
            for (int offset = 0; offset < 8; offset++) begin
                if (cell_missing[offset] && cell_head[offset] && !cell_reached[offset]) begin
                    head_waiting[cell_lane[offset]] = 1'b1;
                    head_source[cell_lane[offset]*5 +: 5] = handoff_source;
                    head_sequence[cell_lane[offset]*12 +: 12] = handoff_expected + 12'(offset);
                    head_start[cell_lane[offset]] = cell_start[offset][0];
                    head_length[cell_lane[offset]*6 +: 6] = cell_length[offset][5:0];
                    head_slot_port[cell_lane[offset]*6 +: 6] = 6'((head_slot[offset] + 63) % 64);
                end
            end
        end
    endfunction

    // Hand off the packet at E with the missing cells given, so that the
    // predictor reads the current slot in the first cycle of a slot
    // That read gives the latest arrival that the count must cover.
    // When every missing cell is at a head and due, the predictor reads the
    // current slot for a head's due flag in the cycle before the handoff,
    // so the heads are shown from the first cycle of a slot and the handoff
    // follows one cycle later.
    task automatic handoff(input integer source, input integer expected, input integer release_expected,
                           input integer lookups_expected);
        integer start;
        integer first;
        integer counted;
        integer taken;
        bit     waiting;
        bit     at_heads;

        start = cycle;
        while (!idle) begin
            next_cycle();
            if (cycle - start > WATCHDOG_CYCLES)
                $fatal(1, "watchdog: the predictor stayed busy for %0d cycles", WATCHDOG_CYCLES);
        end
        at_heads = 1'b1;
        for (int offset = 0; offset < 8; offset++) begin
            at_heads = at_heads && (!cell_missing[offset] ||
                                    (cell_head[offset] && (cell_distance[offset] + 1) * SLOT_CYCLES + SERVE_CYCLES <= cfg_budget));
        end
        if (at_heads) begin
            do
                next_cycle();
            while (slot_cycle != 0);
            handoff_source = source[4:0];
            handoff_expected = expected[11:0];
            show_cells_at_heads(expected);
            next_cycle();
        end else begin
            while (edges_to_step() != READ_EDGES)
                next_cycle();
        end

        handoff_missing = 8'd0;
        for (int offset = 0; offset < 8; offset++) begin
            if (!heads_shown) begin
                cell_read[offset] = 1'b0;
                cell_looked_up[offset] = 1'b0;
                cell_reached[offset] = 1'b0;
            end
            handoff_missing[offset] = cell_missing[offset];
        end
        released = 1'b0;
        lookups = 0;
        packets = packets + 1;
        handoff_valid = 1'b1;
        handoff_source = source[4:0];
        handoff_expected = expected[11:0];
        handoff_cycle = cycle;
        $display("cycle %0d: handoff of source %0d at E = %0d, missing 0x%02h, budget %0d, slot time %0d cycles",
                 cycle, source, expected, handoff_missing, cfg_budget, SLOT_CYCLES);

        // Show the cells at heads from the handoff cycle on, unless shown
        if (!heads_shown)
            show_cells_at_heads(expected);

        // Wait until the predictor is done and every cell read has reached
        // the head
        start = cycle;
        do begin
            next_cycle();
            if (cycle - start > WATCHDOG_CYCLES)
                $fatal(1, "watchdog: handoff of source %0d not done in %0d cycles", source, WATCHDOG_CYCLES);
            waiting = !idle;
            for (int offset = 0; offset < 8; offset++)
                waiting = waiting || (cell_read[offset] && !cell_reached[offset]);
        end while (waiting);
        heads_shown = 1'b0;
        show_heads();

        // Report each cell read, and check those counted due against the
        // budget
        for (int offset = 0; offset < 8; offset++) begin
            if (cell_read[offset]) begin
                counted = (cell_distance[offset] + 1) * SLOT_CYCLES + SERVE_CYCLES;
                taken = head_cycle[offset] - read_cycle[offset];
                if (counted <= cfg_budget) begin
                    due_cells = due_cells + 1;
                    if (cell_distance[offset] > farthest_due)
                        farthest_due = cell_distance[offset];
                end
                $display("sequence %0d, %0d slots from the head: counted %0d cycles against a budget of %0d, %0s, reached the head %0d cycles after the read",
                         expected + offset, cell_distance[offset], counted, cfg_budget,
                         counted <= cfg_budget ? "due" : "not due", taken);
                if (counted <= cfg_budget && taken > cfg_budget) begin
                    late_cells = late_cells + 1;
                    fail($sformatf("sequence %0d, %0d slots from the head, was counted due in %0d cycles and reached the head %0d cycles after the read, past the budget of %0d",
                                   expected + offset, cell_distance[offset], counted, taken, cfg_budget));
                end
            end
        end

        // Check the read phase of the first lookup and the release
        // The handoff is timed for the lookups; a cell at a head is read in
        // the handoff's cycle, whatever its phase.
        first = -1;
        for (int offset = 7; offset >= 0; offset--) begin
            if (cell_looked_up[offset])
                first = offset;
        end
        if (first >= 0 && read_phase[first] != 0)
            fail($sformatf("the first lookup fell in cycle %0d of its slot, not in the first", read_phase[first]));
        if (release_expected >= 0 && released != release_expected[0])
            fail($sformatf("source %0d %0s, expected %0s", source, released ? "released" : "held",
                           release_expected != 0 ? "a release" : "no release"));
        if (lookups_expected >= 0 && lookups != lookups_expected)
            fail($sformatf("source %0d took %0d lookups, expected %0d", source, lookups, lookups_expected));
        $display("cycle %0d: source %0d %0s after %0d lookups", cycle, source, released ? "released" : "held", lookups);
    endtask

    // Run the case file
    // The cells of "missing" lines go with the next handoff.
    initial begin
        integer file;
        string  line;
        integer offset;

        packets = 0;
        lookups = 0;
        heads_shown = 1'b0;
        failures = 0;
        due_cells = 0;
        late_cells = 0;
        farthest_due = -1;
        if (!$value$plusargs("case=%s", case_file))
            $fatal(1, "no case file given (+case=FILE)");
        file = $fopen(case_file, "r");
        if (file == 0)
            $fatal(1, "%s: cannot be read", case_file);
        $display("case %s, core period %0.4f ns, slot of 128 ns in %0.2f cycles, SLOT_CYCLES %0d",
                 case_file, period_ns, SLOT_NS / period_ns, SLOT_CYCLES);

        clear_cells();
        repeat (3) next_cycle();
        rst_n = 1'b1;
        next_cycle();

        while (!$feof(file)) begin
            line = "";
            if ($fgets(line, file) == 0)
                break;
            split(line);
            if (words.size() == 0)
                continue;

            if (words[0] == "set") begin
                cfg_budget = 16'(value("budget", int'(cfg_budget)));
            end else if (words[0] == "missing") begin
                offset = value("offset", -1);
                if (offset < 0 || offset > 7)
                    $fatal(1, "%s: missing cell needs an offset from 0 to 7: %s", case_file, line);
                cell_missing[offset] = 1'b1;
                cell_lane[offset] = value("lane", -1);
                cell_distance[offset] = value("distance", 0);
                cell_start[offset] = value("start", 0);
                cell_length[offset] = value("length", 0);
                cell_store[offset] = value("store", 0);
                cell_head[offset] = (value("head", 0) != 0);
                if (cell_lane[offset] > 3 || cell_distance[offset] < 0 || cell_distance[offset] > 62)
                    $fatal(1, "%s: lane from 0 to 3 and distance from 0 to 62: %s", case_file, line);
                if (cell_head[offset] && cell_lane[offset] < 0)
                    $fatal(1, "%s: a cell at a head needs a lane: %s", case_file, line);
                for (int other = 0; other < 8; other++) begin
                    if (other != offset && cell_head[offset] && cell_missing[other] && cell_head[other] && cell_lane[other] == cell_lane[offset])
                        $fatal(1, "%s: lane %0d has one head: %s", case_file, cell_lane[offset], line);
                end
            end else if (words[0] == "handoff") begin
                if (value("source", -1) < 0 || value("expected", -1) < 0)
                    $fatal(1, "%s: handoff needs a source and E: %s", case_file, line);
                pass_delay = value("pass", 0);
                pass_below = value("pass_below", 0);
                handoff(value("source", 0), value("expected", 0), value("release", -1), value("lookups", -1));
                clear_cells();
            end else begin
                $fatal(1, "%s: unknown item %s", case_file, words[0]);
            end
        end
        $fclose(file);

        repeat (3) next_cycle();
        $display("%0d handoffs, %0d cells counted due, the farthest %0d slots from the head, %0d late",
                 packets, due_cells, farthest_due, late_cells);
        if (failures == 0 && packets > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d failures", failures);
        end
        $finish;
    end

endmodule
