// Lane slot status array

module frx_lane_slot_status (
    input  wire       write_clk,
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
    reg [8:0] entry [0:31];

    always @(posedge write_clk) begin
        if (write_enable)
            entry[write_position] <= write_entry;
    end

    assign head_entry = entry[head_position];
    assign prefetch_entry = entry[prefetch_position][7:0];

endmodule
