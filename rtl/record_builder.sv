module record_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        track_valid,
  input  logic [63:0] track_data,
  input  logic        drain_valid,
  output logic        drain_ready,
  input  logic [63:0] drain_data,
  input  logic        drain_last,
  output logic        fifo_write,
  output logic [63:0] fifo_write_data,
  input  logic        fifo_full,
  output logic        record_dropped,
  output logic        frame_done
);

  logic track_write;
  logic drain_write;

  // tracking records have no back-pressure, so they go first and the drain waits
  assign track_write = track_valid && !fifo_full;
  assign record_dropped = track_valid && fifo_full;
  assign drain_ready = !fifo_full && !track_valid;
  assign drain_write = drain_valid && drain_ready;

  assign fifo_write = track_write || drain_write;
  assign fifo_write_data = track_valid ? track_data : drain_data;
  assign frame_done = drain_write && drain_last;

endmodule
