module map_drain
  import artvin_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [BIN_BITS-1:0]    frame_bins,
  input  logic [RECORD_BITS-1:0] header,
  input  logic [RECORD_BITS-1:0] captured,
  output logic                   memory_read,
  output logic [BIN_BITS-1:0]    memory_bin,
  output logic                   load,
  output logic                   drain_valid,
  input  logic                   drain_ready,
  output logic [RECORD_BITS-1:0] drain_data,
  output logic                   drain_last,
  output logic                   frame_active
);

  logic                first_read;
  logic                held;
  logic                showing_header;
  logic                consume;
  logic                more;
  logic                read;
  logic [BIN_BITS-1:0] following_bin;

  // A word read from the memory stays on its output until the next read, so the next
  // read is issued only once the word held there has been loaded.
  assign following_bin = memory_bin + 1'b1;
  assign more = first_read || following_bin != frame_bins;
  assign consume = drain_valid && drain_ready;
  assign load = held && (!drain_valid || consume);
  assign read = frame_active && more && !memory_read && (!held || load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      first_read <= 1'b0;
      memory_read <= 1'b0;
      memory_bin <= '0;
      held <= 1'b0;
    end else if (start) begin
      frame_active <= 1'b1;
      first_read <= 1'b1;
      memory_read <= 1'b0;
      memory_bin <= '0;
      held <= 1'b0;
    end else begin
      memory_read <= read;
      held <= memory_read || (held && !load);
      if (read) begin
        first_read <= 1'b0;
        memory_bin <= first_read ? '0 : following_bin;
      end
      if (consume && drain_last) begin
        frame_active <= 1'b0;
      end
    end
  end

  // record register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      showing_header <= 1'b0;
      drain_last <= 1'b0;
    end else if (start) begin
      drain_valid <= 1'b1;
      showing_header <= 1'b1;
      drain_last <= 1'b0;
    end else if (load) begin
      drain_valid <= 1'b1;
      showing_header <= 1'b0;
      drain_last <= !more;
    end else if (consume) begin
      drain_valid <= 1'b0;
      drain_last <= 1'b0;
    end
  end

  assign drain_data = showing_header ? header : captured;

endmodule
