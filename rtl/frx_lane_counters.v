// Lane event counters

module frx_lane_counters (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        test_enable,
    input  wire        count_header_error,
    input  wire        count_cell_error,
    input  wire        count_idle,
    input  wire        overrun,
    input  wire        alignment_loss,
    input  wire        marker_loss,
    input  wire        count_discard,
    input  wire        count_good,
    input  wire [2:0]  counter_select,
    input  wire        counter_clear,
    output reg  [15:0] counter_value
);

    reg  [2:0]  select;
    reg         clear;
    reg  [2:0]  level_previous;

    wire [2:0]  level_rise;
    wire [7:0]  event_pulse;
    wire [15:0] value [0:7];

    // Register the read port at the lane edge
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            select <= 3'd0;
            clear <= 1'b0;
        end else begin
            select <= counter_select;
            clear <= counter_clear;
        end
    end

    // Count receive-side events on the rising edge of their levels
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            level_previous <= 3'd0;
        else
            level_previous <= {marker_loss, alignment_loss, overrun};
    end

    assign level_rise = {marker_loss, alignment_loss, overrun} & ~level_previous;
    assign event_pulse = {count_good, count_discard, level_rise, count_idle, count_cell_error, count_header_error};

    // Saturate at 0xFFFF, and let a clear win over an event. Each counter
    // is clocked only by a clear or its own event, so the event inputs must
    // stay flop outputs or a gate of flops. The gate is also open in reset,
    // because a reset that starts low in a two-state simulation has no
    // falling edge and clears the count only at a clock edge.
    genvar counter_index;
    generate
        for (counter_index = 0; counter_index < 8; counter_index = counter_index + 1) begin : counter
            wire       gated_clk;
            reg [15:0] count;

            frx_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (clear | event_pulse[counter_index] | ~reset_n),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk or negedge reset_n) begin
                if (!reset_n)
                    count <= 16'd0;
                else if (clear)
                    count <= 16'd0;
                else if (event_pulse[counter_index] && count != 16'hFFFF)
                    count <= count + 16'd1;
            end

            assign value[counter_index] = count;
        end
    endgenerate

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            counter_value <= 16'd0;
        else
            counter_value <= value[select];
    end

endmodule
