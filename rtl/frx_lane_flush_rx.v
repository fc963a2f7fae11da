// Lane receive-side flush

module frx_lane_flush_rx (
    input  wire clk,
    input  wire reset_n,
    input  wire flush_request,
    input  wire read_pointer_zero,
    output reg  flush_ack,
    output reg  live,
    output wire flush_clear,
    output wire writer_enable
);

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_CLEAR = 2'd1;
    localparam [1:0] STATE_ACK = 2'd2;

    reg [1:0] state;

    // Clear the write side while the core side asks for it
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state <= STATE_IDLE;
            flush_ack <= 1'b0;
            live <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (flush_request)
                        state <= STATE_CLEAR;
                end
                STATE_CLEAR: begin
                    if (read_pointer_zero) begin
                        state <= STATE_ACK;
                        flush_ack <= 1'b1;
                        live <= 1'b1;
                    end
                end
                default: begin
                    if (!flush_request) begin
                        state <= STATE_IDLE;
                        flush_ack <= 1'b0;
                    end
                end
            endcase
        end
    end

    assign flush_clear = (state != STATE_IDLE);
    assign writer_enable = live & (state == STATE_IDLE);

endmodule
