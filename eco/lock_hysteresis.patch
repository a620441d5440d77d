diff --git a/model/artvin_model_pkg.sv b/model/artvin_model_pkg.sv
index e9802d3..b4930b1 100644
--- a/model/artvin_model_pkg.sv
+++ b/model/artvin_model_pkg.sv
@@ -203,10 +203,15 @@ package artvin_model_pkg;
       return remainder;
     endfunction
 
+    static function longint release_threshold(longint lock_threshold, longint lock_hysteresis);
+      return lock_hysteresis < lock_threshold ? lock_threshold - lock_hysteresis : 0;
+    endfunction
+
     // the arguments after state say input, because an argument without a direction would inherit ref from it.
     static function void loop_update(ref channel_state_t state,
                                      input longint early_i, longint early_q, longint prompt_i, longint prompt_q, longint late_i, longint late_q,
-                                     input int prompt_bin, int bin_count, int kp, int ki, int kd, longint lock_threshold);
+                                     input int prompt_bin, int bin_count, int kp, int ki, int kd, longint lock_threshold,
+                                     input longint lock_hysteresis);
       longint early;
       longint prompt;
       longint late;
@@ -246,8 +251,9 @@ package artvin_model_pkg;
       delay = wrap(delay + (delay_error >>> kd[3:0]), span);
       state.delay = delay[23:0];
 
-      // lock
-      state.locked = prompt >= lock_threshold;
+      // lock, with the lower threshold for a channel that is locked
+      if (state.locked) state.locked = prompt >= release_threshold(lock_threshold, lock_hysteresis);
+      else state.locked = prompt >= lock_threshold;
     endfunction
 
     static function int window_start(bit [23:0] delay, int bin_count, int lanes);
diff --git a/rtl/artvin_core.sv b/rtl/artvin_core.sv
index a77fe89..c6766c6 100644
--- a/rtl/artvin_core.sv
+++ b/rtl/artvin_core.sv
@@ -85,6 +85,7 @@ module artvin_core
   logic [3:0]          ki;
   logic [3:0]          kd;
   logic [26:0]         lock_threshold;
+  logic [26:0]         lock_hysteresis;
   logic [CHANNELS-1:0] channel_enable;
   logic [5:0]          sweeps;
   logic                delay_write;
@@ -350,6 +351,7 @@ module artvin_core
     .ki                  (ki),
     .kd                  (kd),
     .lock_threshold      (lock_threshold),
+    .lock_hysteresis     (lock_hysteresis),
     .delay_write         (delay_write),
     .delay_write_channel (delay_write_channel),
     .delay_write_value   (delay_write_value),
@@ -585,6 +587,7 @@ module artvin_core
     .ki                  (ki),
     .kd                  (kd),
     .lock_threshold      (lock_threshold),
+    .lock_hysteresis     (lock_hysteresis),
     .channel_enable      (channel_enable),
     .sweeps              (sweeps),
     .delay_write         (delay_write),
diff --git a/rtl/loop_engine.sv b/rtl/loop_engine.sv
index 318bccf..7f78a53 100644
--- a/rtl/loop_engine.sv
+++ b/rtl/loop_engine.sv
@@ -20,6 +20,7 @@ module loop_engine
   input  logic        [3:0]             ki,
   input  logic        [3:0]             kd,
   input  logic        [26:0]            lock_threshold,
+  input  logic        [26:0]            lock_hysteresis,
   input  logic                          delay_write,
   input  logic        [2:0]             delay_write_channel,
   input  logic        [DELAY_BITS-1:0]  delay_write_value,
@@ -133,7 +134,16 @@ module loop_engine
   assign prompt_magnitude = prompt_i_folded + prompt_q_folded + prompt_i[ACC_BITS-1] + prompt_q[ACC_BITS-1];
   assign late_magnitude = late_i_folded + late_q_folded + late_i[ACC_BITS-1] + late_q[ACC_BITS-1];
 
