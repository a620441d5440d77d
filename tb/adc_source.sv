module adc_source (
  input  logic        adc_clk,
  input  logic        mod_code,
  output logic [13:0] adc_data,
  output logic        adc_ovr
);

  localparam int HISTORY = 4096;
  localparam int MAX_REFLECTIONS = 4;
  localparam real TWO_PI = 6.283185307179586;

  realtime data_delay = 2.5;

  // reflections
  int  reflections = 0;
  real delay_bins [MAX_REFLECTIONS];
  real amplitude [MAX_REFLECTIONS];
  real phase_turns [MAX_REFLECTIONS];
  real heterodyne_turns = 0.0;
  real offset = 0.0;
  int  noise = 0;
  bit  quiet = 1'b1;
  longint clip_first = -1;
  longint clip_last = -1;

  bit [31:0] noise_state = 32'h1234_5678;
  bit chips [HISTORY];
  longint edge_index = -1;

  initial begin
    adc_data = '0;
    adc_ovr = 1'b0;
  end

  function automatic void set_reflection(int index, real bins_value, real gain, real turns);
    delay_bins[index] = bins_value;
    amplitude[index] = gain;
    phase_turns[index] = turns;
    if (index >= reflections) reflections = index + 1;
  endfunction

  function automatic int next_noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    if (noise == 0) return 0;
    return int'(noise_state % (2 * noise + 1)) - noise;
  endfunction

  function automatic real chip_sign(longint t);
    if (t < 0) return 1.0;
    return chips[t % HISTORY] ? -1.0 : 1.0;
  endfunction

  // The sample for edge t is built from the chips seen up to edge t-1, so no delay may be under one bin.
  function automatic void build_sample(longint t, output logic [13:0] data, output logic overrange);
    real x;
    real fraction;
    longint whole;
    int level;
    x = offset;
    for (int r = 0; r < reflections; r++) begin
      whole = longint'($floor(delay_bins[r]));
      fraction = delay_bins[r] - real'(whole);
      x += amplitude[r] * ((1.0 - fraction) * chip_sign(t - whole) + fraction * chip_sign(t - whole - 1))
           * $cos(TWO_PI * (phase_turns[r] + heterodyne_turns * real'(t)));
    end
    level = int'(x) + next_noise();
    if (t >= clip_first && t <= clip_last) level += 20000;
    overrange = 1'b0;
    if (level > 8191) begin
      level = 8191;
      overrange = 1'b1;
    end
    if (level < -8192) begin
      level = -8192;
      overrange = 1'b1;
    end
    data = 14'(level);
  endfunction

  always @(posedge adc_clk) begin
    logic [13:0] data;
    logic overrange;
    edge_index = edge_index + 1;
    #(data_delay);
    chips[edge_index % HISTORY] = mod_code;
    build_sample(edge_index + 1, data, overrange);
    adc_data = quiet ? '0 : data;
    adc_ovr = quiet ? 1'b0 : overrange;
  end

endmodule
