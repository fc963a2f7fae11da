// Tracker case bench

module frx_tracker_tb;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg  [15:0]  cfg_gap_timeout = 16'd0;
    reg          test_enable = 1'b0;
    reg          flush = 1'b0;

    reg          pass_valid = 1'b0;
    reg  [1:0]   pass_lane = 2'd0;
    reg          pass_error = 1'b0;
    reg  [4:0]   next_source = 5'd0;
    reg  [11:0]  pass_sequence = 12'd0;
    reg          pass_start = 1'b0;
    reg  [5:0]   pass_length = 6'd0;

    reg          judge_valid = 1'b0;
    reg  [1:0]   judge_lane = 2'd0;
    reg          judge_error = 1'b0;
    reg  [4:0]   judge_source = 5'd0;
    reg  [11:0]  judge_sequence = 12'd0;
    reg          judge_start = 1'b0;
    reg  [5:0]   judge_length = 6'd0;

    reg  [6:0]   free_slot = 7'd0;
    reg          free_any = 1'b1;
    reg          pending_match = 1'b0;
    reg  [4:0]   credit_free = 5'd16;
    reg  [1:0]   port_wait = 2'd0;
    reg          predictor_idle = 1'b1;
    reg          release_valid = 1'b0;
    reg  [4:0]   release_source = 5'd0;

    wire         command_valid;
    wire [1:0]   command_lane;
    wire         command_pop;
    wire         command_store;
    wire [6:0]   command_slot;
    wire [5:0]   command_length;
    wire         command_start;
    wire [4:0]   command_source;
    wire [2:0]   command_index;
    wire         drain_valid;
    wire         drain_send;
    wire [4:0]   drain_source;
    wire [2:0]   drain_index;
    wire [4:0]   pending_source;
    wire [2:0]   pending_index;
    wire         issue_valid;
    wire [2:0]   issue_beats;
    wire         abort_valid;
    wire [4:0]   abort_source;
    wire [11:0]  abort_sequence;
    wire         handoff_valid;
    wire [4:0]   handoff_source;
    wire [11:0]  handoff_expected;
    wire [7:0]   handoff_missing;
    wire         head_hold;
    wire         store_valid;
    wire [4:0]   store_source;
    wire [11:0]  store_sequence;
    wire         move_valid;
    wire [4:0]   move_source;
    wire [11:0]  move_sequence;
    wire [10:0]  events;
    wire         event_report;
    wire [11:0]  lost_amount;

    frx_top_tracker dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_enable      (test_enable),
        .cfg_gap_timeout  (cfg_gap_timeout),
        .judge_valid      (judge_valid),
        .judge_lane       (judge_lane),
        .judge_error      (judge_error),
        .judge_source     (judge_source),
        .judge_sequence   (judge_sequence),
        .judge_start      (judge_start),
        .judge_length     (judge_length),
        .next_source      (next_source),
        .next_sequence    (pass_sequence),
        .head_hold        (head_hold),
        .merge_pass       (pass_valid),
        .flush            (flush),
        .command_valid    (command_valid),
        .command_lane     (command_lane),
        .command_pop      (command_pop),
        .command_store    (command_store),
        .command_slot     (command_slot),
        .command_length   (command_length),
        .command_start    (command_start),
        .command_source   (command_source),
        .command_index    (command_index),
        .free_slot        (free_slot),
        .free_any         (free_any),
        .drain_valid      (drain_valid),
        .drain_send       (drain_send),
        .drain_source     (drain_source),
        .drain_index      (drain_index),
        .pending_source   (pending_source),
        .pending_index    (pending_index),
        .pending_match    (pending_match),
        .credit_free      (credit_free),
        .port_wait        (port_wait),
        .issue_valid      (issue_valid),
        .issue_beats      (issue_beats),
        .abort_valid      (abort_valid),
        .abort_source     (abort_source),
        .abort_sequence   (abort_sequence),
        .predictor_idle   (predictor_idle),
        .handoff_valid    (handoff_valid),
        .handoff_source   (handoff_source),
        .handoff_expected (handoff_expected),
        .handoff_missing  (handoff_missing),
        .release_valid    (release_valid),
        .release_source   (release_source),
        .store_valid      (store_valid),
        .store_source     (store_source),
        .store_sequence   (store_sequence),
        .pass_valid       (move_valid),
        .pass_source      (move_source),
        .pass_sequence    (move_sequence),
        .events           (events),
        .event_report     (event_report),
        .lost_amount      (lost_amount)
    );

    always #5 clk = ~clk;

    // Register the passed head, as the merge does
    always @(posedge clk) begin
        judge_valid <= pass_valid;
        judge_lane <= pass_lane;
        judge_error <= pass_error;
        judge_source <= next_source;
        judge_sequence <= pass_sequence;
        judge_start <= pass_start;
        judge_length <= pass_length;
    end

    // Take the source of each handoff, as the predictor does when idle
    always @(posedge clk) begin
        if (handoff_valid && predictor_idle)
            release_source <= handoff_source;
    end

    // Hand out buffer slots in turn
    always @(posedge clk) begin
        if (command_valid && command_store)
            free_slot <= free_slot + 7'd1;
    end

    string  case_file;
    string  words[$];
    integer checks;
    integer failures;
    integer cycle;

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
                blank = (line[position] <= 8'd32 || line[position] == ";");
            if (blank) begin
                if (position > start)
                    words.push_back(line.substr(start, position - 1));
                if (position < line.len() && line[position] == ";")
                    words.push_back(";");
                start = position + 1;
                if (position < line.len() && line[position] == "#")
                    break;
            end
        end
    endfunction

    // Read the value of key=value among the words of one item
    function automatic integer value(input integer first, input integer last, input string key, input integer otherwise);
        value = otherwise;
        for (int index = first; index < last; index++) begin
            if (words[index].len() > key.len() && words[index].substr(0, key.len()) == {key, "="})
                value = words[index].substr(key.len() + 1, words[index].len() - 1).atoi();
        end
    endfunction

    task automatic expect_true(input bit condition, input string what);
        checks = checks + 1;
        if (condition) begin
            $display("cycle %0d: %s seen", cycle, what);
        end else begin
            failures = failures + 1;
            $error("cycle %0d: %s expected, not seen (command valid %0b pop %0b store %0b, drain valid %0b send %0b source %0d index %0d, engine move valid %0b source %0d sequence %0d, head hold %0b)",
                   cycle, what, command_valid, command_pop, command_store, drain_valid, drain_send, drain_source, drain_index,
                   move_valid, move_source, move_sequence, head_hold);
        end
    endtask

    // Check one expected item against the outputs of this cycle
    task automatic check_item(input string kind, input integer first, input integer last);
        integer source;
        integer number;
        integer beats;
        integer gaps;
        source = value(first, last, "source", -1);
        number = value(first, last, "sequence", -1);
        if (kind == "forward") begin
            expect_true(command_valid && command_pop && !command_store && command_source == source[4:0] && judge_sequence == number[11:0],
                        $sformatf("forward of source %0d sequence %0d", source, number));
        end else if (kind == "store") begin
            expect_true(command_valid && command_store && command_source == source[4:0] && judge_sequence == number[11:0] &&
                        store_valid && store_source == source[4:0] && store_sequence == number[11:0],
                        $sformatf("store of source %0d sequence %0d", source, number));
        end else if (kind == "skip") begin
            expect_true(command_valid && !command_pop && command_source == source[4:0] && judge_sequence == number[11:0],
                        $sformatf("skip of source %0d sequence %0d", source, number));
        end else if (kind == "send") begin
            beats = value(first, last, "beats", 0);
            expect_true(drain_valid && drain_send && drain_source == source[4:0] && drain_index == number[2:0] &&
                        issue_valid && (beats == 0 || issue_beats == beats[2:0]),
                        $sformatf("drain send of source %0d sequence %0d%0s", source, number,
                                  beats == 0 ? "" : $sformatf(" of %0d beat%0s", beats, beats == 1 ? "" : "s")));
        end else if (kind == "free") begin
            expect_true(drain_valid && !drain_send && drain_source == source[4:0] && drain_index == number[2:0],
                        $sformatf("drain free of source %0d sequence %0d", source, number));
        end else if (kind == "abort") begin
            expect_true(abort_valid && abort_source == source[4:0] && abort_sequence == number[11:0],
                        $sformatf("abort beat of source %0d naming sequence %0d", source, number));
        end else if (kind == "handoff") begin
            number = value(first, last, "expected", -1);
            gaps = value(first, last, "missing", -1);
            expect_true(handoff_valid && handoff_source == source[4:0] && handoff_expected == number[11:0] &&
                        (gaps < 0 || handoff_missing == gaps[7:0]),
                        $sformatf("handoff of source %0d at E = %0d%0s", source, number,
                                  gaps < 0 ? "" : $sformatf(" with gap cells 0x%02h", gaps)));
        end else if (kind == "lost") begin
            number = value(first, last, "amount", -1);
            expect_true(events[7] && lost_amount == number[11:0], $sformatf("%0d cells declared lost", number));
        end else if (kind == "move") begin
            expect_true(move_valid && move_source == source[4:0] && move_sequence == number[11:0],
                        $sformatf("engine move of source %0d past sequence %0d", source, number));
        end else if (kind == "hold") begin
            expect_true(head_hold, "head hold");
        end else if (kind == "quiet") begin
            expect_true(!command_valid && !drain_valid && !move_valid, "no command, no drain and no engine move");
        end else if (kind == "nodrain") begin
            expect_true(!drain_valid, "no drain");
        end else if (kind != "pass" && kind != "head" && kind != "release" && kind != "scan" && kind != "set") begin
            $fatal(1, "%s: unknown item %s", case_file, kind);
        end
    endtask

    // Apply one item's inputs for this cycle
    task automatic apply_item(input string kind, input integer first, input integer last);
        // Present the merge's next head, and pass it unless the item is a
        // bare head
        if (kind == "pass" || kind == "head") begin
            pass_valid = (kind == "pass");
            pass_lane = value(first, last, "lane", 0);
            pass_error = value(first, last, "error", 0);
            next_source = value(first, last, "source", 0);
            pass_sequence = value(first, last, "sequence", 0);
            pass_start = value(first, last, "start", 0);
            pass_length = value(first, last, "length", 0);
        end else if (kind == "release") begin
            release_valid = 1'b1;
        end else if (kind == "set") begin
            credit_free = value(first, last, "credit", credit_free);
            cfg_gap_timeout = value(first, last, "timeout", cfg_gap_timeout);
            free_any = value(first, last, "free", free_any);
            test_enable = value(first, last, "test_enable", test_enable);
            flush = value(first, last, "flush", flush);
        end
    endtask

    // Move to the next cycle with no head passed and no release
    task automatic next_cycle;
        @(negedge clk);
        cycle = cycle + 1;
        pass_valid = 1'b0;
        release_valid = 1'b0;
    endtask

    // Run the case file, one line a cycle
    initial begin
        integer file;
        integer first;
        string line;
        integer source;
        bit     held;
        checks = 0;
        failures = 0;
        cycle = 0;
        if (!$value$plusargs("case=%s", case_file))
            $fatal(1, "no case file given (+case=FILE)");
        file = $fopen(case_file, "r");
        if (file == 0)
            $fatal(1, "%s: cannot be read", case_file);
        $display("case %s", case_file);

        repeat (3) @(posedge clk);
        rst_n = 1'b1;

        while (!$feof(file)) begin
            line = "";
            if ($fgets(line, file) == 0)
                break;
            split(line);
            if (words.size() == 0)
                continue;

            // Settings hold until changed, and a line of them alone takes
            // no cycle
            if (words[0] == "set") begin
                apply_item("set", 1, words.size());
                continue;
            end
            if (words[0] == "wait") begin
                repeat (words[1].atoi())
                    next_cycle();
                continue;
            end

            // Drive this cycle's inputs after the falling edge, then check
            // An item "scan source=S" first lets cycles pass until the drain
            // engine stands at source S.
            next_cycle();
            if (words[0] == "scan") begin
                first = 1;
                while (first < words.size() && words[first] != ";")
                    first++;
                source = value(1, first, "source", 0);
                repeat (64) begin
                    if (drain_source != source[4:0])
                        next_cycle();
                end
                if (drain_source != source[4:0])
                    $fatal(1, "%s: the drain engine never reached source %0d", case_file, source);
                $display("cycle %0d: drain engine at source %0d", cycle, drain_source);
            end
            first = 0;
            for (int index = 0; index <= words.size(); index++) begin
                if (index == words.size() || words[index] == ";") begin
                    if (index > first)
                        apply_item(words[first], first + 1, index);
                    first = index + 1;
                end
            end
            #1;
            first = 0;
            held = 1'b0;
            for (int index = 0; index <= words.size(); index++) begin
                if (index == words.size() || words[index] == ";") begin
                    if (index > first)
                        check_item(words[first], first + 1, index);
                    held = held | (index > first && words[first] == "hold");
                    first = index + 1;
                end
            end

            // Flag a good head passed under a hold, which the merge would
            // keep back
            if (pass_valid && !pass_error && head_hold && !held)
                expect_true(1'b0, $sformatf("pass of source %0d sequence %0d with no head hold", next_source, pass_sequence));
        end
        $fclose(file);

        repeat (3)
            next_cycle();
        $display("%0d passed, %0d failed", checks - failures, failures);
        if (failures == 0 && checks > 0)
            $display("RESULT PASS");
        else
            $error("case %s failed", case_file);
        $finish;
    end

endmodule
