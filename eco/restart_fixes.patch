diff -ruN a/rtl/artvin_core.sv b/rtl/artvin_core.sv
--- a/rtl/artvin_core.sv	2026-12-24 00:43:40.801457992 +0000
+++ b/rtl/artvin_core.sv	2026-12-24 00:43:40.803317608 +0000
@@ -97,7 +97,7 @@
   logic                result_phase;
   logic                restart_pad;
   logic [BIN_BITS-1:0] bin_count;
-  logic [9:0]          active_taps;
+  logic [9:0]          period_taps;
   logic [9:0]          active_seed;
   logic                period_start;
   logic                period_restart;
@@ -120,7 +120,7 @@
     .result_phase    (result_phase),
     .restart_pad     (restart_pad),
     .bin_count       (bin_count),
-    .active_taps     (active_taps),
+    .period_taps     (period_taps),
     .active_seed     (active_seed),
     .period_start    (period_start),
     .period_restart  (period_restart),
@@ -252,7 +252,7 @@
       .period_start   (period_start),
       .period_restart (period_restart),
       .period_dump    (period_dump),
-      .taps           (active_taps),
+      .taps           (period_taps),
       .seed           (active_seed),
       .bin_count      (bin_count),
       .target_start   (target_start),
@@ -289,6 +289,7 @@
   logic                       track_valid;
   logic [RECORD_BITS-1:0]     track_data;
   logic                       loop_busy;
+  logic [BIN_BITS-1:0]        period_bins;
 
   // a period is laid out for tracking when tracking holds at the strobe that sets its windows, and the
   // period in which the mode changes gives no update
@@ -337,7 +338,9 @@
     .scan_en             (scan_en),
     .loop_start          (loop_start),
     .channel_enable      (channel_enable_measured),
+    .period_enable       (channel_enable_period),
     .bin_count           (bin_count),
+    .period_bins         (period_bins),
     .measured_start      (measured_start),
     .overrange_seen      (overrange_measured),
     .loop_channel        (loop_channel),
@@ -399,6 +402,7 @@
     .period_use     (period_use),
     .target_strobe  (target_strobe),
     .bin_count      (bin_count),
+    .period_bins    (period_bins),
     .sweeps         (sweeps),
     .measured_start (measured_start),
     .head_i         (head_i),
diff -ruN a/rtl/loop_engine.sv b/rtl/loop_engine.sv
--- a/rtl/loop_engine.sv	2026-12-24 00:43:40.801482759 +0000
+++ b/rtl/loop_engine.sv	2026-12-24 00:43:40.803334241 +0000
@@ -6,7 +6,9 @@
   input  logic                          scan_en,
   input  logic                          loop_start,
   input  logic        [CHANNELS-1:0]    channel_enable,
+  input  logic        [CHANNELS-1:0]    period_enable,
   input  logic        [BIN_BITS-1:0]    bin_count,
+  input  logic        [BIN_BITS-1:0]    period_bins,
   input  logic        [BIN_BITS-1:0]    measured_start [CHANNELS],
   input  logic                          overrange_seen,
   output logic        [2:0]             loop_channel,
@@ -87,6 +89,24 @@
 
   assign loop_channel = count[2:0];
 
+  // The update holds the enables and the code length of the period measured, because a restart may replace
+  // both while it runs. 2N is 2^k - 2, so its bits from 8 up give the length.
+  logic [CHANNELS-1:0] update_enable;
+  logic [2:0]          update_length;
+  logic [BIN_BITS-1:0] update_bins;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      update_enable <= '0;
+      update_length <= '1;
+    end else if (loop_start) begin
+      update_enable <= period_enable;
+      update_length <= period_bins[BIN_BITS-1:8];
+    end
+  end
+
+  assign update_bins = {update_length, 7'h7F, 1'b0};
+
   logic       pipeline_clk;
   logic [2:0] measure_channel;
   logic       measure_active;
@@ -104,12 +124,12 @@
 
   assign measure_channel = count[2:0] - 3'(MEASURE_COUNT);
   assign measure_active = busy && count >= 5'(MEASURE_COUNT) && count < 5'(MEASURE_COUNT + CHANNELS)
-    && channel_enable[measure_channel];
+    && update_enable[measure_channel];
   assign read_channel = count[2:0] - 3'(READ_COUNT);
   assign error_channel = count[2:0] - 3'(ERROR_COUNT);
   assign update_channel = count[2:0] - 3'(UPDATE_COUNT);
   assign update_active = busy && count >= 5'(UPDATE_COUNT) && count < 5'(LAST_COUNT)
-    && channel_enable[update_channel];
+    && update_enable[update_channel];
 
   // magnitudes
   // |v| is taken as (v xor its sign) plus the sign, so that the sums below need no
@@ -144,12 +164,13 @@
   assign measured_locked = locked[measure_channel];
   assign lock_decision = prompt_magnitude >= (measured_locked ? lock_release : lock_threshold);
 
