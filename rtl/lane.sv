module lane
  import artvin_pkg::*;
(
  input  logic                          accumulate_clk,
  input  logic                          shadow_clk,
  input  logic                          rst_n,
  input  logic signed [SAMPLE_BITS-1:0] sample_i,
  input  logic signed [SAMPLE_BITS-1:0] sample_q,
  input  logic                          code,
  input  logic                          start,
  input  logic                          dump,
  input  logic signed [ACC_BITS-1:0]    upstream_i,
  input  logic signed [ACC_BITS-1:0]    upstream_q,
  output logic signed [ACC_BITS-1:0]    shadow_i,
  output logic signed [ACC_BITS-1:0]    shadow_q
);

  localparam int EXTEND_BITS = ACC_BITS - SAMPLE_BITS;

  logic signed [ACC_BITS-1:0]    sum_i;
  logic signed [ACC_BITS-1:0]    sum_q;
  logic signed [ACC_BITS-1:0]    base_i;
  logic signed [ACC_BITS-1:0]    base_q;
  logic        [SAMPLE_BITS-1:0] flipped_i;
  logic        [SAMPLE_BITS-1:0] flipped_q;
  logic signed [ACC_BITS-1:0]    term_i;
  logic signed [ACC_BITS-1:0]    term_q;
  logic        [ACC_BITS-1:0]    carry;

  // sign select
  assign flipped_i = sample_i ^ {SAMPLE_BITS{code}};
  assign flipped_q = sample_q ^ {SAMPLE_BITS{code}};
  assign term_i = {{EXTEND_BITS{flipped_i[SAMPLE_BITS-1]}}, flipped_i};
  assign term_q = {{EXTEND_BITS{flipped_q[SAMPLE_BITS-1]}}, flipped_q};
  assign carry = {{(ACC_BITS-1){1'b0}}, code};

  // accumulate
  assign base_i = start ? '0 : sum_i;
  assign base_q = start ? '0 : sum_q;

  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= base_i + term_i + carry;
      sum_q <= base_q + term_q + carry;
    end
  end

  // shadow pair
  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_i <= '0;
      shadow_q <= '0;
    end else begin
      shadow_i <= dump ? sum_i : upstream_i;
      shadow_q <= dump ? sum_q : upstream_q;
    end
  end

endmodule
