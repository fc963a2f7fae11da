// Register block

module frx_top_regs (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [15:0] reg_wdata,
    output reg         reg_ack,
    output reg  [15:0] reg_rdata,

    input  wire        core_running,

    output reg         cfg_req,
    input  wire        cfg_ack,
    output reg         transfer_merge_enable,
    output reg  [3:0]  transfer_lane_enable,
    output reg  [15:0] transfer_budget,
    output reg  [15:0] transfer_gap_timeout,

    output reg         access_req,
    input  wire        access_ack,
    output reg         access_clear,
    output reg  [7:0]  access_address,
    input  wire [15:0] access_data
);

    localparam [7:0] ADDR_ID            = 8'h00;
    localparam [7:0] ADDR_CTRL          = 8'h01;
    localparam [7:0] ADDR_BUDGET        = 8'h02;
    localparam [7:0] ADDR_GAP_TIMEOUT   = 8'h03;
    localparam [7:0] ADDR_COUNTER_CLEAR = 8'h04;
    localparam [7:0] ADDR_STATUS        = 8'h05;
    localparam [7:0] ADDR_LANE_FIRST    = 8'h10;
    localparam [7:0] ADDR_LANE_LAST     = 8'h2F;
    localparam [7:0] ADDR_TOP_FIRST     = 8'h40;
    localparam [7:0] ADDR_TOP_LAST      = 8'h4D;

    localparam [15:0] BLOCK_ID            = 16'h4658;
    localparam        RESET_MERGE_ENABLE  = 1'b1;
    localparam [3:0]  RESET_LANE_ENABLE   = 4'hF;
    localparam [15:0] RESET_BUDGET        = 16'h0400;
    localparam [15:0] RESET_GAP_TIMEOUT   = 16'h0080;

    // Register the port inputs
    reg        request;
    reg        request_write;
    reg [7:0]  request_address;
    reg [15:0] request_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request         <= 1'b0;
            request_write   <= 1'b0;
            request_address <= 8'd0;
            request_data    <= 16'd0;
        end else begin
            request         <= reg_req;
            request_write   <= reg_write;
            request_address <= reg_addr;
            request_data    <= reg_wdata;
        end
    end

    // Synchronize the core side flags
    wire core_running_sync;
    wire cfg_ack_sync;
    wire access_ack_sync;

    frx_sync_bit u_core_running_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (core_running),
        .data_out (core_running_sync)
    );

    frx_sync_bit u_cfg_ack_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (cfg_ack),
        .data_out (cfg_ack_sync)
    );

    frx_sync_bit u_access_ack_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (access_ack),
        .data_out (access_ack_sync)
    );

    // Decode the request
    wire select_status      = request_address == ADDR_STATUS;
    wire select_lane        = request_address >= ADDR_LANE_FIRST && request_address <= ADDR_LANE_LAST;
    wire select_top         = request_address >= ADDR_TOP_FIRST && request_address <= ADDR_TOP_LAST;
    wire core_read          = !request_write && (select_status || select_lane || select_top);
    wire core_clear         = request_write && request_address == ADDR_COUNTER_CLEAR && request_data[0];
    wire core_access        = core_read || core_clear;

    // Hold core accesses until the synchronized running flag has settled
    // The flag's synchronizer is cleared with the register side, so for two
    // cycles after rst_reg_n it reads a running core as stopped.
    reg  [1:0] settle_count;
    wire       core_known = settle_count == 2'd3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            settle_count <= 2'd0;
        else if (!core_known)
            settle_count <= settle_count + 2'd1;
    end

    reg  access_load;
    wire access_idle        = !access_load && !access_req && !reg_ack;
    wire access_start       = access_idle && request;
    wire local_access       = access_start && !core_access;
    wire core_access_early  = access_start && core_access && core_known && !core_running_sync;
    wire core_access_launch = access_start && core_access && core_known && core_running_sync && !access_ack_sync;
    wire register_write     = local_access && request_write;

    // Write the configuration registers
    reg        merge_enable;
    reg [3:0]  lane_enable;
    reg [15:0] budget;
    reg [15:0] gap_timeout;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_enable <= RESET_MERGE_ENABLE;
            lane_enable  <= RESET_LANE_ENABLE;
            budget       <= RESET_BUDGET;
            gap_timeout  <= RESET_GAP_TIMEOUT;
        end else if (register_write) begin
            if (request_address == ADDR_CTRL) begin
                merge_enable <= request_data[0];
                lane_enable  <= request_data[7:4];
            end
            if (request_address == ADDR_BUDGET) begin
                budget <= request_data;
            end
            if (request_address == ADDR_GAP_TIMEOUT) begin
                gap_timeout <= request_data;
            end
        end
    end

    // Select local read data
    reg [15:0] local_data;

    always @(*) begin
        case (request_address)
            ADDR_ID:          local_data = BLOCK_ID;
            ADDR_CTRL:        local_data = {8'd0, lane_enable, 3'd0, merge_enable};
            ADDR_BUDGET:      local_data = budget;
            ADDR_GAP_TIMEOUT: local_data = gap_timeout;
            default:          local_data = 16'd0;
        endcase
    end

    // Answer the register port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_ack       <= 1'b0;
            reg_rdata     <= 16'd0;
            access_load   <= 1'b0;
            access_req    <= 1'b0;
        end else begin
            access_load <= core_access_launch;

            if (access_load) begin
                access_req <= 1'b1;
            end

            if (local_access) begin
                reg_ack   <= 1'b1;
                reg_rdata <= request_write ? 16'd0 : local_data;
            end else if (core_access_early) begin
                reg_ack   <= 1'b1;
                reg_rdata <= 16'd0;
            end else if (access_req && access_ack_sync) begin
                reg_ack    <= 1'b1;
                reg_rdata  <= access_clear ? 16'd0 : access_data;
                access_req <= 1'b0;
            end else if (access_req && !core_running_sync) begin
                reg_ack    <= 1'b1;
                reg_rdata  <= 16'd0;
                access_req <= 1'b0;
            end else if (reg_ack && !request) begin
                reg_ack <= 1'b0;
            end
        end
    end

    // Hold the access request for the core side
    // These flops have no reset, so that a register reset never changes
    // them under the core side while it samples them.
    always @(posedge clk) begin
        if (core_access_launch) begin
            access_clear   <= request_write;
            access_address <= request_address;
        end
    end

    // Track configuration transfers due
    // A transfer starts only while the core side runs, and one that the
    // core side cannot finish because it entered reset is withdrawn and
    // started again later. The core then never receives a snapshot older
    // than the writes made while it was in reset.
    reg running_seen;
    reg cfg_pending;
    reg cfg_load;

    wire running_rise = core_running_sync && !running_seen;
    wire cfg_idle     = !cfg_load && !cfg_req && !cfg_ack_sync;
    wire cfg_start    = cfg_pending && cfg_idle && core_running_sync;
    wire cfg_withdraw = (cfg_load || cfg_req) && !core_running_sync;
    wire any_write    = access_start && request_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running_seen <= 1'b0;
            cfg_pending  <= 1'b1;
            cfg_load     <= 1'b0;
            cfg_req      <= 1'b0;
        end else begin
            running_seen <= core_running_sync;
            cfg_load     <= cfg_start;

            if (any_write || running_rise || cfg_withdraw) begin
                cfg_pending <= 1'b1;
            end else if (cfg_start) begin
                cfg_pending <= 1'b0;
            end

            if (cfg_withdraw) begin
                cfg_req <= 1'b0;
            end else if (cfg_load) begin
                cfg_req <= 1'b1;
            end else if (cfg_ack_sync) begin
                cfg_req <= 1'b0;
            end
        end
    end

    // Snapshot the configuration for the transfer
    // No reset here either, for the same reason as the access request.
    always @(posedge clk) begin
        if (cfg_start) begin
            transfer_merge_enable <= merge_enable;
            transfer_lane_enable  <= lane_enable;
            transfer_budget       <= budget;
            transfer_gap_timeout  <= gap_timeout;
        end
    end

endmodule
