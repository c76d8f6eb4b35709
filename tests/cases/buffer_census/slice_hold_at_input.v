module hsb_slice (clk, hw_data, scan_in, scan_out);
  input clk;
  input [1:0] hw_data;
  input scan_in;
  output scan_out;
  wire n1;
  wire n2;
  wire n3;
  wire q0;
  BUFx2_ASAP7_75t_R input1 (.A(hw_data[0]), .Y(n1));
  BUFx2_ASAP7_75t_R hold2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R hold3 (.A(scan_in), .Y(n3));
  SDFHx1_ASAP7_75t_R r0 (.CLK(clk), .D(n2), .SE(1'b0), .SI(n3), .QN(q0));
  BUFx2_ASAP7_75t_R rebuffer4 (.A(q0), .Y(scan_out));
  TAPCELL_ASAP7_75t_R TAP_1 ();
endmodule
