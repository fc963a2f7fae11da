// Lane cell staging and beats

module frx_lane_cell_stage (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         test_enable,
    input  wire         running,
    input  wire         release_cell,
    input  wire         pop_command,
    input  wire         oldest_valid,
    input  wire [4:0]   oldest_position,
    input  wire         second_valid,
    input  wire [4:0]   second_position,
    input  wire         prefetch_request,
    input  wire [7:0]   prefetch_address,
    input  wire [31:0]  read_data_even,
    input  wire [31:0]  read_data_odd,
    output wire         read_enable,
    output wire [7:0]   read_address,
    output wire         prefetch_grant,
    output reg          stage_ready,
    output wire         stage_ready_next,
    output reg  [4:0]   stage_position,
    output wire [23:0]  stage_header,
    output reg          beat_valid,
    output reg  [127:0] beat_data
);

    reg         stage_busy;
    reg         read_active;
    reg  [2:0]  read_group;
    reg         capture_valid;
    reg  [2:0]  capture_group;
    reg         beat_run;
    reg  [1:0]  beat_index;

    wire        refill;
    wire        stage_read;
    wire [2:0]  read_group_now;
    wire [4:0]  read_position_now;
    wire [511:0] staged;
    wire        beat_load;
    wire [1:0]  beat_select;
    wire        beat_clk;

    // Start the next cell in the cycle its predecessor is released, so that
    // each word pair lands on a beat that has already left.
    assign refill = release_cell & second_valid;
    assign stage_read = refill | read_active;
    assign read_group_now = refill ? 3'd0 : read_group;
    assign read_position_now = refill ? second_position : stage_position;

    // Share the read port, cell staging first
    assign read_enable = stage_read | prefetch_request;
    assign read_address = stage_read ? {read_position_now, read_group_now} : prefetch_address;
    assign prefetch_grant = ~stage_read;

    // Sequence the eight word-pair reads of a cell
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_busy <= 1'b0;
            read_active <= 1'b0;
            read_group <= 3'd0;
            stage_position <= 5'd0;
        end else if (!running) begin
            stage_busy <= 1'b0;
            read_active <= 1'b0;
        end else if (release_cell) begin
            stage_busy <= second_valid;
            read_active <= second_valid;
            read_group <= 3'd1;
            if (second_valid)
                stage_position <= second_position;
        end else if (!stage_busy && oldest_valid) begin
            stage_busy <= 1'b1;
            read_active <= 1'b1;
            read_group <= 3'd0;
            stage_position <= oldest_position;
        end else if (read_active) begin
            read_group <= read_group + 3'd1;
            if (read_group == 3'd7)
                read_active <= 1'b0;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            capture_valid <= 1'b0;
            capture_group <= 3'd0;
            stage_ready <= 1'b0;
        end else begin
            capture_valid <= stage_read & running;
            capture_group <= read_group_now;
            if (!running || release_cell)
                stage_ready <= 1'b0;
            else if (capture_valid && capture_group == 3'd7)
                stage_ready <= 1'b1;
        end
    end

    assign stage_ready_next = stage_ready | (capture_valid & (capture_group == 3'd7));

    // Capture each word pair straight from the macros into its own group,
    // whose clock runs only in the cycle of its capture.
    genvar group_index;
    generate
        for (group_index = 0; group_index < 8; group_index = group_index + 1) begin : group
            localparam [2:0] GROUP = group_index;
            wire        gated_clk;
            reg  [63:0] words;

            frx_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (capture_valid & (capture_group == GROUP)),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                words <= {read_data_odd, read_data_even};
            end

            assign staged[64*group_index +: 64] = words;
        end
    endgenerate

    assign stage_header = staged[23:0];

    // Send four beats, the first two cycles after the pop at the port
    assign beat_load = pop_command | beat_run;
    assign beat_select = pop_command ? 2'd0 : beat_index;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            beat_run <= 1'b0;
            beat_index <= 2'd0;
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= beat_load;
            if (pop_command) begin
                beat_run <= 1'b1;
                beat_index <= 2'd1;
            end else if (beat_run) begin
                beat_index <= beat_index + 2'd1;
                if (beat_index == 2'd3)
                    beat_run <= 1'b0;
            end
        end
    end

    // Clock the beat register only while beats are sent
    frx_clock_gate u_beat_clock_gate (
        .clk         (clk),
        .enable      (beat_load),
        .test_enable (test_enable),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        case (beat_select)
            2'd0: beat_data <= staged[127:0];
            2'd1: beat_data <= staged[255:128];
            2'd2: beat_data <= staged[383:256];
            default: beat_data <= staged[511:384];
        endcase
    end

endmodule
