module reg_file
  import artvin_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        datapath_reset,

  input  logic        bus_write,
  input  logic        bus_read,
  input  logic [6:0]  bus_address,
  input  logic [31:0] bus_write_data,
  output logic [31:0] bus_read_data,

  output logic        soft_reset,
  output logic        run,
  output logic        mode,
  output logic        restart,
  output logic [1:0]  code_length,
  output logic [9:0]  code_taps,
  output logic [9:0]  code_seed,
  output logic [31:0] het_freq,
  output logic [3:0]  dc_shift,
  output logic        dc_enable,
  output logic [2:0]  kp,
  output logic [3:0]  ki,
  output logic [3:0]  kd,
  output logic [26:0] lock_threshold,
  output logic [7:0]  channel_enable,
  output logic [5:0]  sweeps,

  output logic        delay_write,
  output logic [2:0]  delay_write_channel,
  output logic [23:0] delay_write_value,
  output logic        overrange_clear,

  input  logic        fifo_full,
  input  logic        map_waiting,
  input  logic        frame_active,
  input  logic        mode_pending,
  input  logic        running,
  input  logic [CHANNELS-1:0] locked,

  input  logic        frame_done,
  input  logic        record_dropped,
  input  logic        map_wait_event,
  input  logic        wait_increment,
  input  logic        overrange,
  input  logic [15:0] overrange_count,
  input  logic [15:0] map_count,

  input  logic [23:0] delay [CHANNELS],
  input  logic [31:0] phase [CHANNELS],
  input  logic [23:0] freq [CHANNELS],

  output logic        irq,
  output logic        lock
);

  localparam logic [6:0] ID_ADDRESS = 7'h00;
  localparam logic [6:0] CONTROL_ADDRESS = 7'h01;
  localparam logic [6:0] CODE_ADDRESS = 7'h02;
  localparam logic [6:0] TAPS_ADDRESS = 7'h03;
  localparam logic [6:0] SEED_ADDRESS = 7'h04;
  localparam logic [6:0] HET_FREQ_ADDRESS = 7'h05;
  localparam logic [6:0] DC_ADDRESS = 7'h06;
  localparam logic [6:0] LOOP_ADDRESS = 7'h07;
  localparam logic [6:0] LOCK_THRESHOLD_ADDRESS = 7'h08;
  localparam logic [6:0] CHANNEL_ENABLE_ADDRESS = 7'h09;
  localparam logic [6:0] MAP_ADDRESS = 7'h0A;
  localparam logic [6:0] STATUS_ADDRESS = 7'h0B;
  localparam logic [6:0] IRQ_STATUS_ADDRESS = 7'h0C;
  localparam logic [6:0] IRQ_ENABLE_ADDRESS = 7'h0D;
  localparam logic [6:0] OVR_COUNT_ADDRESS = 7'h0E;
  localparam logic [6:0] DROP_COUNT_ADDRESS = 7'h0F;
  localparam logic [6:0] WAIT_COUNT_ADDRESS = 7'h10;
  localparam logic [6:0] MAP_COUNT_ADDRESS = 7'h11;
  localparam logic [3:0] CH_DELAY_BLOCK = 4'h3;
  localparam logic [3:0] CH_PHASE_BLOCK = 4'h4;
  localparam logic [3:0] CH_FREQ_BLOCK = 4'h5;

  localparam logic [31:0] ID_VALUE = 32'hA7DE_0800 + 32'(LANES);

  logic        write_control;
  logic        write_irq_status;
  logic        write_drop_count;
  logic        write_wait_count;
  logic        write_delay;
  logic        datapath_held;
  logic        write_ignored;
  logic        soft_reset_clear;
  logic        write_restart;
  logic        datapath_reset_seen;
  logic        soft_reset_end;
  logic        lock_next;
  logic        lock_change;
  logic [5:0]  irq_status;
  logic [5:0]  irq_enable;
  logic [5:0]  irq_set;
  logic [5:0]  irq_clear;
  logic [15:0] drop_count;
  logic [15:0] wait_count;
  logic [15:0] status;
  logic [31:0] read_value;

  // write decode
  assign write_control = bus_write && bus_address == CONTROL_ADDRESS;
  assign write_irq_status = bus_write && bus_address == IRQ_STATUS_ADDRESS;
  assign write_drop_count = bus_write && bus_address == DROP_COUNT_ADDRESS;
  assign write_wait_count = bus_write && bus_address == WAIT_COUNT_ADDRESS;
  assign write_delay = bus_write && bus_address[6:3] == CH_DELAY_BLOCK;
  assign overrange_clear = bus_write && bus_address == OVR_COUNT_ADDRESS;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 1'b0;
      run <= 1'b0;
      mode <= 1'b0;
    end else if (write_control) begin
      soft_reset <= bus_write_data[0];
      run <= bus_write_data[1];
      mode <= bus_write_data[2];
    end
  end

  // restart requests
  // a write that ends the soft reset makes no request of its own. the request follows
  // once the datapath has left reset, so that the front end sees the restart and a RUN
  // rise in the same write does not make a second one.
  assign soft_reset_clear = write_control && soft_reset && !bus_write_data[0];
  assign write_restart = write_control && !soft_reset_clear && (bus_write_data[3] || (bus_write_data[1] && !run));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_reset_seen <= 1'b0;
    end else begin
      datapath_reset_seen <= datapath_reset;
    end
  end

  assign soft_reset_end = datapath_reset_seen && !datapath_reset && run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= write_restart || soft_reset_end;
    end
  end

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_length <= 2'd3;
    end else if (bus_write && bus_address == CODE_ADDRESS) begin
      code_length <= bus_write_data[1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_taps <= 10'h240;
    end else if (bus_write && bus_address == TAPS_ADDRESS) begin
      code_taps <= bus_write_data[9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_seed <= 10'h001;
    end else if (bus_write && bus_address == SEED_ADDRESS) begin
      code_seed <= bus_write_data[9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      het_freq <= '0;
    end else if (bus_write && bus_address == HET_FREQ_ADDRESS) begin
      het_freq <= bus_write_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_shift <= 4'hA;
      dc_enable <= 1'b1;
    end else if (bus_write && bus_address == DC_ADDRESS) begin
      dc_shift <= bus_write_data[3:0];
      dc_enable <= bus_write_data[4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kp <= 3'd1;
      ki <= 4'd4;
      kd <= 4'd2;
    end else if (bus_write && bus_address == LOOP_ADDRESS) begin
      kp <= bus_write_data[2:0];
      ki <= bus_write_data[11:8];
      kd <= bus_write_data[19:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_threshold <= 27'h10000;
    end else if (bus_write && bus_address == LOCK_THRESHOLD_ADDRESS) begin
      lock_threshold <= bus_write_data[26:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= 8'hFF;
    end else if (bus_write && bus_address == CHANNEL_ENABLE_ADDRESS) begin
      channel_enable <= bus_write_data[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeps <= '0;
    end else if (bus_write && bus_address == MAP_ADDRESS) begin
      sweeps <= bus_write_data[5:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (bus_write && bus_address == IRQ_ENABLE_ADDRESS) begin
      irq_enable <= bus_write_data[5:0];
    end
  end

  // channel delay writes
  assign datapath_held = soft_reset || datapath_reset;
  assign delay_write = write_delay && !datapath_held;
  assign write_ignored = write_delay && datapath_held;
  assign delay_write_channel = bus_address[2:0];
  assign delay_write_value = bus_write_data[23:0];

  // lock pin
  assign lock_next = mode && channel_enable != '0 && (locked | ~channel_enable) == '1;
  assign lock_change = lock_next != lock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock <= 1'b0;
    end else begin
      lock <= lock_next;
    end
  end

  // interrupt status
  assign irq_set = {overrange, write_ignored, lock_change, map_wait_event, record_dropped, frame_done};
  assign irq_clear = write_irq_status ? bus_write_data[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  assign irq = (irq_status & irq_enable) != '0;

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (datapath_reset) begin
      drop_count <= '0;
    end else if (write_drop_count) begin
      drop_count <= {15'd0, record_dropped};
    end else if (record_dropped && drop_count != '1) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (datapath_reset) begin
      wait_count <= '0;
    end else if (write_wait_count) begin
      wait_count <= {15'd0, wait_increment};
    end else if (wait_increment && wait_count != '1) begin
      wait_count <= wait_count + 16'd1;
    end
  end

  // read
  // running comes from the modulator, which the soft reset does not stop
  // datapath status reads as its reset value while the soft reset holds the datapath
  assign status = datapath_reset ? 16'h0001 : {locked, 2'b00, running, mode_pending, frame_active, map_waiting, fifo_full, 1'b0};

  always_comb begin
    read_value = '0;
    case (bus_address[6:3])
      CH_DELAY_BLOCK: read_value = {8'd0, delay[bus_address[2:0]]};
      CH_PHASE_BLOCK: read_value = phase[bus_address[2:0]];
      CH_FREQ_BLOCK: read_value = {8'd0, freq[bus_address[2:0]]};
      default: begin
        case (bus_address)
          ID_ADDRESS: read_value = ID_VALUE;
          CONTROL_ADDRESS: read_value = {29'd0, mode, run, soft_reset};
          CODE_ADDRESS: read_value = {30'd0, code_length};
          TAPS_ADDRESS: read_value = {22'd0, code_taps};
          SEED_ADDRESS: read_value = {22'd0, code_seed};
          HET_FREQ_ADDRESS: read_value = het_freq;
          DC_ADDRESS: read_value = {27'd0, dc_enable, dc_shift};
          LOOP_ADDRESS: read_value = {12'd0, kd, 4'd0, ki, 5'd0, kp};
          LOCK_THRESHOLD_ADDRESS: read_value = {5'd0, lock_threshold};
          CHANNEL_ENABLE_ADDRESS: read_value = {24'd0, channel_enable};
          MAP_ADDRESS: read_value = {26'd0, sweeps};
          STATUS_ADDRESS: read_value = {16'd0, status};
          IRQ_STATUS_ADDRESS: read_value = {26'd0, irq_status};
          IRQ_ENABLE_ADDRESS: read_value = {26'd0, irq_enable};
          OVR_COUNT_ADDRESS: read_value = {16'd0, overrange_count};
          DROP_COUNT_ADDRESS: read_value = {16'd0, drop_count};
          WAIT_COUNT_ADDRESS: read_value = {16'd0, wait_count};
          MAP_COUNT_ADDRESS: read_value = {16'd0, map_count};
          default: read_value = '0;
        endcase
      end
    endcase
  end

  // held until the next read, because the SPI slave shifts it out without a
  // synchronizer long after bus_read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_read_data <= '0;
    end else if (bus_read) begin
      bus_read_data <= read_value;
    end
  end

endmodule