+  // A channel disabled in the period that a restart cuts during its update is cleared once its record is out.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       locked <= '0;
     end else begin
       for (int c = 0; c < CHANNELS; c++) begin
-        if (!channel_enable[c]) begin
+        if (!channel_enable[c] && !(busy && update_enable[c])) begin
           locked[c] <= 1'b0;
         end else if (measure_active && measure_channel == 3'(c)) begin
           locked[c] <= lock_decision;
@@ -391,7 +412,7 @@
   logic                  read_stale;
 
   assign delay_selected = delay[read_channel];
-  assign delay_reduced = {bins_modulo(13'(delay_selected[DELAY_BITS-1:DELAY_FRACTION_BITS]), bin_count),
+  assign delay_reduced = {bins_modulo(13'(delay_selected[DELAY_BITS-1:DELAY_FRACTION_BITS]), update_bins),
     delay_selected[DELAY_FRACTION_BITS-1:0]};
   assign read_hit = delay_write && delay_write_channel == read_channel;
 
@@ -436,15 +457,15 @@
   assign quotient_offset = quotient_negative ? -27'({quotient_magnitude, 1'b0}) : 27'({quotient_magnitude, 1'b0});
   assign raw_error = 27'({measured_start[error_channel], {DELAY_FRACTION_BITS{1'b0}}}) + 27'(PROMPT_DELAY)
     + quotient_offset - 27'(read_delay);
-  assign error_above = 16'(signed'(raw_error[26:12])) - 16'(bin_count);
-  assign error_below = 16'(signed'(raw_error[26:12])) + 16'(bin_count);
+  assign error_above = 16'(signed'(raw_error[26:12])) - 16'(update_bins);
+  assign error_below = 16'(signed'(raw_error[26:12])) + 16'(update_bins);
   assign error_bins = raw_error[23:13];
 
   always_comb begin
     if (!error_above[15]) begin
-      delay_error_next = {error_bins - bin_count, raw_error[12:0]};
+      delay_error_next = {error_bins - update_bins, raw_error[12:0]};
     end else if (error_below[15]) begin
-      delay_error_next = {error_bins + bin_count, raw_error[12:0]};
+      delay_error_next = {error_bins + update_bins, raw_error[12:0]};
     end else begin
       delay_error_next = raw_error[DELAY_BITS-1:0];
     end
@@ -513,9 +534,9 @@
 
   always_comb begin
     if (delay_sum[DELAY_BITS+1]) begin
