module result_receiver (
  input  logic        res_clk,
  input  logic        res_valid,
  input  logic [3:0]  res_data,
  input  longint      edge_count,
  output logic [63:0] record,
  output longint      record_edge,
  output int          records,
  output int          truncated,
  output longint      truncated_edge,
  output int          misaligned,
  output longint      misaligned_edge
);

  logic [63:0] shift;
  int nibbles;
  logic rise_valid;
  logic [3:0] rise_data;

  initial begin
    record = '0;
    record_edge = 0;
    records = 0;
    truncated = 0;
    truncated_edge = 0;
    misaligned = 0;
    misaligned_edge = 0;
    shift = '0;
    nibbles = 0;
  end

  // a record starts on a rising res_clk edge, and each rising-edge nibble pairs with the next falling-edge nibble
  initial forever begin
    @(posedge res_clk);
    rise_valid = res_valid;
    rise_data = res_data;
    @(negedge res_clk);
    if (rise_valid === 1'b1 && res_valid === 1'b1) begin
      shift = {shift[55:0], rise_data, res_data};
      nibbles = nibbles + 2;
      if (nibbles == 16) begin
        record = shift;
        record_edge = edge_count;
        records = records + 1;
        nibbles = 0;
      end
    end else begin
      if (rise_valid === 1'b1 || res_valid === 1'b1) begin
        misaligned = misaligned + 1;
        misaligned_edge = edge_count;
      end
      if (nibbles != 0) begin
        truncated = truncated + 1;
        truncated_edge = edge_count;
      end
      nibbles = 0;
    end
  end

endmodule
