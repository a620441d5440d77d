module spi_host (
  input  longint edge_count,
  output logic   spi_cs_n,
  output logic   spi_sclk,
  output logic   spi_mosi,
  input  logic   spi_miso
);

  realtime half_period = 25.0;
  realtime gap = 50.0;

  longint edge_at_eighth;
  longint edge_at_last;
  bit     turnaround_ok;
  bit     value_known;

  initial begin
    spi_cs_n = 1'b1;
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
  end

  // a frame ends after cut_after bits, and rise_at_fall raises spi_cs_n with the last falling sclk edge
  task automatic frame(input bit [7:0] command, input bit [31:0] data, input int bits, input int cut_after,
                       input bit rise_at_fall, output bit [31:0] value);
    bit [47:0] outgoing;
    bit [47:0] incoming;
    int sent;

    outgoing = command[7] ? {command, 40'h0} : {command, data, 8'h00};
    incoming = '0;
    sent = cut_after < bits ? cut_after : bits;
    turnaround_ok = 1'b1;
    value_known = 1'b1;

    spi_sclk = 1'b0;
    spi_cs_n = 1'b0;
    for (int k = 0; k < sent; k++) begin
      spi_mosi = outgoing[47 - k];
      #(half_period);
      spi_sclk = 1'b1;
      incoming[47 - k] = spi_miso;
      if (bits == 48 && k < 16 && spi_miso !== 1'b0) turnaround_ok = 1'b0;
      if (bits == 48 && k >= 16 && $isunknown(spi_miso)) value_known = 1'b0;
      if (k == 7) edge_at_eighth = edge_count;
      edge_at_last = edge_count;
      #(half_period);
      spi_sclk = 1'b0;
    end
    if (!rise_at_fall) #(half_period);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    value = incoming[31:0];
    #(gap);
  endtask

  // clock edges with spi_cs_n high, given while the chip reset is asserted, let the slave's flops take their
  // reset in a simulator that starts them at random and sees no reset edge at time 0
  task automatic idle_clocks(input int count);
    for (int k = 0; k < count; k++) begin
      #(half_period);
      spi_sclk = 1'b1;
      #(half_period);
      spi_sclk = 1'b0;
    end
  endtask

  task automatic write(input bit [6:0] address, input bit [31:0] data);
    bit [31:0] unused;
    frame({1'b0, address}, data, 40, 40, 1'b0, unused);
  endtask

  task automatic read(input bit [6:0] address, output bit [31:0] value);
    frame({1'b1, address}, 32'h0, 48, 48, 1'b0, value);
  endtask

endmodule
