// Lane netlist whose core_clk chain holds one flop out of shift
module frx_lane (core_clk,
    rst_core_n,
    rst_rx_n,
    rxclk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input core_clk;
 input rst_core_n;
 input rst_rx_n;
 input rxclk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire rx_q0;
 wire rx_q1;
 wire rx_q2;
 wire core_q0;
 wire core_q1;
 wire core_q2;
 wire core_q1_n;
 wire core_q1_p;
 wire shift_off;
 wire gated_clk;

 sg13g2_sdfrbpq_1 rx_flop0 (.Q(rx_q0), .CLK(rxclk), .RESET_B(rst_rx_n), .SCD(scan_in[0]), .D(rx_q2), .SCE(scan_en));
 sg13g2_sdfrbpq_1 rx_flop1 (.Q(rx_q1), .CLK(rxclk), .RESET_B(rst_rx_n), .SCD(rx_q0), .D(rx_q0), .SCE(scan_en));
 sg13g2_sdfrbpq_2 rx_flop2 (.Q(rx_q2), .CLK(rxclk), .RESET_B(rst_rx_n), .SCD(rx_q1), .D(rx_q1), .SCE(scan_en));
 sg13g2_buf_1 rx_out (.A(rx_q2), .X(scan_out[0]));

 sg13g2_slgcp_1 core_gate (.CLK(core_clk), .GATE(1'b0), .SCE(test_mode), .GCLK(gated_clk));
 sg13g2_tielo core_tie (.L_LO(shift_off));
 sg13g2_sdfrbpq_1 core_flop0 (.Q(core_q0), .CLK(gated_clk), .RESET_B(rst_core_n), .SCD(scan_in[1]), .D(core_q2), .SCE(scan_en));
 sg13g2_sdfrbpq_1 core_flop1 (.Q(core_q1), .CLK(gated_clk), .RESET_B(rst_core_n), .SCD(core_q0), .D(core_q1), .SCE(shift_off));
 sg13g2_inv_1 core_inv0 (.A(core_q1), .Y(core_q1_n));
 sg13g2_inv_1 core_inv1 (.A(core_q1_n), .Y(core_q1_p));
 sg13g2_sdfrbpq_1 core_flop2 (.Q(core_q2), .CLK(gated_clk), .RESET_B(rst_core_n), .SCD(core_q1_p), .D(core_q1), .SCE(scan_en));
 assign scan_out[1] = core_q2;
endmodule
