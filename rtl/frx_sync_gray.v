// Gray pointer synchronizer

module frx_sync_gray #(
    parameter WIDTH = 10
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] gray_in,
    output wire [WIDTH-1:0] gray_out
);

    // No reset here: an asynchronous clear would change several bits at
    // once. The lane flush clears the source register instead.
    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;

    always @(posedge clk) begin
        stage1 <= gray_in;
        stage2 <= stage1;
    end

    assign gray_out = stage2;

endmodule
