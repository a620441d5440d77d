package artvin_pkg;

  // sizing
  localparam int LANES = 6;
  localparam int CHANNELS = 8;
  localparam int PROMPT_LANE = LANES / 2;

  // sample path
  localparam int ADC_BITS = 14;
  localparam int SAMPLE_BITS = 15;
  localparam int ACC_BITS = 26;

  // code
  localparam int LFSR_BITS = 10;
  localparam int BIN_BITS = 11;
  localparam int MAX_BINS = 2046;

  // map memory
  localparam int MAP_WORD_BITS = 32;
  localparam int MAP_ADDR_BITS = 10;

  // records and fifo
  localparam int RECORD_BITS = 64;
  localparam int FIFO_ADDR_BITS = 9;

  // loop engine
  localparam int PHASE_BITS = 32;
  localparam int ANGLE_BITS = 16;
  localparam int FREQ_BITS = 24;
  localparam int DELAY_BITS = 24;
  localparam int DELAY_FRACTION_BITS = 13;
  localparam int DISCRIMINATOR_FRACTION_BITS = 12;

endpackage
