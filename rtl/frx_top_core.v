// Top level core datapath

module frx_top_core (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         cfg_valid,
    input  wire         cfg_merge_enable,
    input  wire [3:0]   cfg_lane_enable,
    input  wire [15:0]  cfg_budget,
    input  wire [15:0]  cfg_gap_timeout,
    input  wire [3:0]   lane_up,
    input  wire [3:0]   head_valid,
    input  wire [7:0]   head_kind,
    input  wire [23:0]  head_slot,
    input  wire [3:0]   head_gap,
    input  wire [3:0]   head_start,
    input  wire [23:0]  head_length,
    input  wire [19:0]  head_source,
    input  wire [47:0]  head_sequence,
    output wire [3:0]   head_pop,
    output wire [3:0]   head_skip,
    input  wire [3:0]   beat_valid,
    input  wire [511:0] beat_data,
    output wire         lookup_valid,
    output wire [4:0]   lookup_source,
    output wire [11:0]  lookup_sequence,
    input  wire [3:0]   lookup_done,
    input  wire [3:0]   lookup_hit,
    // verilator lint_off UNUSEDSIGNAL
    // The predictor needs only the hit and the slot number of a lookup.
    input  wire [3:0]   lookup_start,
    input  wire [23:0]  lookup_length,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [23:0]  lookup_slot,
    output wire [127:0] egress_data,
    output wire         egress_valid,
    output wire         egress_start,
    output wire         egress_end,
    output wire [4:0]   egress_bytes,
    output wire         egress_error,
    input  wire         egress_ready,
    output wire [3:0]   lockstep,
    output wire [13:0]  count_event,
    output wire [11:0]  lost_amount
);

    // Open every clock gate in shift and scan capture
    wire         test_enable = scan_en | test_mode;

    // Register lane inputs at the edge
    reg  [3:0]   lane_up_in;
    reg  [3:0]   head_valid_in;
    reg  [7:0]   head_kind_in;
    reg  [23:0]  head_slot_in;
    reg  [3:0]   head_gap_in;
    reg  [3:0]   head_start_in;
    reg  [23:0]  head_length_in;
    reg  [19:0]  head_source_in;
    reg  [47:0]  head_sequence_in;
    reg  [3:0]   beat_valid_in;
    reg  [3:0]   beat_select_in;
    reg  [511:0] beat_data_in;
    reg  [3:0]   lookup_done_in;
    reg  [3:0]   lookup_hit_in;
    reg  [23:0]  lookup_slot_in;
    reg  [3:0]   lookup_start_in;
    reg  [23:0]  lookup_length_in;

    // Decode the egress merge select as the beats are registered
    // The lowest streaming lane wins, and lane 0 when none streams, so the
    // merge multiplexer takes a one-hot select straight from flops.
    wire [3:0]   beat_select = {beat_valid[3] && beat_valid[2:0] == 3'd0, beat_valid[2] && beat_valid[1:0] == 2'd0, beat_valid[1] && !beat_valid[0], beat_valid[0] || beat_valid[3:1] == 3'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_up_in <= 4'd0;
            head_valid_in <= 4'd0;
            head_kind_in <= 8'd0;
            head_slot_in <= 24'd0;
            head_gap_in <= 4'd0;
            head_start_in <= 4'd0;
            head_length_in <= 24'd0;
            head_source_in <= 20'd0;
            head_sequence_in <= 48'd0;
            beat_valid_in <= 4'd0;
            beat_select_in <= 4'b0001;
            lookup_done_in <= 4'd0;
            lookup_hit_in <= 4'd0;
            lookup_slot_in <= 24'd0;
            lookup_start_in <= 4'd0;
            lookup_length_in <= 24'd0;
        end else begin
            lane_up_in <= lane_up;
            head_valid_in <= head_valid;
            head_kind_in <= head_kind;
            head_slot_in <= head_slot;
            head_gap_in <= head_gap;
            head_start_in <= head_start;
            head_length_in <= head_length;
            head_source_in <= head_source;
            head_sequence_in <= head_sequence;
            beat_valid_in <= beat_valid;
            beat_select_in <= beat_select;
            lookup_done_in <= lookup_done;
            lookup_hit_in <= lookup_hit;
            lookup_slot_in <= lookup_slot;
            lookup_start_in <= lookup_start;
            lookup_length_in <= lookup_length;
        end
    end

    // Merge
    wire         merge_on = cfg_valid & cfg_merge_enable;
    wire [1:0]   port_wait;
    wire [3:0]   merge_skip;
    wire         merge_pass;
    wire         judge_valid;
    wire [1:0]   judge_lane;
    wire         judge_error;
    wire [4:0]   judge_source;
    wire [11:0]  judge_sequence;
    wire         judge_start;
    wire [5:0]   judge_length;
    wire [4:0]   next_source;
    wire [11:0]  next_sequence;
    wire         head_read;
    wire         head_hold;
    wire [5:0]   current_slot;
    wire [3:0]   waiting;
    wire         event_leave;
    wire         event_skip;

    frx_top_merge u_merge (
        .clk            (clk),
        .rst_n          (rst_n),
        .merge_on       (merge_on),
        .lane_enable    (cfg_lane_enable),
        .lane_up        (lane_up_in),
        .head_valid     (head_valid_in),
        .head_kind      (head_kind_in),
        .head_slot      (head_slot_in),
        .head_gap       (head_gap_in),
        .head_start     (head_start_in),
        .head_length    (head_length_in),
        .head_source    (head_source_in),
        .head_sequence  (head_sequence_in),
        .port_wait      (port_wait),
        .head_read      (head_read),
        .head_hold      (head_hold),
        .skip           (merge_skip),
        .merge_pass     (merge_pass),
        .judge_valid    (judge_valid),
        .judge_lane     (judge_lane),
        .judge_error    (judge_error),
        .judge_source   (judge_source),
        .judge_sequence (judge_sequence),
        .judge_start    (judge_start),
        .judge_length   (judge_length),
        .next_source    (next_source),
        .next_sequence  (next_sequence),
        .lockstep       (lockstep),
        .waiting        (waiting),
        .current_slot   (current_slot),
        .event_leave    (event_leave),
        .event_skip     (event_skip)
    );

    // Count the cycles in which no lane is in lockstep
    // After 4,096 of them the tracker's sources start afresh. The count
    // stops there and clears when a lane is in lockstep again.
    reg  [12:0]  outage_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            outage_count <= 13'd0;
        else if (lockstep != 4'd0)
            outage_count <= 13'd0;
        else if (!outage_count[12])
            outage_count <= outage_count + 13'd1;
    end

    // Sequence tracker and drain engine
    wire         command_valid;
    wire [1:0]   command_lane;
    wire         command_pop;
    wire         command_store;
    wire [6:0]   command_slot;
    wire [5:0]   command_length;
    wire         command_start;
    wire [4:0]   command_source;
    wire [2:0]   command_index;
    wire [6:0]   free_slot;
    wire         free_any;
    wire         drain_valid;
    wire         drain_send;
    wire [4:0]   drain_source;
    wire [2:0]   drain_index;
    wire [4:0]   pending_source;
    wire [2:0]   pending_index;
    wire         pending_match;
    wire [4:0]   credit_free;
    wire         issue_valid;
    wire [2:0]   issue_beats;
    wire         abort_valid;
    wire [4:0]   abort_source;
    wire [11:0]  abort_sequence;
    wire         predictor_idle;
    wire         handoff_valid;
    wire [4:0]   handoff_source;
    wire [11:0]  handoff_expected;
    wire [7:0]   handoff_missing;
    wire         release_valid;
    wire [4:0]   release_source;
    wire         store_valid;
    wire [4:0]   store_source;
    wire [11:0]  store_sequence;
    wire         pass_valid;
    wire [4:0]   pass_source;
    wire [11:0]  pass_sequence;
    wire [10:0]  tracker_events;
    wire         tracker_report;
    wire [11:0]  tracker_lost;

    frx_top_tracker u_tracker (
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
        .next_sequence    (next_sequence),
        .head_read        (head_read),
        .head_hold        (head_hold),
        .merge_pass       (merge_pass),
        .flush            (outage_count[12]),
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
        .pass_valid       (pass_valid),
        .pass_source      (pass_source),
        .pass_sequence    (pass_sequence),
        .events           (tracker_events),
        .event_report     (tracker_report),
        .lost_amount      (tracker_lost)
    );

    // Underrun predictor
    // Only a lane in lockstep brings its queued cells to the head, so the
    // predictor counts lookup hits from those lanes alone.
    frx_top_predictor u_predictor (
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
        .idle             (predictor_idle),
        .head_waiting     (waiting),
        .head_source      (head_source_in),
        .head_sequence    (head_sequence_in),
        .head_start       (head_start_in),
        .head_length      (head_length_in),
        .head_slot        (head_slot_in),
        .lookup_valid     (lookup_valid),
        .lookup_source    (lookup_source),
        .lookup_sequence  (lookup_sequence),
        .lookup_done      (lookup_done_in),
        .lookup_hit       (lookup_hit_in & lockstep),
        .lookup_slot      (lookup_slot_in),
        .lookup_start     (lookup_start_in),
        .lookup_length    (lookup_length_in),
        .release_valid    (release_valid),
        .release_source   (release_source)
    );

    // Reorder buffer
    wire         store_write_valid;
    wire [6:0]   store_write_slot;
    wire [1:0]   store_write_beat;
    wire [127:0] store_write_data;
    wire         drain_beat_valid;
    wire [127:0] drain_beat_data;
    wire         drain_beat_start;
    wire         drain_beat_end;
    wire [4:0]   drain_beat_bytes;
    wire         credit_return_valid;
    wire [1:0]   credit_return_beats;

    frx_top_reorder u_reorder (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_enable         (test_enable),
        .command_valid       (command_valid),
        .store_valid         (command_valid & command_store),
        .store_source        (command_source),
        .store_index         (command_index),
        .store_slot          (command_slot),
        .store_start         (command_start),
        .store_length        (command_length),
        .free_slot           (free_slot),
        .free_any            (free_any),
        .pending_source      (pending_source),
        .pending_index       (pending_index),
        .pending_match       (pending_match),
        .store_write_valid   (store_write_valid),
        .store_write_slot    (store_write_slot),
        .store_write_beat    (store_write_beat),
        .store_write_data    (store_write_data),
        .drain_valid         (drain_valid),
        .drain_send          (drain_send),
        .drain_source        (drain_source),
        .drain_index         (drain_index),
        .drain_beat_valid    (drain_beat_valid),
        .drain_beat_data     (drain_beat_data),
        .drain_beat_start    (drain_beat_start),
        .drain_beat_end      (drain_beat_end),
        .drain_beat_bytes    (drain_beat_bytes),
        .credit_return_valid (credit_return_valid),
        .credit_return_beats (credit_return_beats)
    );

    // Egress
    frx_top_egress u_egress (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_enable         (test_enable),
        .beat_valid          (beat_valid_in),
        .beat_select         (beat_select_in),
        .beat_data           (beat_data_in),
        .command_valid       (command_valid),
        .command_lane        (command_lane),
        .command_pop         (command_pop),
        .command_store       (command_store),
        .command_slot        (command_slot),
        .command_length      (command_length),
        .command_start       (command_start),
        .drain_beat_valid    (drain_beat_valid),
        .drain_beat_data     (drain_beat_data),
        .drain_beat_start    (drain_beat_start),
        .drain_beat_end      (drain_beat_end),
        .drain_beat_bytes    (drain_beat_bytes),
        .abort_valid         (abort_valid),
        .abort_source        (abort_source),
        .abort_sequence      (abort_sequence),
        .issue_valid         (issue_valid),
        .issue_beats         (issue_beats),
        .credit_return_valid (credit_return_valid),
        .credit_return_beats (credit_return_beats),
        .credit_free         (credit_free),
        .port_wait           (port_wait),
        .store_write_valid   (store_write_valid),
        .store_write_slot    (store_write_slot),
        .store_write_beat    (store_write_beat),
        .store_write_data    (store_write_data),
        .egress_data         (egress_data),
        .egress_valid        (egress_valid),
        .egress_start        (egress_start),
        .egress_end          (egress_end),
        .egress_bytes        (egress_bytes),
        .egress_error        (egress_error),
        .egress_ready        (egress_ready)
    );

    // Register lane commands and counter events
    reg  [3:0]   pop_out;
    reg  [3:0]   skip_out;
    reg  [13:0]  event_out;
    reg  [11:0]  lost_out;
    wire [3:0]   command_lanes = 4'd1 << command_lane;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pop_out <= 4'd0;
            skip_out <= 4'd0;
            event_out <= 14'd0;
            lost_out <= 12'd0;
        end else begin
            pop_out <= (command_valid && command_pop) ? command_lanes : 4'd0;
            skip_out <= merge_skip | ((command_valid && !command_pop) ? command_lanes : 4'd0);
            event_out <= {event_skip, tracker_report, event_leave, tracker_events};
            lost_out <= tracker_events[7] ? tracker_lost : 12'd0;
        end
    end

    // Follow each pop to the beats that it brings
    // A lane drives the four beats of a popped cell on beat_data two to five
    // cycles after its head_pop, so beat_due is the lane's beat_valid rebuilt
    // from the top's own pops. A change of the lane's beat timing must be
    // matched here.
    reg  [15:0]  pop_delay;
    reg  [3:0]   beat_due;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pop_delay <= 16'd0;
            beat_due <= 4'd0;
        end else begin
            pop_delay <= {pop_delay[11:0], pop_out};
            beat_due <= pop_delay[3:0] | pop_delay[7:4] | pop_delay[11:8] | pop_delay[15:12];
        end
    end

    // Load each lane's beat on its own gated clock, only as it arrives
    genvar lane_index;
    generate
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : lane_beat
            wire gated_clk;

            frx_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (beat_due[lane_index]),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                beat_data_in[lane_index*128 +: 128] <= beat_data[lane_index*128 +: 128];
            end
        end
    endgenerate

    // Check that no beat arrives while its gate is shut
    always @(posedge clk) begin
        if (rst_n)
            assert ((beat_valid & ~beat_due) == 4'd0) else $error("lane beat outside its gated load");
    end

    assign head_pop = pop_out;
    assign head_skip = skip_out;
    assign count_event = event_out;
    assign lost_amount = lost_out;

endmodule
