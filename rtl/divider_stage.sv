module divider_stage #(
  parameter int STEPS = 2,
  parameter int QUOTIENT_IN = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [26:0]                  remainder_in,
  input  logic [27:0]                  divisor_in,
  input  logic [QUOTIENT_IN-1:0]       quotient_in,
  output logic [26:0]                  remainder_out,
  output logic [27:0]                  divisor_out,
  output logic [QUOTIENT_IN+STEPS-1:0] quotient_out
);

  logic [26:0]      remainder [STEPS+1];
  logic [STEPS-1:0] bits;
  logic [28:0]      difference;

  // restoring division, one quotient bit a step, most significant first
  always_comb begin
    remainder[0] = remainder_in;
    difference = '0;
    for (int k = 0; k < STEPS; k++) begin
      difference = {1'b0, remainder[k], 1'b0} - {1'b0, divisor_in};
      bits[STEPS-1-k] = !difference[28];
      remainder[k+1] = difference[28] ? {remainder[k][25:0], 1'b0} : difference[26:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder_out <= '0;
      divisor_out <= '0;
      quotient_out <= '0;
    end else begin
      remainder_out <= remainder[STEPS];
      divisor_out <= divisor_in;
      quotient_out <= {quotient_in, bits};
    end
  end

endmodule
