package zsm_pkg;

  // sizing
  localparam int NUM_CHANNELS = 4;
  localparam int NUM_ANTENNAS = 4;
  localparam int NUM_SCAN_CHAINS = 24;
  localparam int CHANNEL_BITS = 2;

  // frame and segment geometry
  localparam int FRAME_LEN = 512;
  localparam int HOP_LEN = 256;
  localparam int BUFFER_LEN = 1024;
  localparam int TABLE_LEN = 32;
  localparam int EXPIRY_DISTANCE = 960;
  localparam int BINS_OUT = 384;

  // data widths
  localparam int SAMPLE_BITS = 16;
  localparam int MIXER_BITS = 20;
  localparam int CIC_BITS = 40;
  localparam int POWER_BITS = 24;
  localparam int SUM_BITS = 32;
  localparam int MAX_BITS = 16;
  localparam int SEQ_BITS = 8;

  // register map, byte addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_SKIP_COUNT = 12'h008;
  localparam logic [11:0] ADDR_PERF_CTRL = 12'h010;
  localparam logic [11:0] ADDR_PERF_CYCLES = 12'h014;
  localparam logic [11:0] ADDR_PERF_BUSY = 12'h018;
  localparam logic [7:0] OFFSET_CTRL = 8'h00;
  localparam logic [7:0] OFFSET_FRAMES = 8'h04;
  localparam logic [7:0] OFFSET_SETTLE = 8'h08;
  localparam logic [7:0] OFFSET_OFFSETS = 8'h0C;
  localparam logic [7:0] OFFSET_CH_STATUS = 8'h10;
  localparam logic [7:0] OFFSET_DROPPED = 8'h14;
  localparam logic [7:0] OFFSET_LOST = 8'h18;
  localparam logic [7:0] OFFSET_TABLE = 8'h80;
  localparam logic [11:0] ADDR_WINDOW = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h5A53_4D00 + NUM_CHANNELS;

  // frame tag, from the scheduler to the power stage
  typedef struct packed {
    logic [CHANNEL_BITS-1:0] channel;
    logic [4:0] entry;
    logic first;
    logic last;
    logic empty;
    logic ovr;
  } frame_tag_t;

  // frame descriptor, from a channel's frame buffer to the scheduler
  typedef struct packed {
    logic [SEQ_BITS-1:0] seq;
    logic [4:0] entry;
    logic last;
    logic ovr;
  } frame_desc_t;

  // closed segment, from the power stage to the readout
  typedef struct packed {
    logic [CHANNEL_BITS-1:0] channel;
    logic [4:0] entry;
    logic [8:0] frames;
    logic summed;
    logic maxed;
  } segment_t;

  // channel settings, from the register file
  typedef struct packed {
    logic enable;
    logic [1:0] antenna;
    logic [2:0] dec;
    logic [7:0] frames_m1;
    logic [15:0] settle;
    logic [4:0] offsets_m1;
  } channel_cfg_t;

endpackage
