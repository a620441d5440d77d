diff --git a/tb/artvin_tb.sv b/tb/artvin_tb.sv
index d16e769..9662de4 100644
--- a/tb/artvin_tb.sv
+++ b/tb/artvin_tb.sv
@@ -1162,6 +1162,9 @@ module artvin_tb;
     case (test_name)
       "workload": fork run_workload(); join_none
       "track": fork run_track(); join_none
+      "mode_sync_late": fork run_mode_sync_late(); join_none
+      "mode_held_by_map": fork run_mode_held_by_map(); join_none
+      "run_stop_disabled": fork run_run_stop_disabled(); join_none
       "short_code": fork run_short_code(); join_none
       "reset_chip": fork run_reset_chip(); join_none
       "reset_spi": fork run_reset_spi(); join_none
@@ -1179,6 +1182,202 @@ module artvin_tb;
     endcase
   end
 
+  // Mode writes with the 40th sclk edge stepped across core edge E + 35. Each write is judged by
+  // STATUS.MODE_PENDING after E + 38, and the consumer is held until the decision edge is known.
+  task automatic run_mode_sync_late();
+    realtime steps [] = '{-1000.0, -300.0, -40.0, -20.0, -10.0, -5.0, -2.0, 0.0, 2.0, 5.0, 10.0, 20.0, 40.0, 300.0, 1000.0};
+    bit late [$];
+    bit pending;
+    bit [31:0] status;
+    longint e;
+    longint write_edge;
+    longint decision;
+    realtime start;
+    int mode;
+    bring_up();
+    set_code(2);
+    optics_search(40.3);
+    set_heterodyne(32'h028F_5C29, 1.0e-5);
+    reg_write(ADDR_CH_DELAY + 0, delay_value(39.0));
+    reg_write(ADDR_CH_DELAY + 1, delay_value(47.5));
+    reg_write(ADDR_CHANNEL_ENABLE, 32'h03);
+    start_optics();
+    reg_write(ADDR_CONTROL, CONTROL_RUN);
+    set_mode(1, pending);
+    wait_tracking(2 * 4);
+
+    mode = 0;
+    foreach (steps[k]) begin
+      e = next_live_epoch(edge_count + 250);
+      start = first_edge_time + real'(e + MODE_DECISION - MODE_TAKE) * period + steps[k] / 1000.0 - 79.0 * u_spi.half_period;
+      wait_edge(edge_after(start) - 2);
+      hold_edge = edge_count;
+      #(start - $realtime);
+      reg_write(ADDR_CONTROL, (shadow[ADDR_CONTROL] & ~CONTROL_MODE) | (mode != 0 ? CONTROL_MODE : 32'h0));
+      write_edge = u_spi.edge_at_last;
+
+      // taken at E + 38 or at the next decision edge, nothing else
+      reg_read(ADDR_STATUS, status);
+      if (u_spi.edge_at_eighth + 5 >= e + live_bins + MODE_DECISION) fail("bench: STATUS read meets the next decision edge");
+      decision = status[STATUS_MODE_PENDING] ? e + live_bins + MODE_DECISION : e + MODE_DECISION;
+      if (steps[k] <= -300.0 && status[STATUS_MODE_PENDING])
+        fail($sformatf("mode %0d with its 40th sclk edge %0.0f ps before edge %0d left to the next period", mode, -steps[k], e + 35));
+      if (steps[k] >= 300.0 && !status[STATUS_MODE_PENDING])
+        fail($sformatf("mode %0d with its 40th sclk edge %0.0f ps after edge %0d taken in that period", mode, steps[k], e + 35));
+      late.push_back(status[STATUS_MODE_PENDING]);
+      push_event('{kind: EVENT_MODE, first: decision, last: decision, predicted: -1, value: mode});
+      hold_edge = NEVER;
+      note($sformatf("mode %0d, 40th sclk edge %0.0f ps from edge %0d (counted %0d), decision edge %0d", mode, steps[k],
+                     e + 35, write_edge, decision));
+
+      // pending clears at the second decision edge at the latest
+      wait_edge(e + live_bins + MODE_DECISION + 2);
+      reg_read(ADDR_STATUS, status);
+      if (status[STATUS_MODE_PENDING]) fail($sformatf("STATUS.MODE_PENDING still set after decision edge %0d", e + live_bins + MODE_DECISION));
+      if (status[STATUS_MODE_PENDING] == 1'b0 && mode != 0) wait_tracking(tracking_checked + 2 * 2);
+      else wait_cycles(2 * live_bins);
+      mode = 1 - mode;
+    end
+
+    // the outcome moves once, from E to the next period, as the edge gets later
+    for (int k = 1; k < late.size(); k++)
+      if (late[k - 1] && !late[k]) fail($sformatf("mode write at %0.0f ps reached the period and the one at %0.0f ps did not",
+                                                  steps[k], steps[k - 1]));
+    if (mode == 1) begin
+      timed_mode(1);
+      wait_tracking(tracking_checked + 2 * 2);
+    end
+    finish_run(1'b1);
+  endtask
+
+  // A change to tracking written while a completed map waits for the drain. With waits at every map, the
+  // change stays pending, and clearing RUN makes it at once after the frame in progress is sent whole.
+  task automatic run_mode_held_by_map();
+    bit [31:0] status;
+    bit seen_waiting;
+    bit seen_pending_waiting;
+    longint clear_edge;
+    longint take;
+    longint pending_last;
+    longint changed;
+    longint done;
+    longint decision;
+    longint stop_write;
+    int frames_before;
+    bring_up();
+    set_code(0);
+    optics_search(3.7);
+    set_heterodyne(32'h0147_AE14, -4.0e-6);
+    start_optics();
+    reg_write(ADDR_CONTROL, CONTROL_RUN);
+
+    seen_waiting = 1'b0;
+    while (!seen_waiting) begin
+      reg_read(ADDR_STATUS, status);
+      seen_waiting = status[STATUS_MAP_WAITING];
+      wait_cycles(50);
+    end
+
+    // written while a map waits
+    hold_edge = edge_count;
+    reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_FRAME_DONE);
+    reg_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_FRAME_DONE);
+    clear_edge = u_spi.edge_at_last + WRITE_SETTLE;
+    reg_write(ADDR_CONTROL, CONTROL_RUN | CONTROL_MODE);
+    take = u_spi.edge_at_last + MODE_TAKE;
+    pending_last = take;
+    changed = -1;
+    seen_pending_waiting = 1'b0;
+    for (int n = 0; n < 40 && changed < 0; n++) begin
+      reg_read(ADDR_STATUS, status);
+      if (status[STATUS_MODE_PENDING] && status[STATUS_MAP_WAITING]) seen_pending_waiting = 1'b1;
+      if (status[STATUS_MODE_PENDING]) pending_last = u_spi.edge_at_eighth + 2;
+      else changed = u_spi.edge_at_eighth + 5;
+      if (!status[STATUS_MODE_PENDING] && (status[STATUS_MAP_WAITING] || status[STATUS_FRAME_QUEUED]))
+        fail($sformatf("mode changed with STATUS %08h: a map waits or a frame is queued", status));
+    end
+    if (!seen_pending_waiting) fail("STATUS.MODE_PENDING never seen with STATUS.MAP_WAITING");
+
+    if (changed >= 0) begin
+      // made at a decision edge with the last frame done and no map completed at its epoch
+      done = -1;
+      for (longint t = clear_edge; t <= changed; t++)
+        if (irq_history[slot(t)] && !irq_history[slot(t - 1)]) done = t;
+      decision = epoch_from((done > take ? done : take) - (MODE_DECISION - 1)) + MODE_DECISION;
+      fail($sformatf("mode changed between edges %0d and %0d while every map waited for the drain (last FRAME_DONE at edge %0d, decision edge %0d)",
+                     pending_last, changed, done, decision));
+      push_event('{kind: EVENT_MODE, first: pending_last + 1, last: changed, predicted: -1, value: 1});
+      hold_edge = NEVER;
+      finish_run(1'b0);
+      return;
+    end
+    reg_read(ADDR_WAIT_COUNT, status);
+    if (status == 0) fail("WAIT_COUNT 0 while maps waited");
+
+    // RUN cleared: the change is made at once and the frame in progress completes
+    reg_write(ADDR_CONTROL, CONTROL_MODE);
+    stop_write = u_spi.edge_at_last;
+    push_event('{kind: EVENT_MODE, first: stop_write + WRITE_SETTLE + 4, last: stop_write + WRITE_SETTLE + 4, predicted: -1, value: 1});
+    hold_edge = NEVER;
+    reg_read(ADDR_STATUS, status);
+    if (status[STATUS_MODE_PENDING]) fail("STATUS.MODE_PENDING set with CONTROL.RUN clear");
+    frames_before = frames_checked;
+    wait_cycles(6000);
+    wait_frames(frames_before + 1);
+    reg_read(ADDR_STATUS, status);
+    if (status[STATUS_FRAME_QUEUED] || status[STATUS_MAP_WAITING]) fail($sformatf("STATUS %08h long after RUN was cleared", status));
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    finish_run(1'b1);
+  endtask
+
+  // RUN cleared in a period for which channel 1 is disabled. Its lock bit is held while stopped and cleared at
+  // the restart edge that setting RUN gives.
+  task automatic run_run_stop_disabled();
+    bring_up();
+    set_code(0);
+    set_heterodyne(32'h0051_EB85, 1.0e-5);
+    setup_tracking(30.4, 36.1, 190.7);
+    start_optics();
+    reg_write(ADDR_CONTROL, CONTROL_RUN | CONTROL_MODE);
+    wait_tracking(3 * 4);
+    reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_LOCK_CHANGE);
+    timed_write(ADDR_LOCK_THRESHOLD, 32'h1, bin_count / 2);
+    wait_periods(3);
+    expect_lock_bits(8'h07, "locked before the stop");
+    clear_lock_change();
+
+    // still disabled at the restart
+    timed_write(ADDR_CHANNEL_ENABLE, 32'h05, bin_count / 2);
+    timed_write(ADDR_CONTROL, CONTROL_MODE, bin_count / 2);
+    wait_cycles(3 * bin_count);
+    expect_lock_bits(8'h07, "channel 1 disabled in the stopped period");
+    expect_lock_change(1'b0, "channel 1 disabled in the stopped period");
+    reg_write(ADDR_CONTROL, CONTROL_RUN | CONTROL_MODE);
+    wait_cycles(40);
+    expect_lock_bits(8'h05, "channel 1 disabled at the restart after the stop");
+    expect_lock_change(1'b0, "channel 1 disabled at the restart after the stop");
+    timed_write(ADDR_CHANNEL_ENABLE, 32'h07, bin_count / 2);
+    wait_periods(4);
+    expect_lock_bits(8'h07, "channel 1 locked again");
+    clear_lock_change();
+
+    // enabled again while stopped
+    timed_write(ADDR_CHANNEL_ENABLE, 32'h05, bin_count / 2);
+    timed_write(ADDR_CONTROL, CONTROL_MODE, bin_count / 2);
+    wait_cycles(2 * bin_count);
+    reg_write(ADDR_CHANNEL_ENABLE, 32'h07);
+    wait_cycles(2 * bin_count);
+    expect_lock_bits(8'h07, "channel 1 enabled again while stopped");
+    reg_write(ADDR_CONTROL, CONTROL_RUN | CONTROL_MODE);
+    wait_cycles(40);
+    expect_lock_bits(8'h05, "channel 1 enabled again before the restart");
+    expect_lock_change(1'b1, "channel 1 enabled again before the restart");
+    wait_periods(4);
+    expect_lock_bits(8'h07, "channel 1 locked after the restart");
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    finish_run(1'b0);
+  endtask
+
   // two reflections a few chips apart and one far away
   task automatic optics_search(real near);
     u_adc.set_reflection(0, near, 1400.0, 0.10);
