module code_generator
  import artvin_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 load,
  input  logic [LFSR_BITS-1:0] seed,
  input  logic [LFSR_BITS-1:0] taps,
  input  logic                 step,
  output logic [LFSR_BITS-1:0] state
);

  logic feedback;

  assign feedback = ^(state & taps);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else if (load) begin
      state <= seed;
    end else if (step) begin
      state <= {state[LFSR_BITS-2:0], feedback};
    end
  end

endmodule
