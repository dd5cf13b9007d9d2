// ECO case: start netlist of two registers
module gctx(clk, a, y);
  input clk;
  input a;
  output y;
  wire first_out;
  wire second_out;
  wire inverted;
  DFFHQNx1_ASAP7_75t_R \first_q$_DFF_P_  (.CLK(clk), .D(a), .QN(first_out));
  INVx1_ASAP7_75t_R _1_ (.A(first_out), .Y(inverted));
  DFFHQNx1_ASAP7_75t_R \second_q$_DFF_P_  (.CLK(clk), .D(inverted), .QN(second_out));
  BUFx2_ASAP7_75t_R _2_ (.A(second_out), .Y(y));
endmodule