-  // lock
+  // lock, with hysteresis: an unlocked channel locks at |Pr| >= LOCK_THRESHOLD, and a locked one stays locked
+  // while |Pr| >= LOCK_THRESHOLD - LOCK_HYSTERESIS, taken as 0 when the hysteresis is the larger
+  logic [26:0] lock_release;
+  logic        measured_locked;
+  logic        lock_decision;
+
+  assign lock_release = lock_hysteresis > lock_threshold ? 27'd0 : lock_threshold - lock_hysteresis;
+  assign measured_locked = locked[measure_channel];
+  assign lock_decision = prompt_magnitude >= (measured_locked ? lock_release : lock_threshold);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       locked <= '0;
@@ -142,7 +152,7 @@ module loop_engine
         if (!channel_enable[c]) begin
           locked[c] <= 1'b0;
         end else if (measure_active && measure_channel == 3'(c)) begin
-          locked[c] <= prompt_magnitude >= lock_threshold;
+          locked[c] <= lock_decision;
         end
       end
     end
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 638d361..5e4aa6f 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -25,6 +25,7 @@ module reg_file
   output logic [3:0]  ki,
   output logic [3:0]  kd,
   output logic [26:0] lock_threshold,
+  output logic [26:0] lock_hysteresis,
   output logic [7:0]  channel_enable,
   output logic [5:0]  sweeps,
 
@@ -74,6 +75,7 @@ module reg_file
   localparam logic [6:0] DROP_COUNT_ADDRESS = 7'h0F;
   localparam logic [6:0] WAIT_COUNT_ADDRESS = 7'h10;
   localparam logic [6:0] MAP_COUNT_ADDRESS = 7'h11;
+  localparam logic [6:0] LOCK_HYSTERESIS_ADDRESS = 7'h12;
   localparam logic [3:0] CH_DELAY_BLOCK = 4'h3;
   localparam logic [3:0] CH_PHASE_BLOCK = 4'h4;
   localparam logic [3:0] CH_FREQ_BLOCK = 4'h5;
@@ -211,6 +213,14 @@ module reg_file
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lock_hysteresis <= '0;
+    end else if (bus_write && bus_address == LOCK_HYSTERESIS_ADDRESS) begin
+      lock_hysteresis <= bus_write_data[26:0];
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       channel_enable <= 8'hFF;
@@ -324,6 +334,7 @@ module reg_file
           DROP_COUNT_ADDRESS: read_value = {16'd0, drop_count};
           WAIT_COUNT_ADDRESS: read_value = {16'd0, wait_count};
           MAP_COUNT_ADDRESS: read_value = {16'd0, map_count};
+          LOCK_HYSTERESIS_ADDRESS: read_value = {5'd0, lock_hysteresis};
           default: read_value = '0;
         endcase
       end
diff --git a/tb/artvin_tb.sv b/tb/artvin_tb.sv
index e2f6f30..6beb84e 100644
--- a/tb/artvin_tb.sv
+++ b/tb/artvin_tb.sv
@@ -126,6 +126,7 @@ module artvin_tb;
   int adc_history [HISTORY];
   bit ovr_history [HISTORY];
   bit lock_history [HISTORY];
+  bit irq_history [HISTORY];
 
   bit outputs_checked = 1'b0;
   longint port_quiet_first = NEVER;
@@ -170,6 +171,7 @@ module artvin_tb;
   always @(negedge adc_clk) begin
     code_history[slot(edge_count)] = (mod_code === 1'b1);
     lock_history[slot(edge_count)] = (lock === 1'b1);
+    irq_history[slot(edge_count)] = (irq === 1'b1);
     if (outputs_checked) begin
       if ($isunknown({mod_code, mod_clk, res_clk, res_valid, irq, lock})) fail("unknown value on an output pin");
       if (res_valid === 1'b1 && $isunknown(res_data)) fail("unknown value on res_data while res_valid is high");
@@ -289,6 +291,15 @@ module artvin_tb;
   bit [23:0] window_this [CHANNELS];
   bit [23:0] window_next [CHANNELS];
 
+  // lock decisions of the model, for the hysteresis runs
+  longint prompt_level [CHANNELS];
+  longint previous_level [CHANNELS];
+  longint level_sum [CHANNELS];
+  int     level_count [CHANNELS];
+  int     lock_cases [CHANNELS][LOCK_CASES];
+  longint lock_flip_period [CHANNELS];
+  longint write_period [128];
+
   expected_item_t expected_tracking [$];
   search_period store [$];
 
@@ -435,8 +446,10 @@ module artvin_tb;
     if (running && w.address == ADDR_CHANNEL_ENABLE)
       note($sformatf("CHANNEL_ENABLE %02h lands at edges %0d to %0d, inside period %0d (edges %0d to %0d)",
                      w.data[7:0], w.first, w.at_edge, period_index, epoch, epoch + bin_count - 1));
-    if (running && (w.address == ADDR_LOOP || w.address == ADDR_LOCK_THRESHOLD) && (w.first <= epoch + 32 || w.at_edge >= epoch + bin_count))
+    if (running && (w.address == ADDR_LOOP || w.address == ADDR_LOCK_THRESHOLD || w.address == ADDR_LOCK_HYSTERESIS)
+        && (w.first <= epoch + 32 || w.at_edge >= epoch + bin_count))
       fail($sformatf("bench: loop setting written at edges %0d to %0d meets an update", w.first, w.at_edge));
+    write_period[w.address] = running ? period_index : -1;
     view[w.address] = w.data;
   endfunction
 
@@ -501,6 +514,8 @@ module artvin_tb;
     int ki;
     int kd;
     longint threshold;
+    longint hysteresis;
+    bit was_locked;
     int window;
     int prompt;
     longint early_i;
@@ -515,6 +530,7 @@ module artvin_tb;
     ki = int'(view[ADDR_LOOP][11:8]);
     kd = int'(view[ADDR_LOOP][19:16]);
     threshold = longint'(view[ADDR_LOCK_THRESHOLD][26:0]);
+    hysteresis = longint'(view[ADDR_LOCK_HYSTERESIS][26:0]);
     lock_expected = (period_enable != 0);
     for (int c = 0; c < CHANNELS; c++) begin
       if (!period_enable[c]) continue;
@@ -523,8 +539,10 @@ module artvin_tb;
       artvin_model::bin_sums(period_i, period_q, code_bits, (prompt + bin_count - 1) % bin_count, early_i, early_q);
       artvin_model::bin_sums(period_i, period_q, code_bits, prompt, prompt_i, prompt_q);
       artvin_model::bin_sums(period_i, period_q, code_bits, (prompt + 1) % bin_count, late_i, late_q);
+      was_locked = channel[c].locked;
       artvin_model::loop_update(channel[c], early_i, early_q, prompt_i, prompt_q, late_i, late_q,
-                                prompt, bin_count, kp, ki, kd, threshold);
+                                prompt, bin_count, kp, ki, kd, threshold, hysteresis);
+      count_lock_case(c, was_locked, artvin_model::magnitude(prompt_i, prompt_q), threshold, hysteresis);
       expected_tracking.push_back('{marker: 1'b0, data: artvin_model::tracking_record(channel[c], c, period_overrange), period: period_index});
       if (!channel[c].locked) lock_expected = 1'b0;
     end
@@ -541,6 +559,20 @@ module artvin_tb;
     previous_tracking_counted = 1'b1;
   endfunction
 
+  function automatic void count_lock_case(int c, bit was_locked, longint level, longint threshold, longint hysteresis);
+    bit in_band;
+    lock_case_t kind;
+    in_band = level < threshold && level >= artvin_model::release_threshold(threshold, hysteresis);
+    if (was_locked) kind = !channel[c].locked ? LOCK_RELEASED : in_band ? LOCK_HELD_IN_BAND : LOCK_KEPT;
+    else kind = channel[c].locked ? LOCK_ACQUIRED : in_band ? UNLOCKED_IN_BAND : UNLOCKED_KEPT;
+    if (was_locked != channel[c].locked) lock_flip_period[c] = period_index;
+    previous_level[c] = prompt_level[c];
+    prompt_level[c] = level;
+    level_sum[c] += level;
+    level_count[c]++;
+    lock_cases[c][kind]++;
+  endfunction
+
   function automatic void check_lock_pin();
     lock_check_open = 1'b0;
     foreach (writes[k])
@@ -576,6 +608,9 @@ module artvin_tb;
     end else begin
       previous_tracking_counted = 1'b0;
     end
+    if (!datapath_reset)
+      for (int c = 0; c < CHANNELS; c++)
+        if (!period_enable[c]) channel[c].locked = 1'b0;
     for (int c = 0; c < CHANNELS; c++) begin
       window_this[c] = window_next[c];
       window_next[c] = channel[c].delay;
@@ -1125,6 +1160,8 @@ module artvin_tb;
       "mode_change": fork run_mode_change(); join_none
       "sync": fork run_sync(); join_none
       "spi_sweep": fork run_spi_sweep(); join_none
+      "hysteresis": fork run_hysteresis(); join_none
+      "hysteresis_events": fork run_hysteresis_events(); join_none
       default: begin
         fail($sformatf("unknown run %s", test_name));
         finish_run(1'b0);
@@ -1398,7 +1435,7 @@ module artvin_tb;
     reg_read(ADDR_MAP_COUNT, map_count);
     if (wait_count == 0 || map_count == 0) fail($sformatf("WAIT_COUNT %0d and MAP_COUNT %0d, both above 0 expected", wait_count, map_count));
     expect_read(ADDR_OVR_COUNT, 32'd31, "OVR_COUNT after 31 overrange samples");
-    for (int a = 'h12; a < 'h80; a++) begin
+    for (int a = 'h13; a < 'h80; a++) begin
       if (a >= 'h18 && a < 'h30) continue;
       expect_read(7'(a), 32'h0, "unused address");
     end
@@ -1499,6 +1536,7 @@ module artvin_tb;
     bring_up();
     set_code(0);
     reg_write(ADDR_MAP, 32'h2);
+    reg_write(ADDR_LOCK_HYSTERESIS, 32'h5A5_A5A5);
     optics_search(7.7);
     set_heterodyne(32'h0147_AE14, 0.0);
     start_optics();
@@ -1522,6 +1560,7 @@ module artvin_tb;
     expect_read(ADDR_MAP, 32'h0, "MAP after a frame cut by rst_n");
     expect_read(ADDR_CONTROL, 32'h0, "CONTROL after rst_n");
     expect_read(ADDR_CODE, 32'h3, "CODE after rst_n");
+    expect_read(ADDR_LOCK_HYSTERESIS, 32'h0, "LOCK_HYSTERESIS after rst_n");
     expect_read(ADDR_MAP_COUNT, 32'h0, "MAP_COUNT after rst_n");
 
     // rst_n with spi_cs_n high
@@ -1658,6 +1697,425 @@ module artvin_tb;
     finish_run(1'b1);
   endtask
 
+  // lock hysteresis
+
+  // |Pr| targets as fractions of the run's LOCK_THRESHOLD, whose LOCK_HYSTERESIS is half of it
+  localparam real LEVEL_HIGH = 1.3;
+  localparam real LEVEL_BAND = 0.75;
+  localparam real LEVEL_LOW = 0.3;
+  localparam real LEVEL_FAINT = 0.1;
+
+  // The image of the quarter-turn heterodyne pulls the estimates towards the bin edge, where they cycle
+  // between two prompt bins, so they settle less closely than in the track run.
+  localparam real SETTLED_TOLERANCE = 0.3;
+
+  real    base_amplitude [2];
+  longint base_level [2];
+  longint lock_level = 0;
+  longint band_width = 0;
+  int     case_mark [CHANNELS][LOCK_CASES];
+  longint change_clear_edge = 0;
+
+  // counted from where the pins are, once the consumer has caught up with a hold
+  task automatic wait_periods(int n);
+    longint target;
+    while (consumed < edge_count - LAG) wait_cycles(1);
+    target = period_index + n;
+    while (period_index < target) wait_cycles(16);
+  endtask
+
+  function automatic void mark_cases();
+    case_mark = lock_cases;
+  endfunction
+
+  function automatic void expect_cases(int c, lock_case_t kind, int least, string what);
+    int seen;
+    seen = lock_cases[c][kind] - case_mark[c][kind];
+    if (seen < least)
+      fail($sformatf("bench: %s: %0d updates of channel %0d were %s, at least %0d expected", what, seen, c, kind.name(), least));
+  endfunction
+
+  function automatic void expect_no_case(int c, lock_case_t kind, string what);
+    int seen;
+    seen = lock_cases[c][kind] - case_mark[c][kind];
+    if (seen > 0) fail($sformatf("%s: %0d updates of channel %0d were %s", what, seen, c, kind.name()));
+  endfunction
+
+  // the update of the period in which a write landed is the first to use it
+  function automatic void expect_flip(int c, bit [6:0] address, string what);
+    if (lock_flip_period[c] != write_period[address])
+      fail($sformatf("bench: %s: channel %0d changed its lock bit at the update of period %0d, the write to %02h landed in period %0d",
+                     what, c, lock_flip_period[c], address, write_period[address]));
+  endfunction
+
+  // amplitudes that put |Pr| of channels 0 and 1 at the given levels from the next epoch on
+  task automatic set_levels(real first, real second);
+    real level [2];
+    level = '{first, second};
+    wait_edge(next_live_epoch(edge_count + 4));
+    for (int c = 0; c < 2; c++)
+      u_adc.amplitude[c] = base_amplitude[c] * level[c] * real'(lock_level) / real'(base_level[c]);
+  endtask
+
+  // STATUS lock bits and the lock pin in mid-period, against the model and against the run's intent
+  task automatic expect_lock_bits(bit [7:0] expected, string what);
+    bit [31:0] value;
+    longint sample;
+    bit [7:0] model_bits;
+    bit pin;
+    timed_read(ADDR_STATUS, bin_count / 2, value, sample);
+    wait_edge(sample + LAG + 4);
+    for (int c = 0; c < CHANNELS; c++) model_bits[c] = channel[c].locked;
+    pin = mode_now == 1 && period_enable != 0 && (model_bits & period_enable) == period_enable;
+    if (model_bits != expected) fail($sformatf("bench: %s: the model's lock bits are %02h, the run expects %02h", what, model_bits, expected));
+    if (value[15:8] != model_bits) fail($sformatf("%s: STATUS lock bits %02h, expected %02h", what, value[15:8], model_bits));
+    if (lock_history[slot(sample)] != pin) fail($sformatf("%s: lock pin %0d at edge %0d, expected %0d", what, lock_history[slot(sample)], sample, pin));
+  endtask
+
+  // A CONTROL.MODE write that the core takes a few cycles after the 32nd edge of a period can still take
+  // effect in that period, which the window of set_mode does not allow for, so these runs write it in mid-period.
+  task automatic timed_mode(int mode);
+    longint target;
+    bit pending;
+    target = next_live_epoch(edge_count + 210 - bin_count / 2) + bin_count / 2;
+    wait_edge(target - 199);
+    #(period * 0.37);
+    set_mode(mode, pending);
+  endtask
+
+  task automatic clear_lock_change();
+    timed_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_LOCK_CHANGE, bin_count / 2);
+    change_clear_edge = u_spi.edge_at_last + WRITE_SETTLE + 2;
+  endtask
+
+  // IRQ_STATUS.LOCK_CHANGE and irq, with only that interrupt enabled, follow the lock pin since the last clear
+  task automatic expect_lock_change(bit expected, string what);
+    bit [31:0] value;
+    longint sample;
+    bit moved;
+    timed_read(ADDR_IRQ_STATUS, bin_count / 2, value, sample);
+    moved = 1'b0;
+    for (longint t = change_clear_edge + 1; t <= sample; t++)
+      if (lock_history[slot(t)] != lock_history[slot(t - 1)]) moved = 1'b1;
+    if (moved != expected)
+      fail($sformatf("%s: the lock pin %s between edges %0d and %0d", what, moved ? "changed" : "held", change_clear_edge, sample));
+    if (value[IRQ_LOCK_CHANGE] != moved)
+      fail($sformatf("%s: IRQ_STATUS.LOCK_CHANGE is %0d, the lock pin %s", what, value[IRQ_LOCK_CHANGE], moved ? "changed" : "held"));
+    if (irq_history[slot(sample)] != moved) fail($sformatf("%s: irq is %0d at edge %0d with LOCK_CHANGE %0d", what, irq_history[slot(sample)], sample, moved));
+    if (value[IRQ_LOCK_CHANGE]) clear_lock_change();
+  endtask
+
+  // Two reflections a few chips apart on channels 0 and 1 and a far one that no channel tracks. The
+  // heterodyne of a quarter turn a sample makes a restart turn the carrier by whole quarters, which keeps
+  // |Pr| = |I| + |Q|, so the levels measured here hold after a soft reset.
+  task automatic setup_hysteresis(bit steady);
+    bit pending;
+    bring_up();
+    set_code(0);
+    set_heterodyne(32'h4000_0000, 0.0);
+    u_adc.set_reflection(0, 100.3, 1500.0, 0.20);
+    u_adc.set_reflection(1, 107.6, 1000.0, 0.60);
+    u_adc.set_reflection(2, 201.8, 1100.0, 0.45);
+    u_adc.offset = 200.0;
+    u_adc.noise = 10;
+
+    // without noise, offset and DC removal every period gives the same samples
+    if (steady) begin
+      u_adc.offset = 0.0;
+      u_adc.noise = 0;
+      reg_write(ADDR_DC, 32'h0A);
+    end
+    reg_write(ADDR_CH_DELAY + 0, delay_value(100.3 - 1.3));
+    reg_write(ADDR_CH_DELAY + 1, delay_value(107.6 + 0.6));
+    reg_write(ADDR_CHANNEL_ENABLE, 32'h03);
+    reg_write(ADDR_LOCK_THRESHOLD, 32'h8000);
+    reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_LOCK_CHANGE);
+    set_mode(1, pending);
+    start_optics();
+    reg_write(ADDR_CONTROL, CONTROL_RUN | CONTROL_MODE);
+    wait_tracking(2 * 14);
+    expect_settled(0, 100.3, SETTLED_TOLERANCE);
+    expect_settled(1, 107.6, SETTLED_TOLERANCE);
+
+    // thresholds from the settled levels
+    for (int c = 0; c < 2; c++) begin
+      level_sum[c] = 0;
+      level_count[c] = 0;
+    end
+    wait_periods(4);
+    for (int c = 0; c < 2; c++) begin
+      base_level[c] = level_sum[c] / level_count[c];
+      base_amplitude[c] = u_adc.amplitude[c];
+    end
+    lock_level = base_level[1];
+    band_width = lock_level / 2;
+    note($sformatf("|Pr| %0d and %0d, LOCK_THRESHOLD %0d, LOCK_HYSTERESIS %0d", base_level[0], base_level[1], lock_level, band_width));
+    timed_write(ADDR_LOCK_THRESHOLD, 32'(lock_level), bin_count / 2);
+    timed_write(ADDR_LOCK_HYSTERESIS, 32'(band_width), bin_count / 2);
+    set_levels(LEVEL_HIGH, LEVEL_HIGH);
+    wait_periods(3);
+    expect_lock_bits(8'h03, "both channels above LOCK_THRESHOLD");
+    clear_lock_change();
+  endtask
+
+  task automatic run_hysteresis();
+    bit [31:0] status;
+    longint write_edge;
+    int exact;
+    longint level;
+    setup_hysteresis(1'b1);
+
+    // between the thresholds
+    mark_cases();
+    set_levels(LEVEL_BAND, LEVEL_BAND);
+    wait_periods(6);
+    for (int c = 0; c < 2; c++) begin
+      expect_cases(c, LOCK_HELD_IN_BAND, 4, "locked in the band");
+      expect_no_case(c, LOCK_RELEASED, "locked in the band");
+    end
+    expect_lock_bits(8'h03, "locked in the band");
+    expect_lock_change(1'b0, "locked in the band");
+
+    // below the lower threshold
+    mark_cases();
+    set_levels(LEVEL_LOW, LEVEL_BAND);
+    wait_periods(3);
+    expect_cases(0, LOCK_RELEASED, 1, "below the lower threshold");
+    expect_lock_bits(8'h02, "channel 0 below the lower threshold");
+    expect_lock_change(1'b1, "channel 0 released");
+
+    // back in the band, unlocked
+    mark_cases();
+    set_levels(LEVEL_BAND, LEVEL_BAND);
+    wait_periods(5);
+    expect_cases(0, UNLOCKED_IN_BAND, 3, "unlocked in the band");
+    expect_no_case(0, LOCK_ACQUIRED, "unlocked in the band");
+    expect_lock_bits(8'h02, "channel 0 unlocked in the band");
+    expect_lock_change(1'b0, "channel 0 unlocked in the band");
+
+    // above LOCK_THRESHOLD
+    mark_cases();
+    set_levels(LEVEL_HIGH, LEVEL_BAND);
+    wait_periods(3);
+    expect_cases(0, LOCK_ACQUIRED, 1, "above LOCK_THRESHOLD");
+    expect_lock_bits(8'h03, "channel 0 locked again");
+    expect_lock_change(1'b1, "channel 0 locked again");
+    set_levels(LEVEL_BAND, LEVEL_BAND);
+    wait_periods(2);
+
+    // LOCK_HYSTERESIS of 0 written in mid-period
+    timed_write(ADDR_LOCK_HYSTERESIS, 32'h0, bin_count / 2);
+    wait_periods(3);
+    expect_flip(0, ADDR_LOCK_HYSTERESIS, "LOCK_HYSTERESIS cleared");
+    expect_flip(1, ADDR_LOCK_HYSTERESIS, "LOCK_HYSTERESIS cleared");
+    expect_lock_bits(8'h00, "LOCK_HYSTERESIS cleared");
+    expect_lock_change(1'b1, "LOCK_HYSTERESIS cleared");
+
+    // restored, the unlocked channels stay unlocked
+    mark_cases();
+    timed_write(ADDR_LOCK_HYSTERESIS, 32'(band_width), bin_count / 2);
+    wait_periods(3);
+    for (int c = 0; c < 2; c++) begin
+      expect_cases(c, UNLOCKED_IN_BAND, 2, "LOCK_HYSTERESIS restored");
+      expect_no_case(c, LOCK_ACQUIRED, "LOCK_HYSTERESIS restored");
+    end
+    expect_lock_bits(8'h00, "LOCK_HYSTERESIS restored");
+
+    // LOCK_THRESHOLD below the band
+    timed_write(ADDR_LOCK_THRESHOLD, 32'(lock_level * 6 / 10), bin_count / 2);
+    wait_periods(3);
+    expect_flip(0, ADDR_LOCK_THRESHOLD, "LOCK_THRESHOLD lowered");
+    expect_flip(1, ADDR_LOCK_THRESHOLD, "LOCK_THRESHOLD lowered");
+    expect_lock_bits(8'h03, "LOCK_THRESHOLD lowered");
+    expect_lock_change(1'b1, "LOCK_THRESHOLD lowered");
+
+    // raised again, the bits select the lower threshold
+    mark_cases();
+    timed_write(ADDR_LOCK_THRESHOLD, 32'(lock_level), bin_count / 2);
+    wait_periods(3);
+    for (int c = 0; c < 2; c++) begin
+      expect_cases(c, LOCK_HELD_IN_BAND, 2, "LOCK_THRESHOLD raised");
+      expect_no_case(c, LOCK_RELEASED, "LOCK_THRESHOLD raised");
+    end
+    expect_lock_bits(8'h03, "LOCK_THRESHOLD raised");
+    expect_lock_change(1'b0, "LOCK_THRESHOLD raised");
+
+    // raised until the lower threshold passes the band
+    timed_write(ADDR_LOCK_THRESHOLD, 32'(lock_level * 16 / 10), bin_count / 2);
+    wait_periods(3);
+    expect_flip(0, ADDR_LOCK_THRESHOLD, "LOCK_THRESHOLD above the band");
+    expect_flip(1, ADDR_LOCK_THRESHOLD, "LOCK_THRESHOLD above the band");
+    expect_lock_bits(8'h00, "LOCK_THRESHOLD above the band");
+    expect_lock_change(1'b1, "LOCK_THRESHOLD above the band");
+    timed_write(ADDR_LOCK_THRESHOLD, 32'(lock_level), bin_count / 2);
+    set_levels(LEVEL_HIGH, LEVEL_HIGH);
+    wait_periods(3);
+    expect_lock_bits(8'h03, "both channels above LOCK_THRESHOLD");
+    set_levels(LEVEL_BAND, LEVEL_BAND);
+    wait_periods(2);
+    clear_lock_change();
+
+    // CH_DELAY written while locked
+    mark_cases();
+    timed_write(ADDR_CH_DELAY + 0, {8'h0, channel[0].delay}, bin_count / 2);
+    write_edge = u_spi.edge_at_last;
+    reg_read(ADDR_STATUS, status);
+    if (u_spi.edge_at_eighth + 5 >= next_live_epoch(write_edge))
+      fail("bench: STATUS read after the CH_DELAY write meets the next epoch");
+    if (status[15:8] != 8'h03) fail($sformatf("STATUS lock bits %02h right after a CH_DELAY write, expected 03", status[15:8]));
+    wait_periods(3);
+    expect_cases(0, LOCK_HELD_IN_BAND, 2, "CH_DELAY written");
+    expect_no_case(0, LOCK_RELEASED, "CH_DELAY written");
+    expect_lock_bits(8'h03, "CH_DELAY written");
+    expect_lock_change(1'b0, "CH_DELAY written");
+    expect_settled(0, 100.3, SETTLED_TOLERANCE);
+
+    // |Pr| repeats exactly once an estimate rests, so the thresholds can be set on it
+    exact = -1;
+    for (int c = 1; c >= 0 && exact < 0; c--)
+      if (prompt_level[c] == previous_level[c] && channel[c].locked) exact = c;
+    if (exact < 0) begin
+      fail($sformatf("bench: |Pr| does not repeat (%0d, %0d and %0d, %0d)", previous_level[0], prompt_level[0],
+                     previous_level[1], prompt_level[1]));
+      exact = 1;
+    end
+    note($sformatf("channel %0d rests at |Pr| %0d", exact, prompt_level[exact]));
+    level = prompt_level[exact];
+
+    // lower threshold at |Pr| keeps the bit, one above releases it, and LOCK_THRESHOLD at |Pr| locks
+    mark_cases();
+    timed_write(ADDR_LOCK_HYSTERESIS, 32'(lock_level - level), bin_count / 2);
+    wait_periods(3);
+    expect_cases(exact, LOCK_HELD_IN_BAND, 2, "lower threshold at |Pr|");
+    expect_no_case(exact, LOCK_RELEASED, "lower threshold at |Pr|");
+    timed_write(ADDR_LOCK_HYSTERESIS, 32'(lock_level - level - 1), bin_count / 2);
+    wait_periods(3);
+    expect_flip(exact, ADDR_LOCK_HYSTERESIS, "lower threshold one above |Pr|");
+    mark_cases();
+    timed_write(ADDR_LOCK_THRESHOLD, 32'(level), bin_count / 2);
+    wait_periods(3);
+    expect_flip(exact, ADDR_LOCK_THRESHOLD, "LOCK_THRESHOLD at |Pr|");
+    if (prompt_level[exact] != level) fail($sformatf("bench: |Pr| of channel %0d moved from %0d to %0d", exact, level, prompt_level[exact]));
+
+    timed_write(ADDR_CONTROL, CONTROL_MODE, bin_count / 2);
+    finish_run(1'b1);
+  endtask
+
+  task automatic run_hysteresis_events();
+    longint write_edge;
+    setup_hysteresis(1'b0);
+    set_levels(LEVEL_BAND, LEVEL_BAND);
+    wait_periods(3);
+
+    // channel 0 disabled while locked
+    timed_write(ADDR_CHANNEL_ENABLE, 32'h02, bin_count / 2);
+    wait_periods(3);
+    expect_lock_bits(8'h02, "channel 0 disabled");
+    expect_lock_change(1'b0, "channel 0 disabled while both were locked");
+
+    // enabled again, it starts unlocked
+    mark_cases();
+    timed_write(ADDR_CHANNEL_ENABLE, 32'h03, bin_count / 2);
+    wait_periods(4);
+    expect_cases(0, UNLOCKED_IN_BAND, 2, "channel 0 enabled again");
+    expect_no_case(0, LOCK_ACQUIRED, "channel 0 enabled again");
+    expect_lock_bits(8'h02, "channel 0 enabled again");
+    expect_lock_change(1'b1, "channel 0 enabled again");
+    mark_cases();
+    set_levels(LEVEL_HIGH, LEVEL_BAND);
+    wait_periods(3);
+    expect_cases(0, LOCK_ACQUIRED, 1, "channel 0 above LOCK_THRESHOLD");
+    expect_lock_bits(8'h03, "channel 0 above LOCK_THRESHOLD");
+    expect_lock_change(1'b1, "channel 0 above LOCK_THRESHOLD");
+    set_levels(LEVEL_BAND, LEVEL_BAND);
+    wait_periods(2);
+
+    // LOCK_HYSTERESIS above LOCK_THRESHOLD: the lower threshold is 0
+    timed_write(ADDR_LOCK_HYSTERESIS, 32'(lock_level * 2), bin_count / 2);
+    mark_cases();
+    set_levels(LEVEL_FAINT, LEVEL_BAND);
+    wait_periods(4);
+    expect_cases(0, LOCK_HELD_IN_BAND, 3, "lower threshold 0");
+    expect_no_case(0, LOCK_RELEASED, "lower threshold 0");
+    if (prompt_level[0] * 4 >= lock_level) fail($sformatf("bench: |Pr| of channel 0 is %0d with a faint reflection", prompt_level[0]));
+    expect_lock_bits(8'h03, "lower threshold 0");
+    expect_lock_change(1'b0, "lower threshold 0");
+    set_levels(LEVEL_BAND, LEVEL_BAND);
+    wait_periods(3);
+    timed_write(ADDR_LOCK_HYSTERESIS, 32'(band_width), bin_count / 2);
+    wait_periods(2);
+    expect_lock_bits(8'h03, "back in the band");
+
+    // soft reset in mid-traffic
+    timed_write(ADDR_CONTROL, CONTROL_RUN | CONTROL_MODE | CONTROL_SOFT_RESET, bin_count / 2 + 20);
+    write_edge = u_spi.edge_at_last;
+    cut_allowed_first = write_edge - 2;
+    cut_allowed_last = write_edge + WRITE_SETTLE + 2;
+    port_quiet_first = write_edge + WRITE_SETTLE + 1;
+    port_quiet_last = NEVER;
+    expect_read(ADDR_STATUS, 32'h1, "STATUS in soft reset");
+    expect_read(ADDR_LOCK_THRESHOLD, 32'(lock_level), "LOCK_THRESHOLD in soft reset");
+    expect_read(ADDR_LOCK_HYSTERESIS, 32'(band_width), "LOCK_HYSTERESIS in soft reset");
+    if (lock !== 1'b0) fail("lock high in soft reset");
+
+    // released with the channels off and the ADC quiet, then the delays set again
+    reg_write(ADDR_CHANNEL_ENABLE, 32'h00);
+    u_adc.quiet = 1'b1;
+    wait_cycles(20);
+    timed_write(ADDR_CONTROL, CONTROL_RUN | CONTROL_MODE | CONTROL_RESTART, bin_count / 2 - 60);
+    expect_read(ADDR_LOCK_THRESHOLD, 32'(lock_level), "LOCK_THRESHOLD after the soft reset");
+    expect_read(ADDR_LOCK_HYSTERESIS, 32'(band_width), "LOCK_HYSTERESIS after the soft reset");
+    start_optics();
+    timed_write(ADDR_CH_DELAY + 0, delay_value(100.3 - 1.1), bin_count / 2);
+    timed_write(ADDR_CH_DELAY + 1, delay_value(107.6 + 0.8), bin_count / 2);
+    mark_cases();
+    timed_write(ADDR_CHANNEL_ENABLE, 32'h03, bin_count / 2);
+    wait_periods(12);
+    for (int c = 0; c < 2; c++) begin
+      expect_cases(c, UNLOCKED_IN_BAND, 4, "after the soft reset");
+      expect_no_case(c, LOCK_ACQUIRED, "after the soft reset");
+    end
+    expect_settled(0, 100.3, SETTLED_TOLERANCE);
+    expect_settled(1, 107.6, SETTLED_TOLERANCE);
+    expect_lock_bits(8'h00, "after the soft reset");
+    set_levels(LEVEL_HIGH, LEVEL_HIGH);
+    wait_periods(3);
+    expect_lock_bits(8'h03, "locked after the soft reset");
+    set_levels(LEVEL_BAND, LEVEL_BAND);
+    wait_periods(2);
+    clear_lock_change();
+
+    // Search holds the bits, and channel 1 disabled meanwhile loses its own. Maps of 64 sweeps outlast
+    // the stretch, so that no frame fills the FIFO ahead of the tracking records.
+    reg_write(ADDR_MAP, 32'h3F);
+    timed_mode(0);
+    wait_periods(3);
+    expect_lock_bits(8'h03, "search");
+    expect_lock_change(1'b1, "search");
+    timed_write(ADDR_CHANNEL_ENABLE, 32'h01, bin_count / 2);
+    wait_periods(2);
+    expect_lock_bits(8'h01, "channel 1 disabled in search");
+    timed_write(ADDR_CHANNEL_ENABLE, 32'h03, bin_count / 2);
+    wait_periods(2);
+
+    // back to tracking, the first update decides from the held bits
+    mark_cases();
+    timed_mode(1);
+    wait_periods(4);
+    expect_cases(0, LOCK_HELD_IN_BAND, 1, "back in tracking");
+    expect_no_case(0, LOCK_RELEASED, "back in tracking");
+    expect_cases(1, UNLOCKED_IN_BAND, 1, "back in tracking");
+    expect_no_case(1, LOCK_ACQUIRED, "back in tracking");
+    expect_lock_bits(8'h01, "back in tracking");
+    set_levels(LEVEL_BAND, LEVEL_HIGH);
+    wait_periods(3);
+    expect_lock_bits(8'h03, "channel 1 locked in tracking");
+    expect_lock_change(1'b1, "channel 1 locked in tracking");
+
+    timed_write(ADDR_CONTROL, CONTROL_MODE, bin_count / 2);
+    finish_run(1'b1);
+  endtask
+
   // register access
   task automatic run_spi_sweep();
     bit [31:0] masks [128];
@@ -1677,6 +2135,7 @@ module artvin_tb;
     masks[ADDR_DC] = 32'h1F;
     masks[ADDR_LOOP] = 32'hF_0F07;
     masks[ADDR_LOCK_THRESHOLD] = 32'h7FF_FFFF;
+    masks[ADDR_LOCK_HYSTERESIS] = 32'h7FF_FFFF;
     masks[ADDR_CHANNEL_ENABLE] = 32'hFF;
     masks[ADDR_MAP] = 32'h3F;
     masks[ADDR_IRQ_ENABLE] = 32'h3F;
diff --git a/tb/artvin_tb_pkg.sv b/tb/artvin_tb_pkg.sv
index 3348c3c..83c6fb5 100644
--- a/tb/artvin_tb_pkg.sv
+++ b/tb/artvin_tb_pkg.sv
@@ -19,6 +19,7 @@ package artvin_tb_pkg;
   localparam bit [6:0] ADDR_DROP_COUNT = 7'h0F;
   localparam bit [6:0] ADDR_WAIT_COUNT = 7'h10;
   localparam bit [6:0] ADDR_MAP_COUNT = 7'h11;
+  localparam bit [6:0] ADDR_LOCK_HYSTERESIS = 7'h12;
   localparam bit [6:0] ADDR_CH_DELAY = 7'h18;
   localparam bit [6:0] ADDR_CH_PHASE = 7'h20;
   localparam bit [6:0] ADDR_CH_FREQ = 7'h28;
@@ -91,6 +92,18 @@ package artvin_tb_pkg;
     int     sample_q[];
   endclass
 
+  // lock decisions, by the bit before the update and the band that |Pr| fell in
+  typedef enum int {
+    LOCK_ACQUIRED,
+    LOCK_HELD_IN_BAND,
+    LOCK_RELEASED,
+    UNLOCKED_IN_BAND,
+    LOCK_KEPT,
+    UNLOCKED_KEPT
+  } lock_case_t;
+
+  localparam int LOCK_CASES = 6;
+
   // a period that ran while a completed map waited for the drain
   typedef struct {
     longint epoch;
