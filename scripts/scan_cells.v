module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;
  reg enable;

  always @*
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

// The lock-up latch takes its input in the nonblocking region. A flop clocked by the edge that opens the latch
// then takes the value that the latch held before that edge, as in silicon.
module sg13g2_dllrq_1 (Q, D, GATE_N, RESET_B);
  output Q;
  input D;
  input GATE_N;
  input RESET_B;
  reg IQ;

  always @*
    if (!RESET_B) IQ <= 1'b0;
    else if (!GATE_N) IQ <= D;

  assign Q = IQ;
endmodule
