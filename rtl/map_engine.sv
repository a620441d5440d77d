module map_engine
  import artvin_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          mode_request,
  input  logic                          running,
  input  logic                          period_start,
  input  logic                          period_restart,
  input  logic                          period_dump,
  input  logic                          period_use,
  input  logic                          target_strobe,
  input  logic        [BIN_BITS-1:0]    bin_count,
  input  logic        [5:0]             sweeps,
  input  logic        [BIN_BITS-1:0]    measured_start [CHANNELS],
  input  logic signed [ACC_BITS-1:0]    head_i [CHANNELS],
  input  logic signed [ACC_BITS-1:0]    head_q [CHANNELS],
  output logic        [CHANNELS-1:0]    shift,
  output logic        [BIN_BITS-1:0]    search_start [CHANNELS],
  output logic                          mode_active,
  output logic                          mode_next,
  output logic                          mode_pending,
  output logic        [3:0]             map_enable,
  output logic        [3:0]             map_write,
  output logic        [MAP_ADDR_BITS-1:0] map_address [4],
  output logic        [RECORD_BITS-1:0] map_write_data [4],
  input  logic        [RECORD_BITS-1:0] map_read_data [4],
  output logic                          drain_valid,
  input  logic                          drain_ready,
  output logic        [RECORD_BITS-1:0] drain_data,
  output logic                          drain_last,
  output logic                          map_waiting,
  output logic                          frame_active,
  output logic        [15:0]            map_count,
  output logic                          wait_increment,
  output logic                          map_wait_event
);

  localparam int PASS_BINS = CHANNELS * LANES;
  localparam int EXTEND_BITS = MAP_WORD_BITS - ACC_BITS;

  // The memory controls are registered, so each access is set up one cycle ahead. Counted from
  // the epoch, bin n is read in cycle 10 + 2n, captured in 11 + 2n and written in 13 + 2n,
  // after the read of bin n + 1.
  localparam int READ_FIRST = 9;
  localparam int READ_LAST = READ_FIRST + 2 * (PASS_BINS - 1);
  localparam int WRITE_FIRST = READ_FIRST + 3;
  localparam int WRITE_LAST = READ_LAST + 3;
  localparam int RMW_END = WRITE_LAST + 1;
  localparam int CYCLE_BITS = $clog2(RMW_END + 1);

  logic [BIN_BITS-1:0]    period_bins;
  logic                   mode_change;
  logic                   map_complete;
  logic                   swap_pending;
  logic                   waiting_now;
  logic                   search_issue;
  logic                   commit;
  logic                   swap;
  logic                   filling;

  logic [BIN_BITS-1:0]    issue_base;
  logic [5:0]             issue_sweep;
  logic [BIN_BITS:0]      issue_next_base;
  logic                   issue_wraps;
  logic                   issue_last;
  logic                   issued_valid;
  logic                   issued_repeat;
  logic [BIN_BITS-1:0]    start_base;
  logic                   tag_valid;
  logic                   tag_first;
  logic                   tag_last;
  logic [BIN_BITS-1:0]    tag_base;
  logic [5:0]             last_sweep;
  logic [5:0]             frame_sweeps;
  logic [BIN_BITS-1:0]    frame_bins;

  logic                   rmw_begin;
  logic                   rmw_busy;
  logic [CYCLE_BITS-1:0]  rmw_cycle;
  logic                   rmw_first;
  logic [BIN_BITS:0]      rmw_read_bin;
  logic [BIN_BITS:0]      rmw_write_bin;
  logic [2:0]             rmw_channel;
  logic [3:0]             rmw_lane;
  logic                   read_setup;
  logic                   write_setup;
  logic [2:0]             head_select;
  logic                   fill_enable;
  logic                   fill_write;
  logic [MAP_ADDR_BITS-1:0] fill_address;
  logic                   fill_half;
  logic                   rmw_capture;
  logic                   rmw_read_half;

  logic                   drain_read;
  logic [BIN_BITS-1:0]    drain_bin;
  logic                   drain_load;
  logic [RECORD_BITS-1:0] header;

  logic [RECORD_BITS-1:0] capture [2];
  logic [1:0]             capture_load;
  logic [1:0]             capture_half;
  logic [RECORD_BITS-1:0] old_word;
  logic [MAP_WORD_BITS-1:0] sum_i;
  logic [MAP_WORD_BITS-1:0] sum_q;
  logic [ACC_BITS-1:0]    selected_i;
  logic [ACC_BITS-1:0]    selected_q;

  // bins of the running code in lane time
  // The modulator changes its bin count five cycles before the lanes see the restart, so a pass
  // still being written or issued uses this copy, which follows at the restart itself.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_bins <= BIN_BITS'(MAX_BINS);
    end else if (period_restart) begin
      period_bins <= bin_count;
    end
  end

  // mode
  // Without a running code there is no strobe, so a change then applies at once.
  assign mode_pending = mode_request != mode_active;
  assign mode_next = mode_change ? mode_request : mode_active;
  assign mode_change = mode_pending && !frame_active && !map_complete && (target_strobe || !running);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_active <= 1'b0;
    end else if (mode_change) begin
      mode_active <= mode_request;
    end
  end

  // pass issue and swap decisions at the target strobe
  // A change to search issues pass 0 of a new map at the strobe that makes it.
  // A completed map whose drain is still running keeps its buffer. The pass measured in this
  // period is then dropped and pass 0 is issued again, until a strobe finds the drain done.
  assign waiting_now = map_complete && !swap_pending && frame_active;
  assign search_issue = target_strobe && running && !mode_next;
  assign commit = target_strobe && map_complete && !swap_pending && !frame_active;
  assign wait_increment = search_issue && waiting_now;
  assign map_wait_event = wait_increment && !map_waiting;
  assign start_base = waiting_now || mode_change ? '0 : issue_base;

  // a window past the end of the code is folded back, and all its lanes are skipped
  for (genvar c = 0; c < CHANNELS; c++) begin : g_search_start
    logic [BIN_BITS:0] window;
    logic [BIN_BITS:0] wrapped;

    assign window = {1'b0, start_base} + (BIN_BITS + 1)'(c * LANES);
    assign wrapped = window - {1'b0, period_bins};
    assign search_start[c] = wrapped[BIN_BITS] ? window[BIN_BITS-1:0] : wrapped[BIN_BITS-1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      issued_repeat <= 1'b0;
    end else if (period_start || !running) begin
      issued_valid <= 1'b0;
      issued_repeat <= 1'b0;
    end else if (target_strobe) begin
      issued_valid <= search_issue;
      issued_repeat <= waiting_now;
    end
  end

  // sequence of passes and sweeps
  assign issue_next_base = {1'b0, issue_base} + (BIN_BITS + 1)'(PASS_BINS);
  assign issue_wraps = issue_next_base >= {1'b0, period_bins};
  assign issue_last = issue_wraps && issue_sweep >= sweeps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_base <= '0;
      issue_sweep <= '0;
      last_sweep <= '0;
    end else if (period_restart || !running || mode_change) begin
      issue_base <= '0;
      issue_sweep <= '0;
    end else if (period_start && issued_valid && !issued_repeat) begin
      if (!issue_wraps) begin
        issue_base <= issue_next_base[BIN_BITS-1:0];
      end else if (issue_last) begin
        issue_base <= '0;
        issue_sweep <= '0;
        last_sweep <= issue_sweep;
      end else begin
        issue_base <= '0;
        issue_sweep <= issue_sweep + 1'b1;
      end
    end
  end

  // pass measured in the current period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_first <= 1'b0;
      tag_last <= 1'b0;
      tag_base <= '0;
    end else if (period_restart || !running || mode_change || wait_increment) begin
      tag_valid <= 1'b0;
    end else if (period_start) begin
      tag_valid <= issued_valid;
      tag_first <= issued_repeat || issue_sweep == '0;
      tag_last <= !issued_repeat && issue_last;
      tag_base <= issued_repeat ? '0 : issue_base;
    end
  end

  // completed map, swap and wait
  assign swap = swap_pending && !rmw_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_complete <= 1'b0;
      swap_pending <= 1'b0;
      map_waiting <= 1'b0;
      filling <= 1'b0;
      map_count <= '0;
      frame_bins <= '0;
      frame_sweeps <= '0;
    end else begin
      if (swap) begin
        map_complete <= 1'b0;
        swap_pending <= 1'b0;
        map_waiting <= 1'b0;
        filling <= !filling;
        map_count <= map_count + 1'b1;
      end else if ((period_restart || !running) && !swap_pending) begin
        map_complete <= 1'b0;
        map_waiting <= 1'b0;
      end else if (rmw_begin && tag_last) begin
        map_complete <= 1'b1;
      end else if (commit) begin
        swap_pending <= 1'b1;
        frame_bins <= period_bins;
        frame_sweeps <= last_sweep;
      end else if (wait_increment) begin
        map_waiting <= 1'b1;
      end
    end
  end

  // read-modify-write of one pass
  assign rmw_begin = period_dump && period_use && tag_valid;
  assign read_setup = rmw_busy && rmw_cycle[0] && rmw_cycle >= CYCLE_BITS'(READ_FIRST) && rmw_cycle <= CYCLE_BITS'(READ_LAST);
  assign write_setup = rmw_busy && !rmw_cycle[0] && rmw_cycle >= CYCLE_BITS'(WRITE_FIRST) && rmw_cycle <= CYCLE_BITS'(WRITE_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_busy <= 1'b0;
      rmw_cycle <= '0;
      rmw_first <= 1'b0;
      rmw_read_bin <= '0;
      rmw_write_bin <= '0;
      rmw_channel <= '0;
      rmw_lane <= '0;
    end else if (rmw_begin) begin
      rmw_busy <= 1'b1;
      rmw_cycle <= CYCLE_BITS'(1);
      rmw_first <= tag_first;
      rmw_read_bin <= {1'b0, tag_base};
      rmw_write_bin <= {1'b0, tag_base};
      rmw_channel <= '0;
      rmw_lane <= '0;
    end else if (rmw_busy) begin
      rmw_cycle <= rmw_cycle + 1'b1;
      if (rmw_cycle == CYCLE_BITS'(RMW_END)) begin
        rmw_busy <= 1'b0;
      end
      if (read_setup) begin
        rmw_read_bin <= rmw_read_bin + 1'b1;
      end
      if (write_setup) begin
        rmw_write_bin <= rmw_write_bin + 1'b1;
        rmw_lane <= rmw_lane == 4'(LANES - 1) ? '0 : rmw_lane + 1'b1;
        rmw_channel <= rmw_lane == 4'(LANES - 1) ? rmw_channel + 1'b1 : rmw_channel;
      end
    end
  end

  // filling buffer controls, which skip bins of 2N and above
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_enable <= 1'b0;
      fill_write <= 1'b0;
      fill_address <= '0;
      fill_half <= 1'b0;
      rmw_capture <= 1'b0;
      rmw_read_half <= 1'b0;
      head_select <= '0;
      shift <= '0;
    end else begin
      fill_enable <= 1'b0;
      fill_write <= 1'b0;
      shift <= '0;
      rmw_capture <= fill_enable && !fill_write;
      if (fill_enable && !fill_write) begin
        rmw_read_half <= fill_half;
      end
      if (read_setup) begin
        fill_enable <= !rmw_first && rmw_read_bin < {1'b0, period_bins};
        fill_address <= rmw_read_bin[MAP_ADDR_BITS-1:0];
        fill_half <= rmw_read_bin[MAP_ADDR_BITS];
      end
      if (write_setup) begin
        fill_enable <= rmw_write_bin < {1'b0, period_bins};
        fill_write <= 1'b1;
        fill_address <= rmw_write_bin[MAP_ADDR_BITS-1:0];
        fill_half <= rmw_write_bin[MAP_ADDR_BITS];
        head_select <= rmw_channel;
        shift[rmw_channel] <= 1'b1;
      end
    end
  end

  // lane sums added to the old word
  assign old_word = rmw_first ? '0 : capture[filling];
  assign selected_i = head_i[head_select];
  assign selected_q = head_q[head_select];
  assign sum_i = old_word[2*MAP_WORD_BITS-1:MAP_WORD_BITS] + {{EXTEND_BITS{selected_i[ACC_BITS-1]}}, selected_i};
  assign sum_q = old_word[MAP_WORD_BITS-1:0] + {{EXTEND_BITS{selected_q[ACC_BITS-1]}}, selected_q};

  // memory ports: index 0 and 1 are buffer A, 2 and 3 buffer B
  for (genvar m = 0; m < 4; m++) begin : g_port
    localparam bit BUFFER = 1'(m / 2);
    localparam bit HALF = 1'(m % 2);

    logic filled;

    assign filled = filling == BUFFER;
    assign map_enable[m] = filled ? fill_enable && fill_half == HALF : drain_read && drain_bin[MAP_ADDR_BITS] == HALF;
    assign map_write[m] = filled && fill_write;
    assign map_address[m] = filled ? fill_address : drain_bin[MAP_ADDR_BITS-1:0];
    assign map_write_data[m] = {sum_i, sum_q};
  end

  // read capture, one register for each buffer
  // The memory output arrives late in the cycle, so it goes straight into these registers
  // through one half select and no other logic.
  for (genvar b = 0; b < 2; b++) begin : g_capture
    logic                   capture_clk;
    logic [RECORD_BITS-1:0] word;

    assign capture_load[b] = filling == b ? rmw_capture : drain_load;
    assign capture_half[b] = filling == b ? rmw_read_half : drain_bin[MAP_ADDR_BITS];

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_load[b]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= map_read_data[2*b + capture_half[b]];
      end
    end

    assign capture[b] = word;
  end

  // frame
  // map_count includes the map being sent from its swap on, so the header carries one less.
  assign header = {map_count - 1'b1, 1'b0, frame_bins, !filling, 21'd0, frame_sweeps, 2'b01, 6'd0};

  map_drain u_drain (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (swap),
    .frame_bins   (frame_bins),
    .header       (header),
    .captured     (capture[!filling]),
    .memory_read  (drain_read),
    .memory_bin   (drain_bin),
    .load         (drain_load),
    .drain_valid  (drain_valid),
    .drain_ready  (drain_ready),
    .drain_data   (drain_data),
    .drain_last   (drain_last),
    .frame_active (frame_active)
  );

  // each channel's window must be the one issued for its pass
  window_check : assert property (@(posedge clk) disable iff (!rst_n)
    write_setup && rmw_lane == '0 && rmw_write_bin < {1'b0, period_bins} |-> measured_start[rmw_channel] == rmw_write_bin[BIN_BITS-1:0]);

endmodule
