// Lane header queue

module frx_lane_header_queue #(
    parameter DEPTH = 32
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        test_enable,
    input  wire        running,
    input  wire        push,
    input  wire [4:0]  push_source,
    input  wire [11:0] push_sequence,
    input  wire        push_start,
    input  wire [5:0]  push_length,
    input  wire [5:0]  push_slot,
    input  wire        push_cell_error,
    input  wire [4:0]  push_position,
    input  wire        pop,
    output wire        full,
    output wire        oldest_valid,
    output wire [4:0]  oldest_position,
    output reg         second_valid,
    output reg  [4:0]  second_position,
    input  wire        lookup_valid,
    input  wire [4:0]  lookup_source,
    input  wire [11:0] lookup_sequence,
    output reg         lookup_done,
    output reg         lookup_hit,
    output reg         lookup_start,
    output reg  [5:0]  lookup_length,
    output reg  [5:0]  lookup_slot
);

    function integer index_width;
        input integer value;
        integer remaining;
        begin
            index_width = 1;
            remaining = value;
            while (remaining > 1) begin
                index_width = index_width + 1;
                remaining = remaining / 2;
            end
        end
    endfunction

    localparam INDEX_WIDTH = index_width(DEPTH - 1);
    localparam COUNT_WIDTH = index_width(DEPTH);
    localparam ENTRY_WIDTH = 36;
    localparam integer LAST = DEPTH - 1;
    localparam integer SIZE = DEPTH;
    localparam [INDEX_WIDTH-1:0] LAST_INDEX = LAST[INDEX_WIDTH-1:0];
    localparam [COUNT_WIDTH-1:0] FULL_COUNT = SIZE[COUNT_WIDTH-1:0];

    reg  [INDEX_WIDTH-1:0] read_index;
    reg  [INDEX_WIDTH-1:0] write_index;
    reg  [COUNT_WIDTH-1:0] count;
    reg  [DEPTH-1:0]       entry_valid;

    wire [INDEX_WIDTH-1:0] read_next;
    wire [INDEX_WIDTH-1:0] write_next;
    wire [ENTRY_WIDTH-1:0] push_entry;
    wire [ENTRY_WIDTH-1:0] entries [0:DEPTH-1];
    wire [DEPTH-1:0]       request_match;
    wire [DEPTH-1:0]       from_oldest;

    reg                    request_valid;
    reg  [4:0]             request_source;
    reg  [11:0]            request_sequence;
    wire [DEPTH-1:0]       upper_match;
    reg                    match_valid;
    reg                    match_any;
    reg  [DEPTH-1:0]       candidates;
    reg  [DEPTH-1:0]       earlier;
    reg  [DEPTH-1:0]       selected;
    reg  [12:0]            selected_fields;
    wire                   match_clk;
    wire                   result_clk;
    integer                index;
    integer                shift;

    assign read_next = (read_index == LAST_INDEX) ? {INDEX_WIDTH{1'b0}} : read_index + 1'b1;
    assign write_next = (write_index == LAST_INDEX) ? {INDEX_WIDTH{1'b0}} : write_index + 1'b1;
    assign push_entry = {push_position, push_cell_error, push_slot, push_length, push_start, push_source, push_sequence};

    // Keep each entry on its own gated clock, loaded only by its push
    genvar entry_index;
    generate
        for (entry_index = 0; entry_index < DEPTH; entry_index = entry_index + 1) begin : entry
            localparam [INDEX_WIDTH-1:0] SLOT = entry_index;
            wire                   load = push & (write_index == SLOT);
            wire                   gated_clk;
            reg  [ENTRY_WIDTH-1:0] fields;

            frx_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                fields <= push_entry;
            end

            assign entries[entry_index] = fields;
            assign request_match[entry_index] = entry_valid[entry_index] & ~fields[30] & (fields[16:12] == request_source) & (fields[11:0] == request_sequence);
            if (entry_index == DEPTH - 1) begin : last
                assign from_oldest[entry_index] = 1'b1;
            end else begin : inner
                assign from_oldest[entry_index] = (SLOT >= read_index);
            end
        end
    endgenerate

    // Track occupancy
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_index <= {INDEX_WIDTH{1'b0}};
            write_index <= {INDEX_WIDTH{1'b0}};
            count <= {COUNT_WIDTH{1'b0}};
            entry_valid <= {DEPTH{1'b0}};
        end else if (!running) begin
            read_index <= {INDEX_WIDTH{1'b0}};
            write_index <= {INDEX_WIDTH{1'b0}};
            count <= {COUNT_WIDTH{1'b0}};
            entry_valid <= {DEPTH{1'b0}};
        end else begin
            if (push) begin
                write_index <= write_next;
                entry_valid[write_index] <= 1'b1;
            end
            if (pop) begin
                read_index <= read_next;
                entry_valid[read_index] <= 1'b0;
            end
            if (push && !pop)
                count <= count + 1'b1;
            else if (pop && !push)
                count <= count - 1'b1;
        end
    end

    assign full = (count == FULL_COUNT);

    // Give the cell staging its next two slots
    assign oldest_valid = (count != {COUNT_WIDTH{1'b0}});
    assign oldest_position = entries[read_index][35:31];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            second_valid <= 1'b0;
            second_position <= 5'd0;
        end else begin
            second_valid <= running & (count > 1);
            second_position <= entries[read_next][35:31];
        end
    end

    // Register the lookup request at the lane edge
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            request_valid <= 1'b0;
            request_source <= 5'd0;
            request_sequence <= 12'd0;
        end else begin
            request_valid <= lookup_valid;
            request_source <= lookup_source;
            request_sequence <= lookup_sequence;
        end
    end

    // Compare every good entry. Matches from the oldest entry to the end of
    // the array come first, so that the oldest is found after a wrap.
    assign upper_match = request_match & from_oldest;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            match_valid <= 1'b0;
        else
            match_valid <= request_valid;
    end

    // Clock the matches only for a request. This gate and the result's are
    // open in reset too, so that a reset that starts low in a two-state
    // simulation still clears their flops at a clock edge.
    frx_clock_gate u_match_clock_gate (
        .clk         (clk),
        .enable      (request_valid | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (match_clk)
    );

    always @(posedge match_clk or negedge reset_n) begin
        if (!reset_n) begin
            match_any <= 1'b0;
            candidates <= {DEPTH{1'b0}};
        end else begin
            match_any <= |request_match;
            candidates <= (|upper_match) ? upper_match : request_match;
        end
    end

    // Pick the lowest candidate by a prefix OR, and its fields
    always @(*) begin
        earlier = {candidates[DEPTH-2:0], 1'b0};
        for (shift = 1; shift < DEPTH; shift = shift * 2)
            earlier = earlier | (earlier << shift);
        selected = candidates & ~earlier;
        selected_fields = 13'd0;
        for (index = 0; index < DEPTH; index = index + 1)
            selected_fields = selected_fields | ({13{selected[index]}} & entries[index][29:17]);
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            lookup_done <= 1'b0;
            lookup_hit <= 1'b0;
        end else begin
            lookup_done <= match_valid;
            lookup_hit <= match_valid & match_any;
        end
    end

    // Clock the result fields only for a match
    frx_clock_gate u_result_clock_gate (
        .clk         (clk),
        .enable      (match_valid | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk or negedge reset_n) begin
        if (!reset_n) begin
            lookup_start <= 1'b0;
            lookup_length <= 6'd0;
            lookup_slot <= 6'd0;
        end else begin
            lookup_start <= selected_fields[0];
            lookup_length <= selected_fields[6:1];
            lookup_slot <= selected_fields[12:7];
        end
    end

endmodule
