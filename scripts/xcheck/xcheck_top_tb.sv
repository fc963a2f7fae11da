// Unknown control outputs of the top
`timescale 1ns/1ps

module xcheck_top_tb;

  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 3000;
  localparam logic [31:0] IDLE_WORD = 32'hB5B5_B5BC;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [3:0] rxclk = '0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic [3:0] rst_rx_n = '0;

  wire [127:0] egress_data;
  wire egress_valid, egress_start, egress_end, egress_error;
  wire [4:0] egress_bytes;
  wire reg_ack;
  wire [15:0] reg_rdata;
  wire [12:0] scan_out;

  // Run every clock at its own rate
  always #3.63635 core_clk = ~core_clk;
  always #12.5 reg_clk = ~reg_clk;
  always #3.9996 rxclk[0] = ~rxclk[0];
  always #4.0004 rxclk[1] = ~rxclk[1];
  always #3.9992 rxclk[2] = ~rxclk[2];
  always #4.0008 rxclk[3] = ~rxclk[3];

  frx_top dut (
    .rxclk0(rxclk[0]), .rxclk1(rxclk[1]), .rxclk2(rxclk[2]), .rxclk3(rxclk[3]),
    .rst_rx0_n(rst_rx_n[0]), .rst_rx1_n(rst_rx_n[1]), .rst_rx2_n(rst_rx_n[2]), .rst_rx3_n(rst_rx_n[3]),
    .rx0_data(IDLE_WORD), .rx0_k(4'b0001), .rx1_data(IDLE_WORD), .rx1_k(4'b0001),
    .rx2_data(IDLE_WORD), .rx2_k(4'b0001), .rx3_data(IDLE_WORD), .rx3_k(4'b0001),
    .core_clk(core_clk), .rst_core_n(rst_core_n),
    .egress_data(egress_data), .egress_valid(egress_valid), .egress_ready(1'b1),
    .egress_start(egress_start), .egress_end(egress_end), .egress_bytes(egress_bytes),
    .egress_error(egress_error),
    .reg_clk(reg_clk), .rst_reg_n(rst_reg_n), .reg_req(1'b0), .reg_write(1'b0),
    .reg_addr(8'h00), .reg_wdata(16'h0000), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(13'h0000), .scan_out(scan_out)
  );

  int failures = 0;
  int cycle = 0;
  bit checking = 1'b0;

  always @(posedge core_clk) if (checking) cycle++;

  // Report each output the first time it is unknown
  task automatic check(string name, logic [127:0] value, inout bit reported);
    if (!reported && $isunknown(value)) begin
      $display("FAIL %s is %h in core_clk cycle %0d after the check starts", name, value, cycle);
      reported = 1'b1;
      failures++;
    end
  endtask

  bit seen_valid, seen_start, seen_end, seen_bytes, seen_error, seen_ack;

  always @(posedge core_clk) if (checking) begin
    check("egress_valid", egress_valid, seen_valid);
    check("egress_start", egress_start, seen_start);
    check("egress_end", egress_end, seen_end);
    check("egress_bytes", egress_bytes, seen_bytes);
    check("egress_error", egress_error, seen_error);
  end

  always @(posedge reg_clk) if (checking) begin
    check("reg_ack", reg_ack, seen_ack);
  end

  initial begin
    $display("xcheck: frx_top with idle inputs, resets held for 200 ns");
    #200;
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    rst_rx_n = '1;
    repeat (SETTLE_CYCLES) @(posedge reg_clk);
    $display("xcheck: resets released, checking %0d core_clk cycles", CHECK_CYCLES);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    if (failures == 0) begin
      $display("xcheck: every control output of frx_top stayed 0 or 1");
      $display("XCHECK PASS");
    end else begin
      $error("xcheck: %0d control outputs of frx_top were unknown", failures);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
