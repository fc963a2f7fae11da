// Register port driver

`timescale 1ns/1ps

module frx_tb_reg_driver (
  input  logic        reg_clk,
  input  logic        rst_reg_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [15:0] reg_rdata
);

  int errors      = 0;
  int accesses    = 0;
  int wait_limit  = 64;
  bit aborted     = 0;

  initial begin
    reg_req   = 0;
    reg_write = 0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  // Registers kept in reg_clk flops answer sooner than those that cross
  function automatic int answer_limit(bit [7:0] address);
    if (address == 8'h04 || address == 8'h05) return 16;
    if (address >= 8'h10 && address < 8'h30) return 16;
    if (address >= 8'h40 && address < 8'h4E) return 16;
    return 4;
  endfunction

  // Run one four-phase access, which a register reset abandons
  task automatic access(input bit write, input bit [7:0] address, input bit [15:0] wdata,
                        output bit [15:0] rdata, input bit check_latency = 1);
    int cycles = 0;
    rdata   = '0;
    aborted = 0;
    accesses++;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= wdata;
    reg_req   <= 1;

    // Wait for the acknowledge
    do begin
      @(posedge reg_clk);
      cycles++;
      if (!rst_reg_n) aborted = 1;
    end while (!reg_ack && !aborted && cycles < wait_limit);
    if (!aborted && !reg_ack) begin
      errors++;
      $display("BENCH FAIL: reg: no acknowledge for %s of 0x%02h within %0d cycles (t=%0t)",
               write ? "write" : "read", address, wait_limit, $realtime);
    end else if (!aborted && check_latency && cycles > answer_limit(address)) begin
      errors++;
      $display("BENCH FAIL: reg: %s of 0x%02h answered after %0d reg_clk cycles, limit %0d (t=%0t)",
               write ? "write" : "read", address, cycles, answer_limit(address), $realtime);
    end
    rdata = reg_rdata;
    reg_req <= 0;

    // Wait for the acknowledge to fall
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (reg_ack && cycles < wait_limit);
    if (reg_ack) begin
      errors++;
      $display("BENCH FAIL: reg: acknowledge of 0x%02h stays high (t=%0t)", address, $realtime);
    end
  endtask

  task automatic read(input bit [7:0] address, output bit [15:0] rdata);
    access(0, address, 16'h0000, rdata);
  endtask

  task automatic write(input bit [7:0] address, input bit [15:0] wdata);
    bit [15:0] unused;
    access(1, address, wdata, unused);
  endtask

  // Read and compare
  task automatic expect_read(input bit [7:0] address, input bit [15:0] expected,
                             input bit [15:0] mask = 16'hFFFF, input string name = "");
    bit [15:0] value;
    read(address, value);
    if ((value & mask) != (expected & mask)) begin
      errors++;
      $display("BENCH FAIL: reg: %s (0x%02h) reads 0x%04h, expected 0x%04h mask 0x%04h (t=%0t)",
               name, address, value, expected, mask, $realtime);
    end
  endtask

  // Acknowledge stays low through a register reset, from its second cycle on
  int reset_cycles = 0;

  always @(posedge reg_clk) begin
    reset_cycles <= rst_reg_n ? 0 : reset_cycles + 1;
    if (!rst_reg_n && reset_cycles > 0 && reg_ack) begin
      errors++;
      $display("BENCH FAIL: reg: reg_ack high while rst_reg_n is low (t=%0t)", $realtime);
    end
  end

endmodule
