// Lane core-side pointers and flush

module frx_lane_read_pointer (
    input  wire       clk,
    input  wire       reset_n,
    input  wire [9:0] write_pointer_sync,
    input  wire       flush_ack,
    input  wire       live,
    input  wire       aligned,
    input  wire       frame_locked,
    input  wire [5:0] head_count,
    output reg        flush_request,
    output reg        running,
    output reg  [9:0] read_pointer_gray,
    output wire [5:0] committed_slots,
    output reg        lead_over,
    output reg        lane_up
);

    localparam [1:0] STATE_REQUEST = 2'd0;
    localparam [1:0] STATE_RELEASE = 2'd1;
    localparam [1:0] STATE_RUN = 2'd2;
    localparam [9:0] LEAD_LIMIT = 10'd496;

    reg  [1:0] state;
    reg        ack_low_seen;
    reg  [9:0] write_binary;
    reg  [9:0] read_binary;

    wire       write_zero;
    wire [9:0] read_words;
    wire [9:0] lead_words;
    wire [9:0] next_pointer;

    function [9:0] gray_to_binary;
        input [9:0] gray;
        integer bit_index;
        begin
            gray_to_binary[9] = gray[9];
            for (bit_index = 8; bit_index >= 0; bit_index = bit_index - 1)
                gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
        end
    endfunction

    assign write_zero = (write_pointer_sync == 10'd0);

    // Run the flush handshake. An acknowledge is taken only after it has
    // been seen low in this request, so that one left over from a flush cut
    // short by a core reset cannot end the new one.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state <= STATE_REQUEST;
            flush_request <= 1'b0;
            running <= 1'b0;
            ack_low_seen <= 1'b0;
        end else begin
            case (state)
                STATE_REQUEST: begin
                    flush_request <= 1'b1;
                    if (!flush_ack)
                        ack_low_seen <= 1'b1;
                    if (flush_request && ack_low_seen && flush_ack && write_zero) begin
                        state <= STATE_RELEASE;
                        flush_request <= 1'b0;
                    end
                end
                STATE_RELEASE: begin
                    if (!flush_ack) begin
                        state <= STATE_RUN;
                        running <= 1'b1;
                    end
                end
                default: begin
                    if (!live) begin
                        state <= STATE_REQUEST;
                        running <= 1'b0;
                        ack_low_seen <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Decode the write pointer
    always @(posedge clk) begin
        write_binary <= gray_to_binary(write_pointer_sync);
    end

    assign committed_slots = write_binary[9:4];

    // Step the published read pointer one word a cycle. It has no reset,
    // because an asynchronous clear would change several Gray bits at once.
    assign read_words = {head_count, 4'd0};
    assign next_pointer = read_binary + 10'd1;

    always @(posedge clk) begin
        if (flush_request) begin
            read_binary <= 10'd0;
            read_pointer_gray <= 10'd0;
        end else if (running && read_binary != read_words) begin
            read_binary <= next_pointer;
            read_pointer_gray <= next_pointer ^ (next_pointer >> 1);
        end
    end

    // Flag a write pointer lead over 31 slots
    assign lead_words = write_binary - read_words;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            lead_over <= 1'b0;
            lane_up <= 1'b0;
        end else begin
            lead_over <= running & (lead_words > LEAD_LIMIT);
            lane_up <= running & aligned & frame_locked;
        end
    end

endmodule
