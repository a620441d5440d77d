package artvin_model_pkg;

  typedef struct {
    bit [23:0]        delay;
    bit [31:0]        phase;
    bit signed [23:0] freq;
    bit               locked;
  } channel_state_t;

  localparam int QUARTER_SINE [64] = '{
    6, 19, 31, 44, 56, 69, 81, 94, 106, 118, 130, 142, 154, 166, 178, 190,
    201, 213, 224, 235, 246, 257, 268, 279, 289, 299, 309, 319, 329, 338, 348, 357,
    366, 374, 383, 391, 399, 407, 414, 421, 428, 435, 441, 448, 454, 459, 465, 470,
    474, 479, 483, 487, 491, 494, 497, 500, 502, 505, 506, 508, 509, 510, 511, 511
  };

  localparam int CORDIC_ANGLE [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};

  class artvin_model;

    longint    dc_accumulator;
    bit [31:0] heterodyne_phase;
    bit [31:0] heterodyne_step;

    // code

    static function int code_chips(int length_field);
      return (1 << (7 + length_field[1:0])) - 1;
    endfunction

    static function void make_code(bit [9:0] taps, bit [9:0] seed, int chips, ref bit code[]);
      bit [9:0] state;

      state = seed;
      code = new[chips];
      for (int j = 0; j < chips; j++) begin
        code[j] = state[0];
        state = {state[8:0], ^(state & taps)};
      end
    endfunction

    // front end

    function void front_end_reset();
      dc_accumulator = 0;
      heterodyne_phase = 0;
      heterodyne_step = 0;
    endfunction

    function void front_end_restart(bit [31:0] het_freq);
      heterodyne_phase = 0;
      heterodyne_step = het_freq;
    endfunction

    // x1 is taken as the 14-bit pin value, so a raw unsigned code and a signed value give the same sample.
    function void front_end_sample(int x1, bit dc_enable, int dc_shift, output int i, output int q);
      bit signed [13:0] pin;
      longint sample;
      longint dc;
      longint x2;
      int shift;
      bit [7:0] u;

      pin = x1[13:0];
      sample = longint'(pin);

      // dc removal
      shift = int'(dc_shift[3:0]);
      if (shift < 4)
        shift = 4;
      if (dc_enable) begin
        dc = dc_accumulator >>> shift;
        x2 = sample - dc;
        dc_accumulator = dc_accumulator + sample - dc;
      end else begin
        dc_accumulator = 0;
        x2 = sample;
      end

      // mixer
      u = heterodyne_phase[31:24];
      i = round_saturate(x2 * cosine(u));
      q = round_saturate(-x2 * sine(u));
      heterodyne_phase = heterodyne_phase + heterodyne_step;
    endfunction

    static function int sine(bit [7:0] u);
      bit [5:0] n;

      n = u[5:0];
      case (u[7:6])
        2'd0: return QUARTER_SINE[n];
        2'd1: return QUARTER_SINE[63 - n];
        2'd2: return -QUARTER_SINE[n];
        default: return -QUARTER_SINE[63 - n];
      endcase
    endfunction

    static function int cosine(bit [7:0] u);
      bit [7:0] shifted;

      shifted = u + 8'd64;
      return sine(shifted);
    endfunction

    static function int round_saturate(longint product);
      longint value;

      value = (product + 256) >>> 9;
      if (value > 16383)
        value = 16383;
      if (value < -16384)
        value = -16384;
      return int'(value);
    endfunction

    // correlation

    static function void bin_sums(int sample_i[], int sample_q[], bit code[], int bin, output longint sum_i, output longint sum_q);
      int chips;
      int bin_count;
      int offset;

      chips = code.size();
      bin_count = 2 * chips;
      sum_i = 0;
      sum_q = 0;
      if (chips == 0 || sample_i.size() != bin_count || sample_q.size() != bin_count || bin < 0 || bin >= bin_count)
        $fatal(1, "bin_sums: %0d and %0d samples, %0d chips, bin %0d", sample_i.size(), sample_q.size(), chips, bin);

      for (int t = 0; t < bin_count; t++) begin
        offset = t - bin;
        if (offset < 0)
          offset += bin_count;
        if (code[(offset / 2) % chips]) begin
          sum_i -= longint'(sample_i[t]);
          sum_q -= longint'(sample_q[t]);
        end else begin
          sum_i += longint'(sample_i[t]);
          sum_q += longint'(sample_q[t]);
        end
      end
    endfunction

    // tracking

    static function longint magnitude(longint in_phase, longint quadrature);
      return (in_phase < 0 ? -in_phase : in_phase) + (quadrature < 0 ? -quadrature : quadrature);
    endfunction

    static function int delay_discriminator(longint early, longint late);
      longint difference;
      longint total;
      longint offset;

      difference = late - early;
      total = late + early;
      if (total == 0)
        return 0;
      offset = 4096 * (difference < 0 ? -difference : difference) / total;
      return int'(difference < 0 ? -offset : offset);
    endfunction

    static function int cordic_angle(longint in_phase, longint quadrature);
      longint x;
      longint y;
      longint z;
      longint x_next;

      if (in_phase < 0) begin
        x = -in_phase;
        y = -quadrature;
        z = 32768;
      end else begin
        x = in_phase;
        y = quadrature;
        z = 0;
      end

      for (int k = 0; k < 14; k++) begin
        if (y >= 0) begin
          x_next = x + (y >>> k);
          y = y - (x >>> k);
          z = z + longint'(CORDIC_ANGLE[k]);
        end else begin
          x_next = x - (y >>> k);
          y = y + (x >>> k);
          z = z - longint'(CORDIC_ANGLE[k]);
        end
        x = x_next;
      end
      return int'(z & 65535);
    endfunction

    static function longint wrap(longint value, longint span);
      longint remainder;

      if (span <= 0)
        $fatal(1, "wrap: span %0d", span);
      remainder = value % span;
      if (remainder < 0)
        remainder += span;
      return remainder;
    endfunction

    // the arguments after state say input, because an argument without a direction would inherit ref from it.
    static function void loop_update(ref channel_state_t state,
                                     input longint early_i, longint early_q, longint prompt_i, longint prompt_q, longint late_i, longint late_q,
                                     input int prompt_bin, int bin_count, int kp, int ki, int kd, longint lock_threshold);
      longint early;
      longint prompt;
      longint late;
      bit signed [15:0] phase_error;
      longint carrier_error;
      longint delay_error;
      longint freq;
      longint phase;
      longint span;
      longint measured;
      longint delay;

      // magnitudes
      early = magnitude(early_i, early_q);
      prompt = magnitude(prompt_i, prompt_q);
      late = magnitude(late_i, late_q);

      // carrier loop
      phase_error = 16'(cordic_angle(prompt_i, prompt_q)) - state.phase[15:0];
      carrier_error = longint'(phase_error);
      freq = longint'(state.freq);
      freq = freq + ((carrier_error <<< 8) >>> ki[3:0]);
      if (freq > 8388607)
        freq = 8388607;
      if (freq < -8388608)
        freq = -8388608;
      phase = longint'(state.phase);
      phase = phase + (freq >>> 8) + (carrier_error >>> kp[2:0]);
      state.freq = freq[23:0];
      state.phase = phase[31:0];

      // delay loop
      span = longint'(bin_count) * 8192;
      measured = longint'(prompt_bin) * 8192 + 2 * delay_discriminator(early, late);
      delay = longint'(state.delay);
      delay_error = wrap(measured - delay + span / 2, span) - span / 2;
      delay = wrap(delay + (delay_error >>> kd[3:0]), span);
      state.delay = delay[23:0];

      // lock
      state.locked = prompt >= lock_threshold;
    endfunction

    static function int window_start(bit [23:0] delay, int bin_count, int lanes);
      longint prompt;

      prompt = longint'(delay);
      prompt = (prompt + 4096) >>> 13;
      return int'(wrap(prompt - longint'(lanes) / 2, longint'(bin_count)));
    endfunction

    static function bit [63:0] tracking_record(channel_state_t state, int channel, bit overrange);
      return {state.phase, state.delay, 2'd0, channel[2:0], state.locked, overrange, 1'b0};
    endfunction

    // search

    static function int passes(int bin_count, int lanes);
      return (bin_count + 8 * lanes - 1) / (8 * lanes);
    endfunction

    static function int search_start(int pass, int channel, int lanes);
      return 8 * lanes * pass + channel * lanes;
    endfunction

    static function bit [63:0] map_header(int sequence_number, int bin_count, bit buffer, int sweeps_field);
      return {sequence_number[15:0], bin_count[11:0], buffer, 21'd0, sweeps_field[5:0], 2'd1, 6'd0};
    endfunction

    static function bit [63:0] bin_record(longint sum_i, longint sum_q);
      return {sum_i[31:0], sum_q[31:0]};
    endfunction

  endclass

endpackage
