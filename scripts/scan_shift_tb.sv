`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int COMPARED = 256;

  logic        adc_clk = 1'b0;
  logic [3:0]  scan_in = '0;
  wire  [3:0]  scan_out;
  wire         mod_code;
  wire         mod_clk;
  wire  [3:0]  res_data;
  wire         res_valid;
  wire         res_clk;
  wire         irq;
  wire         lock;
  wire         spi_miso;

  artvin_chip dut (
    .adc_clk   (adc_clk),
    .adc_data  (14'd0),
    .adc_ovr   (1'b0),
    .mod_code  (mod_code),
    .mod_clk   (mod_clk),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_clk   (res_clk),
    .rst_n     (1'b1),
    .sync_in   (1'b0),
    .irq       (irq),
    .lock      (lock),
    .spi_cs_n  (1'b1),
    .spi_sclk  (1'b0),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // shift clock of 25 MHz
  always #20 adc_clk = ~adc_clk;

  int length [CHAINS];
  int inverted [CHAINS];
  int cycles;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] received [];
  int failed_chains;

  // the shift that would explain what came out, for the report of a failed chain
  function automatic int matching_shift(int chain);
    for (int shift = 0; shift <= cycles - COMPARED; shift++) begin
      automatic int good = 1;
      for (int cycle = cycles - COMPARED; cycle < cycles; cycle++) begin
        if (received[cycle][chain] !== (sent[cycle - shift][chain] ^ inverted[chain][0])) begin
          good = 0;
          break;
        end
      end
      if (good) return shift;
    end
    return -1;
  endfunction

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]) || length[chain] < 1) begin
        $fatal(1, "FAIL scan shift: no length or inversion given for chain %0d", chain);
      end
      cycles = (length[chain] + COMPARED > cycles) ? length[chain] + COMPARED : cycles;
    end
    sent = new[cycles];
    received = new[cycles];

    // sample and drive in the middle of the low phase, away from both edges
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge adc_clk);
      #10;
      received[cycle] = scan_out;
      sent[cycle] = CHAINS'($urandom);
      scan_in = sent[cycle];
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = 0;
      automatic int first = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (received[cycle][chain] !== (sent[cycle - length[chain]][chain] ^ inverted[chain][0])) begin
          if (first < 0) first = cycle;
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("chain %0d: %0d bits out after exactly %0d shift cycles", chain, cycles - length[chain], length[chain]);
      end else begin
        automatic int shift = matching_shift(chain);
        failed_chains++;
        $display("chain %0d: %0d of %0d bits wrong after %0d shift cycles, first in cycle %0d (%b); %s",
                 chain, wrong, cycles - length[chain], length[chain], first, received[first][chain],
                 shift < 0 ? "no shift of the input matches the output" : $sformatf("the output matches a shift of %0d", shift));
      end
    end
    if (failed_chains > 0) $fatal(1, "FAIL scan shift: %0d of %0d chains", failed_chains, CHAINS);
    $display("PASS scan shift: %0d chains of %0d, %0d, %0d and %0d cycles, each bit out after exactly that many",
             CHAINS, length[0], length[1], length[2], length[3]);
    $finish;
  end

endmodule