-      delay_new = {delay_bins + bin_count, delay_sum[DELAY_FRACTION_BITS-1:0]};
-    end else if (delay_sum[DELAY_BITS+1:DELAY_FRACTION_BITS] >= 13'(bin_count)) begin
-      delay_new = {delay_bins - bin_count, delay_sum[DELAY_FRACTION_BITS-1:0]};
+      delay_new = {delay_bins + update_bins, delay_sum[DELAY_FRACTION_BITS-1:0]};
+    end else if (delay_sum[DELAY_BITS+1:DELAY_FRACTION_BITS] >= 13'(update_bins)) begin
+      delay_new = {delay_bins - update_bins, delay_sum[DELAY_FRACTION_BITS-1:0]};
     end else begin
       delay_new = delay_sum[DELAY_BITS-1:0];
     end
diff -ruN a/rtl/map_engine.sv b/rtl/map_engine.sv
--- a/rtl/map_engine.sv	2026-12-24 00:43:40.801234059 +0000
+++ b/rtl/map_engine.sv	2026-12-24 00:43:40.803174644 +0000
@@ -12,6 +12,7 @@
   input  logic                          period_use,
   input  logic                          target_strobe,
   input  logic        [BIN_BITS-1:0]    bin_count,
+  output logic        [BIN_BITS-1:0]    period_bins,
   input  logic        [5:0]             sweeps,
   input  logic        [BIN_BITS-1:0]    measured_start [CHANNELS],
   input  logic signed [ACC_BITS-1:0]    head_i [CHANNELS],
@@ -50,7 +51,6 @@
   localparam int RMW_END = WRITE_LAST + 1;
   localparam int CYCLE_BITS = $clog2(RMW_END + 1);
 
-  logic [BIN_BITS-1:0]    period_bins;
   logic                   mode_change;
   logic                   map_complete;
   logic                   swap_pending;
@@ -78,6 +78,8 @@
 
   logic                   rmw_begin;
   logic                   rmw_busy;
+  logic [2:0]             rmw_length;
+  logic [BIN_BITS-1:0]    rmw_bins;
   logic [CYCLE_BITS-1:0]  rmw_cycle;
   logic                   rmw_first;
   logic [BIN_BITS:0]      rmw_read_bin;
@@ -109,8 +111,8 @@
   logic [ACC_BITS-1:0]    selected_q;
 
   // bins of the running code in lane time
-  // The modulator changes its bin count five cycles before the lanes see the restart, so a pass
-  // still being written or issued uses this copy, which follows at the restart itself.
+  // The modulator changes its bin count five cycles before the lanes see the restart, so the passes
+  // issued here and the loop engine use this copy, which follows at the restart itself.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       period_bins <= BIN_BITS'(MAX_BINS);
@@ -120,10 +122,11 @@
   end
 
   // mode
-  // Without a running code there is no strobe, so a change then applies at once.
+  // Without a running code there is no strobe, so a change then applies at once. A completed map that waits
+  // for the drain is dropped by the change, so that maps made while it is pending cannot hold it back.
   assign mode_pending = mode_request != mode_active;
   assign mode_next = mode_change ? mode_request : mode_active;
-  assign mode_change = mode_pending && !frame_active && !map_complete && (target_strobe || !running);
+  assign mode_change = mode_pending && !frame_active && !swap_pending && (target_strobe || !running);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -212,6 +215,7 @@
   end
 
   // completed map, swap and wait
+  // A restart keeps a completed map, which is sent as any other.
   assign swap = swap_pending && !rmw_busy;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -230,14 +234,14 @@
         map_waiting <= 1'b0;
         filling <= !filling;
         map_count <= map_count + 1'b1;
-      end else if ((period_restart || !running) && !swap_pending) begin
+      end else if ((!running || mode_change) && !swap_pending) begin
         map_complete <= 1'b0;
         map_waiting <= 1'b0;
       end else if (rmw_begin && tag_last) begin
         map_complete <= 1'b1;
       end else if (commit) begin
         swap_pending <= 1'b1;
-        frame_bins <= period_bins;
+        frame_bins <= rmw_bins;
         frame_sweeps <= last_sweep;
       end else if (wait_increment) begin
         map_waiting <= 1'b1;
@@ -246,7 +250,9 @@
   end
 
   // read-modify-write of one pass
+  // Its bin count is held from the start, because a restart may change the code while it runs.
   assign rmw_begin = period_dump && period_use && tag_valid;
+  assign rmw_bins = {rmw_length, 7'h7F, 1'b0};
   assign read_setup = rmw_busy && rmw_cycle[0] && rmw_cycle >= CYCLE_BITS'(READ_FIRST) && rmw_cycle <= CYCLE_BITS'(READ_LAST);
   assign write_setup = rmw_busy && !rmw_cycle[0] && rmw_cycle >= CYCLE_BITS'(WRITE_FIRST) && rmw_cycle <= CYCLE_BITS'(WRITE_LAST);
 
@@ -254,6 +260,7 @@
     if (!rst_n) begin
       rmw_busy <= 1'b0;
       rmw_cycle <= '0;
+      rmw_length <= '1;
       rmw_first <= 1'b0;
       rmw_read_bin <= '0;
       rmw_write_bin <= '0;
@@ -262,6 +269,7 @@
     end else if (rmw_begin) begin
       rmw_busy <= 1'b1;
       rmw_cycle <= CYCLE_BITS'(1);
+      rmw_length <= period_bins[BIN_BITS-1:8];
       rmw_first <= tag_first;
       rmw_read_bin <= {1'b0, tag_base};
       rmw_write_bin <= {1'b0, tag_base};
@@ -303,12 +311,12 @@
         rmw_read_half <= fill_half;
       end
       if (read_setup) begin
-        fill_enable <= !rmw_first && rmw_read_bin < {1'b0, period_bins};
+        fill_enable <= !rmw_first && rmw_read_bin < {1'b0, rmw_bins};
         fill_address <= rmw_read_bin[MAP_ADDR_BITS-1:0];
         fill_half <= rmw_read_bin[MAP_ADDR_BITS];
       end
       if (write_setup) begin
-        fill_enable <= rmw_write_bin < {1'b0, period_bins};
+        fill_enable <= rmw_write_bin < {1'b0, rmw_bins};
         fill_write <= 1'b1;
         fill_address <= rmw_write_bin[MAP_ADDR_BITS-1:0];
         fill_half <= rmw_write_bin[MAP_ADDR_BITS];
@@ -390,6 +398,6 @@
 
   // each channel's window must be the one issued for its pass
   window_check : assert property (@(posedge clk) disable iff (!rst_n)
-    write_setup && rmw_lane == '0 && rmw_write_bin < {1'b0, period_bins} |-> measured_start[rmw_channel] == rmw_write_bin[BIN_BITS-1:0]);
+    write_setup && rmw_lane == '0 && rmw_write_bin < {1'b0, rmw_bins} |-> measured_start[rmw_channel] == rmw_write_bin[BIN_BITS-1:0]);
 
 endmodule
diff -ruN a/rtl/modulator.sv b/rtl/modulator.sv
--- a/rtl/modulator.sv	2026-12-24 00:43:40.801253661 +0000
+++ b/rtl/modulator.sv	2026-12-24 00:43:40.803190734 +0000
@@ -12,7 +12,7 @@
   output logic        result_phase,
   output logic        restart_pad,
   output logic [10:0] bin_count,
-  output logic [9:0]  active_taps,
+  output logic [9:0]  period_taps,
   output logic [9:0]  active_seed,
   output logic        period_start,
   output logic        period_restart,
@@ -82,6 +82,7 @@
 
   // configuration of the running code
   logic [1:0] active_length;
+  logic [9:0] active_taps;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -215,4 +216,14 @@
 
   assign running = running_delay[4];
 
+  // The channels still correlate the period before the restart for five cycles after it, so their taps change
+  // with the lanes, at the restart in lane time.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      period_taps <= 10'h240;
+    end else if (period_restart) begin
+      period_taps <= active_taps;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv	2026-12-24 00:43:40.801201561 +0000
+++ b/rtl/reg_file.sv	2026-12-24 00:43:40.803145220 +0000
@@ -91,6 +91,7 @@
   logic        write_ignored;
   logic        soft_reset_clear;
   logic        write_restart;
+  logic        restart_taken;
   logic        datapath_reset_seen;
   logic        soft_reset_end;
   logic        lock_next;
@@ -143,11 +144,15 @@
 
   assign soft_reset_end = datapath_reset_seen && !datapath_reset && run;
 
+  // A write's request passes two registers, as sync_in passes its synchronizer, so that the restart comes two to
+  // five edges after the write is taken and a sync_in rise seen at that edge makes the same request.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      restart_taken <= 1'b0;
       restart <= 1'b0;
     end else begin
-      restart <= write_restart || soft_reset_end;
+      restart_taken <= write_restart || soft_reset_end;
+      restart <= restart_taken;
     end
   end
 
diff -ruN a/tb/artvin_tb.sv b/tb/artvin_tb.sv
--- a/tb/artvin_tb.sv	2026-12-24 00:43:40.801550096 +0000
+++ b/tb/artvin_tb.sv	2026-12-24 00:43:40.803468113 +0000
@@ -16,6 +16,11 @@
   localparam int MODE_TAKE = 3;
   localparam int MODE_DECISION = 38;
 
+  // a restart that a write requests comes two to five edges after the edge that takes the write, and that edge
+  // may be one later within the synchronizer's window
+  localparam int RESTART_FIRST = MODE_TAKE + 2;
+  localparam int RESTART_LAST = MODE_TAKE + 1 + 5;
+
   // pins
   logic        adc_clk = 1'b0;
   logic [13:0] adc_data;
@@ -218,6 +223,9 @@
 
   // live frame parser
   longint live_header_edge = -1;
+  int live_header_bins = 0;
+  bit live_header_idle = 1'b0;
+  longint live_record_edge = -1;
   int live_frame_left = 0;
 
   function automatic void collect_records();
@@ -227,8 +235,11 @@
       if (live_frame_left > 0) live_frame_left--;
       else if (port_record[7:6] == 2'd1) begin
         live_frame_left = int'(port_record[47:36]);
+        live_header_bins = live_frame_left;
+        live_header_idle = port_record_edge - live_record_edge > 16;
         live_header_edge = port_record_edge;
       end
+      live_record_edge = port_record_edge;
     end
     if (port_truncated != truncated_seen) begin
       truncated_seen = port_truncated;
@@ -284,6 +295,7 @@
   longint restart_edge = -1;
   longint release_edge = -1;
   longint stop_edge = -1;
+  longint last_restart = -1;
   int     restarts_by_phase [2] = '{0, 0};
   bit     previous_tracking_counted = 1'b0;
   int     lock_checks = 0;
@@ -469,6 +481,7 @@
 
     running = 1'b1;
     epoch = u;
+    last_restart = u;
     chips = artvin_model::code_chips(int'(view[ADDR_CODE][1:0]));
     bin_count = 2 * chips;
     artvin_model::make_code(view[ADDR_TAPS][9:0], view[ADDR_SEED][9:0], chips, code_bits);
@@ -931,9 +944,10 @@
       end
       if (!data[0] && old[0]) begin
         push_event('{kind: EVENT_RELEASE_DATAPATH, first: write_edge, last: write_edge + WRITE_SETTLE, predicted: -1, value: 0});
-        if (data[1]) push_event('{kind: EVENT_RESTART, first: write_edge + 1, last: write_edge + WRITE_SETTLE + 3, predicted: -1, value: 0});
+        if (data[1])
+          push_event('{kind: EVENT_RESTART, first: write_edge + RESTART_FIRST, last: write_edge + RESTART_LAST, predicted: -1, value: 0});
       end else if (data[1] && (!old[1] || data[3])) begin
-        push_event('{kind: EVENT_RESTART, first: write_edge + 1, last: write_edge + WRITE_SETTLE + 3, predicted: -1, value: 0});
+        push_event('{kind: EVENT_RESTART, first: write_edge + RESTART_FIRST, last: write_edge + RESTART_LAST, predicted: -1, value: 0});
       end
       if (!data[1] && old[1]) push_event('{kind: EVENT_STOP, first: write_edge, last: write_edge + WRITE_SETTLE + 3, predicted: -1, value: 0});
       if (!data[0] && data[1] && port_quiet_last == NEVER) port_quiet_last = write_edge;
@@ -1148,6 +1162,8 @@
       "workload": watchdog_us = 2500.0;
       "mode_change": watchdog_us = 1600.0;
       "spi_sweep": watchdog_us = 2500.0;
+      "restart_code_map": watchdog_us = 4000.0;
+      "mode_after_waits": watchdog_us = 4000.0;
       default: watchdog_us = 800.0;
     endcase
     #(watchdog_us * 1000.0);
@@ -1167,6 +1183,12 @@
       "mode_sync_late": fork run_mode_sync_late(); join_none
       "mode_held_by_map": fork run_mode_held_by_map(); join_none
       "run_stop_disabled": fork run_run_stop_disabled(); join_none
+      "restart_enables": fork run_restart_enables(); join_none
+      "restart_code_loop": fork run_restart_code_loop(); join_none
+      "restart_code_map": fork run_restart_code_map(); join_none
+      "restart_write_edge": fork run_restart_write_edge(); join_none
+      "restart_two_sources": fork run_restart_two_sources(); join_none
+      "mode_after_waits": fork run_mode_after_waits(); join_none
       "short_code": fork run_short_code(); join_none
       "reset_chip": fork run_reset_chip(); join_none
       "reset_spi": fork run_reset_spi(); join_none
@@ -1381,6 +1403,305 @@
     finish_run(1'b0);
   endtask
 
+  // sync_in raised so that the restart lands on edge r, which must follow a rising mod_clk edge
+  task automatic sync_restart_at(longint r);
+    if (edge_count > r - 5) fail($sformatf("bench: restart at edge %0d asked for at edge %0d", r, edge_count));
+    wait_edge(r - 4);
+    pulse_sync(2.0);
+  endtask
+
+  // CODE and TAPS written for a new length, and a sync_in restart at edge r of the code still running
+  task automatic code_restart_at(int length_field, longint r);
+    bit [31:0] taps [4] = '{32'h060, 32'h0B8, 32'h110, 32'h240};
+    reg_write(ADDR_CODE, length_field);
+    reg_write(ADDR_TAPS, taps[length_field]);
+    sync_restart_at(r);
+    set_live_code();
+  endtask
+
+  // CHANNEL_ENABLE holds measured for the period from E0 to E1, next is taken at E0 + 300 and sync_in restarts at
+  // E1 + offset, while the loop updates the channels of that period
+  task automatic enables_at_restart(bit [7:0] measured, bit [7:0] next, int offset);
+    longint e;
+    if (shadow[ADDR_CHANNEL_ENABLE][7:0] != measured) timed_write(ADDR_CHANNEL_ENABLE, measured, bin_count / 2);
+    timed_write(ADDR_CHANNEL_ENABLE, next, 300 - MODE_TAKE);
+    e = epoch_from(u_spi.edge_at_last - live_bins + 1);
+    note($sformatf("CHANNEL_ENABLE %02h from the epoch at edge %0d, %02h taken at edge %0d, restart at edge %0d", measured, e,
+                   next, u_spi.edge_at_last + MODE_TAKE, e + live_bins + offset));
+    sync_restart_at(e + live_bins + offset);
+    wait_edge(e + live_bins + offset + LAG + 40);
+    if (last_restart != e + live_bins + offset) fail($sformatf("bench: restart at edge %0d, edge %0d intended", last_restart,
+                                                               e + live_bins + offset));
+  endtask
+
+  // Every channel locks at LOCK_THRESHOLD 1. A restart comes while the loop updates the last complete period,
+  // in which the enables differ from those of the period that the restart cuts. The update, its records and
+  // their locked bits follow the period measured, and the lock bits of the channels disabled in the cut period
+  // are cleared after it.
+  task automatic run_restart_enables();
+    bit pending;
+    bring_up();
+    set_code(2);
+    set_heterodyne(32'h0051_EB85, 1.0e-5);
+    u_adc.set_reflection(0, 30.4, 1500.0, 0.20);
+    u_adc.set_reflection(1, 36.1, 1000.0, 0.60);
+    u_adc.set_reflection(2, 190.7, 1100.0, 0.45);
+    u_adc.offset = 200.0;
+    u_adc.noise = 10;
+    reg_write(ADDR_CH_DELAY + 1, delay_value(30.0));
+    reg_write(ADDR_CH_DELAY + 2, delay_value(36.5));
+    reg_write(ADDR_CH_DELAY + 7, delay_value(190.2));
+    reg_write(ADDR_LOCK_THRESHOLD, 32'h1);
+    reg_write(ADDR_CHANNEL_ENABLE, 32'h86);
+    set_mode(1, pending);
+    start_optics();
+    reg_write(ADDR_CONTROL, CONTROL_RUN | CONTROL_MODE);
+    wait_tracking(3 * 4);
+    expect_lock_bits(8'h86, "locked before the restarts");
+
+    // every channel disabled from the cut period on
+    enables_at_restart(8'h86, 8'h00, 2);
+    expect_lock_bits(8'h00, "every channel disabled in the period cut by the restart");
+    timed_write(ADDR_CHANNEL_ENABLE, 32'h86, bin_count / 2);
+    wait_tracking(tracking_checked + 3 * 4);
+    expect_lock_bits(8'h86, "locked again");
+
+    // channel 7 disabled from the cut period on, with the restart late in the update
+    enables_at_restart(8'h86, 8'h06, 14);
+    expect_lock_bits(8'h06, "channel 7 disabled in the period cut by the restart");
+    timed_write(ADDR_CHANNEL_ENABLE, 32'h86, bin_count / 2);
+    wait_tracking(tracking_checked + 3 * 4);
+
+    // every channel enabled from the cut period on, none in the period measured
+    enables_at_restart(8'h00, 8'h86, 8);
+    wait_tracking(tracking_checked + 3 * 4);
+    expect_lock_bits(8'h86, "locked after the restart");
+    timed_write(ADDR_CONTROL, CONTROL_MODE, bin_count / 2);
+    finish_run(1'b1);
+  endtask
+
+  // CODE and TAPS written while tracking, each followed by a sync_in restart while the loop updates the last
+  // period of the old code. Without input and with LOOP.KD = 0 every estimate holds, and the records carry it.
+  task automatic run_restart_code_loop();
+    bit pending;
+    bring_up();
+    set_code(0);
+    reg_write(ADDR_LOOP, 32'h0_0401);
+    for (int c = 0; c < CHANNELS; c++) reg_write(ADDR_CH_DELAY + c, delay_value(c % 2 == 0 ? 1.0 : 2.0));
+    set_mode(1, pending);
+    reg_write(ADDR_CONTROL, CONTROL_RUN | CONTROL_MODE);
+    wait_tracking(CHANNELS * 3);
+    code_restart_at(1, next_live_epoch(edge_count + 600) + 4);
+    wait_tracking(tracking_checked + CHANNELS * 3);
+    code_restart_at(0, next_live_epoch(edge_count + 600) + 16);
+    wait_tracking(tracking_checked + CHANNELS * 3);
+    code_restart_at(2, next_live_epoch(edge_count + 600) + 2);
+    wait_tracking(tracking_checked + CHANNELS * 3);
+    timed_write(ADDR_CONTROL, CONTROL_MODE, bin_count / 2);
+    finish_run(1'b1);
+  endtask
+
+  // Maps of four sweeps outlast the sending of the frame before them at 127 and 255 chips. CODE and TAPS are
+  // written for the other length and sync_in restarts a few edges after the epoch that ends the last pass of a
+  // map, while its write-back runs. The completed map is sent whole with the bin count of its own code.
+  task automatic run_restart_code_map();
+    int lengths [4] = '{0, 1, 0, 1};
+    int offsets [4] = '{2, 16, 40, 60};
+    int map_bins;
+    longint last_pass_end;
+    longint header_edge;
+    bring_up();
+    set_code(1);
+    reg_write(ADDR_MAP, 32'h3);
+    optics_search(5.3);
+    set_heterodyne(32'h0147_AE14, -4.0e-6);
+    start_optics();
+    reg_write(ADDR_CONTROL, CONTROL_RUN);
+    foreach (offsets[k]) begin
+      // A header sent from an idle port left the map engine in the period after the map's last pass, so the
+      // next map's last pass ends four sweeps after the epoch before it.
+      live_header_edge = -1;
+      while (live_header_edge < 0 || !live_header_idle || live_header_bins != live_bins) begin
+        if (live_header_edge >= 0) live_header_edge = -1;
+        wait_cycles(16);
+      end
+      map_bins = live_bins;
+      last_pass_end = epoch_from(live_header_edge - map_bins + 1) + 4 * artvin_model::passes(map_bins, lanes) * map_bins;
+      note($sformatf("map of %0d bins ends at edge %0d, restart %0d edges later", map_bins, last_pass_end, offsets[k]));
+      code_restart_at(lengths[k], last_pass_end + offsets[k]);
+      live_header_edge = -1;
+      while (live_header_edge < 0) wait_cycles(16);
+      header_edge = live_header_edge;
+      if (live_header_bins != map_bins)
+        fail($sformatf("frame after the restart at edge %0d has %0d bins, the map completed before it %0d",
+                       last_pass_end + offsets[k], live_header_bins, map_bins));
+      while (header_edges.size() == 0 || header_edges[header_edges.size() - 1] < header_edge) wait_cycles(64);
+    end
+    finish_run(1'b0);
+  endtask
+
+  // CONTROL written with its 40th sclk edge 0.37 cycle after edge e + offset, e an epoch of the live code, and the
+  // restart that the write requests found least to most edges after the edge that takes it
+  task automatic write_restart_at(bit [31:0] value, int offset, int least, int most, string what);
+    longint e;
+    longint take;
+    realtime start;
+    e = next_live_epoch(edge_count + 260);
+    start = first_edge_time + (real'(e + offset) + 0.37) * period - 79.0 * u_spi.half_period;
+    wait_edge(edge_after(start) - 2);
+    #(start - $realtime);
+    reg_write(ADDR_CONTROL, value);
+    if (u_spi.edge_at_last != e + offset) fail($sformatf("bench: 40th sclk edge after edge %0d, %0d intended", u_spi.edge_at_last, e + offset));
+    take = u_spi.edge_at_last + MODE_TAKE;
+    wait_edge(take + WRITE_SETTLE + LAG + 8);
+    if (last_restart < take + least || last_restart > take + most)
+      fail($sformatf("%s: restart at edge %0d, %0d edges after the write taken at edge %0d (%0d to %0d expected)", what,
+                     last_restart, last_restart - take, take, least, most));
+    else note($sformatf("%s: restart %0d edges after the write taken at edge %0d", what, last_restart - take, take));
+  endtask
+
+  // Restarts requested by CONTROL writes taken on either mod_clk phase: RESTART, RUN set from 0 and the end of
+  // the soft reset with RUN set
+  task automatic run_restart_write_edge();
+    longint write_edge;
+    bring_up();
+    set_code(0);
+    set_heterodyne(32'h0051_EB85, 1.0e-5);
+    setup_tracking(30.4, 36.1, 190.7);
+    start_optics();
+    reg_write(ADDR_CONTROL, CONTROL_RUN | CONTROL_MODE);
+    wait_tracking(3 * 4);
+    for (int k = 0; k < 4; k++) begin
+      write_restart_at(CONTROL_RUN | CONTROL_MODE | CONTROL_RESTART, 100 + k, 2, 5, "RESTART");
+      wait_tracking(tracking_checked + 3 * 2);
+    end
+    for (int k = 0; k < 2; k++) begin
+      timed_write(ADDR_CONTROL, CONTROL_MODE, bin_count / 2);
+      wait_cycles(2 * bin_count);
+      write_restart_at(CONTROL_RUN | CONTROL_MODE, 100 + k, 2, 5, "RUN set from 0");
+      wait_tracking(tracking_checked + 3 * 2);
+    end
+    for (int k = 0; k < 2; k++) begin
+      timed_write(ADDR_CONTROL, CONTROL_RUN | CONTROL_MODE | CONTROL_SOFT_RESET, bin_count / 2 + 20);
+      write_edge = u_spi.edge_at_last;
+      cut_allowed_first = write_edge - 2;
+      cut_allowed_last = write_edge + WRITE_SETTLE + 2;
+      port_quiet_first = write_edge + WRITE_SETTLE + 1;
+      port_quiet_last = NEVER;
+
+      // released with the channels off and the ADC quiet, as in the soft reset run
+      reg_write(ADDR_CHANNEL_ENABLE, 32'h00);
+      u_adc.quiet = 1'b1;
+      wait_cycles(LAG);
+      write_restart_at(CONTROL_RUN | CONTROL_MODE, 100 + k, 2, 5, "end of the soft reset");
+      start_optics();
+      timed_write(ADDR_CH_DELAY + 0, delay_value(30.4 - 1.3), bin_count / 2);
+      timed_write(ADDR_CH_DELAY + 1, delay_value(36.1 + 0.6), bin_count / 2);
+      timed_write(ADDR_CH_DELAY + 2, delay_value(190.7 - 0.5), bin_count / 2);
+      timed_write(ADDR_CHANNEL_ENABLE, 32'h07, bin_count / 2);
+      wait_tracking(tracking_checked + 3 * 4);
+    end
+    timed_write(ADDR_CONTROL, CONTROL_MODE, bin_count / 2);
+    finish_run(1'b1);
+  endtask
+
+  // sync_in first seen high at edge s and a RESTART write taken at s give one restart, at s + 2 or s + 3. Edge s
+  // is placed where a chip 0 at s + 1 would differ from the chip that the code sends there.
+  task automatic run_restart_two_sources();
+    bit code [];
+    bit [31:0] unused;
+    longint e;
+    longint s;
+    longint predicted;
+    longint write_edge;
+    realtime start;
+    realtime rise;
+    int j;
+    bring_up();
+    set_code(0);
+    optics_search(3.7);
+    set_heterodyne(32'h0147_AE14, -4.0e-6);
+    start_optics();
+    reg_write(ADDR_CONTROL, CONTROL_RUN);
+    wait_cycles(3 * bin_count);
+    artvin_model::make_code(shadow[ADDR_TAPS][9:0], shadow[ADDR_SEED][9:0], live_bins / 2, code);
+    for (int k = 0; k < 6; k++) begin
+      j = 40 + 9 * k;
+      while (code[j]) j++;
+      e = next_live_epoch(edge_count + 300);
+      s = e + 2 * j - 1 - k % 2;
+      start = first_edge_time + (real'(s - MODE_TAKE) + 0.37) * period - 79.0 * u_spi.half_period;
+      rise = first_edge_time + (real'(s - 1) + 0.4) * period;
+      wait_edge(edge_after(start) - 2);
+      hold_edge = edge_count;
+      fork
+        begin
+          #(start - $realtime);
+          u_spi.frame({1'b0, ADDR_CONTROL}, CONTROL_RUN | CONTROL_RESTART, 40, 40, 1'b0, unused);
+        end
+        begin
+          #(rise - $realtime);
+          sync_in = 1'b1;
+          #(40.0);
+          sync_in = 1'b0;
+        end
+      join
+      write_edge = u_spi.edge_at_last;
+      if (write_edge != s - MODE_TAKE) fail($sformatf("bench: 40th sclk edge after edge %0d, %0d intended", write_edge, s - MODE_TAKE));
+      writes.push_back('{at_edge: write_edge + WRITE_SETTLE, address: ADDR_CONTROL, data: CONTROL_RUN | CONTROL_RESTART, first: write_edge});
+      predicted = chip_history[slot(s + 2)] ? s + 2 : s + 3;
+      push_event('{kind: EVENT_RESTART, first: s - 2, last: s + 6, predicted: predicted, value: 0});
+      hold_edge = NEVER;
+      note($sformatf("sync_in first seen at edge %0d and RESTART taken there, one restart expected at edge %0d", s, predicted));
+      wait_cycles(LAG + 2 * bin_count);
+      if (last_restart != predicted) fail($sformatf("restart at edge %0d, sync_in alone gives edge %0d", last_restart, predicted));
+    end
+    finish_run(1'b0);
+  endtask
+
+  // Short codes whose maps wait for the drain of the frame before. A change to tracking written while a frame
+  // is queued is made at the first decision edge after that frame, and the map that waits is not sent.
+  task automatic run_mode_after_waits();
+    int lengths [3] = '{0, 0, 1};
+    int sweeps [3] = '{0, 1, 0};
+    bit pending;
+    bit [31:0] value;
+    bring_up();
+    set_heterodyne(32'h0147_AE14, -4.0e-6);
+    start_optics();
+    foreach (lengths[k]) begin
+      set_code(lengths[k]);
+      reg_write(ADDR_MAP, sweeps[k]);
+      optics_search(3.7);
+      reg_write(ADDR_CONTROL, CONTROL_RUN);
+      wait_frames(frames_checked + 4);
+      reg_read(ADDR_WAIT_COUNT, value);
+      if (value == 0) fail($sformatf("bench: no map waited at %0d bins and %0d sweeps", live_bins, sweeps[k] + 1));
+
+      // written early in a frame that a waiting map started, with the next map to wait behind it
+      reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_FRAME_DONE);
+      reg_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_FRAME_DONE);
+      while (irq !== 1'b1) wait_cycles(4);
+      value = '0;
+      while (!value[STATUS_FRAME_QUEUED]) reg_read(ADDR_STATUS, value);
+      mode_after_frame(1);
+      reg_read(ADDR_STATUS, value);
+      if (value[STATUS_MODE_PENDING]) finish_run(1'b0);
+      wait_tracking(tracking_checked + CHANNELS * 3);
+      reg_read(ADDR_STATUS, value);
+      if (value[STATUS_FRAME_QUEUED] || value[STATUS_MAP_WAITING]) fail($sformatf("STATUS %08h in tracking after the change", value));
+      set_mode(0, pending);
+      wait_frames(frames_checked + 1);
+
+      // stopped until every frame is out, since the headers are checked against MAP as it stands
+      timed_write(ADDR_CONTROL, 32'h0, bin_count / 2);
+      value = 32'h1 << STATUS_FRAME_QUEUED;
+      while (value[STATUS_FRAME_QUEUED]) reg_read(ADDR_STATUS, value);
+      wait_cycles(512 * 16 + LAG);
+    end
+    finish_run(1'b0);
+  endtask
+
   // two reflections a few chips apart and one far away
   task automatic optics_search(real near);
     u_adc.set_reflection(0, near, 1400.0, 0.10);
