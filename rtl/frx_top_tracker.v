// Sequence tracker and drain engine

module frx_top_tracker (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire [15:0]  cfg_gap_timeout,

    input  wire         judge_valid,
    input  wire [1:0]   judge_lane,
    input  wire         judge_error,
    input  wire [4:0]   judge_source,
    input  wire [11:0]  judge_sequence,
    input  wire         judge_start,
    input  wire [5:0]   judge_length,
    input  wire [4:0]   next_source,
    input  wire [11:0]  next_sequence,
    output wire         head_read,
    output wire         head_hold,
    input  wire         merge_pass,
    input  wire         flush,

    output reg          command_valid,
    output reg  [1:0]   command_lane,
    output reg          command_pop,
    output reg          command_store,
    output reg  [6:0]   command_slot,
    output reg  [5:0]   command_length,
    output reg          command_start,
    output reg  [4:0]   command_source,
    output reg  [2:0]   command_index,

    input  wire [6:0]   free_slot,
    input  wire         free_any,
    output wire         drain_valid,
    output wire         drain_send,
    output wire [4:0]   drain_source,
    output wire [2:0]   drain_index,
    output wire [4:0]   pending_source,
    output wire [2:0]   pending_index,
    input  wire         pending_match,

    input  wire [4:0]   credit_free,
    input  wire [1:0]   port_wait,
    output wire         issue_valid,
    output wire [2:0]   issue_beats,
    output wire         abort_valid,
    output wire [4:0]   abort_source,
    output wire [11:0]  abort_sequence,

    input  wire         predictor_idle,
    output wire         handoff_valid,
    output wire [4:0]   handoff_source,
    output wire [11:0]  handoff_expected,
    output wire [7:0]   handoff_missing,
    input  wire         release_valid,
    input  wire [4:0]   release_source,
    output wire         store_valid,
    output wire [4:0]   store_source,
    output wire [11:0]  store_sequence,
    output wire         pass_valid,
    output wire [4:0]   pass_source,
    output wire [11:0]  pass_sequence,

    output wire [10:0]  events,
    output wire         event_report,
    output wire [11:0]  lost_amount
);

    // Per-source state
    reg  [31:0]     synced;
    reg  [32*12-1:0] expected;
    reg  [32*8-1:0] stored;
    reg  [32*8-1:0] lost;
    reg  [32*8-1:0] starts;
    reg  [32*8-1:0] ends;
    reg  [31:0]     open_flag;
    reg  [31:0]     discard_flag;
    reg  [31:0]     release_flag;
    reg  [31:0]     abort_pending;
    reg  [32*12-1:0] abort_first;
    reg  [32*16-1:0] gap_age;
    reg  [3:0]      tick_count;
    reg             tick;
    reg  [4:0]      scan;
    reg  [31:0]     scan_select;
    reg  [31:0]     release_select;
    integer         judge_bit;
    integer         abort_bit;
    integer         age_source;
    integer         read_source;
    integer         row_source;
    integer         entry;

    // Hold the judged source's entry, read a cycle early
    reg  [31:0] judge_select;
    reg         j_synced;
    reg  [11:0] j_expected;
    reg  [7:0]  j_stored;
    reg  [7:0]  j_lost;
    reg  [7:0]  j_starts;
    reg  [7:0]  j_ends;
    reg         j_open;
    reg         j_discard;
    reg         j_aborting;

    // Compare the sequence with E
    wire [11:0] j_distance = judge_sequence - j_expected;
    wire        j_old      = j_distance[11];
    wire        j_inside   = (j_distance[11:3] == 9'd0);
    wire        j_zero     = (j_distance == 12'd0);
    wire [2:0]  j_position = j_distance[2:0];
    wire        j_last     = (judge_length != 6'd0);
    wire [5:0]  j_length   = (judge_length > 6'd56) ? 6'd56 : judge_length;
    wire [2:0]  j_beats    = !j_last ? 3'd4 : (j_length <= 6'd8) ? 3'd1 : (j_length <= 6'd24) ? 3'd2 : (j_length <= 6'd40) ? 3'd3 : 3'd4;

    // Lowest set position of a window bitmap, 0 for none
    function automatic [2:0] lowest_set;
        input [7:0] bits;
        integer position;
        begin
            lowest_set = 3'd0;
            for (position = 7; position >= 0; position = position - 1) begin
                if (bits[position])
                    lowest_set = position[2:0];
            end
        end
    endfunction

    // Find the first stored cell, which a far-ahead cell never passes
    wire [2:0]  j_first = lowest_set(j_stored);

    wire [11:0] j_after = judge_sequence - j_expected - {9'd0, j_first};
    wire        j_after_inside = (j_after[11:3] == 9'd0);

    // Form the sums before the decision selects one
    wire [11:0] j_expected_next = j_expected + 12'd1;
    wire [11:0] j_expected_first = j_expected + {9'd0, j_first};
    wire [11:0] j_sequence_next = judge_sequence + 12'd1;
    wire [11:0] j_distance_next = judge_sequence - j_expected + 12'd1;

    wire        j_gap;
    wire        j_lost_range;
    // verilator lint_off UNUSEDSIGNAL
    // The judge needs only the gap flags of the range.
    wire [7:0]  j_gap_cells;
    // verilator lint_on UNUSEDSIGNAL

    frx_top_window u_judge_window (
        .stored        (j_stored),
        .lost          (j_lost),
        .ends          (j_ends),
        .known_gap     (j_gap),
        .lost_in_range (j_lost_range),
        .gap_cells     (j_gap_cells)
    );

    // A head that can neither forward nor move E lets the engine drain
    wire        j_passive = j_synced && !j_zero && (j_old || j_inside);
    wire        drain_beside;
    wire        port_taken = (port_wait != 2'd0);

    // Decide the head cell
    reg         n_synced;
    reg  [11:0] n_expected;
    reg  [7:0]  n_stored;
    reg  [7:0]  n_lost;
    reg  [7:0]  n_starts;
    reg  [7:0]  n_ends;
    reg         n_open;
    reg         n_discard;
    reg         j_abort;
    reg         j_change;
    reg  [11:0] j_lost_count;
    reg         j_front;
    reg         j_fresh;
    reg         j_released;
    reg         j_store;
    reg  [2:0]  j_store_position;
    reg         j_forward;
    reg         ev_forward;
    reg         ev_stored;
    reg         ev_duplicate;
    reg         ev_beyond;
    reg         ev_unsynced;
    reg         ev_full;
    reg         ev_judge_stranded;
    reg         ev_report;

    always @* begin
        n_synced = j_synced;
        n_expected = j_expected;
        n_stored = j_stored;
        n_lost = j_lost;
        n_starts = j_starts;
        n_ends = j_ends;
        n_open = j_open;
        n_discard = j_discard;
        j_abort = 1'b0;
        j_change = 1'b0;
        j_lost_count = 12'd0;
        j_front = 1'b0;
        j_fresh = 1'b0;
        j_released = j_last | (~j_gap & ~j_lost_range);
        j_store = 1'b0;
        j_store_position = j_position;
        j_forward = 1'b0;
        ev_forward = 1'b0;
        ev_stored = 1'b0;
        ev_duplicate = 1'b0;
        ev_beyond = 1'b0;
        ev_unsynced = 1'b0;
        ev_full = 1'b0;
        ev_judge_stranded = 1'b0;
        ev_report = judge_error;

        if (!j_synced) begin
            if (!judge_error && !judge_start) begin
                ev_unsynced = 1'b1;
            end else if (!judge_error) begin
                j_change = 1'b1;
                n_synced = 1'b1;
                n_expected = judge_sequence;
                n_stored = 8'd0;
                n_lost = 8'd0;
                n_starts = 8'd0;
                n_ends = 8'd0;
                n_open = 1'b0;
                n_discard = 1'b0;
                j_front = 1'b1;
                j_fresh = 1'b1;
                j_released = 1'b1;
            end
        end else if (j_old) begin
            ev_duplicate = ~judge_error;
        end else if (j_inside) begin
            if (judge_error) begin
                // A report for a stored cell is only counted
                if (!j_stored[j_position] && j_zero)
                    j_front = 1'b1;
                else if (!j_stored[j_position])
                    n_lost[j_position] = 1'b1;
            end else if (j_stored[j_position]) begin
                ev_duplicate = 1'b1;
            end else if (j_zero) begin
                j_front = 1'b1;
            end else begin
                j_store = 1'b1;
            end
        end else if (j_stored == 8'd0) begin
            // Far ahead of a window with no stored cell: close the gap up to
            // the cell, passing lost reports like missing cells
            j_change = 1'b1;
            j_lost_count = j_distance;
            n_expected = judge_sequence;
            n_stored = 8'd0;
            n_lost = 8'd0;
            n_starts = 8'd0;
            n_ends = 8'd0;
            if (j_open) begin
                j_abort = 1'b1;
                n_open = 1'b0;
                n_discard = 1'b1;
            end
            j_front = 1'b1;
            j_fresh = 1'b1;
            j_released = 1'b1;
        end else begin
            // Far ahead of stored cells: move only past missing and lost ones
            j_change = (j_first != 3'd0);
            j_lost_count = {9'd0, j_first};
            n_expected = j_expected_first;
            n_stored = j_stored >> j_first;
            n_lost = j_lost >> j_first;
            n_starts = j_starts >> j_first;
            n_ends = j_ends >> j_first;
            if (j_open && j_first != 3'd0) begin
                j_abort = 1'b1;
                n_open = 1'b0;
                n_discard = 1'b1;
            end
            if (!j_after_inside) begin
                ev_beyond = ~judge_error;
            end else if (judge_error) begin
                if (!n_stored[j_after[2:0]])
                    n_lost[j_after[2:0]] = 1'b1;
            end else begin
                j_store = 1'b1;
                j_store_position = j_after[2:0];
            end
        end

        if (j_front) begin
            if (judge_error) begin
                j_change = 1'b1;
                j_lost_count = j_fresh ? j_distance_next : 12'd1;
                n_expected = j_fresh ? j_sequence_next : j_expected_next;
                n_stored = n_stored >> 1;
                n_lost = n_lost >> 1;
                n_starts = n_starts >> 1;
                n_ends = n_ends >> 1;
                if (n_open) begin
                    j_abort = 1'b1;
                    n_open = 1'b0;
                    n_discard = 1'b1;
                end
            end else begin
                if (judge_start)
                    n_discard = 1'b0;
                if (!n_discard && (n_open || (judge_start && j_released)) && (credit_free >= {2'd0, j_beats}) && !j_aborting && !j_abort && !port_taken) begin
                    j_forward = 1'b1;
                    j_change = 1'b1;
                    ev_forward = 1'b1;
                    n_expected = j_fresh ? j_sequence_next : j_expected_next;
                    n_stored = n_stored >> 1;
                    n_lost = n_lost >> 1;
                    n_starts = n_starts >> 1;
                    n_ends = n_ends >> 1;
                    n_open = (judge_start | n_open) & ~j_last;
                end else if (!judge_start && (n_discard || !n_open)) begin
                    ev_judge_stranded = 1'b1;
                    j_change = 1'b1;
                    n_expected = j_fresh ? j_sequence_next : j_expected_next;
                    n_stored = n_stored >> 1;
                    n_lost = n_lost >> 1;
                    n_starts = n_starts >> 1;
                    n_ends = n_ends >> 1;
                    n_discard = 1'b1;
                end else begin
                    j_store = 1'b1;
                    j_store_position = 3'd0;
                end
            end
        end

        if (j_store) begin
            if (free_any) begin
                ev_stored = 1'b1;
                n_stored[j_store_position] = 1'b1;
                n_starts[j_store_position] = judge_start;
                n_ends[j_store_position] = j_last;
            end else begin
                j_store = 1'b0;
                ev_full = 1'b1;
            end
        end

        // Take in the engine's drain of cell E of the same source
        if (drain_beside) begin
            j_change = 1'b1;
            n_expected = j_expected_next;
            n_stored = n_stored >> 1;
            n_lost = n_lost >> 1;
            n_starts = n_starts >> 1;
            n_ends = n_ends >> 1;
            n_open = (j_starts[0] | j_open) & ~j_ends[0];
        end
    end

    // Hold the entry of the engine's source in registers
    // The engine hands a held start to the predictor only at a source that
    // it reached while the predictor was idle, so that it came there by the
    // predictor's turn and not by a latency that matches the predictor's.
    reg  [46:0] drain_row;
    reg         handoff_turn;
    reg         d_release;
    reg         d_aborting;
    wire        d_synced   = drain_row[46];
    wire [11:0] d_expected = drain_row[45:34];
    wire [7:0]  d_stored   = drain_row[33:26];
    wire [7:0]  d_lost     = drain_row[25:18];
    wire [7:0]  d_starts   = drain_row[17:10];
    wire [7:0]  d_ends     = drain_row[9:2];
    wire        d_open     = drain_row[1];
    wire        d_discard  = drain_row[0];
    wire [7:0]  d_occupied = d_stored | d_lost;

    wire [2:0]  d_first = lowest_set(d_occupied);

    wire        d_gap;
    wire        d_lost_range;
    wire [7:0]  d_gap_cells;

    frx_top_window u_drain_window (
        .stored        (d_stored),
        .lost          (d_lost),
        .ends          (d_ends),
        .known_gap     (d_gap),
        .lost_in_range (d_lost_range),
        .gap_cells     (d_gap_cells)
    );

    // Pick the oldest abort waiting for the port
    reg  [4:0]  abort_pick;
    always @* begin
        abort_pick = 5'd0;
        for (abort_bit = 31; abort_bit >= 0; abort_bit = abort_bit - 1) begin
            if (abort_pending[abort_bit])
                abort_pick = abort_bit[4:0];
        end
    end

    // Compare every source's gap age with the timeout
    // The flags are registered to keep the comparators off the engine's
    // move, and cleared with the age on a change of E, so an expiry is
    // seen at most one cycle late and never after E has moved.
    reg  [31:0] expired;
    wire [31:0] change_any;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expired <= 32'd0;
        end else begin
            for (age_source = 0; age_source < 32; age_source = age_source + 1) begin
                expired[age_source] <= !change_any[age_source] && (cfg_gap_timeout != 16'd0) &&
                                       (gap_age[age_source*16 +: 16] > cfg_gap_timeout);
            end
        end
    end

    // Decide the engine's action as if no head were judged, and gate it
    // A drain may take the egress port beside a decision on a head that can
    // neither forward nor move E, and the decision takes it in when both are
    // on one source. Every other action of the engine waits for a cycle
    // without a decision.
    wire engine_beside = judge_valid && (judge_source == scan);
    wire drain_port_free = (port_wait == 2'd0) && (!merge_pass || free_any);
    wire abort_ready = drain_port_free && (abort_pending != 32'd0) && (credit_free != 5'd0);
    wire abort_issue = abort_ready && !judge_valid;

    wire d_single   = d_ends[0];
    wire d_released = d_single | (~d_lost_range & (~d_gap | d_release));
    wire d_expired  = (expired & scan_select) != 32'd0;
    wire d_timed    = d_expired | flush;
    wire d_port_ok  = drain_port_free && !abort_issue && (credit_free >= 5'd4) && !d_aborting;
    wire d_credit   = (credit_free >= 5'd4) && !d_aborting;

    wire [11:0] d_expected_next = d_expected + 12'd1;
    wire [11:0] d_expected_first = d_expected + {9'd0, d_first};

    // Act at the front of the engine's window
    reg  [2:0]  d_step;
    reg  [11:0] d_new_expected;
    reg         m_open;
    reg         m_discard;
    reg         d_act;
    reg         d_send;
    reg         d_free;
    reg         d_stay;
    reg         d_abort;
    reg         d_unsync;
    reg  [11:0] d_lost_count;
    reg         d_handoff;
    reg         ev_drain_stranded;
    reg         ev_timeout;

    always @* begin
        d_step = 3'd0;
        d_new_expected = d_expected;
        m_open = d_open;
        m_discard = d_discard;
        d_act = 1'b0;
        d_send = 1'b0;
        d_free = 1'b0;
        d_stay = 1'b0;
        d_abort = 1'b0;
        d_unsync = 1'b0;
        d_lost_count = 12'd0;
        d_handoff = 1'b0;
        ev_drain_stranded = 1'b0;
        ev_timeout = 1'b0;

        if (d_synced) begin
            if (d_stored[0]) begin
                if (d_discard && d_starts[0]) begin
                    d_act = 1'b1;
                    m_discard = 1'b0;
                end else if (pending_match && (d_discard || d_open || d_released || d_timed || !d_starts[0])) begin
                    d_stay = 1'b1;
                end else if (d_discard || (!d_open && !d_starts[0]) || (!d_open && d_lost_range && !d_single)) begin
                    d_act = 1'b1;
                    d_free = 1'b1;
                    d_step = 3'd1;
                    d_new_expected = d_expected_next;
                    m_discard = 1'b1;
                    ev_drain_stranded = 1'b1;
                end else if (d_open || d_released) begin
                    if (d_port_ok) begin
                        d_act = 1'b1;
                        d_send = 1'b1;
                        d_step = 3'd1;
                        d_new_expected = d_expected_next;
                        m_open = (d_starts[0] | d_open) & ~d_ends[0];
                    end else begin
                        d_stay = d_credit;
                    end
                end else if (d_timed) begin
                    d_act = 1'b1;
                    d_free = 1'b1;
                    d_step = 3'd1;
                    d_new_expected = d_expected_next;
                    m_discard = 1'b1;
                    ev_drain_stranded = 1'b1;
                    ev_timeout = d_expired;
                end else begin
                    d_handoff = d_gap && predictor_idle && handoff_turn && !d_release && !d_aborting;
                end
            end else if (d_lost[0]) begin
                d_act = 1'b1;
                d_step = 3'd1;
                d_new_expected = d_expected_next;
                d_lost_count = 12'd1;
            end else if (d_timed && (d_open || (flush ? d_occupied : d_stored) != 8'd0)) begin
                d_act = 1'b1;
                d_step = (d_occupied != 8'd0) ? d_first : 3'd1;
                d_new_expected = (d_occupied != 8'd0) ? d_expected_first : d_expected_next;
                d_lost_count = {9'd0, d_step};
                ev_timeout = d_expired;
            end else if (flush) begin
                // With no lane in lockstep, a source left empty starts afresh
                d_act = 1'b1;
                d_unsync = 1'b1;
                m_discard = 1'b0;
            end
            if (d_lost_count != 12'd0 && d_open) begin
                d_abort = 1'b1;
                m_open = 1'b0;
                m_discard = 1'b1;
            end
        end
    end

    wire        engine_send   = d_send && (!judge_valid || j_passive);
    wire        engine_act    = judge_valid ? engine_send : d_act;
    wire        engine_stay   = d_stay || (judge_valid && d_act && !engine_send);
    wire        engine_change = engine_act && ((d_step != 3'd0) || d_unsync);
    wire        engine_abort  = engine_act && d_abort;
    wire        engine_pass   = engine_act && (d_step != 3'd0);
    assign drain_beside = engine_send && engine_beside;

    // Form the entries that the two writers put into the table
    // The engine writes its source in every cycle, and an idle engine writes
    // back what it read, so the write enables come from registers alone.
    wire [46:0] judge_entry  = {n_synced, n_expected, n_stored, n_lost, n_starts, n_ends, n_open, n_discard};
    wire [46:0] engine_entry = engine_act ? {d_synced & ~d_unsync, d_new_expected, d_stored >> d_step, d_lost >> d_step,
                                             d_starts >> d_step, d_ends >> d_step, m_open, m_discard} : drain_row;
    wire [31:0] judge_write  = judge_valid ? judge_select : 32'd0;

    // Count gap age per source
    reg  [31:0] age_running;
    always @* begin
        for (age_source = 0; age_source < 32; age_source = age_source + 1) begin
            age_running[age_source] = synced[age_source] & (
                (~stored[age_source*8] & ~lost[age_source*8] & (open_flag[age_source] | (stored[age_source*8 +: 8] != 8'd0))) |
                (stored[age_source*8] & starts[age_source*8] & ~open_flag[age_source] & ~discard_flag[age_source]));
        end
    end

    // Read the next head's entry and bypass this cycle's writes to it
    // The bypass takes every write to that source in this cycle, from the
    // decision or the engine, and the clear of its abort flag by an abort
    // issue.
    wire [31:0] next_select = 32'd1 << next_source;
    reg         r_synced;
    reg  [11:0] r_expected;
    reg  [7:0]  r_stored;
    reg  [7:0]  r_lost;
    reg  [7:0]  r_starts;
    reg  [7:0]  r_ends;
    reg         r_open;
    reg         r_discard;
    reg         r_aborting;

    always @* begin
        r_synced = 1'b0;
        r_expected = 12'd0;
        r_stored = 8'd0;
        r_lost = 8'd0;
        r_starts = 8'd0;
        r_ends = 8'd0;
        r_open = 1'b0;
        r_discard = 1'b0;
        r_aborting = 1'b0;
        for (read_source = 0; read_source < 32; read_source = read_source + 1) begin
            if (next_select[read_source]) begin
                r_synced = r_synced | synced[read_source];
                r_expected = r_expected | expected[read_source*12 +: 12];
                r_stored = r_stored | stored[read_source*8 +: 8];
                r_lost = r_lost | lost[read_source*8 +: 8];
                r_starts = r_starts | starts[read_source*8 +: 8];
                r_ends = r_ends | ends[read_source*8 +: 8];
                r_open = r_open | open_flag[read_source];
                r_discard = r_discard | discard_flag[read_source];
                r_aborting = r_aborting | abort_pending[read_source];
            end
        end
    end

    wire        r_judge  = judge_valid && (judge_source == next_source);
    wire        r_engine = !r_judge && (scan == next_source);
    wire        r_issued = abort_issue && (abort_pick == next_source);
    wire [46:0] r_entry  = r_judge ? judge_entry : r_engine ? engine_entry :
                           {r_synced, r_expected, r_stored, r_lost, r_starts, r_ends, r_open, r_discard};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            judge_select <= 32'd1;
            j_synced <= 1'b0;
            j_expected <= 12'd0;
            j_stored <= 8'd0;
            j_lost <= 8'd0;
            j_starts <= 8'd0;
            j_ends <= 8'd0;
            j_open <= 1'b0;
            j_discard <= 1'b0;
            j_aborting <= 1'b0;
        end else begin
            judge_select <= next_select;
            {j_synced, j_expected, j_stored, j_lost, j_starts, j_ends, j_open, j_discard} <= r_entry;
            j_aborting <= (r_judge & j_abort) | (r_engine & engine_abort) | (r_aborting & ~r_issued);
        end
    end

    // Gate each source's entry and gap age
    // The enables come from registers alone. The decision (j_change, j_abort)
    // stays a data enable behind the gates, because a gate takes its enable's
    // setup at an early clock and would otherwise join the one-cycle loop.
    // The gates also open in reset. A reset synchronizer that starts low gives
    // rst_n no falling edge, and the simulator then clears these flops only on
    // a clock edge.
    genvar gate_source;
    generate
        for (gate_source = 0; gate_source < 32; gate_source = gate_source + 1) begin : source_clock
            wire by_judge   = judge_write[gate_source];
            wire by_engine  = scan_select[gate_source];
            wire entry_load = by_judge | by_engine | ~rst_n;
            wire age_load   = tick | by_judge | by_engine | ~rst_n;
            wire change     = by_judge ? j_change : (by_engine & engine_change);
            wire [46:0] entry_data = by_judge ? judge_entry : engine_entry;
            wire entry_clk;
            wire age_clk;

            frx_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (entry_load),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            frx_clock_gate u_age_gate (
                .clk         (clk),
                .enable      (age_load),
                .test_enable (test_enable),
                .gated_clk   (age_clk)
            );

            // Write the entry
            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    synced[gate_source] <= 1'b0;
                    expected[gate_source*12 +: 12] <= 12'd0;
                    stored[gate_source*8 +: 8] <= 8'd0;
                    lost[gate_source*8 +: 8] <= 8'd0;
                    starts[gate_source*8 +: 8] <= 8'd0;
                    ends[gate_source*8 +: 8] <= 8'd0;
                    open_flag[gate_source] <= 1'b0;
                    discard_flag[gate_source] <= 1'b0;
                    abort_first[gate_source*12 +: 12] <= 12'd0;
                end else begin
                    if (by_judge || by_engine) begin
                        {synced[gate_source], expected[gate_source*12 +: 12], stored[gate_source*8 +: 8], lost[gate_source*8 +: 8],
                         starts[gate_source*8 +: 8], ends[gate_source*8 +: 8], open_flag[gate_source], discard_flag[gate_source]} <= entry_data;
                    end

                    if (by_judge && j_abort)
                        abort_first[gate_source*12 +: 12] <= j_expected;
                    else if (!by_judge && by_engine && engine_abort)
                        abort_first[gate_source*12 +: 12] <= d_expected;
                end
            end

            // Clear the gap age on a change of E, count it on the tick
            always @(posedge age_clk or negedge rst_n) begin
                if (!rst_n)
                    gap_age[gate_source*16 +: 16] <= 16'd0;
                else if (change)
                    gap_age[gate_source*16 +: 16] <= 16'd0;
                else if (tick && age_running[gate_source] && gap_age[gate_source*16 +: 16] != 16'hffff)
                    gap_age[gate_source*16 +: 16] <= gap_age[gate_source*16 +: 16] + 16'd1;
            end
        end
    endgenerate

    // Write the flags that change outside the entry's select
    // A release or an abort issue names a source that neither writer need
    // select in that cycle, so these flags stay on the free-running clock.
    assign change_any = (judge_write & {32{j_change}}) | (scan_select & ~judge_write & {32{engine_change}});
    wire [31:0] abort_any  = (judge_write & {32{j_abort}}) | (scan_select & ~judge_write & {32{engine_abort}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_flag <= 32'd0;
            abort_pending <= 32'd0;
            tick_count <= 4'd0;
            tick <= 1'b0;
        end else begin
            tick_count <= tick_count + 4'd1;
            tick <= (tick_count == 4'd14);
            for (entry = 0; entry < 32; entry = entry + 1) begin
                if (change_any[entry])
                    release_flag[entry] <= 1'b0;
                else if (release_valid && release_source == entry[4:0])
                    release_flag[entry] <= 1'b1;

                if (abort_any[entry])
                    abort_pending[entry] <= 1'b1;
                else if (abort_issue && abort_pick == entry[4:0])
                    abort_pending[entry] <= 1'b0;
            end
        end
    end

    // Find the sources that have work for the engine
    // The flags are registered to keep the table's fanout off the engine's
    // move. A flag one cycle old can send the engine to a source whose work
    // has just ended, where it finds nothing and moves on.
    reg  [31:0] need;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            need <= 32'd0;
        end else begin
            for (row_source = 0; row_source < 32; row_source = row_source + 1) begin
                need[row_source] <= synced[row_source] & (stored[row_source*8] | lost[row_source*8] | flush |
                    (expired[row_source] & (open_flag[row_source] | (stored[row_source*8 +: 8] != 8'd0))));
            end
        end
    end

    // Take the next such source in turn, after the engine's own, or after
    // the last source handed to the predictor while the predictor is idle.
    // Held starts then reach the predictor in turn, whatever its latency.
    wire [31:0] turn_select = predictor_idle ? release_select : scan_select;
    reg  [31:0] above;
    reg  [31:0] need_first;
    reg  [31:0] above_first;
    reg         above_seen;
    reg         need_seen;
    reg         scan_seen;
    always @* begin
        scan_seen = 1'b0;
        need_seen = 1'b0;
        above_seen = 1'b0;
        for (row_source = 0; row_source < 32; row_source = row_source + 1) begin
            above[row_source] = scan_seen;
            need_first[row_source] = need[row_source] & ~need_seen;
            above_first[row_source] = need[row_source] & scan_seen & ~above_seen;
            scan_seen = scan_seen | turn_select[row_source];
            need_seen = need_seen | need[row_source];
            above_seen = above_seen | (need[row_source] & above[row_source]);
        end
    end

    wire [31:0] step_select = {scan_select[30:0], scan_select[31]};
    wire [31:0] pick_select = above_seen ? above_first : need_seen ? need_first : step_select;
    reg  [4:0]  pick;
    always @* begin
        pick = 5'd0;
        for (row_source = 0; row_source < 32; row_source = row_source + 1) begin
            if (pick_select[row_source])
                pick = pick | row_source[4:0];
        end
    end

    // Move the engine on when its source has nothing to do, straight to a
    // source that the predictor has just released
    wire scan_hold = engine_beside || engine_act || engine_stay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            handoff_turn <= 1'b0;
        else if (!scan_hold)
            handoff_turn <= predictor_idle;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan <= 5'd0;
            scan_select <= 32'd1;
        end else if (scan_hold) begin
            scan <= scan;
            scan_select <= scan_select;
        end else if (release_valid) begin
            scan <= release_source;
            scan_select <= release_select;
        end else begin
            scan <= pick;
            scan_select <= pick_select;
        end
    end

    // Keep the one-hot source that the predictor takes with a handoff
    // The predictor loads release_source from handoff_source when it is
    // idle, so this copy saves decoding its register for the row read.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            release_select <= 32'd1;
        else if (handoff_valid && predictor_idle)
            release_select <= scan_select;
    end

    // Read the entries that the engine can move to
    reg  [46:0] step_entry;
    reg  [46:0] release_entry;
    reg         step_release;
    reg         step_aborting;
    reg         release_aborting;

    always @* begin
        step_entry = 47'd0;
        release_entry = 47'd0;
        step_release = 1'b0;
        step_aborting = 1'b0;
        release_aborting = 1'b0;
        for (row_source = 0; row_source < 32; row_source = row_source + 1) begin
            if (pick_select[row_source]) begin
                step_entry = step_entry | {synced[row_source], expected[row_source*12 +: 12], stored[row_source*8 +: 8], lost[row_source*8 +: 8],
                                           starts[row_source*8 +: 8], ends[row_source*8 +: 8], open_flag[row_source], discard_flag[row_source]};
                step_release = step_release | release_flag[row_source];
                step_aborting = step_aborting | abort_pending[row_source];
            end
            if (release_select[row_source]) begin
                release_entry = release_entry | {synced[row_source], expected[row_source*12 +: 12], stored[row_source*8 +: 8], lost[row_source*8 +: 8],
                                                 starts[row_source*8 +: 8], ends[row_source*8 +: 8], open_flag[row_source], discard_flag[row_source]};
                release_aborting = release_aborting | abort_pending[row_source];
            end
        end
    end

    // Bypass this cycle's writes into the row, as the table takes them
    // The engine moves on only in a cycle in which it changed nothing, so the
    // source that it moves to can take only the decision's write then. The
    // release and abort flags can still change there.
    wire        hold_flag = release_valid && (release_source == scan);
    wire        hold_issued = abort_issue && (abort_pick == scan);
    wire        step_judge = (judge_write & pick_select) != 32'd0;
    wire        step_issued = abort_issue && (abort_pick == pick);
    wire        release_judge = judge_valid && (judge_source == release_source);
    wire        release_issued = abort_issue && (abort_pick == release_source);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_row <= 47'd0;
            d_release <= 1'b0;
            d_aborting <= 1'b0;
        end else if (scan_hold) begin
            drain_row <= engine_beside ? judge_entry : engine_entry;
            d_release <= (engine_beside ? j_change : engine_change) ? 1'b0 : (hold_flag | d_release);
            d_aborting <= (engine_beside ? j_abort : engine_abort) | (d_aborting & ~hold_issued);
        end else if (release_valid) begin
            drain_row <= release_judge ? judge_entry : release_entry;
            d_release <= !(release_judge && j_change);
            d_aborting <= (release_judge & j_abort) | (release_aborting & ~release_issued);
        end else begin
            drain_row <= step_judge ? judge_entry : step_entry;
            d_release <= !(step_judge && j_change) & step_release;
            d_aborting <= (step_judge & j_abort) | (step_aborting & ~step_issued);
        end
    end

    // Lane command
    always @* begin
        command_valid = judge_valid;
        command_lane = judge_lane;
        command_pop = j_forward | j_store;
        command_store = j_store;
        command_slot = free_slot;
        command_length = j_length;
        command_start = judge_start;
        command_source = judge_source;
        command_index = judge_sequence[2:0];
    end

    // Hold a head that would lie beyond its source's window while the
    // stored cell at E can leave and the egress FIFO has room for it
    // A start at E can leave when its packet is a single cell, has no known
    // gap or is released by the predictor.
    wire [11:0] h_distance = next_sequence - j_expected;
    wire [11:0] h_after = next_sequence - j_expected_first;
    wire        j_release = (release_flag & judge_select) != 32'd0;
    wire        j_start_free = j_ends[0] || (!j_lost_range && (!j_gap || j_release));
    wire        h_leaving = j_stored[0] && (j_discard || j_open || !j_starts[0] || j_start_free) && (credit_free >= 5'd8);
    // Flag whether the entry registers belong to the head at the merge's turn
    // They hold the entry read in the cycle before, so a head whose source
    // has just come to the turn has no hold test yet, and the merge waits.
    assign head_read = (judge_select == next_select);
    assign head_hold = head_read && j_synced && h_leaving && !h_distance[11] &&
                       (h_distance[11:3] != 9'd0) && (h_after[11:3] != 9'd0);

    assign drain_valid = engine_send | (d_free & ~judge_valid);
    assign drain_send = engine_send;
    assign drain_source = scan;
    assign drain_index = d_expected[2:0];
    assign pending_source = scan;
    assign pending_index = d_expected[2:0];

    assign issue_valid = (judge_valid & j_forward) | abort_issue | engine_send;
    assign issue_beats = (judge_valid & j_forward) ? j_beats : (abort_issue ? 3'd1 : 3'd4);
    assign abort_valid = abort_issue;
    assign abort_source = abort_pick;
    assign abort_sequence = abort_first[abort_pick*12 +: 12];

    assign handoff_valid = d_handoff & ~engine_beside;
    assign handoff_source = scan;
    assign handoff_expected = d_expected;
    assign handoff_missing = d_gap_cells;

    assign store_valid = judge_valid & ev_stored;
    assign store_source = judge_source;
    assign store_sequence = judge_sequence;
    assign pass_valid = engine_pass;
    assign pass_source = scan;
    assign pass_sequence = d_expected;

    // Check the early entry and the drain row against the table
    always @(posedge clk) begin
        if (rst_n)
            assert (scan_select == (32'd1 << scan) && release_select == (32'd1 << release_source)) else $error("one-hot source copy differs");
        if (rst_n)
            assert ({drain_row, d_release, d_aborting} ==
                {synced[scan], expected[scan*12 +: 12], stored[scan*8 +: 8], lost[scan*8 +: 8], starts[scan*8 +: 8], ends[scan*8 +: 8],
                 open_flag[scan], discard_flag[scan], release_flag[scan], abort_pending[scan]})
                else $error("drain row differs from the table");
        if (rst_n)
            assert (!judge_valid || judge_select == (32'd1 << judge_source)) else $error("early entry read for another source");
        if (rst_n)
            assert (!judge_valid || {j_synced, j_expected, j_stored, j_lost, j_starts, j_ends, j_open, j_discard, j_aborting} ==
                {synced[judge_source], expected[judge_source*12 +: 12], stored[judge_source*8 +: 8], lost[judge_source*8 +: 8],
                 starts[judge_source*8 +: 8], ends[judge_source*8 +: 8], open_flag[judge_source], discard_flag[judge_source],
                 abort_pending[judge_source]}) else $error("early entry differs from the table");
        if (rst_n)
            assert (!(judge_valid && j_forward && engine_send)) else $error("forward and drain issued together");
    end

    // Top counter events 0 to 10 and 12
    wire judge_lost = judge_valid & (j_lost_count != 12'd0);
    wire drain_lost = ~judge_valid & (d_lost_count != 12'd0);

    assign events[0]  = judge_valid & ev_forward;
    assign events[1]  = judge_valid & ev_stored;
    assign events[2]  = engine_send;
    assign events[3]  = judge_valid & ev_duplicate;
    assign events[4]  = judge_valid & ev_beyond;
    assign events[5]  = judge_valid & ev_unsynced;
    assign events[6]  = judge_valid & ev_full;
    assign events[7]  = judge_lost | drain_lost;
    assign events[8]  = ev_timeout & ~judge_valid;
    assign events[9]  = abort_issue;
    assign events[10] = (judge_valid & ev_judge_stranded) | (~judge_valid & ev_drain_stranded);
    assign event_report = judge_valid & ev_report;
    assign lost_amount = judge_valid ? j_lost_count : d_lost_count;

endmodule
