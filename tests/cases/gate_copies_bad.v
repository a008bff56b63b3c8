// A copy whose enable is the inverse of its original's, which must not be folded
module gate_copies (input clk, input enable, input scan_en, input d0, input d1, output q0, output q1);
  wire clk_a, clk_b, enable_a, enable_b, enable_c, gated, gated_r1;
  sg13g2_buf_4 clock_buffer_a (.A(clk), .X(clk_a));
  sg13g2_buf_4 clock_buffer_b (.A(clk), .X(clk_b));
  sg13g2_buf_1 enable_buffer_a (.A(enable), .X(enable_a));
  sg13g2_inv_1 enable_inverter_b (.A(enable), .Y(enable_b));
  sg13g2_buf_1 enable_buffer_c (.A(enable_b), .X(enable_c));
  sg13g2_slgcp_1 \u_gate.u_cell  (.GATE(enable_a),
    .SCE(scan_en),
    .CLK(clk_a),
    .GCLK(gated));
  sg13g2_slgcp_1 \u_gate.u_cell_region1  (.GATE(enable_c),
    .SCE(scan_en),
    .CLK(clk_b),
    .GCLK(gated_r1));
  sg13g2_dfrbpq_1 first (.D(d0), .CLK(gated), .RESET_B(1'b1), .Q(q0));
  sg13g2_dfrbpq_1 second (.D(d1), .CLK(gated_r1), .RESET_B(1'b1), .Q(q1));
endmodule
