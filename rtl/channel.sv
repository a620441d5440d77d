module channel
  import artvin_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic signed [SAMPLE_BITS-1:0] sample_i,
  input  logic signed [SAMPLE_BITS-1:0] sample_q,
  input  logic                          period_start,
  input  logic                          period_restart,
  input  logic                          period_dump,
  input  logic        [LFSR_BITS-1:0]   taps,
  input  logic        [LFSR_BITS-1:0]   seed,
  input  logic        [BIN_BITS-1:0]    bin_count,
  input  logic        [BIN_BITS-1:0]    target_start,
  input  logic                          target_strobe,
  input  logic                          lane_enable,
  input  logic                          shift,
  output logic signed [ACC_BITS-1:0]    head_i,
  output logic signed [ACC_BITS-1:0]    head_q,
  output logic signed [ACC_BITS-1:0]    early_i,
  output logic signed [ACC_BITS-1:0]    early_q,
  output logic signed [ACC_BITS-1:0]    prompt_i,
  output logic signed [ACC_BITS-1:0]    prompt_q,
  output logic signed [ACC_BITS-1:0]    late_i,
  output logic signed [ACC_BITS-1:0]    late_q,
  output logic        [BIN_BITS-1:0]    measured_start,
  output logic        [BIN_BITS-1:0]    window_start
);

  logic [LFSR_BITS-1:0] active_state;
  logic [LFSR_BITS-1:0] active_seed;
  logic                 active_half;
  logic [BIN_BITS-1:0]  active_window;
  logic [LFSR_BITS-1:0] next_state;
  logic [LFSR_BITS-1:0] next_stepped;
  logic                 next_step;
  logic                 next_half;
  logic [BIN_BITS-1:0]  next_window;
  logic [BIN_BITS-1:0]  window_up;
  logic [BIN_BITS-1:0]  window_down;
  logic [BIN_BITS-1:0]  target;
  logic [BIN_BITS:0]    window_gap;
  logic [BIN_BITS-1:0]  forward_gap;
  logic                 slew;
  logic                 slew_up;
  logic                 slew_down;
  logic [LANES/2:0]     code_state;
  logic                 code_half;
  logic [LANES-1:0]     code;
  logic                 accumulate_enable;
  logic                 accumulate_clk;
  logic                 shadow_enable;
  logic                 shadow_clk;
  logic signed [ACC_BITS-1:0] shadow_i [LANES];
  logic signed [ACC_BITS-1:0] shadow_q [LANES];
  logic signed [ACC_BITS-1:0] upstream_i [LANES];
  logic signed [ACC_BITS-1:0] upstream_q [LANES];

  // target window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= '0;
    end else if (period_restart) begin
      target <= '0;
    end else if (target_strobe) begin
      target <= target_start;
    end
  end

  // slew towards the target by the shorter way
  assign window_gap = {1'b0, target} - {1'b0, next_window};
  assign forward_gap = window_gap[BIN_BITS] ? window_gap[BIN_BITS-1:0] + bin_count : window_gap[BIN_BITS-1:0];
  assign slew = target != next_window && !period_start;
  assign slew_up = slew && forward_gap <= (bin_count >> 1);
  assign slew_down = slew && !slew_up;
  assign window_up = next_window == bin_count - 1'b1 ? '0 : next_window + 1'b1;
  assign window_down = next_window == '0 ? bin_count - 1'b1 : next_window - 1'b1;

  // next generator: a pause moves the window up one bin, a double step down one
  assign next_step = slew_down || (!slew_up && next_half);

  code_generator u_next (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (period_restart),
    .seed  (seed),
    .taps  (taps),
    .step  (next_step),
    .state (next_state)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_half <= 1'b0;
      next_window <= '0;
    end else if (period_restart) begin
      next_half <= 1'b1;
      next_window <= '0;
    end else if (slew_up) begin
      next_window <= window_up;
    end else if (slew_down) begin
      next_window <= window_down;
    end else begin
      next_half <= !next_half;
    end
  end

  // active generator, which takes over the next one at every epoch
  // The epoch cycle itself uses the position that the next generator holds, so the active one
  // takes that position one half-chip on, and a restart leaves both one half-chip past the seed.
  assign next_stepped = {next_state[LFSR_BITS-2:0], ^(next_state & taps)};
  assign active_seed = period_restart ? seed : next_half ? next_stepped : next_state;

  code_generator u_active (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (period_start),
    .seed  (active_seed),
    .taps  (taps),
    .step  (active_half),
    .state (active_state)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_half <= 1'b0;
      active_window <= '0;
    end else if (period_restart) begin
      active_half <= 1'b1;
      active_window <= '0;
    end else if (period_start) begin
      active_half <= !next_half;
      active_window <= next_window;
    end else begin
      active_half <= !active_half;
    end
  end

  // window of the sums held in the shadows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measured_start <= '0;
    end else if (period_dump) begin
      measured_start <= active_window;
    end
  end

  assign window_start = active_window;

  // lane code bits
  // In the epoch cycle the active generator still stands in the old period, so sample 0
  // takes its code from the next generator, or from the seed at a restart.
  assign code_state = period_restart ? seed[LANES/2:0] : period_start ? next_state[LANES/2:0] : active_state[LANES/2:0];
  assign code_half = !period_restart && (period_start ? next_half : active_half);

  for (genvar k = 0; k < LANES; k++) begin : g_code
    if (k % 2 == 0) begin : g_even
      assign code[k] = code_state[k/2];
    end else begin : g_odd
      assign code[k] = code_half ? code_state[(k-1)/2] : code_state[(k+1)/2];
    end
  end

  // lane clocks
  assign accumulate_enable = lane_enable || period_start;
  assign shadow_enable = period_dump || shift;

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_enable),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // lanes, with the shadow chain moving towards lane 0
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    if (k == LANES - 1) begin : g_tail
      assign upstream_i[k] = '0;
      assign upstream_q[k] = '0;
    end else begin : g_link
      assign upstream_i[k] = shadow_i[k+1];
      assign upstream_q[k] = shadow_q[k+1];
    end

    lane u_lane (
      .accumulate_clk (accumulate_clk),
      .shadow_clk     (shadow_clk),
      .rst_n          (rst_n),
      .sample_i       (sample_i),
      .sample_q       (sample_q),
      .code           (code[k]),
      .start          (period_start),
      .dump           (period_dump),
      .upstream_i     (upstream_i[k]),
      .upstream_q     (upstream_q[k]),
      .shadow_i       (shadow_i[k]),
      .shadow_q       (shadow_q[k])
    );
  end

  assign head_i = shadow_i[0];
  assign head_q = shadow_q[0];
  assign early_i = shadow_i[PROMPT_LANE-1];
  assign early_q = shadow_q[PROMPT_LANE-1];
  assign prompt_i = shadow_i[PROMPT_LANE];
  assign prompt_q = shadow_q[PROMPT_LANE];
  assign late_i = shadow_i[PROMPT_LANE+1];
  assign late_q = shadow_q[PROMPT_LANE+1];

endmodule
