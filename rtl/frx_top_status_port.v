// Counter and status read port

module frx_top_status_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire        access_req,
    output reg         access_ack,
    input  wire        access_clear,
    input  wire [7:0]  access_address,
    output reg  [15:0] access_data,

    input  wire [3:0]  lane_up,
    input  wire [3:0]  lockstep,
    input  wire        cfg_valid,
    input  wire        drop_seen,
    input  wire        egress_held,

    output wire [2:0]  lane_counter_select,
    input  wire [63:0] lane_counter_value,
    output wire [3:0]  top_counter_select,
    input  wire [15:0] top_counter_value,
    output wire        top_counter_load,
    output reg         counter_clear
);

    localparam [7:0] ADDR_LANE_FIRST = 8'h10;
    localparam [7:0] ADDR_LANE_LAST  = 8'h2F;
    localparam [7:0] ADDR_TOP_FIRST  = 8'h40;
    localparam [7:0] ADDR_TOP_LAST   = 8'h4D;

    // A lane counter is valid two cycles after its select and is then
    // registered here once more. Load the data one cycle later than that,
    // and raise the acknowledge in the cycle after the load. Register the
    // lane and top counter values only in the cycle before the load, since
    // the load is the one reader of both.
    localparam [2:0] SETTLE_VALUE = 3'd3;
    localparam [2:0] SETTLE_LOAD  = 3'd4;
    localparam [2:0] SETTLE_ACK   = 3'd5;

    // Synchronize the access request
    wire access_req_sync;

    frx_sync_bit u_access_req_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (access_req),
        .data_out (access_req_sync)
    );

    // Register the lane and merge status
    reg [3:0] lane_up_q;
    reg [3:0] lockstep_q;
    reg       egress_held_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_up_q     <= 4'd0;
            lockstep_q    <= 4'd0;
            egress_held_q <= 1'b0;
        end else begin
            lane_up_q     <= lane_up;
            lockstep_q    <= lockstep;
            egress_held_q <= egress_held;
        end
    end

    // Run the access
    reg [7:0] address;
    reg       busy;
    reg [2:0] settle;

    wire start      = access_req_sync && !busy && !access_ack;
    wire value_load = busy && settle == SETTLE_VALUE;
    wire data_load  = busy && settle == SETTLE_LOAD;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy          <= 1'b0;
            settle        <= 3'd0;
            access_ack    <= 1'b0;
            counter_clear <= 1'b0;
        end else begin
            counter_clear <= start && access_clear;

            if (start) begin
                busy   <= 1'b1;
                settle <= 3'd0;
            end else if (busy && !access_req_sync) begin
                busy <= 1'b0;
            end else if (busy) begin
                settle <= settle + 3'd1;
                if (settle == SETTLE_ACK) begin
                    busy       <= 1'b0;
                    access_ack <= 1'b1;
                end
            end else if (access_ack && !access_req_sync) begin
                access_ack <= 1'b0;
            end
        end
    end

    // Take the address at the start
    // This gate and the lane value's stay open in reset, as the counters'
    // do, so that a simulation from a random start state clears the flops.
    wire address_clk;

    frx_clock_gate u_address_clock_gate (
        .clk         (clk),
        .enable      (!rst_n | start),
        .test_enable (test_enable),
        .gated_clk   (address_clk)
    );

    always @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
            address <= 8'd0;
        end else begin
            address <= access_address;
        end
    end

    assign lane_counter_select = address[2:0];
    assign top_counter_select  = address[3:0];
    assign top_counter_load    = value_load;

    // Register the lane counters for the load
    reg  [63:0] lane_value;
    wire        lane_value_clk;

    frx_clock_gate u_lane_value_clock_gate (
        .clk         (clk),
        .enable      (!rst_n | value_load),
        .test_enable (test_enable),
        .gated_clk   (lane_value_clk)
    );

    always @(posedge lane_value_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_value <= 64'd0;
        end else begin
            lane_value <= lane_counter_value;
        end
    end

    // Select the read data
    wire       select_lane = address >= ADDR_LANE_FIRST && address <= ADDR_LANE_LAST;
    wire       select_top  = address >= ADDR_TOP_FIRST && address <= ADDR_TOP_LAST;
    wire [1:0] lane_index  = address[4:3] - 2'd2;

    reg [15:0] read_value;

    always @(*) begin
        if (select_top) begin
            read_value = top_counter_value;
        end else if (select_lane) begin
            case (lane_index)
                2'd0:    read_value = lane_value[15:0];
                2'd1:    read_value = lane_value[31:16];
                2'd2:    read_value = lane_value[47:32];
                default: read_value = lane_value[63:48];
            endcase
        end else begin
            read_value = {5'd0, egress_held_q, drop_seen, cfg_valid, lockstep_q, lane_up_q};
        end
    end

    // Hold the read data for the register side
    // No reset, so that a core reset never changes the data while the
    // register side captures it.
    wire data_clk;

    frx_clock_gate u_data_clock_gate (
        .clk         (clk),
        .enable      (data_load),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        access_data <= read_value;
    end

endmodule
