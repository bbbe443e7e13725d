// Link partition

module lrx_link
  import lrx_pkg::*;
(
  input  logic         rxclk,
  input  logic         phy_rst_n,
  input  logic [175:0] phy_rxd,
  output logic [21:0]  phy_lane_off,
  output logic         phy_train,
  input  logic         lclk,
  input  logic         lclk_d2,
  input  logic         lclk_d4,
  input  logic         lrst_n,
  output logic         lnk_valid,
  output logic [255:0] lnk_data,
  output logic [19:0]  lnk_locked,
  output logic [59:0]  lnk_offset,
  output logic [79:0]  lnk_phase,
  output logic         lnk_train_ok,
  output logic         lnk_run,
  output logic         lnk_ebuf_ok,
  output logic         lnk_ebuf_err,
  input  logic [99:0]  cfg_sel,
  input  logic [59:0]  cfg_bitoff,
  input  logic [59:0]  cfg_delay,
  input  logic         cfg_train,
  input  logic         cfg_run,
  input  logic         cfg_clear,
  input  logic [5:0]   csr_addr,
  input  logic         csr_rd,
  output logic [15:0]  csr_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains are stitched after placement, so the RTL leaves scan_in unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int PHY_BITS = PHY_LANES * WORD_BITS;
  localparam int LOG_BITS = LOG_LANES * WORD_BITS;

  assign scan_out = '0;

  // Retime reset into lclk
  // The local copy gets a whole lclk cycle to fan out over the partition,
  // rather than what is left of one after the route from the top.
  logic lclk_rst_n;
  logic divided_rst_n;

  always_ff @(posedge lclk) begin
    lclk_rst_n <= lrst_n;
  end

  // Copy it again for the lclk_d2 and lclk_d4 retimes
  // The top changes lrst_n only between lclk_d2 edges, so lclk_rst_n changes
  // on them and this copy between them again. The retimes then read a
  // register that never changes on a shared edge, over an internal path of
  // one lclk period.
  always_ff @(posedge lclk) begin
    divided_rst_n <= lclk_rst_n;
  end

  // Capture PHY words
  logic [PHY_BITS-1:0] cap_data;

  link_capture u_capture (
    .rxclk    (rxclk),
    .phy_rxd  (phy_rxd),
    .cap_data (cap_data)
  );

  // Cross into lclk
  logic [PHY_BITS-1:0] ebuf_data;
  logic                ebuf_valid;
  logic                ebuf_ok;
  logic                ebuf_event;

  link_ebuf u_ebuf (
    .rxclk      (rxclk),
    .lclk       (lclk),
    .phy_rst_n  (phy_rst_n),
    .link_rst_n (lclk_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .wr_data    (cap_data),
    .rd_data    (ebuf_data),
    .rd_valid   (ebuf_valid),
    .ebuf_ok    (ebuf_ok),
    .ebuf_event (ebuf_event)
  );

  // Map lanes
  logic [LOG_BITS-1:0]    xbar_data;
  logic                   xbar_valid;
  logic [LOG_LANES*3-1:0] bitoff;
  logic [LOG_LANES*3-1:0] delay;
  logic                   train;
  logic                   run_enable;
  logic                   train_rise;
  logic                   clear;

  link_xbar u_xbar (
    .lclk         (lclk),
    .rst_n        (lclk_rst_n),
    .cfg_sel      (cfg_sel),
    .cfg_bitoff   (cfg_bitoff),
    .cfg_delay    (cfg_delay),
    .cfg_train    (cfg_train),
    .cfg_run      (cfg_run),
    .cfg_clear    (cfg_clear),
    .in_data      (ebuf_data),
    .in_valid     (ebuf_valid),
    .out_data     (xbar_data),
    .out_valid    (xbar_valid),
    .bitoff       (bitoff),
    .delay        (delay),
    .train        (train),
    .run          (run_enable),
    .train_rise   (train_rise),
    .clear        (clear),
    .phy_lane_off (phy_lane_off),
    .phy_train    (phy_train)
  );

  // Align words
  logic [LOG_BITS-1:0]    align_data;
  logic                   align_valid;
  logic [LOG_LANES-1:0]   locked;
  logic [LOG_LANES*3-1:0] offset;
  logic [LOG_LANES*4-1:0] phase;

  link_align u_align (
    .lclk       (lclk),
    .rst_n      (lclk_rst_n),
    .in_data    (xbar_data),
    .in_valid   (xbar_valid),
    .bitoff     (bitoff),
    .train      (train),
    .train_rise (train_rise),
    .out_data   (align_data),
    .out_valid  (align_valid),
    .locked     (locked),
    .offset     (offset),
    .phase      (phase)
  );

  // Deskew lanes
  logic [LOG_BITS-1:0] deskew_data;
  logic                deskew_valid;

  link_deskew u_deskew (
    .lclk      (lclk),
    .rst_n     (lclk_rst_n),
    .scan_en   (scan_en),
    .in_data   (align_data),
    .in_valid  (align_valid),
    .delay     (delay),
    .out_data  (deskew_data),
    .out_valid (deskew_valid)
  );

  // Decode and check
  logic [DATA_BITS-1:0]  dbi_data;
  logic                  dbi_valid;
  logic [DATA_LANES-1:0] parity_error;
  logic [LOG_LANES-1:0]  train_error;
  logic [11:0]           sod_count;
  logic [11:0]           mark_count;
  logic [11:0]           fill_count;
  logic                  train_ok;

  link_dbi u_dbi (
    .lclk         (lclk),
    .rst_n        (lclk_rst_n),
    .in_data      (deskew_data),
    .in_valid     (deskew_valid),
    .train        (train),
    .train_rise   (train_rise),
    .locked       (locked),
    .bitoff       (bitoff),
    .delay        (delay),
    .out_data     (dbi_data),
    .out_valid    (dbi_valid),
    .parity_error (parity_error),
    .train_error  (train_error),
    .sod_count    (sod_count),
    .mark_count   (mark_count),
    .fill_count   (fill_count),
    .train_ok     (train_ok)
  );

  // Gear to rows
  logic run;
  logic run_word;

  link_gear u_gear (
    .lclk      (lclk),
    .lclk_d2   (lclk_d2),
    .rst_n     (lclk_rst_n),
    .divided_rst_n (divided_rst_n),
    .scan_en   (scan_en),
    .in_data   (dbi_data),
    .in_valid  (dbi_valid),
    .sod_count (sod_count),
    .mark_count(mark_count),
    .fill_count(fill_count),
    .cfg_run   (run_enable),
    .run       (run),
    .run_word  (run_word),
    .lnk_valid (lnk_valid),
    .lnk_data  (lnk_data)
  );

  // Count errors
  logic [LOG_LANES*CNT_BITS-1:0]  train_count;
  logic [DATA_LANES*CNT_BITS-1:0] parity_count;

  link_errcnt u_errcnt (
    .lclk         (lclk),
    .rst_n        (lclk_rst_n),
    .scan_en      (scan_en),
    .train_error  (train_error),
    .parity_error (parity_error),
    .run_word     (run_word),
    .clear        (clear),
    .train_count  (train_count),
    .parity_count (parity_count)
  );

  // Report status
  link_csr u_csr (
    .lclk         (lclk),
    .lclk_d2      (lclk_d2),
    .lclk_d4      (lclk_d4),
    .rst_n        (lclk_rst_n),
    .divided_rst_n (divided_rst_n),
    .scan_en      (scan_en),
    .train_count  (train_count),
    .parity_count (parity_count),
    .locked       (locked),
    .offset       (offset),
    .phase        (phase),
    .train_ok     (train_ok),
    .run          (run),
    .ebuf_ok      (ebuf_ok),
    .ebuf_event   (ebuf_event),
    .clear        (clear),
    .csr_addr     (csr_addr),
    .csr_rd       (csr_rd),
    .csr_rdata    (csr_rdata),
    .lnk_locked   (lnk_locked),
    .lnk_offset   (lnk_offset),
    .lnk_phase    (lnk_phase),
    .lnk_train_ok (lnk_train_ok),
    .lnk_run      (lnk_run),
    .lnk_ebuf_ok  (lnk_ebuf_ok),
    .lnk_ebuf_err (lnk_ebuf_err)
  );

endmodule
