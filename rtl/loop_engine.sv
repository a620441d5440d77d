module loop_engine
  import artvin_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          loop_start,
  input  logic        [CHANNELS-1:0]    channel_enable,
  input  logic        [BIN_BITS-1:0]    bin_count,
  input  logic        [BIN_BITS-1:0]    measured_start [CHANNELS],
  input  logic                          overrange_seen,
  output logic        [2:0]             loop_channel,
  input  logic signed [ACC_BITS-1:0]    early_i,
  input  logic signed [ACC_BITS-1:0]    early_q,
  input  logic signed [ACC_BITS-1:0]    prompt_i,
  input  logic signed [ACC_BITS-1:0]    prompt_q,
  input  logic signed [ACC_BITS-1:0]    late_i,
  input  logic signed [ACC_BITS-1:0]    late_q,
  input  logic        [2:0]             kp,
  input  logic        [3:0]             ki,
  input  logic        [3:0]             kd,
  input  logic        [26:0]            lock_threshold,
  input  logic                          delay_write,
  input  logic        [2:0]             delay_write_channel,
  input  logic        [DELAY_BITS-1:0]  delay_write_value,
  output logic        [DELAY_BITS-1:0]  delay [CHANNELS],
  output logic        [PHASE_BITS-1:0]  phase [CHANNELS],
  output logic signed [FREQ_BITS-1:0]   freq [CHANNELS],
  output logic        [CHANNELS-1:0]    locked,
  output logic        [BIN_BITS-1:0]    track_start [CHANNELS],
  output logic                          record_valid,
  output logic        [RECORD_BITS-1:0] record_data,
  output logic                          busy
);

  // stage of channel count - k
  localparam int MEASURE_COUNT = 1;
  localparam int READ_COUNT = 5;
  localparam int ERROR_COUNT = 6;
  localparam int UPDATE_COUNT = 7;
  localparam int LAST_COUNT = UPDATE_COUNT + CHANNELS;

  localparam logic [ANGLE_BITS-1:0] ANGLE [14] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };
  localparam logic [ANGLE_BITS-1:0] ANGLE_SUM = 16'd18181;
  localparam int PROMPT_DELAY = PROMPT_LANE << DELAY_FRACTION_BITS;

  // bin_count is 2^k - 2, so the bits of a value above bit k fold back in twice. The values
  // taken here stay below 4096, or below 8192 with k = 11, and one subtraction is then enough.
  function automatic logic [BIN_BITS-1:0] bins_modulo(input logic [12:0] value, input logic [BIN_BITS-1:0] modulus);
    logic [3:0]  high;
    logic [11:0] folded;

    if (modulus[10]) begin
      high = 4'(value[12:11]);
    end else if (modulus[9]) begin
      high = 4'(value[11:10]);
    end else if (modulus[8]) begin
      high = 4'(value[11:9]);
    end else begin
      high = value[11:8];
    end
    folded = 12'(value[10:0] & {modulus[BIN_BITS-1:1], 1'b1}) + 12'({high, 1'b0});
    return folded >= 12'(modulus) ? BIN_BITS'(folded - 12'(modulus)) : BIN_BITS'(folded);
  endfunction

  // sequence
  logic [4:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
    end else if (loop_start) begin
      busy <= 1'b1;
      count <= '0;
    end else if (busy) begin
      count <= count + 5'd1;
      if (count == 5'(LAST_COUNT)) begin
        busy <= 1'b0;
      end
    end
  end

  assign loop_channel = count[2:0];

  logic       pipeline_clk;
  logic [2:0] measure_channel;
  logic       measure_active;
  logic [2:0] read_channel;
  logic [2:0] error_channel;
  logic [2:0] update_channel;
  logic       update_active;

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  assign measure_channel = count[2:0] - 3'(MEASURE_COUNT);
  assign measure_active = busy && count >= 5'(MEASURE_COUNT) && count < 5'(MEASURE_COUNT + CHANNELS)
    && channel_enable[measure_channel];
  assign read_channel = count[2:0] - 3'(READ_COUNT);
  assign error_channel = count[2:0] - 3'(ERROR_COUNT);
  assign update_channel = count[2:0] - 3'(UPDATE_COUNT);
  assign update_active = busy && count >= 5'(UPDATE_COUNT) && count < 5'(LAST_COUNT)
    && channel_enable[update_channel];

  // magnitudes
  // |v| is taken as (v xor its sign) plus the sign, so that the sums below need no
  // negation of their own
  logic [ACC_BITS-1:0] early_i_folded;
  logic [ACC_BITS-1:0] early_q_folded;
  logic [ACC_BITS-1:0] prompt_i_folded;
  logic [ACC_BITS-1:0] prompt_q_folded;
  logic [ACC_BITS-1:0] late_i_folded;
  logic [ACC_BITS-1:0] late_q_folded;
  logic [ACC_BITS:0]   early_magnitude;
  logic [ACC_BITS:0]   prompt_magnitude;
  logic [ACC_BITS:0]   late_magnitude;

  assign early_i_folded = early_i ^ {ACC_BITS{early_i[ACC_BITS-1]}};
  assign early_q_folded = early_q ^ {ACC_BITS{early_q[ACC_BITS-1]}};
  assign prompt_i_folded = prompt_i ^ {ACC_BITS{prompt_i[ACC_BITS-1]}};
  assign prompt_q_folded = prompt_q ^ {ACC_BITS{prompt_q[ACC_BITS-1]}};
  assign late_i_folded = late_i ^ {ACC_BITS{late_i[ACC_BITS-1]}};
  assign late_q_folded = late_q ^ {ACC_BITS{late_q[ACC_BITS-1]}};
  assign early_magnitude = early_i_folded + early_q_folded + early_i[ACC_BITS-1] + early_q[ACC_BITS-1];
  assign prompt_magnitude = prompt_i_folded + prompt_q_folded + prompt_i[ACC_BITS-1] + prompt_q[ACC_BITS-1];
  assign late_magnitude = late_i_folded + late_q_folded + late_i[ACC_BITS-1] + late_q[ACC_BITS-1];

  // lock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (!channel_enable[c]) begin
          locked[c] <= 1'b0;
        end else if (measure_active && measure_channel == 3'(c)) begin
          locked[c] <= prompt_magnitude >= lock_threshold;
        end
      end
    end
  end

  // delay discriminator operands
  logic                early_zero;
  logic                late_zero;
  logic [ACC_BITS+1:0] difference;
  logic                late_below;
  logic [ACC_BITS:0]   numerator;
  logic [ACC_BITS+1:0] denominator;
  logic [ACC_BITS:0]   division_remainder;
  logic [ACC_BITS+1:0] division_divisor;
  logic [1:0]          division_flags;

  assign early_zero = early_i == '0 && early_q == '0;
  assign late_zero = late_i == '0 && late_q == '0;
  assign difference = late_magnitude - early_magnitude;
  assign late_below = difference[ACC_BITS+1];
  assign numerator = late_below ? early_magnitude - late_magnitude : difference[ACC_BITS:0];
  assign denominator = early_magnitude + late_magnitude;

  // A zero denominator is made 1, which gives q = 0. With one side zero, |num| = den and
  // the steps give 4095, so a flag turns the result into 4096. The sign and this flag
  // travel ahead of the quotient bits.
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      division_remainder <= '0;
      division_divisor <= '0;
      division_flags <= '0;
    end else begin
      division_remainder <= numerator;
      division_divisor <= {denominator[ACC_BITS+1:1], denominator[0] | (early_zero && late_zero)};
      division_flags <= {late_below, early_zero != late_zero};
    end
  end

  // quotient bits, three a stage
  logic [26:0] remainder_2;
  logic [27:0] divisor_2;
  logic [4:0]  quotient_2;
  logic [26:0] remainder_3;
  logic [27:0] divisor_3;
  logic [7:0]  quotient_3;
  logic [26:0] remainder_4;
  logic [27:0] divisor_4;
  logic [10:0] quotient_4;
  logic [13:0] quotient_5;

  divider_stage #(
    .STEPS       (3),
    .QUOTIENT_IN (2)
  ) u_divider_2 (
    .clk           (pipeline_clk),
    .rst_n         (rst_n),
    .remainder_in  (division_remainder),
    .divisor_in    (division_divisor),
    .quotient_in   (division_flags),
    .remainder_out (remainder_2),
    .divisor_out   (divisor_2),
    .quotient_out  (quotient_2)
  );

  divider_stage #(
    .STEPS       (3),
    .QUOTIENT_IN (5)
  ) u_divider_3 (
    .clk           (pipeline_clk),
    .rst_n         (rst_n),
    .remainder_in  (remainder_2),
    .divisor_in    (divisor_2),
    .quotient_in   (quotient_2),
    .remainder_out (remainder_3),
    .divisor_out   (divisor_3),
    .quotient_out  (quotient_3)
  );

  divider_stage #(
    .STEPS       (3),
    .QUOTIENT_IN (8)
  ) u_divider_4 (
    .clk           (pipeline_clk),
    .rst_n         (rst_n),
    .remainder_in  (remainder_3),
    .divisor_in    (divisor_3),
    .quotient_in   (quotient_3),
    .remainder_out (remainder_4),
    .divisor_out   (divisor_4),
    .quotient_out  (quotient_4)
  );

  divider_stage #(
    .STEPS       (3),
    .QUOTIENT_IN (11)
  ) u_divider_5 (
    .clk           (pipeline_clk),
    .rst_n         (rst_n),
    .remainder_in  (remainder_4),
    .divisor_in    (divisor_4),
    .quotient_in   (quotient_4),
    .remainder_out (),
    .divisor_out   (),
    .quotient_out  (quotient_5)
  );

  // cordic start and iteration 0
  // After the start rule x = |I| and y = +-Q, so iteration 0 leaves x = |I| + |Q| and
  // y = +-(|Q| - |I|), with the sign of y before it.
  logic               start_half;
  logic               first_positive;
  logic signed [26:0] quadrature_excess;
  logic signed [26:0] in_phase_excess;
  logic signed [26:0] y_1;
  logic [26:0]        x_2;
  logic signed [26:0] y_2;
  logic [2:0]         directions_2;

  assign start_half = prompt_i[ACC_BITS-1];
  assign first_positive = start_half ? prompt_q[ACC_BITS-1] || prompt_q == '0 : !prompt_q[ACC_BITS-1];
  assign quadrature_excess = prompt_q_folded - prompt_i_folded + prompt_q[ACC_BITS-1] - prompt_i[ACC_BITS-1];
  assign in_phase_excess = prompt_i_folded - prompt_q_folded + prompt_i[ACC_BITS-1] - prompt_q[ACC_BITS-1];
  assign y_1 = first_positive ? quadrature_excess : in_phase_excess;

  // iterations 1 to 10
  logic [26:0]        x_5;
  logic signed [23:0] y_5;
  logic [5:0]         directions_5;
  logic [26:0]        x_8;
  logic signed [20:0] y_8;
  logic [8:0]         directions_8;
  logic [26:0]        x_11;
  logic signed [17:0] y_11;
  logic [11:0]        directions_11;

  cordic_stage #(
    .FIRST      (1),
    .COUNT      (1),
    .Y_IN_BITS  (27),
    .Y_OUT_BITS (27)
  ) u_cordic_1 (
    .clk            (pipeline_clk),
    .rst_n          (rst_n),
    .x_in           (prompt_magnitude),
    .y_in           (y_1),
    .directions_in  ({first_positive, start_half}),
    .x_out          (x_2),
    .y_out          (y_2),
    .directions_out (directions_2)
  );

  cordic_stage #(
    .FIRST      (2),
    .COUNT      (3),
    .Y_IN_BITS  (27),
    .Y_OUT_BITS (24)
  ) u_cordic_2 (
    .clk            (pipeline_clk),
    .rst_n          (rst_n),
    .x_in           (x_2),
    .y_in           (y_2),
    .directions_in  (directions_2),
    .x_out          (x_5),
    .y_out          (y_5),
    .directions_out (directions_5)
  );

  cordic_stage #(
    .FIRST      (5),
    .COUNT      (3),
    .Y_IN_BITS  (24),
    .Y_OUT_BITS (21)
  ) u_cordic_3 (
    .clk            (pipeline_clk),
    .rst_n          (rst_n),
    .x_in           (x_5),
    .y_in           (y_5),
    .directions_in  (directions_5),
    .x_out          (x_8),
    .y_out          (y_8),
    .directions_out (directions_8)
  );

  cordic_stage #(
    .FIRST      (8),
    .COUNT      (3),
    .Y_IN_BITS  (21),
    .Y_OUT_BITS (18)
  ) u_cordic_4 (
    .clk            (pipeline_clk),
    .rst_n          (rst_n),
    .x_in           (x_8),
    .y_in           (y_8),
    .directions_in  (directions_8),
    .x_out          (x_11),
    .y_out          (y_11),
    .directions_out (directions_11)
  );

  // iterations 11 to 13
  // Only the direction of each step is kept. Iteration 13 needs no more than the sign of
  // y before it.
  logic               eleventh_positive;
  logic [26:0]        x_12;
  logic signed [17:0] y_12;
  logic               twelfth_positive;
  logic signed [17:0] y_13;
  logic [14:0]        directions;

  assign eleventh_positive = !y_11[17];
  assign x_12 = eleventh_positive ? x_11 + 27'(y_11 >>> 11) : x_11 - 27'(y_11 >>> 11);
  assign y_12 = eleventh_positive ? y_11 - 18'(x_11 >> 11) : y_11 + 18'(x_11 >> 11);
  assign twelfth_positive = !y_12[17];
  assign y_13 = twelfth_positive ? y_12 - 18'(x_12 >> 12) : y_12 + 18'(x_12 >> 12);

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      directions <= '0;
    end else begin
      directions <= {!y_13[17], twelfth_positive, eleventh_positive, directions_11};
    end
  end

  // write value
  logic [DELAY_BITS-1:0] write_value;

  assign write_value = delay_write_value[DELAY_BITS-1:DELAY_FRACTION_BITS] >= bin_count ? '0 : delay_write_value;

  // delay read
  // D may exceed 2N x 8192 after a restart with a shorter code, so the update starts from
  // D modulo 2N x 8192. A write in this cycle replaces the value read and cancels the update.
  logic [DELAY_BITS-1:0] delay_selected;
  logic [DELAY_BITS-1:0] delay_reduced;
  logic                  read_hit;
  logic [DELAY_BITS-1:0] read_delay;
  logic                  read_stale;

  assign delay_selected = delay[read_channel];
  assign delay_reduced = {bins_modulo(13'(delay_selected[DELAY_BITS-1:DELAY_FRACTION_BITS]), bin_count),
    delay_selected[DELAY_FRACTION_BITS-1:0]};
  assign read_hit = delay_write && delay_write_channel == read_channel;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
      read_stale <= 1'b0;
    end else begin
      read_delay <= read_hit ? write_value : delay_reduced;
      read_stale <= read_hit;
    end
  end

  // carrier error
  // The angle is the start angle, minus the sum of all steps, plus twice the steps taken
  // upwards.
  logic [ANGLE_BITS-1:0] carrier_error_next;

  always_comb begin
    carrier_error_next = {directions[0], 15'd0} - ANGLE_SUM - phase[error_channel][ANGLE_BITS-1:0];
    for (int i = 0; i < 14; i++) begin
      if (directions[i+1]) begin
        carrier_error_next = carrier_error_next + (ANGLE[i] << 1);
      end
    end
  end

  // delay error
  // N x 8192 is a multiple of 4096 and 2N x 8192 of 8192, so the wrap compares the
  // error's bits from 12 up and adds to its bits from 13 up.
  logic                   quotient_negative;
  logic [12:0]            quotient_magnitude;
  logic signed [26:0]     quotient_offset;
  logic signed [26:0]     raw_error;
  logic signed [15:0]     error_above;
  logic signed [15:0]     error_below;
  logic [10:0]            error_bins;
  logic [DELAY_BITS-1:0]  delay_error_next;

  assign quotient_negative = quotient_5[13];
  assign quotient_magnitude = quotient_5[12] ? 13'd4096 : {1'b0, quotient_5[11:0]};
  assign quotient_offset = quotient_negative ? -27'({quotient_magnitude, 1'b0}) : 27'({quotient_magnitude, 1'b0});
  assign raw_error = 27'({measured_start[error_channel], {DELAY_FRACTION_BITS{1'b0}}}) + 27'(PROMPT_DELAY)
    + quotient_offset - 27'(read_delay);
  assign error_above = 16'(signed'(raw_error[26:12])) - 16'(bin_count);
  assign error_below = 16'(signed'(raw_error[26:12])) + 16'(bin_count);
  assign error_bins = raw_error[23:13];

  always_comb begin
    if (!error_above[15]) begin
      delay_error_next = {error_bins - bin_count, raw_error[12:0]};
    end else if (error_below[15]) begin
      delay_error_next = {error_bins + bin_count, raw_error[12:0]};
    end else begin
      delay_error_next = raw_error[DELAY_BITS-1:0];
    end
  end

  // The state is copied here for the update stage. A write in this cycle replaces the copy
  // and cancels the update, since the errors were taken against the old state.
  logic                          error_hit;
  logic signed [ANGLE_BITS-1:0]  carrier_error;
  logic signed [DELAY_BITS-1:0]  delay_error;
  logic [DELAY_BITS-1:0]         delay_copy;
  logic [PHASE_BITS-1:0]         phase_copy;
  logic signed [FREQ_BITS-1:0]   freq_copy;
  logic                          stale;

  assign error_hit = delay_write && delay_write_channel == error_channel;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_error <= '0;
      delay_error <= '0;
      delay_copy <= '0;
      phase_copy <= '0;
      freq_copy <= '0;
      stale <= 1'b0;
    end else begin
      carrier_error <= carrier_error_next;
      delay_error <= delay_error_next;
      delay_copy <= error_hit ? write_value : read_delay;
      phase_copy <= error_hit ? '0 : phase[error_channel];
      freq_copy <= error_hit ? '0 : freq[error_channel];
      stale <= error_hit || read_stale;
    end
  end

  // carrier loop
  logic signed [FREQ_BITS-1:0]  scaled_error;
  logic signed [FREQ_BITS-1:0]  freq_pull;
  logic signed [FREQ_BITS:0]    freq_sum;
  logic                         freq_overflow;
  logic signed [FREQ_BITS-1:0]  freq_limit;
  logic signed [FREQ_BITS-1:0]  freq_new;
  logic signed [PHASE_BITS-1:0] freq_advance;
  logic signed [PHASE_BITS-1:0] error_advance;
  logic [PHASE_BITS-1:0]        phase_new;

  assign scaled_error = {carrier_error, 8'd0};
  assign freq_pull = scaled_error >>> ki;
  assign freq_sum = freq_copy + freq_pull;
  assign freq_overflow = freq_sum[FREQ_BITS] != freq_sum[FREQ_BITS-1];
  assign freq_limit = {freq_sum[FREQ_BITS], {(FREQ_BITS - 1){!freq_sum[FREQ_BITS]}}};
  assign freq_new = freq_overflow ? freq_limit : freq_sum[FREQ_BITS-1:0];
  assign freq_advance = PHASE_BITS'(freq_new >>> 8);
  assign error_advance = PHASE_BITS'(carrier_error >>> kp);
  assign phase_new = phase_copy + freq_advance + error_advance;

  // delay loop
  logic signed [DELAY_BITS-1:0] delay_step;
  logic signed [DELAY_BITS+1:0] delay_sum;
  logic [10:0]                  delay_bins;
  logic [DELAY_BITS-1:0]        delay_new;

  assign delay_step = delay_error >>> kd;
  assign delay_sum = signed'({2'b00, delay_copy}) + (DELAY_BITS + 2)'(delay_step);
  assign delay_bins = delay_sum[DELAY_BITS-1:DELAY_FRACTION_BITS];

  always_comb begin
    if (delay_sum[DELAY_BITS+1]) begin
      delay_new = {delay_bins + bin_count, delay_sum[DELAY_FRACTION_BITS-1:0]};
    end else if (delay_sum[DELAY_BITS+1:DELAY_FRACTION_BITS] >= 13'(bin_count)) begin
      delay_new = {delay_bins - bin_count, delay_sum[DELAY_FRACTION_BITS-1:0]};
    end else begin
      delay_new = delay_sum[DELAY_BITS-1:0];
    end
  end

  // The window starts at round(D) - P = (D[23:12] + 1 - 2P) >> 1, taken modulo 2N. Adding
  // 4N first keeps the sum positive.
  logic [13:0] window_offset;

  assign window_offset = 14'({bin_count, 2'b00}) + 14'd1 - 14'(2 * PROMPT_LANE);

  // channel state, written by the update or by the register file, which wins
  logic [CHANNELS-1:0] write_hit;
  logic [CHANNELS-1:0] update_hit;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      write_hit[c] = delay_write && delay_write_channel == 3'(c);
      update_hit[c] = update_active && !stale && update_channel == 3'(c);
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_state
    logic                        state_clk;
    logic [DELAY_BITS-1:0]       delay_state;
    logic [PHASE_BITS-1:0]       phase_state;
    logic signed [FREQ_BITS-1:0] freq_state;

    clock_gate u_state_gate (
      .clk         (clk),
      .enable      (write_hit[c] || update_hit[c]),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_state <= '0;
        phase_state <= '0;
        freq_state <= '0;
      end else if (write_hit[c]) begin
        delay_state <= write_value;
        phase_state <= '0;
        freq_state <= '0;
      end else begin
        delay_state <= delay_new;
        phase_state <= phase_new;
        freq_state <= freq_new;
      end
    end

    assign delay[c] = delay_state;
    assign phase[c] = phase_state;
    assign freq[c] = freq_state;

    // window target
    logic [13:0] window_sum;

    assign window_sum = 14'(delay_state[DELAY_BITS-1:DELAY_FRACTION_BITS-1]) + window_offset;
    assign track_start[c] = bins_modulo(window_sum[13:1], bin_count);
  end

  // record
  logic                  update_written;
  logic [PHASE_BITS-1:0] record_phase;
  logic [DELAY_BITS-1:0] record_delay;
  logic [2:0]            record_channel;

  assign update_written = delay_write && delay_write_channel == update_channel;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_phase <= '0;
      record_delay <= '0;
    end else begin
      record_phase <= update_written || stale ? '0 : phase_new;
      record_delay <= update_written ? write_value : stale ? delay_copy : delay_new;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= update_active;
    end
  end

  assign record_channel = count[2:0] - 3'(UPDATE_COUNT + 1);
  assign record_data = {record_phase, record_delay, 2'b00, record_channel, locked[record_channel], overrange_seen, 1'b0};

  // Every state write and record falls in a busy cycle, so none is left 32 cycles after
  // the start. The delay is taken in steps of eight because simulators warn on long ones.
  deadline : assert property (@(posedge clk) disable iff (!rst_n)
    $past($past($past($past(loop_start, 8), 8), 8), 8) |-> !busy && !record_valid);

endmodule
