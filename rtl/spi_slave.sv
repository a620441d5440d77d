module spi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chip_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        bus_write,
  output logic        bus_read,
  output logic [6:0]  bus_address,
  output logic [31:0] bus_write_data,
  input  logic [31:0] bus_read_data
);

  logic        spi_clk;
  logic        frame_rst_n;
  logic [5:0]  bit_count;
  logic [30:0] shift;
  logic        miso;
  logic [7:0]  command;
  logic [31:0] write_data;
  logic        request;
  logic        cs_high;
  logic [1:0]  high_count;
  logic        armed;
  logic        request_sync;
  logic        request_seen;
  logic        request_pulse;
  logic        read_frame;

  // spi clock and frame reset
  clock_mux u_clock_mux (
    .functional_clk (spi_sclk),
    .test_clk       (clk),
    .test_mode      (test_mode),
    .clk            (spi_clk)
  );

  // released by the falling spi_cs_n while spi_sclk is low, so the first rising edge
  // counts. after a core reset, armed holds a frame cut by rst_n in reset to its end.
  assign frame_rst_n = chip_rst_n & (test_mode | (~spi_cs_n & armed));

  assign read_frame = command[7];

  // bit counter and shift register
  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
    end else if (bit_count != 6'd48) begin
      bit_count <= bit_count + 6'd1;
    end
  end

  // the answer is taken from a core register without a synchronizer, because it has
  // been stable for several core cycles by the 16th falling edge
  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift <= '0;
    end else if (read_frame && bit_count == 6'd16) begin
      shift <= bus_read_data[30:0];
    end else begin
      shift <= {shift[29:0], spi_mosi};
    end
  end

  always_ff @(negedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso <= 1'b0;
    end else if (read_frame && bit_count == 6'd16) begin
      miso <= bus_read_data[31];
    end else if (read_frame && bit_count > 6'd16 && bit_count < 6'd48) begin
      miso <= shift[30];
    end else begin
      miso <= 1'b0;
    end
  end

  // spi_miso is always driven: the frame reset holds it low while spi_cs_n is high
  assign spi_miso = miso;

  // completed command, data and request
  // reset by rst_n alone, so that a spi_cs_n rise right after the last bit cannot
  // clear a write that the core has not taken yet
  always_ff @(posedge spi_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      command <= '0;
    end else if (bit_count == 6'd7) begin
      command <= {shift[6:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      write_data <= '0;
    end else if (!read_frame && bit_count == 6'd39) begin
      write_data <= {shift, spi_mosi};
    end
  end

  always_ff @(posedge spi_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      request <= 1'b0;
    end else if (bit_count == 6'd7 && shift[6]) begin
      request <= ~request;
    end else if (!read_frame && bit_count == 6'd39) begin
      request <= ~request;
    end
  end

  // arming after a core reset
  sync_cell u_cs_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (cs_high)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_count <= '0;
    end else if (!cs_high) begin
      high_count <= '0;
    end else if (high_count != 2'd2) begin
      high_count <= high_count + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (cs_high && high_count == 2'd2) begin
      armed <= 1'b1;
    end
  end

  // request handshake
  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign request_pulse = request_sync ^ request_seen;
  assign bus_write = request_pulse & ~read_frame;
  assign bus_read = request_pulse & read_frame;
  assign bus_address = command[6:0];
  assign bus_write_data = write_data;

endmodule
