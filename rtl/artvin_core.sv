module artvin_core
  import artvin_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] adc_data,
  input  logic        adc_ovr,
  output logic        mod_code,
  output logic        mod_clk,
  output logic [3:0]  res_data,
  output logic        res_valid,
  output logic        res_clk,
  input  logic        sync_in,
  output logic        irq,
  output logic        lock,
  input  logic        spi_cs_n,
  input  logic        spi_sclk,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic soft_reset;
  logic datapath_run_n;
  logic datapath_rst_n;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  // the soft reset leaves through a register, so its release is timed as recovery on core_clk
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      datapath_run_n <= 1'b0;
    end else begin
      datapath_run_n <= !soft_reset;
    end
  end

  assign datapath_rst_n = test_mode ? rst_n : datapath_run_n;

  // restart requests
  logic sync_level;
  logic sync_level_seen;
  logic sync_rise;
  logic register_restart;
  logic restart_request;

  sync_cell u_sync_in (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (sync_in),
    .q     (sync_level)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sync_level_seen <= 1'b0;
    end else begin
      sync_level_seen <= sync_level;
    end
  end

  assign sync_rise = sync_level && !sync_level_seen;
  assign restart_request = sync_rise || register_restart;

  // configuration
  logic                run;
  logic                mode_request;
  logic [1:0]          code_length;
  logic [9:0]          code_taps;
  logic [9:0]          code_seed;
  logic [31:0]         het_freq;
  logic [3:0]          dc_shift;
  logic                dc_enable;
  logic [2:0]          kp;
  logic [3:0]          ki;
  logic [3:0]          kd;
  logic [26:0]         lock_threshold;
  logic [CHANNELS-1:0] channel_enable;
  logic [5:0]          sweeps;
  logic                delay_write;
  logic [2:0]          delay_write_channel;
  logic [23:0]         delay_write_value;
  logic                overrange_clear;

  // modulator and period timing
  logic                result_phase;
  logic                restart_pad;
  logic [BIN_BITS-1:0] bin_count;
  logic [9:0]          active_taps;
  logic [9:0]          active_seed;
  logic                period_start;
  logic                period_restart;
  logic                period_dump;
  logic                period_use;
  logic                target_strobe;
  logic                running;

  modulator u_modulator (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .run             (run),
    .restart_request (restart_request),
    .code_length     (code_length),
    .code_taps       (code_taps),
    .code_seed       (code_seed),
    .mod_code        (mod_code),
    .mod_clk         (mod_clk),
    .res_clk         (res_clk),
    .result_phase    (result_phase),
    .restart_pad     (restart_pad),
    .bin_count       (bin_count),
    .active_taps     (active_taps),
    .active_seed     (active_seed),
    .period_start    (period_start),
    .period_restart  (period_restart),
    .period_dump     (period_dump),
    .period_use      (period_use),
    .target_strobe   (target_strobe),
    .running         (running)
  );

  // sample path, registers 1 to 6
  logic signed [13:0]          capture_sample;
  logic                        capture_ovr;
  logic [15:0]                 overrange_count;
  logic signed [14:0]          baseband_i;
  logic signed [14:0]          baseband_q;
  logic                        baseband_ovr;
  logic signed [14:0]          lane_i [CHANNELS];
  logic signed [14:0]          lane_q [CHANNELS];
  logic                        lane_ovr;

  adc_capture u_adc_capture (
    .clk             (clk),
    .rst_n           (datapath_rst_n),
    .adc_data        (adc_data),
    .adc_ovr         (adc_ovr),
    .overrange_clear (overrange_clear),
    .sample          (capture_sample),
    .sample_ovr      (capture_ovr),
    .overrange_count (overrange_count)
  );

  front_end u_front_end (
    .clk            (clk),
    .rst_n          (datapath_rst_n),
    .sample         (capture_sample),
    .sample_ovr     (capture_ovr),
    .restart_sample (restart_pad),
    .dc_enable      (dc_enable),
    .dc_shift       (dc_shift),
    .het_freq       (het_freq),
    .baseband_i     (baseband_i),
    .baseband_q     (baseband_q),
    .baseband_ovr   (baseband_ovr)
  );

  sample_fanout u_sample_fanout (
    .clk          (clk),
    .rst_n        (datapath_rst_n),
    .baseband_i   (baseband_i),
    .baseband_q   (baseband_q),
    .baseband_ovr (baseband_ovr),
    .lane_i       (lane_i),
    .lane_q       (lane_q),
    .lane_ovr     (lane_ovr)
  );

  // overrange seen in the period held by the shadows
  logic overrange_period;
  logic overrange_measured;

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      overrange_period <= 1'b0;
      overrange_measured <= 1'b0;
    end else begin
      if (period_dump) begin
        overrange_measured <= overrange_period;
      end
      if (period_start) begin
        overrange_period <= lane_ovr;
      end else if (lane_ovr) begin
        overrange_period <= 1'b1;
      end
    end
  end

  // channel enables, taken at each epoch
  logic                mode_active;
  logic                mode_next;
  logic                mode_pending;
  logic [CHANNELS-1:0] channel_enable_period;
  logic [CHANNELS-1:0] channel_enable_measured;
  logic [CHANNELS-1:0] lane_enable;

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      channel_enable_period <= '0;
      channel_enable_measured <= '0;
    end else if (period_start) begin
      channel_enable_period <= channel_enable;
      channel_enable_measured <= channel_enable_period;
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      lane_enable[c] = running && (!mode_active || channel_enable_period[c]);
    end
  end

  // lane field
  logic signed [ACC_BITS-1:0] head_i [CHANNELS];
  logic signed [ACC_BITS-1:0] head_q [CHANNELS];
  logic signed [ACC_BITS-1:0] early_i [CHANNELS];
  logic signed [ACC_BITS-1:0] early_q [CHANNELS];
  logic signed [ACC_BITS-1:0] prompt_i [CHANNELS];
  logic signed [ACC_BITS-1:0] prompt_q [CHANNELS];
  logic signed [ACC_BITS-1:0] late_i [CHANNELS];
  logic signed [ACC_BITS-1:0] late_q [CHANNELS];
  logic [BIN_BITS-1:0]        measured_start [CHANNELS];
  logic [BIN_BITS-1:0]        window_start [CHANNELS];
  logic [BIN_BITS-1:0]        search_start [CHANNELS];
  logic [BIN_BITS-1:0]        track_start [CHANNELS];
  logic [CHANNELS-1:0]        map_shift;

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel
    logic [BIN_BITS-1:0] target_start;

    assign target_start = mode_next ? track_start[c] : search_start[c];

    channel #(
      .INDEX (c)
    ) u_channel (
      .clk            (clk),
      .rst_n          (datapath_rst_n),
      .scan_en        (scan_en),
      .sample_i       (lane_i[c]),
      .sample_q       (lane_q[c]),
      .period_start   (period_start),
      .period_restart (period_restart),
      .period_dump    (period_dump),
      .taps           (active_taps),
      .seed           (active_seed),
      .bin_count      (bin_count),
      .target_start   (target_start),
      .target_strobe  (target_strobe),
      .lane_enable    (lane_enable[c]),
      .shift          (map_shift[c]),
      .head_i         (head_i[c]),
      .head_q         (head_q[c]),
      .early_i        (early_i[c]),
      .early_q        (early_q[c]),
      .prompt_i       (prompt_i[c]),
      .prompt_q       (prompt_q[c]),
      .late_i         (late_i[c]),
      .late_q         (late_q[c]),
      .measured_start (measured_start[c]),
      .window_start   (window_start[c])
    );
  end

  // loop engine and its channel select
  logic                       loop_start;
  logic [2:0]                 loop_channel;
  logic signed [ACC_BITS-1:0] select_early_i;
  logic signed [ACC_BITS-1:0] select_early_q;
  logic signed [ACC_BITS-1:0] select_prompt_i;
  logic signed [ACC_BITS-1:0] select_prompt_q;
  logic signed [ACC_BITS-1:0] select_late_i;
  logic signed [ACC_BITS-1:0] select_late_q;
  logic [23:0]                delay [CHANNELS];
  logic [31:0]                phase [CHANNELS];
  logic signed [23:0]         freq [CHANNELS];
  logic [23:0]                freq_bits [CHANNELS];
  logic [CHANNELS-1:0]        locked;
  logic                       track_valid;
  logic [RECORD_BITS-1:0]     track_data;
  logic                       loop_busy;

  // a period is laid out for tracking when tracking holds at the strobe that sets its windows, and the
  // period in which the mode changes gives no update
  logic tracking_next;
  logic tracking_window;

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      tracking_next <= 1'b0;
      tracking_window <= 1'b0;
    end else begin
      if (target_strobe) begin
        tracking_next <= mode_next;
      end
      if (period_restart) begin
        tracking_window <= 1'b0;
      end else if (period_start) begin
        tracking_window <= tracking_next;
      end
    end
  end

  assign loop_start = period_dump && period_use && tracking_window && mode_active;

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      select_early_i <= '0;
      select_early_q <= '0;
      select_prompt_i <= '0;
      select_prompt_q <= '0;
      select_late_i <= '0;
      select_late_q <= '0;
    end else begin
      select_early_i <= early_i[loop_channel];
      select_early_q <= early_q[loop_channel];
      select_prompt_i <= prompt_i[loop_channel];
      select_prompt_q <= prompt_q[loop_channel];
      select_late_i <= late_i[loop_channel];
      select_late_q <= late_q[loop_channel];
    end
  end

  loop_engine u_loop_engine (
    .clk                 (clk),
    .rst_n               (datapath_rst_n),
    .scan_en             (scan_en),
    .loop_start          (loop_start),
    .channel_enable      (channel_enable_measured),
    .bin_count           (bin_count),
    .measured_start      (measured_start),
    .overrange_seen      (overrange_measured),
    .loop_channel        (loop_channel),
    .early_i             (select_early_i),
    .early_q             (select_early_q),
    .prompt_i            (select_prompt_i),
    .prompt_q            (select_prompt_q),
    .late_i              (select_late_i),
    .late_q              (select_late_q),
    .kp                  (kp),
    .ki                  (ki),
    .kd                  (kd),
    .lock_threshold      (lock_threshold),
    .delay_write         (delay_write),
    .delay_write_channel (delay_write_channel),
    .delay_write_value   (delay_write_value),
    .delay               (delay),
    .phase               (phase),
    .freq                (freq),
    .locked              (locked),
    .track_start         (track_start),
    .record_valid        (track_valid),
    .record_data         (track_data),
    .busy                (loop_busy)
  );

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      freq_bits[c] = freq[c];
    end
  end

  // map engine and memories
  logic [3:0]               map_enable;
  logic [3:0]               map_write;
  logic [MAP_ADDR_BITS-1:0] map_address [4];
  logic [RECORD_BITS-1:0]   map_write_data [4];
  logic [RECORD_BITS-1:0]   map_read_data [4];
  logic                     drain_valid;
  logic                     drain_ready;
  logic [RECORD_BITS-1:0]   drain_data;
  logic                     drain_last;
  logic                     map_waiting;
  logic                     frame_active;
  logic [15:0]              map_count;
  logic                     wait_increment;
  logic                     map_wait_event;

  map_engine u_map_engine (
    .clk            (clk),
    .rst_n          (datapath_rst_n),
    .scan_en        (scan_en),
    .mode_request   (mode_request),
    .running        (running),
    .period_start   (period_start),
    .period_restart (period_restart),
    .period_dump    (period_dump),
    .period_use     (period_use),
    .target_strobe  (target_strobe),
    .bin_count      (bin_count),
    .sweeps         (sweeps),
    .measured_start (measured_start),
    .head_i         (head_i),
    .head_q         (head_q),
    .shift          (map_shift),
    .search_start   (search_start),
    .mode_active    (mode_active),
    .mode_next      (mode_next),
    .mode_pending   (mode_pending),
    .map_enable     (map_enable),
    .map_write      (map_write),
    .map_address    (map_address),
    .map_write_data (map_write_data),
    .map_read_data  (map_read_data),
    .drain_valid    (drain_valid),
    .drain_ready    (drain_ready),
    .drain_data     (drain_data),
    .drain_last     (drain_last),
    .map_waiting    (map_waiting),
    .frame_active   (frame_active),
    .map_count      (map_count),
    .wait_increment (wait_increment),
    .map_wait_event (map_wait_event)
  );

  sram_map u_map0 (
    .clk        (clk),
    .enable     (map_enable[0]),
    .write      (map_write[0]),
    .address    (map_address[0]),
    .write_data (map_write_data[0]),
    .read_data  (map_read_data[0])
  );

  sram_map u_map1 (
    .clk        (clk),
    .enable     (map_enable[1]),
    .write      (map_write[1]),
    .address    (map_address[1]),
    .write_data (map_write_data[1]),
    .read_data  (map_read_data[1])
  );

  sram_map u_map2 (
    .clk        (clk),
    .enable     (map_enable[2]),
    .write      (map_write[2]),
    .address    (map_address[2]),
    .write_data (map_write_data[2]),
    .read_data  (map_read_data[2])
  );

  sram_map u_map3 (
    .clk        (clk),
    .enable     (map_enable[3]),
    .write      (map_write[3]),
    .address    (map_address[3]),
    .write_data (map_write_data[3]),
    .read_data  (map_read_data[3])
  );

  // records, fifo and result port
  logic                   fifo_write;
  logic [RECORD_BITS-1:0] fifo_write_data;
  logic                   fifo_full;
  logic                   record_dropped;
  logic                   frame_done;
  logic                   read_valid;
  logic                   read_ready;
  logic [RECORD_BITS-1:0] read_data;
  logic                   fifo_memory_write;
  logic [8:0]             fifo_memory_write_address;
  logic [RECORD_BITS-1:0] fifo_memory_write_data;
  logic                   fifo_memory_read;
  logic [8:0]             fifo_memory_read_address;
  logic [RECORD_BITS-1:0] fifo_memory_read_data;

  record_builder u_record_builder (
    .clk             (clk),
    .rst_n           (datapath_rst_n),
    .track_valid     (track_valid),
    .track_data      (track_data),
    .drain_valid     (drain_valid),
    .drain_ready     (drain_ready),
    .drain_data      (drain_data),
    .drain_last      (drain_last),
    .fifo_write      (fifo_write),
    .fifo_write_data (fifo_write_data),
    .fifo_full       (fifo_full),
    .record_dropped  (record_dropped),
    .frame_done      (frame_done)
  );

  result_fifo u_result_fifo (
    .clk                  (clk),
    .rst_n                (datapath_rst_n),
    .write                (fifo_write),
    .write_data           (fifo_write_data),
    .full                 (fifo_full),
    .read_valid           (read_valid),
    .read_ready           (read_ready),
    .read_data            (read_data),
    .memory_write         (fifo_memory_write),
    .memory_write_address (fifo_memory_write_address),
    .memory_write_data    (fifo_memory_write_data),
    .memory_read          (fifo_memory_read),
    .memory_read_address  (fifo_memory_read_address),
    .memory_read_data     (fifo_memory_read_data)
  );

  sram_fifo u_fifo_lo (
    .clk           (clk),
    .write         (fifo_memory_write),
    .write_address (fifo_memory_write_address),
    .write_data    (fifo_memory_write_data[31:0]),
    .read          (fifo_memory_read),
    .read_address  (fifo_memory_read_address),
    .read_data     (fifo_memory_read_data[31:0])
  );

  sram_fifo u_fifo_hi (
    .clk           (clk),
    .write         (fifo_memory_write),
    .write_address (fifo_memory_write_address),
    .write_data    (fifo_memory_write_data[63:32]),
    .read          (fifo_memory_read),
    .read_address  (fifo_memory_read_address),
    .read_data     (fifo_memory_read_data[63:32])
  );

  result_tx u_result_tx (
    .clk          (clk),
    .rst_n        (datapath_rst_n),
    .result_phase (result_phase),
    .read_valid   (read_valid),
    .read_ready   (read_ready),
    .read_data    (read_data),
    .res_data     (res_data),
    .res_valid    (res_valid)
  );

  // control port
  logic        bus_write;
  logic        bus_read;
  logic [6:0]  bus_address;
  logic [31:0] bus_write_data;
  logic [31:0] bus_read_data;

  spi_slave u_spi_slave (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .chip_rst_n     (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .bus_write      (bus_write),
    .bus_read       (bus_read),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .bus_read_data  (bus_read_data)
  );

  reg_file u_reg_file (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .datapath_reset      (!datapath_run_n),
    .bus_write           (bus_write),
    .bus_read            (bus_read),
    .bus_address         (bus_address),
    .bus_write_data      (bus_write_data),
    .bus_read_data       (bus_read_data),
    .soft_reset          (soft_reset),
    .run                 (run),
    .mode                (mode_request),
    .restart             (register_restart),
    .code_length         (code_length),
    .code_taps           (code_taps),
    .code_seed           (code_seed),
    .het_freq            (het_freq),
    .dc_shift            (dc_shift),
    .dc_enable           (dc_enable),
    .kp                  (kp),
    .ki                  (ki),
    .kd                  (kd),
    .lock_threshold      (lock_threshold),
    .channel_enable      (channel_enable),
    .sweeps              (sweeps),
    .delay_write         (delay_write),
    .delay_write_channel (delay_write_channel),
    .delay_write_value   (delay_write_value),
    .overrange_clear     (overrange_clear),
    .fifo_full           (fifo_full),
    .map_waiting         (map_waiting),
    .frame_active        (frame_active),
    .mode_pending        (mode_pending),
    .running             (running),
    .locked              (locked),
    .frame_done          (frame_done),
    .record_dropped      (record_dropped),
    .map_wait_event      (map_wait_event),
    .wait_increment      (wait_increment),
    .overrange           (capture_ovr),
    .overrange_count     (overrange_count),
    .map_count           (map_count),
    .delay               (delay),
    .phase               (phase),
    .freq                (freq_bits),
    .irq                 (irq),
    .lock                (lock)
  );

  // scan outputs
  // kept gates so that chain stitching after placement has a fixed place to end each chain
  (* keep *) sg13g2_and2_1 u_scan_gate_0 (.A(test_mode), .B(1'b0), .X(scan_out[0]));
  (* keep *) sg13g2_and2_1 u_scan_gate_1 (.A(test_mode), .B(1'b0), .X(scan_out[1]));
  (* keep *) sg13g2_and2_1 u_scan_gate_2 (.A(test_mode), .B(1'b0), .X(scan_out[2]));
  (* keep *) sg13g2_and2_1 u_scan_gate_3 (.A(test_mode), .B(1'b0), .X(scan_out[3]));

endmodule
