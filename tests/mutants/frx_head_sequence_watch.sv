// Head sequence left by a reset

module frx_head_sequence_watch (
    input wire        clk,
    input wire        reset_n,
    input wire        head_valid,
    input wire [11:0] head_sequence
);

    // Start from known flags, since a random start draws every flop of the top.
    reg     in_reset = 1'b0;
    reg     stale = 1'b0;
    integer cycles = 0;

    // Report the value that each reset leaves, and how long it stays with
    // head_valid low
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            in_reset <= 1'b1;
            stale <= 1'b0;
        end else if (in_reset) begin
            in_reset <= 1'b0;
            cycles <= 0;
            if (head_sequence !== 12'd0) begin
                stale <= 1'b1;
                $display("[watch] %m: head_sequence %h stale at reset release, head_valid %b", head_sequence, head_valid);
            end else begin
                $display("[watch] %m: head_sequence %h cleared at reset release, head_valid %b", head_sequence, head_valid);
            end
        end else if (stale) begin
            cycles <= cycles + 1;
            if (head_valid) begin
                stale <= 1'b0;
                $display("[watch] %m: first head %0d cycles after reset release, head_sequence %h", cycles, head_sequence);
            end
        end
    end

endmodule

bind frx_lane_head_control frx_head_sequence_watch u_head_sequence_watch (
    .clk           (clk),
    .reset_n       (reset_n),
    .head_valid    (head_valid),
    .head_sequence (head_sequence)
);
