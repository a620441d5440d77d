diff -ru a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -97,6 +97,7 @@
   logic        lock_change;
   logic [5:0]  irq_status;
   logic [5:0]  irq_enable;
+  logic        irq_active_low;
   logic [5:0]  irq_set;
   logic [5:0]  irq_clear;
   logic [15:0] drop_count;
@@ -245,6 +246,16 @@
     end
   end
 
+  // IRQ_ENABLE.ACTIVE_LOW (bit 7) inverts the irq pin. Like the enables it is cleared by rst_n only, so
+  // the soft reset keeps it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      irq_active_low <= 1'b0;
+    end else if (bus_write && bus_address == IRQ_ENABLE_ADDRESS) begin
+      irq_active_low <= bus_write_data[7];
+    end
+  end
+
   // channel delay writes
   assign datapath_held = soft_reset || datapath_reset;
   assign delay_write = write_delay && !datapath_held;
@@ -276,7 +287,7 @@
     end
   end
 
-  assign irq = (irq_status & irq_enable) != '0;
+  assign irq = ((irq_status & irq_enable) != '0) ^ irq_active_low;
 
   // counters
   always_ff @(posedge clk or negedge rst_n) begin
@@ -329,7 +340,7 @@
           MAP_ADDRESS: read_value = {26'd0, sweeps};
           STATUS_ADDRESS: read_value = {16'd0, status};
           IRQ_STATUS_ADDRESS: read_value = {26'd0, irq_status};
-          IRQ_ENABLE_ADDRESS: read_value = {26'd0, irq_enable};
+          IRQ_ENABLE_ADDRESS: read_value = {24'd0, irq_active_low, 1'b0, irq_enable};
           OVR_COUNT_ADDRESS: read_value = {16'd0, overrange_count};
           DROP_COUNT_ADDRESS: read_value = {16'd0, drop_count};
           WAIT_COUNT_ADDRESS: read_value = {16'd0, wait_count};
diff -ru a/tb/artvin_tb.sv b/tb/artvin_tb.sv
--- a/tb/artvin_tb.sv
+++ b/tb/artvin_tb.sv
@@ -136,7 +136,9 @@
   bit outputs_checked = 1'b0;
   longint port_quiet_first = NEVER;
   longint port_quiet_last = NEVER;
-  longint cut_allowed_first = 0;
+  // The result port is judged from its first res_clk period, edge -1 before the first core edge, where a
+  // netlist from a random start may show any level until rst_n has acted.
+  longint cut_allowed_first = -1;
   longint cut_allowed_last = NEVER;
 
   function automatic int slot(longint t);
@@ -1172,6 +1174,7 @@
       "spi_sweep": fork run_spi_sweep(); join_none
       "hysteresis": fork run_hysteresis(); join_none
       "hysteresis_events": fork run_hysteresis_events(); join_none
+      "irq_polarity": fork run_irq_polarity(); join_none
       default: begin
         fail($sformatf("unknown run %s", test_name));
         finish_run(1'b0);
@@ -2280,7 +2283,7 @@
     masks[ADDR_LOCK_HYSTERESIS] = 32'h7FF_FFFF;
     masks[ADDR_CHANNEL_ENABLE] = 32'hFF;
     masks[ADDR_MAP] = 32'h3F;
-    masks[ADDR_IRQ_ENABLE] = 32'h3F;
+    masks[ADDR_IRQ_ENABLE] = 32'hBF;
     for (int c = 0; c < CHANNELS; c++) masks[ADDR_CH_DELAY + c] = 32'hFF_FFFF;
     register_defaults(resets);
     resets[ADDR_ID] = 32'hA7DE_0800 + lanes;
@@ -2376,7 +2379,60 @@
       expect_read(ADDR_HET_FREQ, pattern, $sformatf("HET_FREQ at phase step %0d", k));
     end
     reg_write(ADDR_HET_FREQ, 32'h0);
+    // IRQ_ENABLE.ACTIVE_LOW follows the register test in the same run, so that the bench keeps twelve runs. It
+    // starts from rst_n with the ADC quiet, as the run of its own does.
+    u_adc.quiet = 1'b1;
+    pulse_reset(100.0 + period * 0.3);
+    #(100.0);
+    irq_polarity_checks();
+    finish_run(1'b0);
+  endtask
+
+  // IRQ_ENABLE.ACTIVE_LOW: the pin's level after rst_n, with the bit set, under the soft reset and after rst_n again
+  task automatic run_irq_polarity();
+    bring_up();
+    irq_polarity_checks();
     finish_run(1'b0);
   endtask
 
+  // from rst_n, with nothing enabled
+  task automatic irq_polarity_checks();
+    wait_cycles(2);
+    if (irq !== 1'b0) fail("irq high after rst_n with no interrupt enabled");
+    expect_read(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_n");
+
+    reg_write(ADDR_IRQ_ENABLE, 32'hFF);
+    expect_read(ADDR_IRQ_ENABLE, 32'hBF, "IRQ_ENABLE with every bit written, bit 6 reads 0");
+    wait_cycles(2);
+    if (irq !== 1'b1) fail("irq low with ACTIVE_LOW set and nothing pending");
+
+    // an ignored write in the soft reset asserts the pin low, and the soft reset keeps the bit
+    reg_write(ADDR_IRQ_ENABLE, 32'h90);
+    reg_write(ADDR_CONTROL, CONTROL_SOFT_RESET);
+    expect_read(ADDR_IRQ_ENABLE, 32'h90, "IRQ_ENABLE in soft reset");
+    reg_write(ADDR_CH_DELAY + 1, 32'h1000);
+    wait_cycles(2);
+    if (irq !== 1'b0) fail("irq high with WRITE_IGNORED set and enabled, ACTIVE_LOW set");
+    reg_write(ADDR_CONTROL, 32'h0);
+    expect_read(ADDR_IRQ_ENABLE, 32'h90, "IRQ_ENABLE after the soft reset");
+    reg_write(ADDR_IRQ_STATUS, 32'h10);
+    wait_cycles(2);
+    if (irq !== 1'b1) fail("irq low with IRQ_STATUS clear, ACTIVE_LOW set");
+
+    // clearing the bit alone gives the active-high pin back
+    reg_write(ADDR_IRQ_ENABLE, 32'h10);
+    wait_cycles(2);
+    if (irq !== 1'b0) fail("irq high with ACTIVE_LOW cleared and nothing pending");
+
+    // rst_n clears the bit
+    reg_write(ADDR_IRQ_ENABLE, 32'h80);
+    wait_cycles(2);
+    if (irq !== 1'b1) fail("irq low with ACTIVE_LOW set before rst_n");
+    pulse_reset(100.0 + period * 0.3);
+    #(100.0);
+    expect_read(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a second rst_n");
+    wait_cycles(2);
+    if (irq !== 1'b0) fail("irq high after rst_n cleared ACTIVE_LOW");
+  endtask
+
 endmodule
