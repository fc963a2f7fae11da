// Packet range of a source window

module frx_top_window (
    input  wire [7:0] stored,
    input  wire [7:0] lost,
    input  wire [7:0] ends,
    output wire       known_gap,
    output wire       lost_in_range,
    output wire [7:0] gap_cells
);

    reg [7:0] in_range;
    reg [7:0] occupied;
    reg [7:0] above;
    reg [7:0] missing_bits;
    integer position_a;
    integer position_b;

    // Walk positions 1 to 7, up to and including the first stored end cell
    always @* begin
        in_range = 8'd0;
        in_range[1] = 1'b1;
        for (position_a = 2; position_a < 8; position_a = position_a + 1) begin
            in_range[position_a] = in_range[position_a - 1] & ~(stored[position_a - 1] & ends[position_a - 1]);
        end
    end

    // Find missing cells and what lies above them
    always @* begin
        occupied = (stored | lost) & in_range;
        missing_bits = ~stored & ~lost & in_range;
        above = 8'd0;
        for (position_b = 6; position_b >= 0; position_b = position_b - 1) begin
            above[position_b] = above[position_b + 1] | occupied[position_b + 1];
        end
    end

    assign known_gap = |(missing_bits & above);
    assign lost_in_range = |(lost & ~stored & in_range);
    assign gap_cells = missing_bits & above;

endmodule
