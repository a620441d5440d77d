module result_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        result_phase,
  input  logic        read_valid,
  output logic        read_ready,
  input  logic [63:0] read_data,
  output logic [3:0]  res_data,
  output logic        res_valid
);

  logic [3:0] position;
  logic [3:0] index;
  logic       continuing;
  logic       starting;

  assign continuing = res_valid && position != 4'd0;

  // a record starts when result_phase is 1, so that its first nibble is on the pins
  // in a cycle with result_phase 0 and goes with a rising res_clk edge
  assign starting = !continuing && read_valid && result_phase;
  assign index = continuing ? position - 4'd1 : 4'd15;
  assign read_ready = continuing && position == 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      position <= '0;
      res_data <= '0;
    end else begin
      res_valid <= continuing || starting;
      position <= index;
      res_data <= (continuing || starting) ? read_data[index * 4 +: 4] : 4'd0;
    end
  end

endmodule
