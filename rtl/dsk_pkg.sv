`ifndef DSK_DELAY_DEPTH
`define DSK_DELAY_DEPTH 128
`endif

package dsk_pkg;

  // delay line
  localparam int DELAY_DEPTH = `DSK_DELAY_DEPTH;
  localparam int D_MIN = 3;
  localparam int D_MAX = DELAY_DEPTH - 1;
  localparam int EGRESS_OFFSET = 5;
  localparam int ENTRY_WIDTH = 7;

  // word fields
  localparam int WORD_WIDTH = 100;
  localparam int KIND_MSB = 99;
  localparam int KIND_LSB = 98;
  localparam int SOURCE_MSB = 97;
  localparam int SOURCE_LSB = 94;
  localparam int PATH_MSB = 93;
  localparam int PATH_LSB = 88;
  localparam int SEND_MSB = 87;
  localparam int SEND_LSB = 72;

  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_PROBE = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // slice
  localparam int LINKS_PER_SLICE = 4;
  localparam int SLICES = 4;
  localparam int LINKS = SLICES * LINKS_PER_SLICE;
  localparam int PROBE_INTERVAL = 64;
  localparam int CFG_LATENCY = 2;

  // chip time stages between the top's counter and a slice's link logic
  localparam int TIME_WIDTH = 16;

  // top
  localparam int LOOKUP_LATENCY = 3;
  localparam int SOURCES = 16;
  localparam int PATHS = 64;
  localparam int FLOWS = 512;

endpackage
