`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_CYCLES = 10;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECKED_CYCLES = 400;
  localparam int SELECT_FIRST = 150;
  localparam int SELECT_LAST = 250;

  logic        adc_clk = 1'b0;
  logic [13:0] adc_data = '0;
  logic        adc_ovr = 1'b0;
  logic        rst_n = 1'b1;
  logic        spi_cs_n = 1'b1;
  logic [3:0]  scan_in = '0;
  wire         mod_code;
  wire         mod_clk;
  wire  [3:0]  res_data;
  wire         res_valid;
  wire         res_clk;
  wire         irq;
  wire         lock;
  wire         spi_miso;
  wire  [3:0]  scan_out;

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
    .sync_in   (1'b0),
    .irq       (irq),
    .lock      (lock),
    .spi_cs_n  (spi_cs_n),
    .spi_sclk  (1'b0),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #5 adc_clk = ~adc_clk;

  // ADC samples change 2 ns after the rising edge
  always @(posedge adc_clk) begin
    #2;
    adc_data <= 14'($urandom);
    adc_ovr <= 1'($urandom);
    scan_in <= 4'($urandom);
  end

  int unknown;
  int checks;

  task automatic check(string name, logic [3:0] value, int width = 1);
    if ($isunknown(value)) begin
      if (unknown < 20) $display("%t: %s is %s", $realtime, name, $sformatf("%b", value).substr(4 - width, 3));
      unknown++;
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    unknown = 0;
    checks = 0;

    // A reset held from time zero gives the simulator no falling edge, and the SPI domain's flip-flops, which see
    // no clock here, would never take it. The pin falls once, as at power-up.
    #1 rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge adc_clk);
    #3 rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge adc_clk);

    // every control output in both phases of each cycle, with spi_cs_n low in a window
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      if (cycle == SELECT_FIRST) spi_cs_n = 1'b0;
      if (cycle == SELECT_LAST) spi_cs_n = 1'b1;
      repeat (2) begin
        @(adc_clk);
        #2.5;
        check("mod_code", mod_code);
        check("mod_clk", mod_clk);
        check("res_clk", res_clk);
        check("res_valid", res_valid);
        check("res_data", res_data, 4);
        check("irq", irq);
        check("lock", lock);
        check("scan_out", scan_out, 4);
        check("spi_miso", spi_miso);
        if (spi_cs_n && spi_miso !== 1'b0) begin
          if (unknown < 20) $display("%t: spi_miso is %b while spi_cs_n is high", $realtime, spi_miso);
          unknown++;
        end
        checks++;
      end
    end

    if (unknown > 0) $fatal(1, "FAIL control outputs after reset: %0d unknown in %0d samples", unknown, checks);
    $display("PASS control outputs after reset: %0d samples of each from %0d cycles after reset, none unknown",
             checks, SETTLE_CYCLES);
    $finish;
  end

endmodule
