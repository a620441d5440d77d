module sample_fanout
  import artvin_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [14:0] baseband_i,
  input  logic signed [14:0] baseband_q,
  input  logic               baseband_ovr,
  output logic signed [14:0] lane_i [CHANNELS],
  output logic signed [14:0] lane_q [CHANNELS],
  output logic               lane_ovr
);

  // register 5, the trunk
  logic signed [14:0] trunk_i;
  logic signed [14:0] trunk_q;
  logic               trunk_ovr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trunk_i <= '0;
      trunk_q <= '0;
      trunk_ovr <= 1'b0;
    end else begin
      trunk_i <= baseband_i;
      trunk_q <= baseband_q;
      trunk_ovr <= baseband_ovr;
    end
  end

  // Register 6 is one copy at the foot of each channel column. The copies are kept, because a
  // merged register would drive every lane of the field.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_column
    (* keep *) logic signed [14:0] column_i;
    (* keep *) logic signed [14:0] column_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        column_i <= '0;
        column_q <= '0;
      end else begin
        column_i <= trunk_i;
        column_q <= trunk_q;
      end
    end

    assign lane_i[c] = column_i;
    assign lane_q[c] = column_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_ovr <= 1'b0;
    end else begin
      lane_ovr <= trunk_ovr;
    end
  end

endmodule
