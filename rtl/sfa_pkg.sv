package sfa_pkg;

  // buffer and queue sizes
  localparam int NUM_QUEUES = 256;
  localparam int QUEUE_BITS = 8;
  localparam int NUM_PAGES = 96;
  localparam int PAGE_BITS = 7;
  localparam int NUM_BANKS = 12;
  localparam int NUM_PAIRS = 6;
  localparam int BANK_ADDR_BITS = 9;
  localparam int BEATS_PER_PAGE = 32;
  localparam int BEAT_COUNT_BITS = 6;

  // read groups, one per bank row
  localparam int NUM_READ_GROUPS = 4;
  localparam int GROUP_BANKS = 3;
  localparam int GROUP_SLOT_BITS = 2;

  // carriers and frames
  localparam int CARRIER_BITS = 4;
  localparam int MODCOD_BITS = 6;
  localparam int NUM_MODCODS = 64;
  localparam int GAIN_BITS = 11;
  localparam int SF_LENGTH_BITS = 13;
  localparam int FRAME_CU_BITS = 12;
  localparam int SF_CUS_DEFAULT = 6806;
  localparam int SCRAMBLER_BITS = 18;

  // modulations
  localparam logic [1:0] MOD_PI2BPSK = 2'd0;
  localparam logic [1:0] MOD_QPSK = 2'd1;
  localparam logic [1:0] MOD_8PSK = 2'd2;

  // frame sizes
  localparam logic [1:0] SIZE_NORMAL = 2'd0;
  localparam logic [1:0] SIZE_MEDIUM = 2'd1;
  localparam logic [1:0] SIZE_SHORT = 2'd2;

  // fec_tuser fields
  localparam int TUSER_BITS = 24;
  localparam int TUSER_SIZE_LSB = 0;
  localparam int TUSER_MODCOD_LSB = 2;
  localparam int TUSER_QUEUE_LSB = 8;
  localparam int TUSER_CARRIER_LSB = 16;
  localparam int TUSER_PAGE_START = 20;
  localparam int TUSER_FRAME_START = 21;

  // one MODCOD table entry, as laid out in its register
  typedef struct packed {
    logic                 valid;
    logic                 vlsnr;
    logic [1:0]           modulation;
    logic                 spare;
    logic [GAIN_BITS-1:0] gain;
  } modcod_entry_t;

  // first-page metadata of a frame
  typedef struct packed {
    logic [MODCOD_BITS-1:0] modcod;
    logic [1:0]             size;
    logic [2:0]             spread;
    logic                   pilots;
  } frame_meta_t;

  // what the scheduler hands a lane for its next frame
  typedef struct packed {
    logic                    drop;
    logic [QUEUE_BITS-1:0]   queue;
    logic [PAGE_BITS-1:0]    first_page;
    logic [MODCOD_BITS-1:0]  modcod;
    logic [1:0]              modulation;
    logic                    vlsnr;
    logic [2:0]              spread;
    logic                    pilots;
    logic [1:0]              size;
    logic [FRAME_CU_BITS-1:0] cus;
    logic [GAIN_BITS-1:0]    gain;
  } ticket_t;

endpackage
