// ECO case: the changed netlist drops a register, which the patch must refuse
module gctx(clk, a, y);
  input clk;
  input a;
  output y;
  wire first_out;
  DFFHQNx1_ASAP7_75t_R \first_q$_DFF_P_  (.CLK(clk), .D(a), .QN(first_out));
  INVx1_ASAP7_75t_R _1_ (.A(first_out), .Y(y));
endmodule
