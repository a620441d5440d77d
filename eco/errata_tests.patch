diff --git a/tb/artvin_tb.sv b/tb/artvin_tb.sv
--- a/tb/artvin_tb.sv
+++ b/tb/artvin_tb.sv
@@ -11,6 +11,11 @@
   // a write lands in the core within 100 ns of its 40th sclk edge
   localparam int WRITE_SETTLE = 11;
 
+  // CONTROL takes a write on the third core edge after its 40th sclk edge, and the mode is decided at edge
+  // E + 38 of the period that starts at epoch E from the value held by then
+  localparam int MODE_TAKE = 3;
+  localparam int MODE_DECISION = 38;
+
   // pins
   logic        adc_clk = 1'b0;
   logic [13:0] adc_data;
@@ -455,6 +460,11 @@
 
   function automatic void begin_restart(longint u);
     if (release_edge >= 0) release_datapath();
+
+    // the period cut short, or stopped before, ends here for the lock bits of its disabled channels
+    for (int c = 0; c < CHANNELS; c++)
+      if (!period_enable[c]) channel[c].locked = 1'b0;
+
     running = 1'b1;
     epoch = u;
     chips = artvin_model::code_chips(int'(view[ADDR_CODE][1:0]));
@@ -484,16 +494,16 @@
     period_overrange = 1'b0;
     period_enable = view[ADDR_CHANNEL_ENABLE][7:0];
     if (mode_event_open) begin
-      if (u + 32 >= mode_event.first && u + 32 <= mode_event.last) begin
-        if (u + bin_count + 32 <= mode_event.last) fail("bench: mode change window spans two period ends");
+      if (u + MODE_DECISION >= mode_event.first && u + MODE_DECISION <= mode_event.last) begin
+        if (u + bin_count + MODE_DECISION <= mode_event.last) fail("bench: mode change window spans two decision edges");
         note($sformatf("mode %0d takes effect in period %0d (edges %0d to %0d), which gives no record and no pass",
                        mode_event.value, period_index, u, u + bin_count - 1));
         period_counted = 1'b0;
         mode_now = mode_event.value;
         mode_event_open = 1'b0;
         segment++;
-      end else if (u + 32 > mode_event.last) begin
-        fail($sformatf("mode change between edges %0d and %0d does not lie 32 cycles after a period end", mode_event.first, mode_event.last));
+      end else if (u + MODE_DECISION > mode_event.last) begin
+        fail($sformatf("mode change between edges %0d and %0d holds no decision edge", mode_event.first, mode_event.last));
         mode_now = mode_event.value;
         mode_event_open = 1'b0;
         segment++;
@@ -1134,7 +1144,7 @@
     #1;
     case (test_name)
       "workload": watchdog_us = 2500.0;
-      "mode_change": watchdog_us = 1200.0;
+      "mode_change": watchdog_us = 1600.0;
       "spi_sweep": watchdog_us = 2500.0;
       default: watchdog_us = 800.0;
     endcase
@@ -1480,10 +1490,19 @@
 
     // change to tracking mid-frame
     while (live_header_edge < 0) wait_cycles(4);
-    set_mode(1, pending);
-    if (!pending) fail("STATUS.MODE_PENDING not seen while a map frame was queued");
+    mode_after_frame(1);
     wait_frames(1);
     wait_tracking(2 * 12);
+
+    // the last and the first 40th sclk edge for a period, both ways
+    mode_at_edge(0, MODE_DECISION - MODE_TAKE);
+    wait_cycles(3 * live_bins);
+    mode_at_edge(1, MODE_DECISION - MODE_TAKE - 1);
+    wait_tracking(tracking_checked + 2 * 3);
+    mode_at_edge(0, MODE_DECISION - MODE_TAKE - 1);
+    wait_cycles(3 * live_bins);
+    mode_at_edge(1, MODE_DECISION - MODE_TAKE);
+    wait_tracking(tracking_checked + 2 * 3);
     frames_before = frames_checked;
 
     // back to search
@@ -1494,6 +1513,129 @@
     finish_run(1'b0);
   endtask
 
+  // epoch of the live code at or after edge t, also for an edge already passed
+  function automatic longint epoch_from(longint t);
+    longint e;
+    e = next_live_epoch(t);
+    while (e - live_bins >= t) e -= live_bins;
+    return e;
+  endfunction
+
+  // CONTROL.MODE written with its 40th sclk edge 0.37 cycle after edge E + offset of an epoch E
+  task automatic mode_at_edge(int mode, int offset);
+    longint e;
+    longint write_edge;
+    realtime start;
+    bit [31:0] status;
+    bit reaches;
+    e = next_live_epoch(edge_count + 250);
+    start = first_edge_time + (real'(e + offset) + 0.37) * period - 79.0 * u_spi.half_period;
+    wait_edge(edge_after(start) - 2);
+    #(start - $realtime);
+    reg_write(ADDR_CONTROL, (shadow[ADDR_CONTROL] & ~CONTROL_MODE) | (mode != 0 ? CONTROL_MODE : 32'h0));
+    write_edge = u_spi.edge_at_last;
+    if (write_edge != e + offset) fail($sformatf("bench: 40th sclk edge after edge %0d, %0d intended", write_edge, e + offset));
+    push_event('{kind: EVENT_MODE, first: write_edge + MODE_TAKE + 1, last: write_edge + MODE_TAKE + live_bins,
+                 predicted: -1, value: mode});
+
+    reaches = write_edge + MODE_TAKE < e + MODE_DECISION;
+    reg_read(ADDR_STATUS, status);
+    if (u_spi.edge_at_eighth + 5 >= e + live_bins + MODE_DECISION) fail("bench: STATUS read after the mode write meets the next decision edge");
+    if (status[STATUS_MODE_PENDING] == reaches)
+      fail($sformatf("mode %0d written with its 40th sclk edge %0d cycles after an epoch: MODE_PENDING %0d after the decision edge",
+                     mode, write_edge - e, status[STATUS_MODE_PENDING]));
+    note($sformatf("mode %0d written with its 40th sclk edge %0d cycles after the epoch at edge %0d, %s", mode, write_edge - e, e,
+                   reaches ? "taken in that period" : "left to the next"));
+  endtask
+
+  // A change written while a map frame is queued is made at the first decision edge after the frame's
+  // FRAME_DONE, which the irq pin shows at its own edge with only that interrupt enabled.
+  task automatic mode_after_frame(int mode);
+    bit [31:0] status;
+    longint clear_edge;
+    longint take;
+    longint done;
+    longint pending_last;
+    longint changed;
+    longint decision;
+    bit seen_pending;
+    hold_edge = edge_count;
+    reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_FRAME_DONE);
+    reg_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_FRAME_DONE);
+    clear_edge = u_spi.edge_at_last + WRITE_SETTLE;
+    reg_write(ADDR_CONTROL, (shadow[ADDR_CONTROL] & ~CONTROL_MODE) | (mode != 0 ? CONTROL_MODE : 32'h0));
+    take = u_spi.edge_at_last + MODE_TAKE;
+    pending_last = take;
+    changed = -1;
+    seen_pending = 1'b0;
+    for (int n = 0; n < 400 && changed < 0; n++) begin
+      reg_read(ADDR_STATUS, status);
+      if (status[STATUS_FRAME_QUEUED] && !status[STATUS_MODE_PENDING]) fail("the mode changed while a map frame was being queued");
+      if (status[STATUS_FRAME_QUEUED] && status[STATUS_MODE_PENDING]) seen_pending = 1'b1;
+      if (status[STATUS_MODE_PENDING]) pending_last = u_spi.edge_at_eighth + 2;
+      else changed = u_spi.edge_at_eighth + 5;
+    end
+    if (!seen_pending) fail("STATUS.MODE_PENDING not seen while a map frame was queued");
+    if (changed < 0) begin
+      fail("STATUS.MODE_PENDING did not clear");
+      changed = edge_count;
+    end
+
+    done = -1;
+    for (longint t = clear_edge; t <= edge_count && done < 0; t++)
+      if (irq_history[slot(t)]) done = t;
+    if (done < 0) begin
+      fail("irq did not show FRAME_DONE while the mode change waited");
+      push_event('{kind: EVENT_MODE, first: pending_last + 1, last: changed, predicted: -1, value: mode});
+    end else begin
+      decision = epoch_from((done > take ? done : take) - (MODE_DECISION - 1)) + MODE_DECISION;
+      if (decision <= pending_last || decision > changed)
+        fail($sformatf("mode change between edges %0d and %0d, FRAME_DONE at edge %0d gives decision edge %0d",
+                       pending_last, changed, done, decision));
+      note($sformatf("FRAME_DONE at edge %0d, mode %0d expected at decision edge %0d", done, mode, decision));
+      push_event('{kind: EVENT_MODE, first: decision, last: decision, predicted: -1, value: mode});
+    end
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    hold_edge = NEVER;
+  endtask
+
+  // A restart that cuts short a period in which a channel is disabled clears its lock bit. The lock pin and
+  // LOCK_CHANGE move only where the channel has been enabled again before the restart.
+  task automatic restart_disabled_channel();
+    longint e;
+    reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_LOCK_CHANGE);
+    timed_write(ADDR_LOCK_THRESHOLD, 32'h1, bin_count / 2);
+    wait_periods(3);
+    expect_lock_bits(8'h07, "locked before the restarts");
+    clear_lock_change();
+
+    // still disabled at the restart
+    timed_write(ADDR_CHANNEL_ENABLE, 32'h05, bin_count / 2);
+    e = next_live_epoch(edge_count + 4);
+    wait_edge(e + bin_count / 2);
+    pulse_sync(3.0);
+    wait_cycles(40);
+    expect_lock_bits(8'h05, "channel 1 disabled in the period cut by the restart");
+    expect_lock_change(1'b0, "channel 1 disabled in the period cut by the restart");
+    timed_write(ADDR_CHANNEL_ENABLE, 32'h07, bin_count / 2);
+    wait_periods(4);
+    expect_lock_bits(8'h07, "channel 1 locked again");
+    clear_lock_change();
+
+    // enabled again before the restart
+    timed_write(ADDR_CHANNEL_ENABLE, 32'h05, 40);
+    timed_write(ADDR_CHANNEL_ENABLE, 32'h07, 30);
+    e = next_live_epoch(edge_count - bin_count / 2);
+    wait_edge(e + bin_count * 3 / 4);
+    pulse_sync(2.0);
+    wait_cycles(40);
+    expect_lock_bits(8'h05, "channel 1 enabled again before the restart");
+    expect_lock_change(1'b1, "channel 1 enabled again before the restart");
+    wait_periods(4);
+    expect_lock_bits(8'h07, "channel 1 locked after the restart");
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+  endtask
+
   task automatic run_sync();
     bit pending;
     longint e;
@@ -1520,6 +1662,7 @@
     expect_settled(2, 190.7, 0.08);
     if (restarts_by_phase[0] == 0 || restarts_by_phase[1] == 0)
       fail($sformatf("sync_in restarts on one mod_clk phase only (%0d and %0d)", restarts_by_phase[0], restarts_by_phase[1]));
+    restart_disabled_channel();
 
     // sync_in mid-drain
     set_mode(0, pending);
@@ -1772,8 +1915,7 @@
     if (lock_history[slot(sample)] != pin) fail($sformatf("%s: lock pin %0d at edge %0d, expected %0d", what, lock_history[slot(sample)], sample, pin));
   endtask
 
-  // A CONTROL.MODE write that the core takes a few cycles after the 32nd edge of a period can still take
-  // effect in that period, which the window of set_mode does not allow for, so these runs write it in mid-period.
+  // mode written in mid-period, far from the decision edge
   task automatic timed_mode(int mode);
     longint target;
     bit pending;
