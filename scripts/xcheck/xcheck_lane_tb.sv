// Unknown control outputs of the lane
`timescale 1ns/1ps

module xcheck_lane_tb;

  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 3000;

  logic core_clk = 1'b0;
  logic rxclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rx_n = 1'b0;

  wire [1:0] scan_out;
  wire head_valid, head_gap, head_start, beat_valid;
  wire [1:0] head_kind;
  wire [5:0] head_slot, head_length, lookup_length, lookup_slot;
  wire [4:0] head_source;
  wire [11:0] head_sequence;
  wire [127:0] beat_data;
  wire lookup_done, lookup_hit, lookup_start, lane_up;
  wire [15:0] counter_value;

  // Run both clocks at their own rate
  always #3.63635 core_clk = ~core_clk;
  always #3.9996 rxclk = ~rxclk;

  frx_lane dut (
    .rxclk(rxclk), .rst_rx_n(rst_rx_n), .rx_data(32'hB5B5_B5BC), .rx_k(4'b0001),
    .core_clk(core_clk), .rst_core_n(rst_core_n), .test_mode(1'b0), .scan_en(1'b0),
    .scan_in(2'b00), .scan_out(scan_out),
    .head_valid(head_valid), .head_kind(head_kind), .head_slot(head_slot), .head_gap(head_gap),
    .head_start(head_start), .head_length(head_length), .head_source(head_source),
    .head_sequence(head_sequence), .head_pop(1'b0), .head_skip(1'b0),
    .beat_valid(beat_valid), .beat_data(beat_data),
    .lookup_valid(1'b0), .lookup_source(5'd0), .lookup_sequence(12'd0),
    .lookup_done(lookup_done), .lookup_hit(lookup_hit), .lookup_start(lookup_start),
    .lookup_length(lookup_length), .lookup_slot(lookup_slot),
    .counter_select(3'd0), .counter_value(counter_value), .counter_clear(1'b0),
    .lane_up(lane_up)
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

  bit seen_valid, seen_kind, seen_beat, seen_done, seen_hit, seen_up;

  always @(posedge core_clk) if (checking) begin
    check("head_valid", head_valid, seen_valid);
    check("head_kind", head_kind, seen_kind);
    check("beat_valid", beat_valid, seen_beat);
    check("lookup_done", lookup_done, seen_done);
    check("lookup_hit", lookup_hit, seen_hit);
    check("lane_up", lane_up, seen_up);
  end

  initial begin
    $display("xcheck: frx_lane with idle inputs, resets held for 200 ns");
    #200;
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    $display("xcheck: resets released, checking %0d core_clk cycles", CHECK_CYCLES);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    if (failures == 0) begin
      $display("xcheck: every control output of frx_lane stayed 0 or 1");
      $display("XCHECK PASS");
    end else begin
      $error("xcheck: %0d control outputs of frx_lane were unknown", failures);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
