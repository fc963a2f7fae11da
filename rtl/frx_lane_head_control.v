// Lane head slot presentation

module frx_lane_head_control (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        test_enable,
    input  wire        running,
    input  wire [5:0]  committed_slots,
    input  wire        lead_over,
    input  wire [8:0]  status_entry,
    input  wire        stage_ready,
    input  wire        stage_ready_next,
    input  wire [4:0]  stage_position,
    input  wire [23:0] stage_header,
    input  wire        head_pop,
    input  wire        head_skip,
    output reg  [5:0]  head_count,
    output reg         head_valid,
    output reg  [1:0]  head_kind,
    output reg  [5:0]  head_slot,
    output reg         head_gap,
    output reg         head_start,
    output reg  [5:0]  head_length,
    output reg  [4:0]  head_source,
    output reg  [11:0] head_sequence,
    output reg         pop_command,
    output wire        release_cell,
    output reg         count_header_error,
    output reg         count_cell_error,
    output reg         count_idle,
    output reg         count_good,
    output reg         count_discard
);

    localparam [1:0] STATE_LOAD = 2'd0;
    localparam [1:0] STATE_WAIT = 2'd1;
    localparam [1:0] STATE_PRESENT = 2'd2;
    localparam [1:0] STATE_WITHDRAW = 2'd3;

    localparam [1:0] KIND_IDLE = 2'd0;
    localparam [1:0] KIND_GOOD = 2'd1;
    localparam [1:0] KIND_HEADER_ERROR = 2'd2;
    localparam [1:0] KIND_CELL_ERROR = 2'd3;

    reg  [1:0] state;
    reg        skip_command;
    reg  [1:0] status_kind;
    reg  [5:0] status_slot;
    reg        status_gap;
    reg        discard_gap;
    reg  [1:0] withdraw_count;

    reg        staged;
    wire       status_cell;
    wire       command;
    wire       slot_command;
    wire       withdraw;
    wire       withdraw_done;
    wire       discard;
    wire       present;
    wire       release_slot;
    wire       head_committed;
    wire       head_clk;

    // Register the commands at the lane edge
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pop_command <= 1'b0;
            skip_command <= 1'b0;
        end else begin
            pop_command <= head_pop;
            skip_command <= head_skip;
        end
    end

    // Kinds good and cell error carry a cell, and both have bit 0 set.
    assign status_cell = status_kind[0];
    assign head_committed = (committed_slots != head_count);
    assign command = ((state == STATE_PRESENT) | (state == STATE_WITHDRAW)) & (pop_command | skip_command);
    assign slot_command = pop_command | skip_command;
    assign withdraw = (state == STATE_PRESENT) & ~command & lead_over;
    assign withdraw_done = (state == STATE_WITHDRAW) & ~command & (withdraw_count == 2'd3);
    assign discard = ((state == STATE_WAIT) & lead_over & (~status_cell | (stage_ready & staged))) | withdraw_done;
    assign present = (state == STATE_WAIT) & ~lead_over & (~status_cell | (stage_ready_next & staged));
    assign release_slot = command | discard;
    assign release_cell = running & release_slot & status_cell;

    // Compare the staged slot with the head one cycle late. This is safe
    // because staging becomes ready at least eight cycles after its
    // position changes.
    always @(posedge clk) begin
        staged <= (stage_position == head_count[4:0]);
    end

    // Load the status of the next committed slot
    always @(posedge clk) begin
        if (running && state == STATE_LOAD && head_committed) begin
            status_kind <= status_entry[1:0];
            status_slot <= status_entry[7:2];
            status_gap <= status_entry[8];
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state <= STATE_LOAD;
            head_count <= 6'd0;
            head_valid <= 1'b0;
            discard_gap <= 1'b0;
        end else if (!running) begin
            state <= STATE_LOAD;
            head_count <= 6'd0;
            head_valid <= 1'b0;
            discard_gap <= 1'b0;
        end else begin
            case (state)
                STATE_LOAD: begin
                    if (head_committed)
                        state <= STATE_WAIT;
                end
                STATE_WAIT: begin
                    if (discard) begin
                        state <= STATE_LOAD;
                        head_count <= head_count + 6'd1;
                        discard_gap <= 1'b1;
                    end else if (present) begin
                        state <= STATE_PRESENT;
                        head_valid <= 1'b1;
                        discard_gap <= 1'b0;
                    end
                end
                STATE_PRESENT: begin
                    if (command) begin
                        state <= STATE_LOAD;
                        head_count <= head_count + 6'd1;
                        head_valid <= 1'b0;
                    end else if (withdraw) begin
                        state <= STATE_WITHDRAW;
                        head_valid <= 1'b0;
                    end
                end
                default: begin
                    if (command) begin
                        state <= STATE_LOAD;
                        head_count <= head_count + 6'd1;
                    end else if (withdraw_done) begin
                        state <= STATE_LOAD;
                        head_count <= head_count + 6'd1;
                        discard_gap <= 1'b1;
                    end
                end
            endcase
        end
    end

    // A withdrawn head stays in place for four cycles, so that a command
    // already on its way from the top still applies to it.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            withdraw_count <= 2'd0;
        else if (state == STATE_WITHDRAW)
            withdraw_count <= withdraw_count + 2'd1;
        else
            withdraw_count <= 2'd0;
    end

    // Present the head fields, with the header only for slots with a cell.
    // Their clock runs in the wait state, the only one that presents, and in
    // reset, so that a reset that starts low in a two-state simulation still
    // clears them at a clock edge.
    frx_clock_gate u_head_clock_gate (
        .clk         (clk),
        .enable      ((state == STATE_WAIT) | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk or negedge reset_n) begin
        if (!reset_n) begin
            head_kind <= 2'd0;
            head_slot <= 6'd0;
            head_gap <= 1'b0;
            head_start <= 1'b0;
            head_length <= 6'd0;
            head_source <= 5'd0;
            head_sequence <= 12'd0;
        end else if (present) begin
            head_kind <= status_kind;
            head_slot <= status_slot;
            head_gap <= status_gap | discard_gap;
            head_start <= status_cell & stage_header[23];
            head_length <= status_cell ? stage_header[22:17] : 6'd0;
            head_source <= status_cell ? stage_header[16:12] : 5'd0;
            head_sequence <= status_cell ? stage_header[11:0] : 12'd0;
        end
    end

    // Count slot kinds as slots leave. Every registered pop or skip counts,
    // also one that meets the flush after running falls, since the cell
    // stage delivers a popped cell's beats in either case.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            count_header_error <= 1'b0;
            count_cell_error <= 1'b0;
            count_idle <= 1'b0;
            count_good <= 1'b0;
            count_discard <= 1'b0;
        end else begin
            count_header_error <= slot_command & (status_kind == KIND_HEADER_ERROR);
            count_cell_error <= slot_command & (status_kind == KIND_CELL_ERROR);
            count_idle <= slot_command & (status_kind == KIND_IDLE);
            count_good <= slot_command & (status_kind == KIND_GOOD);
            count_discard <= discard;
        end
    end

endmodule
