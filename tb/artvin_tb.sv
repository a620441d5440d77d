module artvin_tb;

  import artvin_model_pkg::*;
  import artvin_tb_pkg::*;

  localparam int HISTORY = 65536;
  localparam int LAG = 192;
  localparam int CHANNELS = 8;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // a write lands in the core within 100 ns of its 40th sclk edge
  localparam int WRITE_SETTLE = 11;

  // pins
  logic        adc_clk = 1'b0;
  logic [13:0] adc_data;
  logic        adc_ovr;
  logic        mod_code;
  logic        mod_clk;
  logic [3:0]  res_data;
  logic        res_valid;
  logic        res_clk;
  logic        rst_n = 1'b1;
  logic        sync_in = 1'b0;
  logic        irq;
  logic        lock;
  logic        spi_cs_n;
  logic        spi_sclk;
  logic        spi_mosi;
  wire         spi_miso;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = 4'h0;
  logic [3:0]  scan_out;

  artvin_chip dut (
    .adc_clk   (adc_clk),
    .adc_data  (adc_data),
    .adc_ovr   (adc_ovr),
    .mod_code  (mod_code),
    .mod_clk   (mod_clk),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_clk   (res_clk),
    .rst_n     (rst_n),
    .sync_in   (sync_in),
    .irq       (irq),
    .lock      (lock),
    .spi_cs_n  (spi_cs_n),
    .spi_sclk  (spi_sclk),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  longint edge_count = -1;

  spi_host u_spi (
    .edge_count (edge_count),
    .spi_cs_n   (spi_cs_n),
    .spi_sclk   (spi_sclk),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso)
  );

  adc_source u_adc (
    .adc_clk  (adc_clk),
    .mod_code (mod_code),
    .adc_data (adc_data),
    .adc_ovr  (adc_ovr)
  );

  logic [63:0] port_record;
  longint      port_record_edge;
  int          port_records;
  int          port_truncated;
  longint      port_truncated_edge;
  int          port_misaligned;
  longint      port_misaligned_edge;

  result_receiver u_receiver (
    .res_clk         (res_clk),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .edge_count      (edge_count),
    .record          (port_record),
    .record_edge     (port_record_edge),
    .records         (port_records),
    .truncated       (port_truncated),
    .truncated_edge  (port_truncated_edge),
    .misaligned      (port_misaligned),
    .misaligned_edge (port_misaligned_edge)
  );

  // clock
  real period = 10.0;
  realtime first_edge_time = 0.0;
  string test_name = "workload";

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 10.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    u_adc.data_delay = period / 4.0;
    forever #(period / 2.0) adc_clk = ~adc_clk;
  end

  // errors
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at edge %0d (%0t): %s", edge_count, $realtime, message);
    if (errors == 40) $display("further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("note at edge %0d: %s", edge_count, message);
  endfunction

  // pin history per core edge
  bit code_history [HISTORY];
  bit chip_history [HISTORY];
  int adc_history [HISTORY];
  bit ovr_history [HISTORY];
  bit lock_history [HISTORY];

  bit outputs_checked = 1'b0;
  longint port_quiet_first = NEVER;
  longint port_quiet_last = NEVER;
  longint cut_allowed_first = 0;
  longint cut_allowed_last = NEVER;

  function automatic int slot(longint t);
    return int'(t % HISTORY);
  endfunction

  function automatic longint edge_after(realtime t);
    return longint'($floor((t - first_edge_time) / period)) + 1;
  endfunction

  // live epoch finder
  bit [9:0] live_window = '0;
  bit [9:0] live_pattern = '0;
  int live_degree = 10;
  int live_bins = 0;
  longint live_epoch = -1;

  always @(posedge adc_clk) begin
    edge_count = edge_count + 1;
    if (edge_count == 0) first_edge_time = $realtime;
    adc_history[slot(edge_count)] = int'($signed(adc_data));
    ovr_history[slot(edge_count)] = adc_ovr;
    chip_history[slot(edge_count)] = (mod_clk === 1'b1);
    if (outputs_checked) begin
      if (res_clk !== mod_clk) fail("res_clk differs from mod_clk");
      if (edge_count > 0 && chip_history[slot(edge_count)] == chip_history[slot(edge_count - 1)])
        fail("mod_clk did not toggle between two core edges");
    end
    collect_records();
    consume_available();
    check_records();
  end

  // spi_miso is judged low from the second falling edge with spi_cs_n high, because both can change in one time step
  bit select_was_high = 1'b0;

  always @(negedge adc_clk) begin
    code_history[slot(edge_count)] = (mod_code === 1'b1);
    lock_history[slot(edge_count)] = (lock === 1'b1);
    if (outputs_checked) begin
      if ($isunknown({mod_code, mod_clk, res_clk, res_valid, irq, lock})) fail("unknown value on an output pin");
      if (res_valid === 1'b1 && $isunknown(res_data)) fail("unknown value on res_data while res_valid is high");
      if (scan_out !== 4'h0) fail("scan_out not low with test_mode low");
      if (select_was_high && spi_cs_n === 1'b1 && spi_miso !== 1'b0) fail("spi_miso not driven low while spi_cs_n is high");
      // mod_code is timed as a multicycle path, so its changes are held to the cycle after mod_clk rises
      if (edge_count > 0 && code_history[slot(edge_count)] != code_history[slot(edge_count - 1)] && !chip_history[slot(edge_count)])
        fail("mod_code changed on a core edge that does not follow a rising mod_clk edge");
    end
    select_was_high = (spi_cs_n === 1'b1);
    if (edge_count >= port_quiet_first && edge_count <= port_quiet_last && res_valid !== 1'b0)
      fail("res_valid high while the result port is in reset");
    if (chip_history[slot(edge_count)]) begin
      live_window = {live_window[8:0], code_history[slot(edge_count)]};
      if (live_bins > 0 && (live_window & ((10'd1 << live_degree) - 1)) == live_pattern)
        live_epoch = edge_count - 2 * (live_degree - 1);
    end
  end

  function automatic longint next_live_epoch(longint after);
    longint e;
    if (live_epoch < 0) return after;
    e = live_epoch;
    while (e < after) e += live_bins;
    return e;
  endfunction

  // records from the port
  record_item_t received [$];
  int records_seen = 0;
  int truncated_seen = 0;
  int misaligned_seen = 0;

  function automatic bit cut_allowed(longint t);
    return t >= cut_allowed_first && t <= cut_allowed_last;
  endfunction

  // live frame parser
  longint live_header_edge = -1;
  int live_frame_left = 0;

  function automatic void collect_records();
    if (port_records != records_seen) begin
      records_seen = port_records;
      received.push_back('{marker: 1'b0, data: port_record, at_edge: port_record_edge});
      if (live_frame_left > 0) live_frame_left--;
      else if (port_record[7:6] == 2'd1) begin
        live_frame_left = int'(port_record[47:36]);
        live_header_edge = port_record_edge;
      end
    end
    if (port_truncated != truncated_seen) begin
      truncated_seen = port_truncated;
      if (!cut_allowed(port_truncated_edge)) fail("res_valid fell inside a record");
    end
    if (port_misaligned != misaligned_seen) begin
      misaligned_seen = port_misaligned;
      if (!cut_allowed(port_misaligned_edge)) fail("res_valid changed between the two nibbles of a res_clk period");
    end
  endfunction

  // register views
  bit [31:0] view [128];
  bit [31:0] shadow [128];

  function automatic void register_defaults(ref bit [31:0] values [128]);
    foreach (values[a]) values[a] = '0;
    values[ADDR_CODE] = 32'h3;
    values[ADDR_TAPS] = 32'h240;
    values[ADDR_SEED] = 32'h1;
    values[ADDR_DC] = 32'h1A;
    values[ADDR_LOOP] = 32'h20401;
    values[ADDR_LOCK_THRESHOLD] = 32'h10000;
    values[ADDR_CHANNEL_ENABLE] = 32'hFF;
  endfunction

  // The consumer replays the pins LAG edges behind the clock, so that a restart is found on mod_code
  // before any of its samples is used.
  longint consumed = -1;
  longint hold_edge = NEVER;
  bench_event_t events [$];
  register_write_t writes [$];
  artvin_model front_end = new;
  int lanes = 8;

  bit     running = 1'b0;
  longint epoch = 0;
  int     chips = 1023;
  int     bin_count = 2046;
  bit     code_bits [];
  longint period_index = 0;
  bit     period_counted = 1'b0;
  bit     period_tracking = 1'b0;
  bit     period_overrange = 1'b0;
  bit [7:0] period_enable = 8'hFF;
  int     period_i [];
  int     period_q [];
  int     segment = 0;
  bit     datapath_reset = 1'b1;
  int     mode_now = 0;
  bit     mode_event_open = 1'b0;
  bench_event_t mode_event;
  longint restart_edge = -1;
  longint release_edge = -1;
  longint stop_edge = -1;
  int     restarts_by_phase [2] = '{0, 0};
  bit     previous_tracking_counted = 1'b0;
  int     lock_checks = 0;

  // lock pin from the end of one update to the next
  bit     lock_check_open = 1'b0;
  longint lock_check_first = 0;
  longint lock_check_last = 0;
  bit     lock_check_value = 1'b0;

  channel_state_t channel [CHANNELS];
  bit [23:0] window_this [CHANNELS];
  bit [23:0] window_next [CHANNELS];

  expected_item_t expected_tracking [$];
  search_period store [$];

  function automatic void push_event(bench_event_t e);
    int k;
    k = events.size();
    while (k > 0 && events[k - 1].first > e.first) k--;
    events.insert(k, e);
  endfunction

  function automatic void reset_channels();
    for (int c = 0; c < CHANNELS; c++) begin
      channel[c] = '{delay: '0, phase: '0, freq: '0, locked: 1'b0};
      window_this[c] = '0;
      window_next[c] = '0;
    end
  endfunction

  function automatic bit expected_chip(longint t);
    longint offset;
    int chip;
    if (!running) return 1'b0;
    offset = (t - epoch) % bin_count;
    chip = int'(offset / 2);
    return code_bits[chip];
  endfunction

  // restart edge from the mod_code pattern
  function automatic longint find_restart(longint first, longint last, longint predicted, bit [31:0] length_field,
                                          bit [31:0] taps, bit [31:0] seed);
    bit new_code [];
    int new_chips;
    int look;
    longint found [$];
    bit ok;
    new_chips = artvin_model::code_chips(int'(length_field[1:0]));
    artvin_model::make_code(taps[9:0], seed[9:0], new_chips, new_code);
    look = LAG - int'(last - first) - 8;
    for (longint r = first; r <= last; r++) begin
      if (!chip_history[slot(r)]) continue;
      ok = 1'b1;
      for (longint t = first; t < r && ok; t++)
        if (code_history[slot(t)] != expected_chip(t)) ok = 1'b0;
      for (int k = 0; k < look && ok; k++)
        if (code_history[slot(r + k)] != new_code[(k / 2) % new_chips]) ok = 1'b0;
      if (ok) found.push_back(r);
    end
    if (found.size() == 0) begin
      fail($sformatf("no restart on mod_code between edges %0d and %0d", first, last));
      return predicted >= 0 ? predicted : first;
    end
    if (found.size() > 1) fail($sformatf("restart between edges %0d and %0d is ambiguous on mod_code", first, last));
    if (predicted >= 0 && found[0] != predicted)
      fail($sformatf("restart at edge %0d, the sync_in rule gives edge %0d", found[0], predicted));
    return found[0];
  endfunction

  function automatic longint find_stop(longint first, longint last);
    bit ok;
    for (longint s = first; s <= last; s++) begin
      if (!chip_history[slot(s)]) continue;
      ok = 1'b1;
      for (longint t = first; t < s && ok; t++)
        if (code_history[slot(t)] != expected_chip(t)) ok = 1'b0;
      for (longint t = s; t < last + 64 && ok; t++)
        if (code_history[slot(t)]) ok = 1'b0;
      if (ok) return s;
    end
    fail($sformatf("mod_code not held low after RUN was cleared (edges %0d to %0d)", first, last));
    return last;
  endfunction

  function automatic void flush_expected();
    expected_tracking.push_back('{marker: 1'b1, data: '0, period: period_index});
  endfunction

  function automatic void open_event(bench_event_t e);
    case (e.kind)
      EVENT_RESTART: begin
        restart_edge = find_restart(e.first, e.last, e.predicted, view[ADDR_CODE], view[ADDR_TAPS], view[ADDR_SEED]);
        if (e.predicted >= 0) restarts_by_phase[int'(restart_edge - e.first) % 2]++;
      end
      EVENT_STOP: stop_edge = find_stop(e.first, e.last);
      EVENT_HOLD_DATAPATH: begin
        lock_check_open = 1'b0;
        datapath_reset = 1'b1;
        period_counted = 1'b0;
        previous_tracking_counted = 1'b0;
        reset_channels();
        flush_expected();
        segment++;
        mode_event_open = 1'b0;
      end
      EVENT_RELEASE_DATAPATH: release_edge = e.last;
      EVENT_CHIP_RESET: begin
        lock_check_open = 1'b0;
        running = 1'b0;
        datapath_reset = 1'b1;
        period_counted = 1'b0;
        previous_tracking_counted = 1'b0;
        register_defaults(view);
        writes.delete();
        reset_channels();
        flush_expected();
        segment++;
        mode_now = 0;
        mode_event_open = 1'b0;
        restart_edge = -1;
        stop_edge = -1;
        release_edge = -1;
      end
      EVENT_CHIP_RELEASE: release_edge = e.last;
      EVENT_MODE: begin
        lock_check_open = 1'b0;
        if (!running) begin
          mode_now = e.value;
          segment++;
        end else begin
          mode_event = e;
          mode_event_open = 1'b1;
        end
      end
    endcase
  endfunction

  function automatic void apply_write(register_write_t w);
    int c;
    bit [23:0] value;
    if ((w.address == ADDR_CONTROL || w.address == ADDR_CHANNEL_ENABLE) && w.first <= lock_check_last) lock_check_open = 1'b0;
    if (w.address >= ADDR_CH_DELAY && w.address < ADDR_CH_DELAY + CHANNELS) begin
      if (datapath_reset) return;
      if (running && (w.first <= epoch + 32 || w.at_edge >= epoch + bin_count))
        fail($sformatf("bench: CH_DELAY write at edges %0d to %0d is too close to a period boundary", w.first, w.at_edge));
      c = int'(w.address - ADDR_CH_DELAY);
      value = w.data[23:0];
      if (longint'(value) >= longint'(bin_count) * 8192) value = '0;
      channel[c].delay = value;
      channel[c].phase = '0;
      channel[c].freq = '0;
      return;
    end
    if (running && w.address == ADDR_CHANNEL_ENABLE && (w.first <= epoch || w.at_edge >= epoch + bin_count))
      fail($sformatf("bench: CHANNEL_ENABLE write at edges %0d to %0d meets an epoch", w.first, w.at_edge));
    if (running && w.address == ADDR_CHANNEL_ENABLE)
      note($sformatf("CHANNEL_ENABLE %02h lands at edges %0d to %0d, inside period %0d (edges %0d to %0d)",
                     w.data[7:0], w.first, w.at_edge, period_index, epoch, epoch + bin_count - 1));
    if (running && (w.address == ADDR_LOOP || w.address == ADDR_LOCK_THRESHOLD) && (w.first <= epoch + 32 || w.at_edge >= epoch + bin_count))
      fail($sformatf("bench: loop setting written at edges %0d to %0d meets an update", w.first, w.at_edge));
    view[w.address] = w.data;
  endfunction

  function automatic void begin_restart(longint u);
    if (release_edge >= 0) release_datapath();
    running = 1'b1;
    epoch = u;
    chips = artvin_model::code_chips(int'(view[ADDR_CODE][1:0]));
    bin_count = 2 * chips;
    artvin_model::make_code(view[ADDR_TAPS][9:0], view[ADDR_SEED][9:0], chips, code_bits);
    period_i = new[bin_count];
    period_q = new[bin_count];
    front_end.front_end_restart(view[ADDR_HET_FREQ]);
    period_index++;
    period_counted = 1'b0;
    period_overrange = 1'b0;
    period_enable = view[ADDR_CHANNEL_ENABLE][7:0];
    period_tracking = (mode_now == 1);
    previous_tracking_counted = 1'b0;
    segment++;
    for (int c = 0; c < CHANNELS; c++) begin
      window_this[c] = channel[c].delay;
      window_next[c] = channel[c].delay;
    end
    restart_edge = -1;
  endfunction

  function automatic void begin_period(longint u);
    epoch = u;
    period_index++;
    period_counted = !datapath_reset;
    period_overrange = 1'b0;
    period_enable = view[ADDR_CHANNEL_ENABLE][7:0];
    if (mode_event_open) begin
      if (u + 32 >= mode_event.first && u + 32 <= mode_event.last) begin
        if (u + bin_count + 32 <= mode_event.last) fail("bench: mode change window spans two period ends");
        note($sformatf("mode %0d takes effect in period %0d (edges %0d to %0d), which gives no record and no pass",
                       mode_event.value, period_index, u, u + bin_count - 1));
        period_counted = 1'b0;
        mode_now = mode_event.value;
        mode_event_open = 1'b0;
        segment++;
      end else if (u + 32 > mode_event.last) begin
        fail($sformatf("mode change between edges %0d and %0d does not lie 32 cycles after a period end", mode_event.first, mode_event.last));
        mode_now = mode_event.value;
        mode_event_open = 1'b0;
        segment++;
      end
    end
    period_tracking = (mode_now == 1);
  endfunction

  function automatic void release_datapath();
    datapath_reset = 1'b0;
    front_end.front_end_reset();
    period_counted = 1'b0;
    release_edge = -1;
  endfunction

  function automatic void track_period(longint u);
    int kp;
    int ki;
    int kd;
    longint threshold;
    int window;
    int prompt;
    longint early_i;
    longint early_q;
    longint prompt_i;
    longint prompt_q;
    longint late_i;
    longint late_q;
    bit lock_expected;
    bit [7:0] next_enable;
    kp = int'(view[ADDR_LOOP][2:0]);
    ki = int'(view[ADDR_LOOP][11:8]);
    kd = int'(view[ADDR_LOOP][19:16]);
    threshold = longint'(view[ADDR_LOCK_THRESHOLD][26:0]);
    lock_expected = (period_enable != 0);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!period_enable[c]) continue;
      window = artvin_model::window_start(window_this[c], bin_count, lanes);
      prompt = (window + lanes / 2) % bin_count;
      artvin_model::bin_sums(period_i, period_q, code_bits, (prompt + bin_count - 1) % bin_count, early_i, early_q);
      artvin_model::bin_sums(period_i, period_q, code_bits, prompt, prompt_i, prompt_q);
      artvin_model::bin_sums(period_i, period_q, code_bits, (prompt + 1) % bin_count, late_i, late_q);
      artvin_model::loop_update(channel[c], early_i, early_q, prompt_i, prompt_q, late_i, late_q,
                                prompt, bin_count, kp, ki, kd, threshold);
      expected_tracking.push_back('{marker: 1'b0, data: artvin_model::tracking_record(channel[c], c, period_overrange), period: period_index});
      if (!channel[c].locked) lock_expected = 1'b0;
    end

    // The pin holds from 32 cycles after the period's end, plus a cycle for the pin, to the last edge of the
    // next period. It is checked once the consumer reaches that edge, unless CONTROL or CHANNEL_ENABLE was written.
    next_enable = view[ADDR_CHANNEL_ENABLE][7:0];
    if (previous_tracking_counted && next_enable == period_enable && !mode_event_open) begin
      lock_check_open = 1'b1;
      lock_check_first = u + 34;
      lock_check_last = u + bin_count;
      lock_check_value = lock_expected;
    end
    previous_tracking_counted = 1'b1;
  endfunction

  function automatic void check_lock_pin();
    lock_check_open = 1'b0;
    foreach (writes[k])
      if ((writes[k].address == ADDR_CONTROL || writes[k].address == ADDR_CHANNEL_ENABLE) && writes[k].first <= lock_check_last) return;
    for (longint t = lock_check_first; t <= lock_check_last; t++)
      if (lock_history[slot(t)] != lock_check_value) begin
        fail($sformatf("lock pin is %0d at edge %0d, expected %0d from edge %0d to %0d", lock_history[slot(t)], t,
                       lock_check_value, lock_check_first, lock_check_last));
        break;
      end
    lock_checks++;
  endfunction

  function automatic void store_search_period();
    search_period p;
    p = new;
    p.index = period_index;
    p.epoch = epoch;
    p.bin_count = bin_count;
    p.segment = segment;
    p.code = code_bits;
    p.sample_i = period_i;
    p.sample_q = period_q;
    store.push_back(p);
    if (store.size() > 300) void'(store.pop_front());
    previous_tracking_counted = 1'b0;
  endfunction

  function automatic void end_period(longint u);
    if (period_counted && !datapath_reset) begin
      if (period_tracking) track_period(u);
      else store_search_period();
    end else begin
      previous_tracking_counted = 1'b0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      window_this[c] = window_next[c];
      window_next[c] = channel[c].delay;
    end
  endfunction

  function automatic void consume(longint u);
    int i;
    int q;
    int index;
    bit expected;
    while (writes.size() > 0 && writes[0].at_edge <= u) apply_write(writes.pop_front());
    while (events.size() > 0 && (events[0].first <= u || (events[0].kind == EVENT_MODE && events[0].first <= u + 40)))
      open_event(events.pop_front());

    if (release_edge == u) release_datapath();
    if (restart_edge == u) begin
      begin_restart(u);
    end else if (stop_edge == u) begin
      running = 1'b0;
      period_counted = 1'b0;
      previous_tracking_counted = 1'b0;
      segment++;
      stop_edge = -1;
    end else if (running && u == epoch + bin_count) begin
      begin_period(u);
    end

    expected = expected_chip(u);
    if (restart_edge < 0 && stop_edge < 0 && code_history[slot(u)] != expected)
      fail($sformatf("mod_code is %0d at edge %0d, the code gives %0d", code_history[slot(u)], u, expected));

    if (!datapath_reset) begin
      front_end.front_end_sample(adc_history[slot(u)], view[ADDR_DC][4], int'(view[ADDR_DC][3:0]), i, q);
      if (running) begin
        index = int'(u - epoch);
        period_i[index] = i;
        period_q[index] = q;
        if (ovr_history[slot(u)]) period_overrange = 1'b1;
      end
    end

    if (lock_check_open && u == lock_check_last) check_lock_pin();
    if (running && u == epoch + bin_count - 1) end_period(u);
  endfunction

  function automatic void consume_available();
    while (consumed < edge_count - LAG && consumed + 1 < hold_edge) begin
      consumed++;
      consume(consumed);
    end
  endfunction

  // record checker
  bit        frame_open = 1'b0;
  bit [63:0] frame_header;
  longint    frame_header_edge;
  bit [63:0] frame_bins [$];
  int        frame_bin_count = 0;
  int        map_sequence = 0;
  bit        buffer_known = 1'b0;
  bit        last_buffer = 1'b0;
  longint    last_used = -1;
  int        last_used_segment = -1;
  longint    frame_last_edges [$];
  longint    header_edges [$];
  lost_period_t lost_periods [$];
  int        frames_checked = 0;
  longint    first_pass_epoch = -1;
  int        tracking_checked = 0;
  int        overrange_records = 0;

  function automatic void describe_tracking(string what, bit [63:0] r);
    $display("  %s: phase %08h delay %06h (%0.4f bins) type %0d channel %0d locked %0d overrange %0d bit0 %0d",
             what, r[63:32], r[31:8], real'(r[31:8]) / 8192.0, r[7:6], r[5:3], r[2], r[1], r[0]);
  endfunction

  // A record is matched to the next prediction for its own channel, so that one lost or extra record
  // is reported once and does not shift the rest of the comparison.
  function automatic void check_tracking(bit [63:0] data);
    expected_item_t e;
    int match;
    match = -1;
    for (int k = 0; k < expected_tracking.size() && k < 9 && !expected_tracking[k].marker; k++)
      if (expected_tracking[k].data[5:3] == data[5:3]) begin
        match = k;
        break;
      end
    if (match < 0) begin
      fail($sformatf("tracking record %016h with none expected for its channel", data));
      describe_tracking("received", data);
      tracking_checked++;
      return;
    end
    for (int k = 0; k < match; k++) begin
      e = expected_tracking.pop_front();
      fail($sformatf("tracking record of period %0d for channel %0d never came", e.period, e.data[5:3]));
      if (errors <= 40) describe_tracking("expected", e.data);
    end
    e = expected_tracking.pop_front();
    if (e.data != data) begin
      fail($sformatf("tracking record of period %0d differs", e.period));
      if (errors <= 40) begin
        describe_tracking("expected", e.data);
        describe_tracking("received", data);
      end
    end
    if (data[1]) overrange_records++;
    tracking_checked++;
  endfunction

  function automatic void flush_checker();
    while (expected_tracking.size() > 0 && !expected_tracking[0].marker) void'(expected_tracking.pop_front());
    if (expected_tracking.size() > 0) void'(expected_tracking.pop_front());
    frame_open = 1'b0;
    map_sequence = 0;
    buffer_known = 1'b0;
    last_used = -1;
    last_used_segment = -1;
    frame_last_edges.delete();
  endfunction

  function automatic void frame_bin(int k, int sweeps, int passes, int b, output bit [63:0] value);
    longint sum_i;
    longint sum_q;
    longint part_i;
    longint part_q;
    search_period p;
    sum_i = 0;
    sum_q = 0;
    for (int s = 0; s <= sweeps; s++) begin
      p = store[k + s * passes + b / (8 * lanes)];
      artvin_model::bin_sums(p.sample_i, p.sample_q, p.code, b, part_i, part_q);
      sum_i += part_i;
      sum_q += part_q;
    end
    value = artvin_model::bin_record(sum_i, sum_q);
  endfunction

  function automatic void check_frame();
    int sequence_number;
    int frame_bins_count;
    bit buffer;
    int sweeps;
    int passes;
    int total;
    int starts [$];
    int waits [$];
    int first_of_segment;
    longint earliest;
    int chosen;
    int chosen_wait;
    bit [63:0] expected;
    bit [63:0] second;
    int mismatches;

    sequence_number = int'(frame_header[63:48]);
    frame_bins_count = int'(frame_header[47:36]);
    buffer = frame_header[35];
    sweeps = int'(frame_header[13:8]);
    if (frame_header[34:14] != 0 || frame_header[5:0] != 0) fail($sformatf("map header %016h has bits set in its zero fields", frame_header));
    if (sequence_number != (map_sequence & 16'hFFFF))
      fail($sformatf("map header sequence %0d, expected %0d", sequence_number, map_sequence & 16'hFFFF));
    if (buffer_known && buffer == last_buffer) fail("map header buffer bit did not alternate");
    if (sweeps != int'(shadow[ADDR_MAP][5:0])) fail($sformatf("map header sweeps %0d, MAP.SWEEPS is %0d", sweeps, shadow[ADDR_MAP][5:0]));
    passes = artvin_model::passes(frame_bins_count, lanes);
    total = (sweeps + 1) * passes;

    // first pass, after the last map or a wait
    for (int k = 0; k < store.size() && starts.size() < 100; k++) begin
      if (store[k].index <= last_used || store[k].bin_count != frame_bins_count) continue;
      if (k + total > store.size()) break;
      if (store[k + total - 1].index != store[k].index + total - 1 || store[k + total - 1].segment != store[k].segment) continue;
      if (last_used >= 0 && store[k].segment == last_used_segment) earliest = last_used + 1;
      else begin
        earliest = -1;
        for (int j = 0; j <= k; j++)
          if (store[j].segment == store[k].segment && store[j].index > last_used) begin
            earliest = store[j].index;
            break;
          end
      end
      first_of_segment = k - int'(store[k].index - earliest);
      if (first_of_segment < 0 || store[first_of_segment].index != earliest) continue;
      starts.push_back(k);
      waits.push_back(int'(store[k].index - earliest));
    end
    if (starts.size() == 0) begin
      fail($sformatf("map frame %0d: no run of %0d search periods can have made it", frames_checked, total));
      frame_open = 1'b0;
      return;
    end

    chosen = -1;
    for (int n = 0; n < starts.size() && chosen < 0; n++) begin
      frame_bin(starts[n], sweeps, passes, 0, expected);
      if (expected != frame_bins[0]) continue;
      frame_bin(starts[n], sweeps, passes, frame_bins_count - 1, second);
      if (second == frame_bins[frame_bins_count - 1]) begin
        chosen = starts[n];
        chosen_wait = waits[n];
      end
    end
    if (chosen < 0) begin
      fail($sformatf("map frame %0d: bin 0 and the last bin match no candidate period", frames_checked));
      chosen = starts[0];
      chosen_wait = waits[0];
    end
    if (chosen_wait > 0) begin
      if (frame_last_edges.size() < 3)
        fail($sformatf("map frame %0d waited %0d periods with no drain to wait for", frames_checked, chosen_wait));
      else if (store[chosen].epoch > frame_last_edges[frame_last_edges.size() - 3] + 2 * frame_bins_count + 64)
        fail($sformatf("map frame %0d waited past the end of the drain that held it", frames_checked));
      for (int w = 0; w < chosen_wait; w++)
        lost_periods.push_back('{epoch: store[chosen].epoch - longint'(chosen_wait - w) * frame_bins_count,
                                 last: store[chosen].epoch - longint'(chosen_wait - w - 1) * frame_bins_count - 1});
    end

    mismatches = 0;
    for (int b = 0; b < frame_bins_count; b++) begin
      frame_bin(chosen, sweeps, passes, b, expected);
      if (expected != frame_bins[b]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("map frame %0d bin %0d: expected I %0d Q %0d, received I %0d Q %0d", frames_checked, b,
                         $signed(expected[63:32]), $signed(expected[31:0]), $signed(frame_bins[b][63:32]), $signed(frame_bins[b][31:0])));
      end
    end
    if (mismatches > 4) fail($sformatf("map frame %0d: %0d bins differ in all", frames_checked, mismatches));
    note($sformatf("map frame %0d: %0d bins, sequence %0d, buffer %0d, first pass from period %0d, %0d periods waited, %0d bins differ",
                   frames_checked, frame_bins_count, sequence_number, buffer, store[chosen].index, chosen_wait, mismatches));

    first_pass_epoch = store[chosen].epoch;
    last_used = store[chosen].index + total - 1;
    last_used_segment = store[chosen].segment;
    while (store.size() > 0 && store[0].index <= last_used) void'(store.pop_front());
    map_sequence++;
    buffer_known = 1'b1;
    last_buffer = buffer;
    header_edges.push_back(frame_header_edge);
    frames_checked++;
    frame_open = 1'b0;
  endfunction

  function automatic void check_records();
    record_item_t item;
    while (received.size() > 0 && received[0].at_edge <= consumed) begin
      item = received.pop_front();
      if (item.marker) begin
        flush_checker();
        continue;
      end
      if (frame_open) begin
        frame_bins.push_back(item.data);
        if (frame_bins.size() == frame_bin_count) begin
          frame_last_edges.push_back(item.at_edge);
          check_frame();
        end
        continue;
      end
      case (item.data[7:6])
        2'd0: check_tracking(item.data);
        2'd1: begin
          frame_open = 1'b1;
          frame_header = item.data;
          frame_header_edge = item.at_edge;
          frame_bin_count = int'(item.data[47:36]);
          frame_bins.delete();
          if (frame_bin_count < 254 || frame_bin_count > 2046) begin
            fail($sformatf("map header %016h gives %0d bins", item.data, frame_bin_count));
            frame_open = 1'b0;
          end
        end
        default: fail($sformatf("record %016h has the unused type %0d", item.data, item.data[7:6]));
      endcase
    end
  endfunction

  // test steps
  task automatic wait_edge(longint e);
    while (edge_count < e) @(negedge adc_clk);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge adc_clk);
  endtask

  task automatic reg_frame(bit [6:0] address, bit [31:0] data, bit rise_at_fall);
    bit [31:0] unused;
    bit [31:0] old;
    longint write_edge;
    u_spi.frame({1'b0, address}, data, 40, 40, rise_at_fall, unused);
    write_edge = u_spi.edge_at_last;
    writes.push_back('{at_edge: write_edge + WRITE_SETTLE, address: address, data: data, first: write_edge});
    if (address == ADDR_CONTROL) begin
      old = shadow[ADDR_CONTROL];
      if (data[0] && !old[0]) begin
        push_event('{kind: EVENT_HOLD_DATAPATH, first: write_edge, last: write_edge + WRITE_SETTLE, predicted: -1, value: 0});
        fork
          begin
            wait_edge(write_edge + WRITE_SETTLE);
            received.push_back('{marker: 1'b1, data: '0, at_edge: write_edge + WRITE_SETTLE});
            live_frame_left = 0;
          end
        join_none
      end
      if (!data[0] && old[0]) begin
        push_event('{kind: EVENT_RELEASE_DATAPATH, first: write_edge, last: write_edge + WRITE_SETTLE, predicted: -1, value: 0});
        if (data[1]) push_event('{kind: EVENT_RESTART, first: write_edge + 1, last: write_edge + WRITE_SETTLE + 3, predicted: -1, value: 0});
      end else if (data[1] && (!old[1] || data[3])) begin
        push_event('{kind: EVENT_RESTART, first: write_edge + 1, last: write_edge + WRITE_SETTLE + 3, predicted: -1, value: 0});
      end
      if (!data[1] && old[1]) push_event('{kind: EVENT_STOP, first: write_edge, last: write_edge + WRITE_SETTLE + 3, predicted: -1, value: 0});
      if (!data[0] && data[1] && port_quiet_last == NEVER) port_quiet_last = write_edge;
      shadow[ADDR_CONTROL] = data & ~CONTROL_RESTART;
    end else begin
      shadow[address] = data;
    end
  endtask

  task automatic reg_write(bit [6:0] address, bit [31:0] data);
    reg_frame(address, data, 1'b0);
  endtask

  task automatic reg_read(bit [6:0] address, output bit [31:0] value);
    u_spi.read(address, value);
    if (!u_spi.turnaround_ok) fail($sformatf("spi_miso not low in the 16 bits before the value of register %02h", address));
    if (!u_spi.value_known) fail($sformatf("spi_miso unknown or floating while register %02h is read", address));
  endtask

  task automatic expect_read(bit [6:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // write landing in mid-period
  task automatic timed_write(bit [6:0] address, bit [31:0] data, int offset);
    longint target;
    target = next_live_epoch(edge_count + 210 - offset) + offset;
    wait_edge(target - 199);
    #(period * 0.37);
    reg_write(address, data);
  endtask

  // read sampled in mid-period
  task automatic timed_read(bit [6:0] address, int offset, output bit [31:0] value, output longint sample_edge);
    longint target;
    target = next_live_epoch(edge_count + 50 - offset) + offset;
    wait_edge(target - 39);
    #(period * 0.37);
    reg_read(address, value);
    sample_edge = u_spi.edge_at_eighth + 5;
  endtask

  // primitive recurrences for d = 7 to 10
  task automatic set_code(int length_field);
    bit [31:0] taps [4] = '{32'h060, 32'h0B8, 32'h110, 32'h240};
    reg_write(ADDR_CODE, length_field);
    reg_write(ADDR_TAPS, taps[length_field]);
    set_live_code();
  endtask

  task automatic set_live_code();
    bit c [];
    int n;
    n = artvin_model::code_chips(int'(shadow[ADDR_CODE][1:0]));
    artvin_model::make_code(shadow[ADDR_TAPS][9:0], shadow[ADDR_SEED][9:0], n, c);
    live_degree = 7 + int'(shadow[ADDR_CODE][1:0]);
    live_pattern = '0;
    for (int j = 0; j < live_degree; j++) live_pattern[live_degree - 1 - j] = c[j];
    live_bins = 2 * n;
    live_epoch = -1;
  endtask

  // mode change timed by MODE_PENDING
  task automatic set_mode(int mode, output bit seen_pending);
    bit [31:0] value;
    bit [31:0] status;
    longint first;
    longint last;
    longint write_edge;
    hold_edge = edge_count;
    value = (shadow[ADDR_CONTROL] & ~CONTROL_MODE) | (mode != 0 ? CONTROL_MODE : 32'h0);
    reg_write(ADDR_CONTROL, value);
    write_edge = u_spi.edge_at_last;
    first = write_edge;
    last = -1;
    seen_pending = 1'b0;
    for (int n = 0; n < 400 && last < 0; n++) begin
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_MODE_PENDING]) begin
        first = u_spi.edge_at_eighth;
        seen_pending = 1'b1;
      end else begin
        last = u_spi.edge_at_eighth + 10;
      end
    end
    if (last < 0) begin
      fail("STATUS.MODE_PENDING did not clear");
      last = edge_count;
    end
    push_event('{kind: EVENT_MODE, first: first, last: last, predicted: -1, value: mode});
    hold_edge = NEVER;
  endtask

  task automatic pulse_reset(realtime width);
    longint fall_edge;
    rst_n = 1'b0;
    fall_edge = edge_after($realtime);
    outputs_checked = 1'b0;
    cut_allowed_first = fall_edge - 2;
    cut_allowed_last = NEVER;
    push_event('{kind: EVENT_CHIP_RESET, first: fall_edge, last: fall_edge, predicted: -1, value: 0});
    received.push_back('{marker: 1'b1, data: '0, at_edge: fall_edge});
    live_frame_left = 0;
    port_quiet_first = fall_edge + 1;
    port_quiet_last = NEVER;
    register_defaults(shadow);
    #(width);
    release_reset();
  endtask

  task automatic release_reset();
    longint release_at;
    rst_n = 1'b1;
    release_at = edge_after($realtime) + 1;
    if (cut_allowed_last == NEVER) cut_allowed_last = release_at + 4;
    push_event('{kind: EVENT_CHIP_RELEASE, first: release_at, last: release_at, predicted: -1, value: 0});
    fork
      begin
        wait_edge(release_at + 4);
        outputs_checked = 1'b1;
      end
    join_none
  endtask

  // sync_in pulse and predicted restart
  task automatic pulse_sync(realtime offset);
    longint first_edge;
    longint third_edge;
    longint predicted;
    @(posedge adc_clk);
    #(offset);
    sync_in = 1'b1;
    first_edge = edge_after($realtime);
    third_edge = first_edge + 2;
    wait_edge(third_edge + 1);
    predicted = chip_history[slot(third_edge)] ? third_edge : third_edge + 1;
    push_event('{kind: EVENT_RESTART, first: first_edge, last: first_edge + 6, predicted: predicted, value: 0});
    #(40.0);
    sync_in = 1'b0;
  endtask

  task automatic finish_run(bit strict);
    wait_cycles(LAG + 40);
    while (received.size() > 0 && received[0].at_edge <= consumed) wait_cycles(1);
    if (strict) begin
      int left;
      left = 0;
      foreach (expected_tracking[k]) if (!expected_tracking[k].marker) left++;
      if (left > 0) fail($sformatf("%0d expected tracking records never came", left));
      if (frame_open) fail($sformatf("map frame cut off after %0d of %0d bins", frame_bins.size(), frame_bin_count));
      if (received.size() > 0) fail("records arrived after the run ended");
    end
    $display("checked %0d map frames, %0d tracking records, %0d lock windows", frames_checked, tracking_checked, lock_checks);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  task automatic wait_frames(int n);
    while (frames_checked < n) wait_cycles(64);
  endtask

  task automatic wait_tracking(int n);
    while (tracking_checked < n) wait_cycles(64);
  endtask

  // reset and identification
  task automatic bring_up();
    bit [31:0] id;
    register_defaults(shadow);
    register_defaults(view);
    reset_channels();
    u_adc.quiet = 1'b1;
    // the reset pin falls after time 0, so that every asynchronous reset sees its edge in simulation
    #(1.0);
    rst_n = 1'b0;
    u_spi.idle_clocks(2);
    #(100.0 + period * 0.3);
    release_reset();
    #(100.0);
    reg_read(ADDR_ID, id);
    if (id[31:8] != 24'hA7DE08) begin
      fail($sformatf("ID reads %08h in the first frame after rst_n", id));
      reg_read(ADDR_ID, id);
      if (id[31:8] != 24'hA7DE08) fail($sformatf("ID reads %08h", id));
    end
    lanes = int'(id[7:0]);
    if (lanes < 6 || lanes > 10) begin
      fail($sformatf("ID.LANES is %0d", lanes));
      lanes = 8;
    end
    note($sformatf("ID %08h, %0d lanes", id, lanes));
  endtask

  task automatic start_optics();
    wait_cycles(8);
    u_adc.quiet = 1'b0;
  endtask

  function automatic bit [31:0] delay_value(real bins_value);
    return 32'(longint'(bins_value * 8192.0));
  endfunction

  // watchdog
  real watchdog_us = 6000.0;

  initial begin
    #1;
    case (test_name)
      "workload": watchdog_us = 2500.0;
      "mode_change": watchdog_us = 1200.0;
      "spi_sweep": watchdog_us = 2500.0;
      default: watchdog_us = 800.0;
    endcase
    #(watchdog_us * 1000.0);
    $display("watchdog: run %s still going after %0.0f us", test_name, watchdog_us);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // runs
  // Each run is forked into a process of its own. The simulator inlines every task into the process that calls
  // it, and one process that held all the runs took most of the bench's build time.
  initial begin
    #1;
    case (test_name)
      "workload": fork run_workload(); join_none
      "track": fork run_track(); join_none
      "short_code": fork run_short_code(); join_none
      "reset_chip": fork run_reset_chip(); join_none
      "reset_spi": fork run_reset_spi(); join_none
      "reset_soft": fork run_reset_soft(); join_none
      "fifo": fork run_fifo(); join_none
      "mode_change": fork run_mode_change(); join_none
      "sync": fork run_sync(); join_none
      "spi_sweep": fork run_spi_sweep(); join_none
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run(1'b0);
      end
    endcase
  end

  // two reflections a few chips apart and one far away
  task automatic optics_search(real near);
    u_adc.set_reflection(0, near, 1400.0, 0.10);
    u_adc.set_reflection(1, near + 6.5, 900.0, 0.35);
    u_adc.set_reflection(2, real'(bins_of_shadow()) * 0.68 + 0.4, 700.0, 0.70);
    u_adc.offset = 250.0;
    u_adc.noise = 12;
  endtask

  function automatic int bins_of_shadow();
    return 2 * artvin_model::code_chips(int'(shadow[ADDR_CODE][1:0]));
  endfunction

  task automatic set_heterodyne(bit [31:0] step, real drift);
    reg_write(ADDR_HET_FREQ, step);
    u_adc.heterodyne_turns = real'(step) / 4294967296.0 + drift;
  endtask

  task automatic run_workload();
    bit [31:0] status;
    bit seen_full;
    bit seen_queued;
    longint map_cycles;
    int passes;
    bring_up();
    optics_search(6.4);
    set_heterodyne(32'h0A3D_70A4, 3.0e-6);
    start_optics();
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    reg_write(ADDR_CONTROL, CONTROL_RUN);

    // FIFO full during the first drain
    while (live_header_edge < 0) wait_cycles(64);
    seen_full = 1'b0;
    seen_queued = 1'b0;
    for (int n = 0; n < 40; n++) begin
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_FIFO_FULL]) seen_full = 1'b1;
      if (status[STATUS_FRAME_QUEUED]) seen_queued = 1'b1;
      wait_cycles(400);
    end
    if (!seen_full) fail("STATUS never showed the FIFO full while a 2,047-record frame drained");
    if (!seen_queued) fail("STATUS never showed a frame being queued");
    expect_read(ADDR_DROP_COUNT, 32'h0, "records dropped while the FIFO was full");

    wait_frames(2);
    expect_read(ADDR_DROP_COUNT, 32'h0, "drop count after two frames");
    expect_read(ADDR_WAIT_COUNT, 32'h0, "wait count at full length");
    reg_read(ADDR_IRQ_STATUS, status);
    if (!status[IRQ_FRAME_DONE]) fail("IRQ_STATUS.FRAME_DONE not set after two frames");
    if (status[IRQ_RECORD_DROPPED] || status[IRQ_MAP_WAIT]) fail($sformatf("IRQ_STATUS %08h after two full-length frames", status));
    if (irq !== 1'b1) fail("irq low with FRAME_DONE set and enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    reg_read(ADDR_IRQ_STATUS, status);
    if (status[IRQ_FRAME_DONE]) fail("FRAME_DONE not cleared by writing 1");
    reg_read(ADDR_MAP_COUNT, status);
    if (status < 2 || status > 3) fail($sformatf("MAP_COUNT %0d after two frames", status));

    map_cycles = header_edges[1] - header_edges[0];
    passes = artvin_model::passes(bin_count, lanes);
    if (map_cycles != longint'(passes) * bin_count)
      fail($sformatf("map frames %0d cycles apart, %0d passes of %0d cycles expected", map_cycles, passes, bin_count));
    $display("FIGURE map_cycles %0d", map_cycles);
    $display("FIGURE code_chips %0d", chips);
    $display("FIGURE lanes %0d", lanes);
    finish_run(1'b0);
  endtask

  task automatic setup_tracking(real first_delay, real second_delay, real far_delay);
    bit pending;
    u_adc.set_reflection(0, first_delay, 1500.0, 0.20);
    u_adc.set_reflection(1, second_delay, 1000.0, 0.60);
    u_adc.set_reflection(2, far_delay, 1100.0, 0.45);
    u_adc.offset = 200.0;
    u_adc.noise = 10;
    reg_write(ADDR_CH_DELAY + 0, delay_value(first_delay - 1.3));
    reg_write(ADDR_CH_DELAY + 1, delay_value(second_delay + 0.6));
    reg_write(ADDR_CH_DELAY + 2, delay_value(far_delay - 0.5));
    reg_write(ADDR_CHANNEL_ENABLE, 32'h07);
    set_mode(1, pending);
  endtask

  // settled delay
  task automatic expect_settled(int c, real target, real tolerance);
    real d;
    d = real'(channel[c].delay) / 8192.0;
    if (d - target > tolerance || target - d > tolerance)
      fail($sformatf("channel %0d settled at %0.4f bins, the reflection is at %0.4f", c, d, target));
    else note($sformatf("channel %0d settled at %0.4f bins, reflection at %0.4f", c, d, target));
  endtask

  // channel registers in mid-period
  task automatic check_channel_registers(int c);
    bit [31:0] value;
    longint sample;
    timed_read(ADDR_CH_DELAY + c, bin_count / 2, value, sample);
    wait_edge(sample + LAG + 4);
    if (value != {8'h0, channel[c].delay}) fail($sformatf("CH_DELAY %0d reads %08h, expected %06h", c, value, channel[c].delay));
    timed_read(ADDR_CH_PHASE + c, bin_count / 2, value, sample);
    wait_edge(sample + LAG + 4);
    if (value != channel[c].phase) fail($sformatf("CH_PHASE %0d reads %08h, expected %08h", c, value, channel[c].phase));
    timed_read(ADDR_CH_FREQ + c, bin_count / 2, value, sample);
    wait_edge(sample + LAG + 4);
    if (value != {8'h0, channel[c].freq}) fail($sformatf("CH_FREQ %0d reads %08h, expected %06h", c, value, channel[c].freq));
  endtask

  task automatic run_track();
    bit [31:0] status;
    longint burst;
    int records_before;
    bit [23:0] held;
    bring_up();
    set_code(0);
    set_heterodyne(32'h051E_B852, 2.0e-5);
    setup_tracking(100.3, 107.6, 201.8);
    reg_write(ADDR_CHANNEL_ENABLE, 32'h03);
    reg_write(ADDR_LOCK_THRESHOLD, 32'h8000);
    reg_write(ADDR_IRQ_ENABLE, 32'h28);
    start_optics();
    reg_write(ADDR_CONTROL, CONTROL_RUN | CONTROL_MODE);
    wait_tracking(2 * 30);

    // overrange in one period
    burst = next_live_epoch(edge_count + 20) + 40;
    u_adc.clip_first = burst;
    u_adc.clip_last = burst + 4;
    records_before = overrange_records;
    wait_tracking(tracking_checked + 2 * 3);
    if (overrange_records - records_before != 2) fail($sformatf("%0d tracking records flagged overrange, expected 2", overrange_records - records_before));
    expect_read(ADDR_OVR_COUNT, 32'd5, "samples with adc_ovr high");
    reg_read(ADDR_IRQ_STATUS, status);
    if (!status[IRQ_OVERRANGE]) fail("IRQ_STATUS.OVERRANGE not set");
    if (irq !== 1'b1) fail("irq low with OVERRANGE set and enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h20);
    reg_write(ADDR_OVR_COUNT, 32'h0);
    expect_read(ADDR_OVR_COUNT, 32'h0, "OVR_COUNT after its clearing write");

    wait_tracking(tracking_checked + 2 * 10);
    expect_settled(0, 100.3, 0.08);
    expect_settled(1, 107.6, 0.08);
    check_channel_registers(0);
    check_channel_registers(1);
    if (lock !== 1'b1) fail("lock low with both enabled channels locked");
    reg_read(ADDR_STATUS, status);
    if (status[15:8] != 8'h03) fail($sformatf("STATUS lock bits %02h, expected 03", status[15:8]));

    // lock pin under a high threshold
    reg_write(ADDR_IRQ_STATUS, 32'h8);
    timed_write(ADDR_LOCK_THRESHOLD, 32'h7FF_FFFF, bin_count / 2);
    wait_tracking(tracking_checked + 2 * 3);
    if (lock !== 1'b0) fail("lock high with no channel locked");
    reg_read(ADDR_STATUS, status);
    if (status[15:8] != 8'h00) fail($sformatf("STATUS lock bits %02h, expected 00", status[15:8]));
    reg_read(ADDR_IRQ_STATUS, status);
    if (!status[IRQ_LOCK_CHANGE]) fail("IRQ_STATUS.LOCK_CHANGE not set after the lock pin fell");
    timed_write(ADDR_LOCK_THRESHOLD, 32'h8000, bin_count / 2);
    wait_tracking(tracking_checked + 2 * 3);
    if (lock !== 1'b1) fail("lock low with both channels locked again");

    // disabled channel holds its delay
    timed_write(ADDR_CHANNEL_ENABLE, 32'h01, bin_count / 2);
    wait_edge(u_spi.edge_at_last + 2 * bin_count + LAG);
    held = channel[1].delay;
    wait_tracking(tracking_checked + 6);
    if (lock !== 1'b1) fail("lock low with the only enabled channel locked");
    reg_read(ADDR_STATUS, status);
    if (status[15:8] != 8'h01) fail($sformatf("STATUS lock bits %02h with channel 1 disabled, expected 01", status[15:8]));
    expect_read(ADDR_CH_DELAY + 1, {8'h0, held}, "CH_DELAY of a disabled channel");
    timed_write(ADDR_CHANNEL_ENABLE, 32'h03, bin_count / 2);
    wait_tracking(tracking_checked + 2 * 6);
    expect_settled(1, 107.6, 0.08);

    if (lock_checks < 20) fail($sformatf("lock pin checked in %0d periods only", lock_checks));

    track_across_wrap(0, 1500.0, 1100.0);
    track_across_wrap(1, 1100.0, 1600.0);
    timed_write(ADDR_CONTROL, CONTROL_MODE, bin_count / 2);
    finish_run(1'b1);
  endtask

  // Every channel tracks with its window close to the wrap of 2N, and the stronger of the two reflections
  // on either side of it draws some estimates across.
  task automatic track_across_wrap(int length_field, real low_gain, real high_gain);
    real n;
    real starts [CHANNELS];
    real settled;
    int crossed;
    timed_write(ADDR_CONTROL, CONTROL_MODE, bin_count / 2);
    wait_cycles(LAG);
    set_code(length_field);
    n = real'(bins_of_shadow());

    // reflections on either side of the wrap
    u_adc.set_reflection(0, 1.3, low_gain, 0.20);
    u_adc.set_reflection(1, n - 1.6, high_gain, 0.65);
    u_adc.set_reflection(2, n * 0.45 + 0.3, 900.0, 0.40);

    // estimates around the wrap, and one at the far reflection
    starts = '{n - 0.3, 0.4, n - 1.1, 1.6, 2.5, n - 2.5, 0.2, n * 0.45 - 0.4};
    foreach (starts[c]) reg_write(ADDR_CH_DELAY + c, delay_value(starts[c]));
    reg_write(ADDR_CHANNEL_ENABLE, 32'hFF);
    reg_write(ADDR_CONTROL, CONTROL_RUN | CONTROL_MODE);
    wait_tracking(tracking_checked + CHANNELS * 14);

    crossed = 0;
    foreach (starts[c]) begin
      settled = real'(channel[c].delay) / 8192.0;
      if ((starts[c] > n / 2.0) != (settled > n / 2.0)) crossed++;
      note($sformatf("%0d bins: channel %0d from %0.2f to %0.4f bins", int'(n), c, starts[c], settled));
    end
    if (crossed == 0) fail($sformatf("bench: no delay estimate crossed the wrap at %0d bins", int'(n)));
  endtask

  task automatic run_short_code();
    bit [31:0] status;
    bit [31:0] wait_count;
    bit [31:0] map_count;
    longint read_first;
    longint read_last;
    bit seen_waiting;
    int low;
    int high;
    bring_up();
    set_code(0);
    optics_search(3.7);
    set_heterodyne(32'h0147_AE14, -4.0e-6);
    start_optics();
    reg_write(ADDR_CONTROL, CONTROL_RUN);

    // a burst of 31 overrange samples
    u_adc.clip_first = edge_count + 700;
    u_adc.clip_last = edge_count + 730;

    // waits at 127 chips
    seen_waiting = 1'b0;
    while (frames_checked < 3) begin
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_MAP_WAITING]) seen_waiting = 1'b1;
      wait_cycles(100);
    end
    if (!seen_waiting) fail("STATUS.MAP_WAITING never seen at 127 chips");
    reg_read(ADDR_IRQ_STATUS, status);
    if (!status[IRQ_MAP_WAIT]) fail("IRQ_STATUS.MAP_WAIT not set");
    reg_write(ADDR_WAIT_COUNT, 32'h0);
    read_first = u_spi.edge_at_last;
    wait_cycles(6000);
    reg_read(ADDR_WAIT_COUNT, wait_count);
    read_last = u_spi.edge_at_eighth + 10;
    while (first_pass_epoch < read_last) wait_cycles(256);

    // periods lost since the clear
    low = 0;
    high = 0;
    foreach (lost_periods[k]) begin
      if (lost_periods[k].epoch > read_first + WRITE_SETTLE && lost_periods[k].last + 40 < read_last - 10) low++;
      if (lost_periods[k].last + 40 >= read_first && lost_periods[k].epoch <= read_last) high++;
    end
    if (wait_count < low || wait_count > high)
      fail($sformatf("WAIT_COUNT %0d, the frames show %0d to %0d periods lost", wait_count, low, high));
    else note($sformatf("WAIT_COUNT %0d after clearing, frames show %0d to %0d", wait_count, low, high));

    // unused addresses read 0 while the counters do not
    reg_read(ADDR_WAIT_COUNT, wait_count);
    reg_read(ADDR_MAP_COUNT, map_count);
    if (wait_count == 0 || map_count == 0) fail($sformatf("WAIT_COUNT %0d and MAP_COUNT %0d, both above 0 expected", wait_count, map_count));
    expect_read(ADDR_OVR_COUNT, 32'd31, "OVR_COUNT after 31 overrange samples");
    for (int a = 'h12; a < 'h80; a++) begin
      if (a >= 'h18 && a < 'h30) continue;
      expect_read(7'(a), 32'h0, "unused address");
    end
    finish_run(1'b0);
  endtask

  task automatic run_fifo();
    bit [31:0] status;
    bit seen_full;
    bring_up();
    set_code(2);
    optics_search(11.2);
    set_heterodyne(32'h0000_0000, 1.0e-6);
    start_optics();
    reg_write(ADDR_CONTROL, CONTROL_RUN);
    seen_full = 1'b0;
    while (frames_checked < 2) begin
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_FIFO_FULL]) seen_full = 1'b1;
      wait_cycles(300);
    end
    if (!seen_full) fail("STATUS never showed the FIFO full");
    expect_read(ADDR_DROP_COUNT, 32'h0, "records dropped by the drain");
    reg_read(ADDR_IRQ_STATUS, status);
    if (status[IRQ_RECORD_DROPPED]) fail("IRQ_STATUS.RECORD_DROPPED set by a map drain");
    finish_run(1'b0);
  endtask

  task automatic run_mode_change();
    bit pending;
    bit [31:0] status;
    int frames_before;
    bring_up();
    set_code(2);
    optics_search(40.3);
    set_heterodyne(32'h028F_5C29, 1.0e-5);
    reg_write(ADDR_CH_DELAY + 0, delay_value(39.0));
    reg_write(ADDR_CH_DELAY + 1, delay_value(47.5));
    reg_write(ADDR_CHANNEL_ENABLE, 32'h03);
    start_optics();
    reg_write(ADDR_CONTROL, CONTROL_RUN);

    // change to tracking mid-frame
    while (live_header_edge < 0) wait_cycles(4);
    set_mode(1, pending);
    if (!pending) fail("STATUS.MODE_PENDING not seen while a map frame was queued");
    wait_frames(1);
    wait_tracking(2 * 12);
    frames_before = frames_checked;

    // back to search
    set_mode(0, pending);
    wait_frames(frames_before + 1);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_MODE_PENDING]) fail("STATUS.MODE_PENDING still set");
    finish_run(1'b0);
  endtask

  task automatic run_sync();
    bit pending;
    longint e;
    bring_up();
    set_code(0);
    set_heterodyne(32'h0051_EB85, 1.0e-5);
    setup_tracking(30.4, 36.1, 190.7);
    start_optics();
    reg_write(ADDR_CONTROL, CONTROL_RUN | CONTROL_MODE);
    wait_tracking(3 * 8);

    // sync_in mid-period and after a period end
    for (int k = 0; k < 4; k++) begin
      e = next_live_epoch(edge_count + 20) + bin_count / 3 + k;
      wait_edge(e - 1);
      pulse_sync(2.0 + 1.5 * k);
      wait_tracking(tracking_checked + 3 * 4);
    end
    e = next_live_epoch(edge_count + 20) + 6;
    wait_edge(e - 1);
    pulse_sync(4.0);
    wait_tracking(tracking_checked + 3 * 6);
    expect_settled(0, 30.4, 0.08);
    expect_settled(2, 190.7, 0.08);
    if (restarts_by_phase[0] == 0 || restarts_by_phase[1] == 0)
      fail($sformatf("sync_in restarts on one mod_clk phase only (%0d and %0d)", restarts_by_phase[0], restarts_by_phase[1]));

    // sync_in mid-drain
    set_mode(0, pending);
    live_header_edge = -1;
    while (live_header_edge < 0) wait_cycles(1);
    pulse_sync(3.0);
    wait_frames(2);
    finish_run(1'b0);
  endtask

  task automatic run_reset_chip();
    bit [31:0] unused;
    realtime rise;
    bring_up();
    set_code(0);
    reg_write(ADDR_MAP, 32'h2);
    optics_search(7.7);
    set_heterodyne(32'h0147_AE14, 0.0);
    start_optics();
    reg_write(ADDR_CONTROL, CONTROL_RUN);
    while (live_header_edge < 0) wait_cycles(16);
    wait_cycles(300);

    // rst_n mid-frame
    fork
      u_spi.frame({1'b0, ADDR_MAP}, 32'h15, 40, 40, 1'b0, unused);
      begin
        #(1030.0);
        u_adc.quiet = 1'b1;
        pulse_reset(60.0);
        rise = $realtime;
      end
    join
    if ($realtime - rise < 100.0) #(100.0 - ($realtime - rise));
    reg_write(ADDR_HET_FREQ, 32'h1234_5678);
    expect_read(ADDR_HET_FREQ, 32'h1234_5678, "write and read in the first frames after rst_n");
    expect_read(ADDR_MAP, 32'h0, "MAP after a frame cut by rst_n");
    expect_read(ADDR_CONTROL, 32'h0, "CONTROL after rst_n");
    expect_read(ADDR_CODE, 32'h3, "CODE after rst_n");
    expect_read(ADDR_MAP_COUNT, 32'h0, "MAP_COUNT after rst_n");

    // rst_n with spi_cs_n high
    @(posedge adc_clk);
    #(3.1);
    pulse_reset(45.0);
    #(100.0);
    expect_read(ADDR_ID, 32'hA7DE_0800 + lanes, "ID in the first frame after rst_n");
    reg_write(ADDR_SEED, 32'h2D);
    expect_read(ADDR_SEED, 32'h2D, "SEED written after rst_n");
    reg_write(ADDR_SEED, 32'h1);

    // traffic after reset
    set_code(0);
    set_heterodyne(32'h0147_AE14, 0.0);
    start_optics();
    reg_write(ADDR_CONTROL, CONTROL_RUN);
    wait_frames(frames_checked + 2);
    finish_run(1'b0);
  endtask

  task automatic run_reset_spi();
    bit [31:0] unused;
    int cuts [5] = '{1, 7, 8, 20, 39};
    bring_up();
    set_code(0);
    optics_search(9.0);
    reg_write(ADDR_HET_FREQ, 32'hCAFE_0000);

    // aborted frames
    foreach (cuts[k]) begin
      #(period * 0.13 * k);
      u_spi.frame({1'b0, ADDR_HET_FREQ}, 32'h5A5A_0000 + k, 40, cuts[k], 1'b0, unused);
      expect_read(ADDR_HET_FREQ, 32'hCAFE_0000, $sformatf("HET_FREQ after a write cut after %0d bits", cuts[k]));
    end
    u_spi.frame({1'b1, ADDR_ID}, 32'h0, 48, 30, 1'b0, unused);
    expect_read(ADDR_ID, 32'hA7DE_0800 + lanes, "ID read after a read cut after 30 bits");
    reg_write(ADDR_HET_FREQ, 32'h0);

    // spi_cs_n rising at the last edge
    for (int k = 0; k < 10; k++) begin
      @(posedge adc_clk);
      #(period * 0.1 * k + 0.05);
      u_spi.frame({1'b0, ADDR_LOCK_THRESHOLD}, 32'h100 * (k + 1) + k, 40, 40, 1'b1, unused);
      shadow[ADDR_LOCK_THRESHOLD] = 32'h100 * (k + 1) + k;
      expect_read(ADDR_LOCK_THRESHOLD, 32'h100 * (k + 1) + k, $sformatf("LOCK_THRESHOLD written with spi_cs_n rising at the last edge, phase %0d", k));
      reg_write(ADDR_MAP, k);
      expect_read(ADDR_MAP, k, "MAP written after a read");
    end

    // one restart for each request
    start_optics();
    reg_write(ADDR_CONTROL, CONTROL_RUN);
    wait_cycles(3 * bin_count);
    for (int k = 0; k < 6; k++) begin
      longint target;
      target = next_live_epoch(edge_count + 260) + bin_count / 2;
      wait_edge(target - 199);
      #(period * 0.17 * k + 0.05);
      reg_frame(ADDR_CONTROL, CONTROL_RUN | CONTROL_RESTART, 1'b1);
      expect_read(ADDR_CONTROL, CONTROL_RUN, "CONTROL.RESTART reads 0");
      wait_cycles(2 * bin_count);
    end
    wait_cycles(LAG + 2 * bin_count);
    finish_run(1'b0);
  endtask

  task automatic run_reset_soft();
    bit [31:0] status;
    bit [31:0] value;
    longint write_edge;
    bring_up();
    set_code(0);
    set_heterodyne(32'h051E_B852, 2.0e-5);
    setup_tracking(100.3, 107.6, 201.8);
    reg_write(ADDR_CHANNEL_ENABLE, 32'h03);
    start_optics();
    reg_write(ADDR_CONTROL, CONTROL_RUN | CONTROL_MODE);
    wait_tracking(2 * 8);

    // soft reset mid-traffic
    timed_write(ADDR_CONTROL, CONTROL_RUN | CONTROL_MODE | CONTROL_SOFT_RESET, bin_count / 2 + 20);
    write_edge = u_spi.edge_at_last;
    cut_allowed_first = write_edge - 2;
    cut_allowed_last = write_edge + WRITE_SETTLE + 2;
    port_quiet_first = write_edge + WRITE_SETTLE + 1;
    port_quiet_last = NEVER;
    reg_write(ADDR_CH_DELAY + 0, delay_value(50.0));
    reg_read(ADDR_IRQ_STATUS, status);
    if (!status[IRQ_WRITE_IGNORED]) fail("IRQ_STATUS.WRITE_IGNORED not set by a CH_DELAY write in soft reset");
    expect_read(ADDR_CH_DELAY + 0, 32'h0, "CH_DELAY in soft reset");
    expect_read(ADDR_CH_PHASE + 1, 32'h0, "CH_PHASE in soft reset");
    expect_read(ADDR_CH_FREQ + 1, 32'h0, "CH_FREQ in soft reset");
    expect_read(ADDR_OVR_COUNT, 32'h0, "OVR_COUNT in soft reset");
    expect_read(ADDR_MAP_COUNT, 32'h0, "MAP_COUNT in soft reset");
    expect_read(ADDR_STATUS, 32'h1, "STATUS in soft reset");
    expect_read(ADDR_LOOP, 32'h20401, "LOOP keeps its value in soft reset");
    reg_write(ADDR_IRQ_STATUS, 32'h10);
    reg_read(ADDR_IRQ_STATUS, status);
    if (status[IRQ_WRITE_IGNORED]) fail("WRITE_IGNORED not cleared by writing 1");

    // writes that keep the soft reset
    reg_write(ADDR_CONTROL, CONTROL_SOFT_RESET | CONTROL_RUN);
    expect_read(ADDR_STATUS, 32'h1, "STATUS after a write that keeps SOFT_RESET and clears MODE");
    wait_cycles(2 * bin_count);
    reg_write(ADDR_CONTROL, CONTROL_SOFT_RESET | CONTROL_RUN | CONTROL_MODE | CONTROL_RESTART);
    expect_read(ADDR_STATUS, 32'h1, "STATUS after a restart in soft reset");
    wait_cycles(LAG);
    reg_write(ADDR_CONTROL, CONTROL_SOFT_RESET | CONTROL_MODE);
    wait_cycles(LAG);
    reg_write(ADDR_CONTROL, CONTROL_SOFT_RESET | CONTROL_RUN | CONTROL_MODE);
    expect_read(ADDR_STATUS, 32'h1, "STATUS after RUN set in soft reset");
    wait_cycles(LAG);

    // The ADC stays quiet around the release, so that the DC estimate restarts from zero at whichever
    // edge the datapath leaves reset. The release also asks for a restart, which must give one only.
    reg_write(ADDR_CHANNEL_ENABLE, 32'h00);
    u_adc.quiet = 1'b1;
    wait_cycles(20);
    timed_write(ADDR_CONTROL, CONTROL_RUN | CONTROL_MODE | CONTROL_RESTART, bin_count / 2 - 60);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_SOFT_RESET]) fail("STATUS.SOFT_RESET still set in the first frame after the release");
    expect_read(ADDR_CH_DELAY + 1, 32'h0, "CH_DELAY after the soft reset");
    start_optics();

    // delays set again
    timed_write(ADDR_CH_DELAY + 0, delay_value(100.3 - 1.1), bin_count / 2);
    timed_write(ADDR_CH_DELAY + 1, delay_value(107.6 + 0.8), bin_count / 2);
    timed_write(ADDR_CHANNEL_ENABLE, 32'h03, bin_count / 2);
    wait_tracking(tracking_checked + 2 * 40);
    expect_settled(0, 100.3, 0.08);
    expect_settled(1, 107.6, 0.08);
    timed_write(ADDR_CONTROL, CONTROL_MODE, bin_count / 2);
    finish_run(1'b1);
  endtask

  // register access
  task automatic run_spi_sweep();
    bit [31:0] masks [128];
    bit [31:0] resets [128];
    bit [31:0] value;
    bit [31:0] pattern;
    bit [6:0] address;
    int phase;
    bring_up();

    foreach (masks[a]) masks[a] = '0;
    masks[ADDR_CONTROL] = 32'h4;
    masks[ADDR_CODE] = 32'h3;
    masks[ADDR_TAPS] = 32'h3FF;
    masks[ADDR_SEED] = 32'h3FF;
    masks[ADDR_HET_FREQ] = 32'hFFFF_FFFF;
    masks[ADDR_DC] = 32'h1F;
    masks[ADDR_LOOP] = 32'hF_0F07;
    masks[ADDR_LOCK_THRESHOLD] = 32'h7FF_FFFF;
    masks[ADDR_CHANNEL_ENABLE] = 32'hFF;
    masks[ADDR_MAP] = 32'h3F;
    masks[ADDR_IRQ_ENABLE] = 32'h3F;
    for (int c = 0; c < CHANNELS; c++) masks[ADDR_CH_DELAY + c] = 32'hFF_FFFF;
    register_defaults(resets);
    resets[ADDR_ID] = 32'hA7DE_0800 + lanes;

    phase = 0;
    for (int a = 0; a < 128; a++) begin
      if (a >= 8'h30 && a != 8'h7F && a % 16 != 5) continue;
      address = 7'(a);
      #(period * 0.113 * (phase % 9) + 0.02);
      phase++;
      expect_read(address, resets[a], "reset value");
      pattern = 32'hA5C3_96E1 ^ (32'h0101_0101 * a);
      if (address == ADDR_CONTROL || address == ADDR_IRQ_STATUS || address == ADDR_OVR_COUNT || address == ADDR_DROP_COUNT || address == ADDR_WAIT_COUNT)
        continue;
      if (address >= ADDR_CH_DELAY && address < ADDR_CH_DELAY + CHANNELS) pattern = 32'h00C0_0000 + a;
      #(period * 0.071 * (phase % 7) + 0.03);
      reg_write(address, pattern);
      expect_read(address, (pattern & masks[a]) | (resets[a] & ~masks[a] & (masks[a] == 0 ? 32'hFFFF_FFFF : 32'h0)), "written value");
      reg_write(address, 32'hFFFF_FFFF);
      if (address >= ADDR_CH_DELAY && address < ADDR_CH_DELAY + CHANNELS) value = 32'h0;
      else value = masks[a] == 0 ? resets[a] : masks[a];
      expect_read(address, value, "all ones written");
      reg_write(address, resets[a]);
    end
    expect_read(ADDR_CH_DELAY + 5, 32'h0, "CH_DELAY back at reset value");
    reg_write(ADDR_CH_DELAY + 5, 32'hFF_BFFF);
    expect_read(ADDR_CH_DELAY + 5, 32'hFF_BFFF, "CH_DELAY just below 2N x 8192");
    reg_write(ADDR_CH_DELAY + 5, 32'h0);

    // soft reset bit
    reg_write(ADDR_CONTROL, CONTROL_SOFT_RESET);
    expect_read(ADDR_CONTROL, CONTROL_SOFT_RESET, "CONTROL.SOFT_RESET");
    expect_read(ADDR_STATUS, 32'h1, "STATUS in soft reset");

    // ignored write and its flag
    reg_write(ADDR_CH_DELAY + 2, 32'h1000);
    expect_read(ADDR_CH_DELAY + 2, 32'h0, "CH_DELAY written in soft reset");
    reg_write(ADDR_IRQ_ENABLE, 32'h10);
    reg_read(ADDR_IRQ_STATUS, value);
    if (value != 32'h10) fail($sformatf("IRQ_STATUS %08h after an ignored write, expected 00000010", value));
    wait_cycles(2);
    if (irq !== 1'b1) fail("irq low with WRITE_IGNORED set and enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h2F);
    expect_read(ADDR_IRQ_STATUS, 32'h10, "IRQ_STATUS after writing 1 to the other bits");
    reg_write(ADDR_IRQ_STATUS, 32'h10);
    expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing 1 to WRITE_IGNORED");
    wait_cycles(2);
    if (irq !== 1'b0) fail("irq high with IRQ_STATUS clear");
    reg_write(ADDR_CONTROL, 32'h0);
    expect_read(ADDR_STATUS, 32'h0, "STATUS after the soft reset");

    // overrange counter
    u_adc.quiet = 1'b0;
    u_adc.offset = 0.0;
    u_adc.noise = 0;
    u_adc.clip_first = edge_count + 20;
    u_adc.clip_last = edge_count + 20 + 36;
    wait_cycles(80);
    u_adc.quiet = 1'b1;
    expect_read(ADDR_OVR_COUNT, 32'd37, "OVR_COUNT after 37 overrange samples");
    reg_write(ADDR_IRQ_ENABLE, 32'h20);
    reg_read(ADDR_IRQ_STATUS, value);
    if (value != 32'h20) fail($sformatf("IRQ_STATUS %08h after overrange, expected 00000020", value));
    if (irq !== 1'b1) fail("irq low with OVERRANGE set and enabled");
    reg_write(ADDR_OVR_COUNT, 32'hFFFF);
    expect_read(ADDR_OVR_COUNT, 32'h0, "OVR_COUNT after a write");
    reg_write(ADDR_IRQ_STATUS, 32'h20);
    expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing OVERRANGE");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // overrange counter saturation
    u_adc.quiet = 1'b0;
    u_adc.clip_first = edge_count + 20;
    u_adc.clip_last = edge_count + 20 + 65539;
    wait_cycles(65600);
    u_adc.quiet = 1'b1;
    expect_read(ADDR_OVR_COUNT, 32'hFFFF, "OVR_COUNT after 65,540 overrange samples");
    reg_write(ADDR_OVR_COUNT, 32'h0);
    expect_read(ADDR_OVR_COUNT, 32'h0, "OVR_COUNT cleared after saturation");
    expect_read(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT");
    reg_write(ADDR_DROP_COUNT, 32'h1);
    expect_read(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after a write");
    reg_write(ADDR_WAIT_COUNT, 32'h1);
    expect_read(ADDR_WAIT_COUNT, 32'h0, "WAIT_COUNT after a write");

    // phase sweep at 20 MHz
    for (int k = 0; k < 20; k++) begin
      @(posedge adc_clk);
      #(period * 0.05 * k + 0.01);
      pattern = 32'h9E37_79B9 * (k + 1);
      reg_write(ADDR_HET_FREQ, pattern);
      #(period * 0.05 * (19 - k) + 0.01);
      expect_read(ADDR_HET_FREQ, pattern, $sformatf("HET_FREQ at phase step %0d", k));
    end
    reg_write(ADDR_HET_FREQ, 32'h0);
    finish_run(1'b0);
  endtask

endmodule
