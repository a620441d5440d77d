diff --git a/rtl/artvin_core.sv b/rtl/artvin_core.sv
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
