// Lane whose link flag has no reset
module frx_lane #(
    parameter HEADER_QUEUE_DEPTH = 48
) (
    input  wire         rxclk,
    input  wire         rst_rx_n,
    input  wire [31:0]  rx_data,
    input  wire [3:0]   rx_k,
    input  wire         core_clk,
    input  wire         rst_core_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,
    output wire         head_valid,
    output wire [1:0]   head_kind,
    output wire [5:0]   head_slot,
    output wire         head_gap,
    output wire         head_start,
    output wire [5:0]   head_length,
    output wire [4:0]   head_source,
    output wire [11:0]  head_sequence,
    input  wire         head_pop,
    input  wire         head_skip,
    output wire         beat_valid,
    output wire [127:0] beat_data,
    input  wire         lookup_valid,
    input  wire [4:0]   lookup_source,
    input  wire [11:0]  lookup_sequence,
    output wire         lookup_done,
    output wire         lookup_hit,
    output wire         lookup_start,
    output wire [5:0]   lookup_length,
    output wire [5:0]   lookup_slot,
    input  wire [2:0]   counter_select,
    output wire [15:0]  counter_value,
    input  wire         counter_clear,
    output wire         lane_up
);

    reg link_up;
    reg lookup_pending;

    // Keep the flag without a reset, so it never leaves the unknown state
    always @(posedge core_clk) begin
        link_up <= link_up;
    end

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            lookup_pending <= 1'b0;
        end else begin
            lookup_pending <= lookup_valid;
        end
    end

    assign lane_up = link_up;
    assign lookup_done = lookup_pending;
    assign lookup_hit = 1'b0;
    assign head_valid = 1'b0;
    assign head_kind = 2'b00;
    assign beat_valid = 1'b0;
    assign scan_out = scan_in;
    assign head_slot = 6'd0;
    assign head_gap = 1'b0;
    assign head_start = 1'b0;
    assign head_length = 6'd0;
    assign head_source = 5'd0;
    assign head_sequence = 12'd0;
    assign beat_data = 128'd0;
    assign lookup_start = 1'b0;
    assign lookup_length = 6'd0;
    assign lookup_slot = 6'd0;
    assign counter_value = 16'd0;

endmodule
