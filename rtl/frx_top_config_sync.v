// Configuration capture

module frx_top_config_sync (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire        cfg_req,
    output reg         cfg_ack,
    input  wire        transfer_merge_enable,
    input  wire [3:0]  transfer_lane_enable,
    input  wire [15:0] transfer_budget,
    input  wire [15:0] transfer_gap_timeout,

    output reg         core_running,
    output reg         cfg_valid,
    output reg         cfg_merge_enable,
    output reg  [3:0]  cfg_lane_enable,
    output reg  [15:0] cfg_budget,
    output reg  [15:0] cfg_gap_timeout
);

    localparam        RESET_MERGE_ENABLE = 1'b1;
    localparam [3:0]  RESET_LANE_ENABLE  = 4'hF;
    localparam [15:0] RESET_BUDGET       = 16'h0400;
    localparam [15:0] RESET_GAP_TIMEOUT  = 16'h0080;

    // Synchronize the transfer request
    wire cfg_req_sync;

    frx_sync_bit u_cfg_req_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (cfg_req),
        .data_out (cfg_req_sync)
    );

    wire capture = cfg_req_sync && !cfg_ack;

    // Run the handshake
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_running <= 1'b0;
            cfg_ack      <= 1'b0;
            cfg_valid    <= 1'b0;
        end else begin
            core_running <= 1'b1;

            if (capture) begin
                cfg_ack   <= 1'b1;
                cfg_valid <= 1'b1;
            end else if (!cfg_req_sync) begin
                cfg_ack <= 1'b0;
            end
        end
    end

    // Capture the held configuration
    // Keep the gate open in reset, so that a reset low from the start, which
    // has no falling edge, still clears the copies through the clock.
    wire capture_clk;

    frx_clock_gate u_capture_clock_gate (
        .clk         (clk),
        .enable      (!rst_n | capture),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_merge_enable <= RESET_MERGE_ENABLE;
            cfg_lane_enable  <= RESET_LANE_ENABLE;
            cfg_budget       <= RESET_BUDGET;
            cfg_gap_timeout  <= RESET_GAP_TIMEOUT;
        end else begin
            cfg_merge_enable <= transfer_merge_enable;
            cfg_lane_enable  <= transfer_lane_enable;
            cfg_budget       <= transfer_budget;
            cfg_gap_timeout  <= transfer_gap_timeout;
        end
    end

endmodule
