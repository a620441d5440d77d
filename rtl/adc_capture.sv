module adc_capture (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [13:0]        adc_data,
  input  logic               adc_ovr,
  input  logic               overrange_clear,
  output logic signed [13:0] sample,
  output logic               sample_ovr,
  output logic [15:0]        overrange_count
);

  // register 1, placed against the pads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      sample_ovr <= 1'b0;
    end else begin
      sample <= adc_data;
      sample_ovr <= adc_ovr;
    end
  end

  // a clear in the cycle of an increment leaves 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrange_count <= '0;
    end else if (overrange_clear) begin
      overrange_count <= {15'd0, sample_ovr};
    end else if (sample_ovr && overrange_count != '1) begin
      overrange_count <= overrange_count + 16'd1;
    end
  end

endmodule
