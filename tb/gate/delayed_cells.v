// Kit flip-flops with a clock-to-Q delay

`timescale 1ns / 1ps

// Delay Q and Q_N by 100 ps, because every kit model has zero delay and a flop
// behind a deeper clock buffer chain would otherwise take its neighbour's new Q
// in the same time step. The gate-level scripts rename the kit's flops in their
// own copy of the netlist to these wrappers.
`define FLOP_Q_DELAY 0.1

module delayed_sg13g2_sdfrbp_1 (output Q, output Q_N, input CLK, D, RESET_B, SCD, SCE);
  wire q, q_n;
  sg13g2_sdfrbp_1 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #(`FLOP_Q_DELAY) Q = q;
  assign #(`FLOP_Q_DELAY) Q_N = q_n;
endmodule

module delayed_sg13g2_sdfrbp_2 (output Q, output Q_N, input CLK, D, RESET_B, SCD, SCE);
  wire q, q_n;
  sg13g2_sdfrbp_2 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #(`FLOP_Q_DELAY) Q = q;
  assign #(`FLOP_Q_DELAY) Q_N = q_n;
endmodule

module delayed_sg13g2_sdfrbpq_1 (output Q, input CLK, D, RESET_B, SCD, SCE);
  wire q;
  sg13g2_sdfrbpq_1 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #(`FLOP_Q_DELAY) Q = q;
endmodule

module delayed_sg13g2_sdfrbpq_2 (output Q, input CLK, D, RESET_B, SCD, SCE);
  wire q;
  sg13g2_sdfrbpq_2 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #(`FLOP_Q_DELAY) Q = q;
endmodule

module delayed_sg13g2_sdfbbp_1 (output Q, output Q_N, input CLK, D, RESET_B, SCD, SCE, SET_B);
  wire q, q_n;
  sg13g2_sdfbbp_1 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE), .SET_B(SET_B));
  assign #(`FLOP_Q_DELAY) Q = q;
  assign #(`FLOP_Q_DELAY) Q_N = q_n;
endmodule

module delayed_sg13g2_dfrbp_1 (output Q, output Q_N, input CLK, D, RESET_B);
  wire q, q_n;
  sg13g2_dfrbp_1 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #(`FLOP_Q_DELAY) Q = q;
  assign #(`FLOP_Q_DELAY) Q_N = q_n;
endmodule

module delayed_sg13g2_dfrbp_2 (output Q, output Q_N, input CLK, D, RESET_B);
  wire q, q_n;
  sg13g2_dfrbp_2 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #(`FLOP_Q_DELAY) Q = q;
  assign #(`FLOP_Q_DELAY) Q_N = q_n;
endmodule

module delayed_sg13g2_dfrbpq_1 (output Q, input CLK, D, RESET_B);
  wire q;
  sg13g2_dfrbpq_1 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #(`FLOP_Q_DELAY) Q = q;
endmodule

module delayed_sg13g2_dfrbpq_2 (output Q, input CLK, D, RESET_B);
  wire q;
  sg13g2_dfrbpq_2 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #(`FLOP_Q_DELAY) Q = q;
endmodule
