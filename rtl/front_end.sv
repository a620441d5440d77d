module front_end (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [13:0] sample,
  input  logic               sample_ovr,
  input  logic               restart_sample,
  input  logic               dc_enable,
  input  logic [3:0]         dc_shift,
  input  logic [31:0]        het_freq,
  output logic signed [14:0] baseband_i,
  output logic signed [14:0] baseband_q,
  output logic               baseband_ovr
);

  localparam logic [8:0] QUARTER_WAVE [64] = '{
    9'd6,   9'd19,  9'd31,  9'd44,  9'd56,  9'd69,  9'd81,  9'd94,
    9'd106, 9'd118, 9'd130, 9'd142, 9'd154, 9'd166, 9'd178, 9'd190,
    9'd201, 9'd213, 9'd224, 9'd235, 9'd246, 9'd257, 9'd268, 9'd279,
    9'd289, 9'd299, 9'd309, 9'd319, 9'd329, 9'd338, 9'd348, 9'd357,
    9'd366, 9'd374, 9'd383, 9'd391, 9'd399, 9'd407, 9'd414, 9'd421,
    9'd428, 9'd435, 9'd441, 9'd448, 9'd454, 9'd459, 9'd465, 9'd470,
    9'd474, 9'd479, 9'd483, 9'd487, 9'd491, 9'd494, 9'd497, 9'd500,
    9'd502, 9'd505, 9'd506, 9'd508, 9'd509, 9'd510, 9'd511, 9'd511
  };

  // dc removal
  logic signed [28:0] dc_sum;
  logic [3:0]         shift;
  logic signed [24:0] dc;
  logic signed [25:0] difference;
  logic signed [21:0] difference_limited;

  assign shift = dc_shift < 4'd4 ? 4'd4 : dc_shift;
  assign dc = dc_enable ? 25'(dc_sum >>> shift) : '0;
  assign difference = 26'(sample) - 26'(dc);

  // The accumulator stays within 29 bits whatever the shift does, but a write that lowers the shift
  // can make the difference 26 bits wide for about a hundred samples. Beyond 22 bits every table
  // value saturates the mixer, so the clamp keeps I and Q exact.
  always_comb begin
    if (difference[25:21] == '0 || difference[25:21] == '1) begin
      difference_limited = difference[21:0];
    end else if (difference[25]) begin
      difference_limited = {1'b1, 21'd0};
    end else begin
      difference_limited = {1'b0, {21{1'b1}}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_sum <= '0;
    end else if (dc_enable) begin
      dc_sum <= 29'(dc_sum + difference);
    end else begin
      dc_sum <= '0;
    end
  end

  // heterodyne phase
  logic [31:0] phase;
  logic [31:0] frequency;
  logic [7:0]  angle;

  // the restart sample is mixed at phase 0, which the phase register can only hold one cycle later
  assign angle = restart_sample ? 8'd0 : phase[31:24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      frequency <= '0;
    end else if (restart_sample) begin
      phase <= het_freq;
      frequency <= het_freq;
    end else begin
      phase <= phase + frequency;
    end
  end

  // sine and cosine
  logic [1:0]         quadrant;
  logic [5:0]         index;
  logic signed [9:0]  sine_magnitude;
  logic signed [9:0]  cosine_magnitude;
  logic signed [9:0]  cosine_next;
  logic signed [9:0]  minus_sine_next;

  assign quadrant = angle[7:6];
  assign index = angle[5:0];
  assign sine_magnitude = {1'b0, QUARTER_WAVE[quadrant[0] ? ~index : index]};
  assign cosine_magnitude = {1'b0, QUARTER_WAVE[quadrant[0] ? index : ~index]};
  assign cosine_next = (quadrant[1] ^ quadrant[0]) ? -cosine_magnitude : cosine_magnitude;
  assign minus_sine_next = quadrant[1] ? sine_magnitude : -sine_magnitude;

  // register 2
  logic signed [21:0] centred;
  logic               centred_ovr;
  logic signed [9:0]  cosine;
  logic signed [9:0]  minus_sine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centred <= '0;
      centred_ovr <= 1'b0;
      cosine <= '0;
      minus_sine <= '0;
    end else begin
      centred <= difference_limited;
      centred_ovr <= sample_ovr;
      cosine <= cosine_next;
      minus_sine <= minus_sine_next;
    end
  end

  // register 3
  logic signed [30:0] product_i_full;
  logic signed [30:0] product_q_full;
  logic signed [22:0] product_i;
  logic signed [22:0] product_q;
  logic               product_ovr;

  assign product_i_full = centred * cosine;
  assign product_q_full = centred * minus_sine;

  // the rounding constant 256 touches no bit below 8, so those bits are not kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
      product_ovr <= 1'b0;
    end else begin
      product_i <= product_i_full[30:8];
      product_q <= product_q_full[30:8];
      product_ovr <= centred_ovr;
    end
  end

  // rounding and saturation
  logic signed [23:0] rounded_i;
  logic signed [23:0] rounded_q;
  logic signed [14:0] limited_i;
  logic signed [14:0] limited_q;

  assign rounded_i = (product_i + 24'sd1) >>> 1;
  assign rounded_q = (product_q + 24'sd1) >>> 1;

  always_comb begin
    if (rounded_i > 24'sd16383) begin
      limited_i = 15'sd16383;
    end else if (rounded_i < -24'sd16384) begin
      limited_i = -15'sd16384;
    end else begin
      limited_i = rounded_i[14:0];
    end
  end

  always_comb begin
    if (rounded_q > 24'sd16383) begin
      limited_q = 15'sd16383;
    end else if (rounded_q < -24'sd16384) begin
      limited_q = -15'sd16384;
    end else begin
      limited_q = rounded_q[14:0];
    end
  end

  // register 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      baseband_i <= '0;
      baseband_q <= '0;
      baseband_ovr <= 1'b0;
    end else begin
      baseband_i <= limited_i;
      baseband_q <= limited_q;
      baseband_ovr <= product_ovr;
    end
  end

endmodule
