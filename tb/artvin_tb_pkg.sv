package artvin_tb_pkg;

  // register addresses
  localparam bit [6:0] ADDR_ID = 7'h00;
  localparam bit [6:0] ADDR_CONTROL = 7'h01;
  localparam bit [6:0] ADDR_CODE = 7'h02;
  localparam bit [6:0] ADDR_TAPS = 7'h03;
  localparam bit [6:0] ADDR_SEED = 7'h04;
  localparam bit [6:0] ADDR_HET_FREQ = 7'h05;
  localparam bit [6:0] ADDR_DC = 7'h06;
  localparam bit [6:0] ADDR_LOOP = 7'h07;
  localparam bit [6:0] ADDR_LOCK_THRESHOLD = 7'h08;
  localparam bit [6:0] ADDR_CHANNEL_ENABLE = 7'h09;
  localparam bit [6:0] ADDR_MAP = 7'h0A;
  localparam bit [6:0] ADDR_STATUS = 7'h0B;
  localparam bit [6:0] ADDR_IRQ_STATUS = 7'h0C;
  localparam bit [6:0] ADDR_IRQ_ENABLE = 7'h0D;
  localparam bit [6:0] ADDR_OVR_COUNT = 7'h0E;
  localparam bit [6:0] ADDR_DROP_COUNT = 7'h0F;
  localparam bit [6:0] ADDR_WAIT_COUNT = 7'h10;
  localparam bit [6:0] ADDR_MAP_COUNT = 7'h11;
  localparam bit [6:0] ADDR_CH_DELAY = 7'h18;
  localparam bit [6:0] ADDR_CH_PHASE = 7'h20;
  localparam bit [6:0] ADDR_CH_FREQ = 7'h28;

  // control bits
  localparam bit [31:0] CONTROL_SOFT_RESET = 32'h1;
  localparam bit [31:0] CONTROL_RUN = 32'h2;
  localparam bit [31:0] CONTROL_MODE = 32'h4;
  localparam bit [31:0] CONTROL_RESTART = 32'h8;

  // status and interrupt bits
  localparam int STATUS_SOFT_RESET = 0;
  localparam int STATUS_FIFO_FULL = 1;
  localparam int STATUS_MAP_WAITING = 2;
  localparam int STATUS_FRAME_QUEUED = 3;
  localparam int STATUS_MODE_PENDING = 4;
  localparam int STATUS_RUNNING = 5;
  localparam int IRQ_FRAME_DONE = 0;
  localparam int IRQ_RECORD_DROPPED = 1;
  localparam int IRQ_MAP_WAIT = 2;
  localparam int IRQ_LOCK_CHANGE = 3;
  localparam int IRQ_WRITE_IGNORED = 4;
  localparam int IRQ_OVERRANGE = 5;

  typedef enum int {
    EVENT_RESTART,
    EVENT_STOP,
    EVENT_HOLD_DATAPATH,
    EVENT_RELEASE_DATAPATH,
    EVENT_CHIP_RESET,
    EVENT_CHIP_RELEASE,
    EVENT_MODE
  } event_kind_t;

  // first to last is the window of edges in which the event lands
  typedef struct {
    event_kind_t kind;
    longint      first;
    longint      last;
    longint      predicted;
    int          value;
  } bench_event_t;

  typedef struct {
    longint   at_edge;
    bit [6:0] address;
    bit [31:0] data;
    longint   first;
  } register_write_t;

  typedef struct {
    bit        marker;
    bit [63:0] data;
    longint    at_edge;
  } record_item_t;

  typedef struct {
    bit        marker;
    bit [63:0] data;
    longint    period;
  } expected_item_t;

  class search_period;
    longint index;
    longint epoch;
    int     bin_count;
    int     segment;
    bit     code[];
    int     sample_i[];
    int     sample_q[];
  endclass

  // a period that ran while a completed map waited for the drain
  typedef struct {
    longint epoch;
    longint last;
  } lost_period_t;

endpackage
