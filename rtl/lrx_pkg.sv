// Bisbeeite-LRX package

package lrx_pkg;

  // link geometry
  localparam int PHY_LANES  = 22;
  localparam int LOG_LANES  = 20;
  localparam int DATA_LANES = 16;
  localparam int WORD_BITS  = 8;
  localparam int DATA_BITS  = DATA_LANES * WORD_BITS;

  // logical lane roles in the identity map
  localparam int LANE_DBI0 = 16;
  localparam int LANE_DBI1 = 17;
  localparam int LANE_PAR0 = 18;
  localparam int LANE_PAR1 = 19;

  // deskew depth in words, 2 to 6 accepted
  // Benches of the other accepted depths set LRX_DESKEW_DEPTH.
`ifdef LRX_DESKEW_DEPTH
  localparam int DESKEW_DEPTH = `LRX_DESKEW_DEPTH;
`else
  localparam int DESKEW_DEPTH = 4;
`endif

  // elastic buffer
  localparam int EBUF_DEPTH     = 8;
  localparam int EBUF_START     = 2;
  localparam int EBUF_HIGH      = 5;

  // training pattern
  localparam int          MARKER_PERIOD = 16;
  localparam logic [7:0]  TRAIN_MARK    = 8'hFF;
  localparam logic [7:0]  TRAIN_FILL    = 8'h00;
  localparam logic [7:0]  TRAIN_SOD     = 8'hC3;
  localparam int          SOD_VOTES     = 11;

  // error counters
  localparam int CNT_BITS = 16;

  // switch port
  localparam int SW_CREDITS   = 17;
  localparam int SW_FLUSH_CYC = 8;

  // receive buffer
  localparam int RXBUF_ROWS = 64;

  // scan chains
  localparam int LINK_CHAINS = 16;
  localparam int TOP_CHAINS  = 16;

endpackage
