module result_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [63:0] write_data,
  output logic        full,
  output logic        read_valid,
  input  logic        read_ready,
  output logic [63:0] read_data,
  output logic        memory_write,
  output logic [8:0]  memory_write_address,
  output logic [63:0] memory_write_data,
  output logic        memory_read,
  output logic [8:0]  memory_read_address,
  input  logic [63:0] memory_read_data
);

  logic [9:0]  count;
  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic        memory_empty;
  logic        fetched;
  logic        output_valid;
  logic [63:0] output_data;
  logic        pop;
  logic        output_free;
  logic        bypass;
  logic        advance;

  // occupancy
  // count includes the memory's read port and the output register, so that full
  // means 512 records in all
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (write && !pop) begin
      count <= count + 10'd1;
    end else if (pop && !write) begin
      count <= count - 10'd1;
    end
  end

  assign full = count[9];
  assign memory_empty = write_pointer == read_pointer;

  // records move from the memory to its read port, which holds the data until the
  // next read, and from there to the output register. a record written while all
  // three are empty goes straight to the output register.
  assign pop = output_valid && read_ready;
  assign output_free = !output_valid || pop;
  assign advance = fetched && output_free;
  assign bypass = write && memory_empty && !fetched && output_free;

  // memory ports
  // the read pointer only reaches addresses written in earlier cycles, so a read
  // never meets the write on one address
  assign memory_write = write && !bypass;
  assign memory_write_address = write_pointer[8:0];
  assign memory_write_data = write_data;
  assign memory_read = !memory_empty && (!fetched || output_free);
  assign memory_read_address = read_pointer[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (memory_write) begin
      write_pointer <= write_pointer + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (memory_read) begin
      read_pointer <= read_pointer + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched <= 1'b0;
    end else if (memory_read) begin
      fetched <= 1'b1;
    end else if (advance) begin
      fetched <= 1'b0;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (advance || bypass) begin
      output_valid <= 1'b1;
    end else if (pop) begin
      output_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_data <= '0;
    end else if (advance) begin
      output_data <= memory_read_data;
    end else if (bypass) begin
      output_data <= write_data;
    end
  end

  assign read_valid = output_valid;
  assign read_data = output_data;

endmodule
