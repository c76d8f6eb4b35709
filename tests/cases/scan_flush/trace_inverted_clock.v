module hsb_slice (clk, enable, scan_en, scan_in, scan_out);
  input clk;
  input enable;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire clk_inverted;
  wire clk_local;
  wire clk_gated;
  wire scan_in_inverted;
  wire q0;
  wire q0_held;
  wire q1;
  wire q1_buffered;
  wire q1_inverted;
  wire q2;

  CKINVDCx5p33_ASAP7_75t_R u_clkinv0 (.A(clk), .Y(clk_inverted));
  BUFx2_ASAP7_75t_SL u_clkbuf1 (.A(clk_inverted), .Y(clk_local));
  ICGx1_ASAP7_75t_R u_gate0 (.CLK(clk_local), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));
  CKINVDCx5p33_ASAP7_75t_L u_ckinv0 (.A(scan_in[0]), .Y(scan_in_inverted));
  SDFHx1_ASAP7_75t_R r0 (.CLK(clk_local), .D(enable), .SE(scan_en), .SI(scan_in_inverted), .QN(q0));
  HB1xp67_ASAP7_75t_R u_hold0 (.A(q0), .Y(q0_held));
  SDFHx1_ASAP7_75t_L r1 (.CLK(clk_gated), .D(q0), .SE(scan_en), .SI(q0_held), .QN(q1));
  BUFx2_ASAP7_75t_SL u_buf0 (.A(q1), .Y(q1_buffered));
  CKINVDCx8_ASAP7_75t_R u_ckinv1 (.A(q1_buffered), .Y(q1_inverted));
  SDFHx1_ASAP7_75t_R r2 (.CLK(clk_gated), .D(q1), .SE(scan_en), .SI(q1_inverted), .QN(q2));
  assign scan_out[0] = q2;
endmodule
