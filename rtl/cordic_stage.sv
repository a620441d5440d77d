module cordic_stage #(
  parameter int FIRST = 2,
  parameter int COUNT = 2,
  parameter int Y_IN_BITS = 27,
  parameter int Y_OUT_BITS = 25
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic        [26:0]              x_in,
  input  logic signed [Y_IN_BITS-1:0]     y_in,
  input  logic        [FIRST:0]           directions_in,
  output logic        [26:0]              x_out,
  output logic signed [Y_OUT_BITS-1:0]    y_out,
  output logic        [FIRST+COUNT:0]     directions_out
);

  logic        [26:0]          x [COUNT+1];
  logic signed [Y_IN_BITS-1:0] y [COUNT+1];
  logic        [COUNT-1:0]     positive;

  // x never goes negative and y shrinks from stage to stage, so y is carried in
  // no more bits than its bound for the first iteration of the stage
  always_comb begin
    x[0] = x_in;
    y[0] = y_in;
    for (int k = 0; k < COUNT; k++) begin
      positive[k] = !y[k][Y_IN_BITS-1];
      if (positive[k]) begin
        x[k+1] = x[k] + 27'(y[k] >>> (FIRST + k));
        y[k+1] = y[k] - Y_IN_BITS'(x[k] >> (FIRST + k));
      end else begin
        x[k+1] = x[k] - 27'(y[k] >>> (FIRST + k));
        y[k+1] = y[k] + Y_IN_BITS'(x[k] >> (FIRST + k));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_out <= '0;
      y_out <= '0;
      directions_out <= '0;
    end else begin
      x_out <= x[COUNT];
      y_out <= Y_OUT_BITS'(y[COUNT]);
      directions_out <= {positive, directions_in};
    end
  end

endmodule
