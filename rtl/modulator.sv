module modulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        restart_request,
  input  logic [1:0]  code_length,
  input  logic [9:0]  code_taps,
  input  logic [9:0]  code_seed,
  output logic        mod_code,
  output logic        mod_clk,
  output logic        res_clk,
  output logic        result_phase,
  output logic        restart_pad,
  output logic [10:0] bin_count,
  output logic [9:0]  active_taps,
  output logic [9:0]  active_seed,
  output logic        period_start,
  output logic        period_restart,
  output logic        period_dump,
  output logic        period_use,
  output logic        target_strobe,
  output logic        running
);

  typedef enum logic [2:0] {
    EVENT_NONE,
    EVENT_RESTART,
    EVENT_DUMP,
    EVENT_DUMP_USE,
    EVENT_TARGET
  } period_event_t;

  // divided clock
  logic divider;
  logic divided_clock;

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  sg13g2_buf_4 u_clock_out (
    .A (divider),
    .X (divided_clock)
  );

  assign mod_clk = divided_clock;
  assign res_clk = divided_clock;

  // divider phase at the rising edge
  logic divider_seen;
  logic chip_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_seen <= 1'b0;
    end else begin
      divider_seen <= divider;
    end
  end

  // a cycle in which the divider was seen low ends on a chip edge, since the divider rises within it
  assign result_phase = divider_seen;
  assign chip_edge = ~divider_seen;

  // restart alignment
  logic pending;
  logic restart_now;

  assign restart_now = run && (restart_request || pending) && chip_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= run && (restart_request || pending) && !chip_edge;
    end
  end

  // configuration of the running code
  logic [1:0] active_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_length <= 2'd3;
      active_taps <= 10'h240;
      active_seed <= 10'h001;
    end else if (restart_now) begin
      active_length <= code_length;
      active_taps <= code_taps;
      active_seed <= code_seed;
    end
  end

  assign bin_count = (11'd256 << active_length) - 11'd2;

  // period counter
  logic        running_pad;
  logic [10:0] position;
  logic        period_end;
  logic        continuing;
  logic        settled;

  assign period_end = position == bin_count - 11'd1;
  assign continuing = run && running_pad && !restart_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_pad <= 1'b0;
      position <= '0;
      settled <= 1'b0;
    end else begin
      running_pad <= restart_now || continuing;
      if (continuing && !period_end) begin
        position <= position + 11'd1;
      end else begin
        position <= '0;
      end
      if (continuing && period_end) begin
        settled <= 1'b1;
      end else if (!continuing) begin
        settled <= 1'b0;
      end
    end
  end

  // code
  logic       code_load;
  logic       code_step;
  logic [9:0] load_value;
  logic [9:0] code_state;
  logic       chip_next;

  assign code_load = restart_now || (continuing && period_end);
  assign code_step = continuing && chip_edge && !period_end;
  assign load_value = restart_now ? code_seed : active_seed;

  code_generator u_code (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (code_load),
    .seed  (load_value),
    .taps  (active_taps),
    .step  (code_step),
    .state (code_state)
  );

  // mod_code has its own register beside the pad, which is low whenever the code is stopped
  assign chip_next = code_load ? load_value[0] : ^(code_state & active_taps);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mod_code <= 1'b0;
    end else if (chip_edge) begin
      mod_code <= (restart_now || continuing) && chip_next;
    end
  end

  // period events in pad time
  period_event_t event_next;

  always_comb begin
    if (restart_now) begin
      event_next = EVENT_RESTART;
    end else if (continuing && period_end) begin
      event_next = settled ? EVENT_DUMP_USE : EVENT_DUMP;
    end else if (continuing && position == 11'd31) begin
      event_next = EVENT_TARGET;
    end else begin
      event_next = EVENT_NONE;
    end
  end

  // Events and the run state pass five stages, as the samples do from register 1 to register 6.
  // Events already on their way still arrive after run falls, so the lanes see every period end.
  period_event_t event_delay [5];
  logic [4:0]    running_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 5; s++) begin
        event_delay[s] <= EVENT_NONE;
      end
      running_delay <= '0;
    end else begin
      event_delay[0] <= event_next;
      for (int s = 1; s < 5; s++) begin
        event_delay[s] <= event_delay[s - 1];
      end
      running_delay <= {running_delay[3:0], running_pad};
    end
  end

  assign restart_pad = event_delay[0] == EVENT_RESTART;

  // lane time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_start <= 1'b0;
      period_restart <= 1'b0;
      period_dump <= 1'b0;
      period_use <= 1'b0;
      target_strobe <= 1'b0;
    end else begin
      period_start <= event_delay[4] == EVENT_RESTART || event_delay[4] == EVENT_DUMP || event_delay[4] == EVENT_DUMP_USE;
      period_restart <= event_delay[4] == EVENT_RESTART;
      period_dump <= event_delay[4] == EVENT_DUMP || event_delay[4] == EVENT_DUMP_USE;
      period_use <= event_delay[4] == EVENT_DUMP_USE;
      target_strobe <= event_delay[4] == EVENT_TARGET;
    end
  end

  assign running = running_delay[4];

endmodule
