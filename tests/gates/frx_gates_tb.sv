// Top clock gate bench

`timescale 1ns/1ps

module frx_gates_tb;

    localparam int COUNTERS   = 14;
    localparam int CORE_GATES = COUNTERS + 7;
    localparam int GATES      = CORE_GATES;

    // Expect a gate to pass every edge of its clock
    localparam int OPEN       = -1;

    localparam int EVENT       = COUNTERS;
    localparam int AMOUNT      = COUNTERS + 1;
    localparam int VALUE       = COUNTERS + 2;
    localparam int ADDRESS     = COUNTERS + 3;
    localparam int LANE_VALUE  = COUNTERS + 4;
    localparam int DATA        = COUNTERS + 5;
    localparam int CAPTURE     = COUNTERS + 6;

    real core_period = 6.6667;
    real reg_period  = 25.0;
    real rx_period   = 7.9992;

    logic       core_clk = 1'b0;
    logic       reg_clk = 1'b0;
    logic [3:0] rxclk = 4'd0;
    logic       rst_core_n = 1'b1;
    logic       rst_reg_n = 1'b1;
    logic [3:0] rst_rx_n = 4'hF;
    logic       scan_en = 1'b0;
    logic       test_mode = 1'b0;

    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [7:0]  reg_addr = 8'd0;
    logic [15:0] reg_wdata = 16'd0;
    wire         reg_ack;
    wire  [15:0] reg_rdata;

    wire [127:0] egress_data;
    wire         egress_valid;
    wire         egress_start;
    wire         egress_end;
    wire [4:0]   egress_bytes;
    wire         egress_error;
    wire [12:0]  scan_out;

    always #(core_period / 2.0) core_clk = !core_clk;
    always #(reg_period / 2.0) reg_clk = !reg_clk;
    always #(rx_period / 2.0) rxclk = ~rxclk;

    frx_top dut (
        .rxclk0       (rxclk[0]),
        .rxclk1       (rxclk[1]),
        .rxclk2       (rxclk[2]),
        .rxclk3       (rxclk[3]),
        .rst_rx0_n    (rst_rx_n[0]),
        .rst_rx1_n    (rst_rx_n[1]),
        .rst_rx2_n    (rst_rx_n[2]),
        .rst_rx3_n    (rst_rx_n[3]),
        .rx0_data     (32'd0),
        .rx0_k        (4'd0),
        .rx1_data     (32'd0),
        .rx1_k        (4'd0),
        .rx2_data     (32'd0),
        .rx2_k        (4'd0),
        .rx3_data     (32'd0),
        .rx3_k        (4'd0),
        .core_clk     (core_clk),
        .rst_core_n   (rst_core_n),
        .egress_data  (egress_data),
        .egress_valid (egress_valid),
        .egress_ready (1'b1),
        .egress_start (egress_start),
        .egress_end   (egress_end),
        .egress_bytes (egress_bytes),
        .egress_error (egress_error),
        .reg_clk      (reg_clk),
        .rst_reg_n    (rst_reg_n),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (13'd0),
        .scan_out     (scan_out)
    );

    // Collect the gated clocks
    wire   [GATES-1:0] gated;
    string             names [GATES];

    genvar index;
    generate
        for (index = 0; index < COUNTERS; index = index + 1) begin : counter
            assign gated[index] = dut.u_counters.counter[index].gated_clk;
            initial names[index] = $sformatf("u_counters.counter[%0d]", index);
        end
    endgenerate

    assign gated[EVENT]       = dut.u_counters.event_clk;
    assign gated[AMOUNT]      = dut.u_counters.amount_clk;
    assign gated[VALUE]       = dut.u_counters.value_clk;
    assign gated[ADDRESS]     = dut.u_status_port.address_clk;
    assign gated[LANE_VALUE]  = dut.u_status_port.lane_value_clk;
    assign gated[DATA]        = dut.u_status_port.data_clk;
    assign gated[CAPTURE]     = dut.u_config_sync.capture_clk;

    initial begin
        names[EVENT]       = "u_counters.u_event_clock_gate";
        names[AMOUNT]      = "u_counters.u_amount_clock_gate";
        names[VALUE]       = "u_counters.u_value_clock_gate";
        names[ADDRESS]     = "u_status_port.u_address_clock_gate";
        names[LANE_VALUE]  = "u_status_port.u_lane_value_clock_gate";
        names[DATA]        = "u_status_port.u_data_clock_gate";
        names[CAPTURE]     = "u_config_sync.u_capture_clock_gate";
    end

    // Count edges while a window is open
    bit counting = 1'b0;
    int edges [GATES];
    int core_edges;
    int reg_edges;

    generate
        for (index = 0; index < GATES; index = index + 1) begin : count
            always @(posedge gated[index]) begin
                if (counting) edges[index]++;
            end
        end
    endgenerate

    always @(posedge core_clk) if (counting) core_edges++;
    always @(posedge reg_clk) if (counting) reg_edges++;

    // Open and close a window between clock edges
    task automatic open_window();
        @(negedge reg_clk);
        #0.5;
        foreach (edges[gate]) edges[gate] = 0;
        core_edges = 0;
        reg_edges = 0;
        counting = 1'b1;
    endtask

    task automatic close_window();
        @(negedge reg_clk);
        #0.5;
        counting = 1'b0;
    endtask

    // Compare every gate's edges with the expectation
    int failures = 0;

    task automatic check_window(input string step, input int expected [GATES]);
        int wrong = 0;
        for (int gate = 0; gate < GATES; gate++) begin
            int domain_edges = (gate < CORE_GATES) ? core_edges : reg_edges;
            int want = (expected[gate] == OPEN) ? domain_edges : expected[gate];
            if (edges[gate] != want) begin
                $display("gates: %s: %s passed %0d edges, expected %0d of %0d %s edges",
                         step, names[gate], edges[gate], want, domain_edges,
                         (gate < CORE_GATES) ? "core_clk" : "reg_clk");
                wrong++;
            end
        end
        failures += wrong;
        if (wrong == 0)
            $display("gates: %s: PASS, %0d gates over %0d core_clk and %0d reg_clk edges",
                     step, GATES, core_edges, reg_edges);
        else
            $display("gates: %s: FAIL, %0d of %0d gates wrong", step, wrong, GATES);
    endtask

    // Run one four-phase register access
    task automatic access(input bit write, input bit [7:0] address, input bit [15:0] data);
        int cycles = 0;
        @(posedge reg_clk);
        reg_write <= write;
        reg_addr  <= address;
        reg_wdata <= data;
        reg_req   <= 1'b1;
        do begin
            @(posedge reg_clk);
            cycles++;
        end while (!reg_ack && cycles < 64);
        reg_req <= 1'b0;
        do begin
            @(posedge reg_clk);
            cycles++;
        end while (reg_ack && cycles < 128);
        if (cycles >= 64) begin
            $display("gates: access of 0x%02h not completed within 64 reg_clk cycles", address);
            failures++;
        end
    endtask

    task automatic idle_reg_cycles(input int cycles);
        repeat (cycles) @(posedge reg_clk);
    endtask

    int expected [GATES];

    initial begin
        $display("gates: core_clk %0.4f ns, reg_clk %0.1f ns", core_period, reg_period);

        // Reset every domain before the first clock edge, then let the first
        // configuration transfer end
        #1;
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        rst_rx_n = 4'h0;
        #200;
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        rst_rx_n = 4'hF;
        idle_reg_cycles(80);

        // Leave the line and the port idle
        $display("gates: idle line, no access");
        open_window();
        idle_reg_cycles(32);
        close_window();
        expected = '{default: 0};
        check_window("idle", expected);

        // Write BUDGET, which also starts a transfer
        $display("gates: BUDGET write");
        open_window();
        access(1'b1, 8'h02, 16'h0300);
        idle_reg_cycles(32);
        close_window();
        expected = '{default: 0};
        expected[CAPTURE] = 1;
        check_window("BUDGET write", expected);

        // Read top counter 0
        $display("gates: top counter 0 read");
        open_window();
        access(1'b0, 8'h40, 16'h0000);
        idle_reg_cycles(16);
        close_window();
        expected = '{default: 0};
        expected[ADDRESS] = 1;
        expected[VALUE] = 1;
        expected[LANE_VALUE] = 1;
        expected[DATA] = 1;
        check_window("top counter read", expected);

        // Clear the counters, which runs a core access and a transfer
        $display("gates: COUNTER_CLEAR write");
        open_window();
        access(1'b1, 8'h04, 16'h0001);
        idle_reg_cycles(32);
        close_window();
        expected = '{default: 0};
        for (int gate = 0; gate < COUNTERS; gate++) expected[gate] = 1;
        expected[ADDRESS] = 1;
        expected[VALUE] = 1;
        expected[LANE_VALUE] = 1;
        expected[DATA] = 1;
        expected[CAPTURE] = 1;
        check_window("COUNTER_CLEAR write", expected);

        // Open every gate with scan_en alone
        $display("gates: scan_en at 1, test_mode at 0");
        scan_en = 1'b1;
        idle_reg_cycles(4);
        open_window();
        idle_reg_cycles(16);
        close_window();
        expected = '{default: OPEN};
        check_window("scan_en alone", expected);
        scan_en = 1'b0;

        // Open every gate with test_mode alone
        $display("gates: scan_en at 0, test_mode at 1");
        test_mode = 1'b1;
        idle_reg_cycles(4);
        open_window();
        idle_reg_cycles(16);
        close_window();
        expected = '{default: OPEN};
        check_window("test_mode alone", expected);
        test_mode = 1'b0;

        if (failures == 0)
            $display("RESULT PASS");
        else
            $display("RESULT FAIL: %0d wrong counts", failures);
        $finish;
    end

endmodule
