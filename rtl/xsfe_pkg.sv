package xsfe_pkg;

  localparam int BANKS = 12;
  localparam int GROUPS = 4;
  localparam int GROUP_WORDS = 768;
  localparam int PACKET_WORDS_MAX = 384;
  localparam int PACKET_BANDS = 5;
  localparam int SLOTS = 4;
  localparam int SLOT_PACKET_WORDS = 32;
  localparam int TABLE_ENTRIES = 8;

  localparam logic [5:0] NODE_ADDRESS_DEFAULT = 6'h01;
  localparam logic [7:0] BLOCK_ID = 8'h58;

  // stream numbers, in order of use
  localparam logic [1:0] STREAM_SIGNIFICANCE = 2'd0;
  localparam logic [1:0] STREAM_COUNT = 2'd1;
  localparam logic [1:0] STREAM_DATA = 2'd2;
  localparam logic [1:0] STREAM_SIGN = 2'd3;

  typedef struct packed {
    logic [2:0]                    precinct;
    logic [1:0]                    packet;
    logic [9:0]                    base;
    logic [8:0]                    significance_words;
    logic [8:0]                    count_words;
    logic [8:0]                    data_words;
    logic [8:0]                    sign_words;
    logic                          raw;
    logic [2:0]                    band_count;
    logic [2:0]                    first_band;
    logic [PACKET_BANDS-1:0][8:0]  band_groups;
    logic [PACKET_BANDS-1:0][3:0]  truncation;
    logic [PACKET_BANDS-1:0]       vertical;
    logic [PACKET_BANDS-1:0]       significance;
    logic [7:0]                    slice_sequence;
    logic [15:0]                   slice_index;
    logic [15:0]                   picture_count;
    logic                          first_slice;
  } job_t;

endpackage
