// Egress protocol assertions

`timescale 1ns/1ps

module frx_tb_egress_check (
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic [127:0] egress_data,
  input  logic         egress_valid,
  input  logic         egress_ready,
  input  logic         egress_start,
  input  logic         egress_end,
  input  logic [4:0]   egress_bytes,
  input  logic         egress_error
);

  int errors = 0;

  logic         held_valid = 0;
  logic [135:0] held_beat  = '0;
  logic         reset_seen = 0;

  wire [135:0] beat = {egress_data, egress_start, egress_end, egress_bytes, egress_error};

  // Same rules as properties, for simulators that report them on their own
  property beat_holds;
    @(posedge core_clk) disable iff (!rst_core_n)
      egress_valid && !egress_ready |=> egress_valid && $stable(beat);
  endproperty

  property abort_shape;
    @(posedge core_clk) disable iff (!rst_core_n)
      egress_valid && egress_error |-> egress_end && !egress_start && egress_bytes == 5'd8;
  endproperty

  assert property (beat_holds) else begin
    errors++;
    $error("egress: offered beat not held until taken (t=%0t)", $realtime);
  end

  assert property (abort_shape) else begin
    errors++;
    $error("egress: abort beat flags wrong (t=%0t)", $realtime);
  end

  always @(posedge core_clk) begin
    // Keep an offered beat and its flags until taken
    if (rst_core_n && held_valid) begin
      assert (egress_valid) else begin
        errors++;
        $error("egress: valid fell before the beat was taken (t=%0t)", $realtime);
      end
      assert (!egress_valid || beat == held_beat) else begin
        errors++;
        $error("egress: beat changed while not taken (t=%0t)", $realtime);
      end
    end

    // Flags of every offered beat
    if (rst_core_n && egress_valid) begin
      assert (!$isunknown(beat)) else begin
        errors++;
        $error("egress: unknown bits on an offered beat (t=%0t)", $realtime);
      end
      assert (egress_bytes >= 1 && egress_bytes <= 16) else begin
        errors++;
        $error("egress: egress_bytes %0d (t=%0t)", egress_bytes, $realtime);
      end
      assert (!egress_error || (egress_end && !egress_start && egress_bytes == 8)) else begin
        errors++;
        $error("egress: abort beat with end %0b start %0b bytes %0d (t=%0t)",
               egress_end, egress_start, egress_bytes, $realtime);
      end
      assert (egress_end || egress_bytes == 16) else begin
        errors++;
        $error("egress: beat other than the last with %0d bytes (t=%0t)", egress_bytes, $realtime);
      end
    end

    // Nothing is offered while the core is in reset
    if (reset_seen && !rst_core_n) begin
      assert (!egress_valid) else begin
        errors++;
        $error("egress: valid high during core reset (t=%0t)", $realtime);
      end
    end
    assert (!$isunknown(egress_valid) || !rst_core_n || !reset_seen) else begin
      errors++;
      $error("egress: egress_valid unknown (t=%0t)", $realtime);
    end

    reset_seen <= reset_seen || !rst_core_n;
    held_valid <= rst_core_n && egress_valid && !egress_ready;
    held_beat  <= beat;
  end

endmodule
