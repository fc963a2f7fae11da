// Lane slot status array

module frx_lane_slot_status (
    input  wire       write_clk,
    input  wire       test_enable,
    input  wire       write_enable,
    input  wire [4:0] write_position,
    input  wire [8:0] write_entry,
    input  wire [4:0] head_position,
    output wire [8:0] head_entry,
    input  wire [4:0] prefetch_position,
    output wire [7:0] prefetch_entry
);

    // The core side reads an entry only after the synchronized write
    // pointer has passed its slot, so the entry is stable by then.
    wire [8:0] entries [0:31];

    // Clock each entry only in the cycle of its write
    genvar position;
    generate
        for (position = 0; position < 32; position = position + 1) begin : entry
            localparam [4:0] POSITION = position;
            wire       gated_clk;
            reg  [8:0] fields;

            frx_clock_gate u_clock_gate (
                .clk         (write_clk),
                .enable      (write_enable & (write_position == POSITION)),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                fields <= write_entry;
            end

            assign entries[position] = fields;
        end
    endgenerate

    assign head_entry = entries[head_position];
    assign prefetch_entry = entries[prefetch_position][7:0];

endmodule
