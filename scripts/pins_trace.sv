module pins_trace;

  timeunit 1ps;
  timeprecision 1ps;

  // outputs, then the inputs that frame SPI transfers and resets
  wire [25:0] pins = {
    artvin_tb.dut.mod_code, artvin_tb.dut.mod_clk, artvin_tb.dut.res_data, artvin_tb.dut.res_valid,
    artvin_tb.dut.res_clk, artvin_tb.dut.irq, artvin_tb.dut.lock, artvin_tb.dut.spi_miso, artvin_tb.dut.scan_out,
    artvin_tb.dut.rst_n, artvin_tb.dut.sync_in, artvin_tb.dut.spi_cs_n, artvin_tb.dut.spi_sclk, artvin_tb.dut.spi_mosi,
    artvin_tb.dut.test_mode, artvin_tb.dut.scan_en, artvin_tb.dut.scan_in
  };

  string path;
  int file = 0;
  longint last_time = -1;

  initial begin
    if (!$value$plusargs("pins_trace=%s", path)) $fatal(1, "pins_trace: no +pins_trace=FILE");
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "pins_trace: cannot write %s", path);
    $fdisplay(file, "pins mod_code mod_clk res_data[3:0] res_valid res_clk irq lock spi_miso scan_out[3:0] rst_n sync_in spi_cs_n spi_sclk spi_mosi test_mode scan_en scan_in[3:0]");
  end

  // One line per time step in which any pin moved, written with the values that the step settles on.
  always @(pins)
    if (file != 0 && longint'($time) != last_time) begin
      last_time = longint'($time);
      $fstrobe(file, "%0d %b", $time, pins);
    end

  final
    if (file != 0) begin
      $fdisplay(file, "end %0d", $time);
      $fclose(file);
    end

endmodule
