// Lane header prefetch

module frx_lane_header_prefetch (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        running,
    input  wire [5:0]  committed_slots,
    input  wire [5:0]  head_count,
    input  wire [7:0]  status_entry,
    input  wire        queue_full,
    input  wire        read_grant,
    input  wire [23:0] read_data,
    output wire [4:0]  prefetch_position,
    output wire        read_request,
    output wire [7:0]  read_address,
    output wire        push,
    output wire [4:0]  push_source,
    output wire [11:0] push_sequence,
    output wire        push_start,
    output wire [5:0]  push_length,
    output wire [5:0]  push_slot,
    output wire        push_cell_error,
    output wire [4:0]  push_position
);

    localparam [1:0] STATE_SCAN = 2'd0;
    localparam [1:0] STATE_CHECK = 2'd1;
    localparam [1:0] STATE_PUSH = 2'd2;

    reg  [1:0]  state;
    reg  [5:0]  prefetch_count;
    reg         read_granted;
    reg  [1:0]  slot_kind;
    reg  [5:0]  slot_number;
    reg  [4:0]  slot_position;
    reg  [23:0] header;

    wire [5:0]  head_distance;
    wire        behind;
    wire        slot_committed;
    wire        slot_cell;

    assign prefetch_position = prefetch_count[4:0];

    // Catch up with the head when it has passed slots without a cell.
    assign head_distance = head_count - prefetch_count;
    assign behind = ~head_distance[5] & (head_distance != 6'd0);
    assign slot_committed = (committed_slots != prefetch_count);
    assign slot_cell = slot_kind[0];

    // Read the status of each committed slot
    always @(posedge clk) begin
        if (running && state == STATE_SCAN && !behind && slot_committed) begin
            slot_kind <= status_entry[1:0];
            slot_number <= status_entry[7:2];
            slot_position <= prefetch_count[4:0];
        end
    end

    // Capture the header word straight from the macro
    always @(posedge clk) begin
        header <= read_data;
    end

    // Act on the grant a cycle later, which keeps the port arbitration out
    // of this state machine. The header is captured in that same cycle.
    assign read_request = (state == STATE_CHECK) & slot_cell & ~queue_full & ~read_granted;
    assign read_address = {slot_position, 3'd0};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            read_granted <= 1'b0;
        else
            read_granted <= read_request & read_grant;
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state <= STATE_SCAN;
            prefetch_count <= 6'd0;
        end else if (!running) begin
            state <= STATE_SCAN;
            prefetch_count <= 6'd0;
        end else begin
            case (state)
                STATE_SCAN: begin
                    if (behind)
                        prefetch_count <= head_count;
                    else if (slot_committed)
                        state <= STATE_CHECK;
                end
                STATE_CHECK: begin
                    if (!slot_cell) begin
                        state <= STATE_SCAN;
                        prefetch_count <= prefetch_count + 6'd1;
                    end else if (read_granted) begin
                        state <= STATE_PUSH;
                        prefetch_count <= prefetch_count + 6'd1;
                    end
                end
                default: begin
                    state <= STATE_SCAN;
                end
            endcase
        end
    end

    // Push the entry for the queue
    assign push = (state == STATE_PUSH);
    assign push_start = header[23];
    assign push_length = header[22:17];
    assign push_source = header[16:12];
    assign push_sequence = header[11:0];
    assign push_slot = slot_number;
    assign push_cell_error = slot_kind[1];
    assign push_position = slot_position;

endmodule
