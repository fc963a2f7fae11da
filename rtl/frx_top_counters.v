// Top event counters

module frx_top_counters (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire [13:0] count_event,
    input  wire [11:0] lost_amount,
    input  wire        clear,
    input  wire        egress_stall,
    input  wire [3:0]  select,
    input  wire        value_load,
    output reg  [15:0] value,
    output reg         drop_seen,
    output reg         egress_held
);

    localparam COUNTERS     = 14;
    localparam LOST_COUNTER = 7;
    localparam FIRST_DROP   = 3;
    localparam LAST_DROP    = 7;

    // Register the events
    // Run each clock only while the incoming or the held value is nonzero.
    // Both registers rest at zero between events. Every gate of the unit
    // also stays open in reset. A reset that is low from the start has no
    // falling edge, and only the clocked reset branch then clears the flops
    // in a simulation from a random start state.
    reg [COUNTERS-1:0] event_q;
    reg [11:0]         amount_q;
    wire               event_clk;
    wire               amount_clk;

    frx_clock_gate u_event_clock_gate (
        .clk         (clk),
        .enable      (!rst_n | (|count_event) | (|event_q)),
        .test_enable (test_enable),
        .gated_clk   (event_clk)
    );

    frx_clock_gate u_amount_clock_gate (
        .clk         (clk),
        .enable      (!rst_n | (|lost_amount) | (|amount_q)),
        .test_enable (test_enable),
        .gated_clk   (amount_clk)
    );

    always @(posedge event_clk or negedge rst_n) begin
        if (!rst_n) begin
            event_q <= {COUNTERS{1'b0}};
        end else begin
            event_q <= count_event;
        end
    end

    always @(posedge amount_clk or negedge rst_n) begin
        if (!rst_n) begin
            amount_q <= 12'd0;
        end else begin
            amount_q <= lost_amount;
        end
    end

    // Count with saturation
    wire [16*COUNTERS-1:0] counts;

    genvar index;
    generate
        for (index = 0; index < COUNTERS; index = index + 1) begin : counter
            reg  [15:0] count;
            wire [11:0] step = (index == LOST_COUNTER) ? amount_q : 12'd1;
            wire [16:0] sum  = {1'b0, count} + {5'd0, step};
            wire        gated_clk;

            // Clock the counter on a clear or its event
            frx_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (!rst_n | clear | event_q[index]),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            // Let a clear win over an event in the same cycle
            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 16'd0;
                end else if (clear) begin
                    count <= 16'd0;
                end else begin
                    count <= sum[16] ? 16'hFFFF : sum[15:0];
                end
            end

            assign counts[16*index +: 16] = count;
        end
    endgenerate

    // Note a drop or loss since the last clear
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_seen <= 1'b0;
        end else if (clear) begin
            drop_seen <= 1'b0;
        end else if (|event_q[LAST_DROP:FIRST_DROP]) begin
            drop_seen <= 1'b1;
        end
    end

    // Note a beat held at the egress since the last clear
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            egress_held <= 1'b0;
        end else if (clear) begin
            egress_held <= 1'b0;
        end else if (egress_stall) begin
            egress_held <= 1'b1;
        end
    end

    // Select the counter to read
    // Clock the value only when the status port asks for it. The port reads
    // it in the cycle after that and at no other time.
    wire    value_clk;
    integer slot;

    frx_clock_gate u_value_clock_gate (
        .clk         (clk),
        .enable      (!rst_n | value_load),
        .test_enable (test_enable),
        .gated_clk   (value_clk)
    );

    always @(posedge value_clk or negedge rst_n) begin
        if (!rst_n) begin
            value <= 16'd0;
        end else begin
            value <= 16'd0;
            for (slot = 0; slot < COUNTERS; slot = slot + 1) begin
                if (select == slot[3:0]) begin
                    value <= counts[16*slot +: 16];
                end
            end
        end
    end

endmodule
