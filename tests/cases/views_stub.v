// Stub block for the views check, written by hand
module views_stub (clk, din, dout, addr);
  input clk;
  input din;
  output dout;
  input [1:0] addr;
  wire clk_buffered;
  wire captured;

  sg13g2_buf_4 u_clock (.A(clk), .X(clk_buffered));
  sg13g2_dfrbpq_1 u_capture (.CLK(clk_buffered), .D(din), .RESET_B(1'b1), .Q(captured));
  sg13g2_buf_1 u_output (.A(captured), .X(dout));
  RM_IHPSG13_1P_64x64_c2_bm_bist \u_memory  (.A_CLK(clk_buffered), .A_ADDR({4'b0000, addr}));
endmodule
