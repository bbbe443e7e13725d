// DBI decode, parity and training checks

module link_dbi
  import lrx_pkg::*;
#(
  localparam int PHASE_BITS  = $clog2(MARKER_PERIOD),
  localparam int VOTE_GROUPS = 4,
  localparam int GROUP_LANES = LOG_LANES / VOTE_GROUPS,
  localparam int SETTLE      = DESKEW_DEPTH + 4,
  localparam int SETTLE_BITS = $clog2(SETTLE + 1),
  localparam int TRAIN_HOLD  = 4 * MARKER_PERIOD,
  localparam int HOLD_BITS   = $clog2(TRAIN_HOLD + 1)
) (
  input  logic                           lclk,
  input  logic                           rst_n,

  input  logic [LOG_LANES*WORD_BITS-1:0] in_data,
  input  logic                           in_valid,
  input  logic                           train,
  input  logic                           train_rise,
  input  logic [LOG_LANES-1:0]           locked,
  input  logic [LOG_LANES*3-1:0]         bitoff,
  input  logic [LOG_LANES*3-1:0]         delay,

  output logic [DATA_BITS-1:0]           out_data,
  output logic                           out_valid,
  output logic [DATA_LANES-1:0]          parity_error,
  output logic [LOG_LANES-1:0]           train_error,
  output logic [VOTE_GROUPS*3-1:0]       sod_count,
  output logic [VOTE_GROUPS*3-1:0]       mark_count,
  output logic [VOTE_GROUPS*3-1:0]       fill_count,
  output logic                           train_ok
);

  // Gather DBI and parity bits
  logic [DATA_LANES-1:0] lane_dbi;
  logic [DATA_LANES-1:0] lane_parity;

  assign lane_dbi    = {in_data[WORD_BITS*LANE_DBI1 +: WORD_BITS], in_data[WORD_BITS*LANE_DBI0 +: WORD_BITS]};
  assign lane_parity = {in_data[WORD_BITS*LANE_PAR1 +: WORD_BITS], in_data[WORD_BITS*LANE_PAR0 +: WORD_BITS]};

  // Invert and check parity
  // Parity covers the byte as sent together with its DBI bit, so a flipped
  // DBI bit is caught even though it inverts the whole byte.
  logic [DATA_BITS-1:0]  data_word;
  logic [DATA_LANES-1:0] parity_mismatch;

  always_comb begin
    for (int j = 0; j < DATA_LANES; j++) begin
      data_word[WORD_BITS*j +: WORD_BITS] = in_data[WORD_BITS*j +: WORD_BITS] ^ {WORD_BITS{lane_dbi[j]}};
      parity_mismatch[j] = ^{in_data[WORD_BITS*j +: WORD_BITS], lane_dbi[j], lane_parity[j]};
    end
  end

  always_ff @(posedge lclk) begin
    out_data     <= data_word;
    parity_error <= parity_mismatch;
  end

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Count start-of-data and pattern votes
  // Only group sums are formed here. The gear adds them, which keeps both
  // stages shallow.
  logic [LOG_LANES-1:0] sod_match;
  logic [LOG_LANES-1:0] mark_match;
  logic [LOG_LANES-1:0] fill_match;

  always_comb begin
    for (int i = 0; i < LOG_LANES; i++) begin
      sod_match[i]  = in_data[WORD_BITS*i +: WORD_BITS] == TRAIN_SOD;
      mark_match[i] = in_data[WORD_BITS*i +: WORD_BITS] == TRAIN_MARK;
      fill_match[i] = in_data[WORD_BITS*i +: WORD_BITS] == TRAIN_FILL;
    end
  end

  logic [VOTE_GROUPS*3-1:0] sod_group;
  logic [VOTE_GROUPS*3-1:0] mark_group;
  logic [VOTE_GROUPS*3-1:0] fill_group;

  always_comb begin
    sod_group  = '0;
    mark_group = '0;
    fill_group = '0;
    for (int g = 0; g < VOTE_GROUPS; g++) begin
      for (int l = 0; l < GROUP_LANES; l++) begin
        sod_group[3*g +: 3]  = sod_group[3*g +: 3] + 3'(sod_match[GROUP_LANES*g + l]);
        mark_group[3*g +: 3] = mark_group[3*g +: 3] + 3'(mark_match[GROUP_LANES*g + l]);
        fill_group[3*g +: 3] = fill_group[3*g +: 3] + 3'(fill_match[GROUP_LANES*g + l]);
      end
    end
  end

  always_ff @(posedge lclk) begin
    sod_count  <= sod_group;
    mark_count <= mark_group;
    fill_count <= fill_group;
  end

  // Hold the check off after a training starts
  // Data words still arrive for a while after train rises (the PHY output
  // stage, the far end's switch to the pattern, the channel and the pipeline
  // up to here), and two data bytes of the marker's value 16 words apart can
  // lock a lane and arm its check. The hold covers the far end's 16 words at
  // the pins, the pipeline and one marker period in which such a lock is
  // lost.
  logic [HOLD_BITS-1:0] train_hold_q;

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      train_hold_q <= '0;
    end else if (train_rise) begin
      train_hold_q <= HOLD_BITS'(TRAIN_HOLD);
    end else if (train_hold_q != '0) begin
      train_hold_q <= train_hold_q - 1'b1;
    end
  end

  // Check training pattern
  logic [LOG_LANES-1:0] lane_armed;
  logic [LOG_LANES-1:0] lane_error;

  for (genvar i = 0; i < LOG_LANES; i++) begin : g_lane
    logic [WORD_BITS-1:0]   word;
    logic                   is_mark;
    logic                   armed_q;
    logic [PHASE_BITS-1:0]  position_q;
    logic                   expect_mark;
    logic [5:0]             setting_q;
    logic [SETTLE_BITS-1:0] settle_q;

    // Hold the check off after a setting change
    // A new word delay acts on the next word that leaves the deskew, so the
    // check disarms on the edge after the change itself. A new bit offset
    // reaches this stage a few words later and breaks the lane's sequence
    // once, so the check waits out the pipeline and the longest delay and
    // then re-arms on the next marker.
    logic setting_change;

    assign setting_change = setting_q != {bitoff[3*i +: 3], delay[3*i +: 3]};

    always_ff @(posedge lclk) begin
      setting_q <= {bitoff[3*i +: 3], delay[3*i +: 3]};
    end

    always_ff @(posedge lclk) begin
      if (!rst_n) begin
        settle_q <= '0;
      end else if (setting_change) begin
        settle_q <= SETTLE_BITS'(SETTLE);
      end else if (settle_q != '0) begin
        settle_q <= settle_q - 1'b1;
      end
    end

    assign word        = in_data[WORD_BITS*i +: WORD_BITS];
    assign is_mark     = word == TRAIN_MARK;
    assign expect_mark = position_q == PHASE_BITS'(MARKER_PERIOD - 1);

    // Arm on the first marker after lock. A marker out of place counts one
    // error and restarts the lane's sequence from it.
    always_ff @(posedge lclk) begin
      if (!rst_n || !train || train_rise || train_hold_q != '0 || !locked[i] || setting_change || settle_q != '0) begin
        armed_q    <= 1'b0;
        position_q <= '0;
      end else if (in_valid) begin
        if (is_mark) begin
          armed_q    <= 1'b1;
          position_q <= '0;
        end else begin
          position_q <= position_q + 1'b1;
        end
      end
    end

    always_comb begin
      if (expect_mark) begin
        lane_error[i] = armed_q & in_valid & (word != TRAIN_MARK);
      end else begin
        lane_error[i] = armed_q & in_valid & (word != TRAIN_FILL);
      end
    end

    assign lane_armed[i] = armed_q;
  end

  // Register error strobes
  logic clean_valid_q;
  logic all_ready_q;

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      train_error   <= '0;
      clean_valid_q <= 1'b0;
      all_ready_q   <= 1'b0;
    end else begin
      train_error   <= lane_error & {LOG_LANES{train}};
      clean_valid_q <= in_valid & train;
      all_ready_q   <= (&locked) & (&lane_armed);
    end
  end

  // Count clean words
  localparam int CLEAN_BITS = PHASE_BITS + 1;

  logic [CLEAN_BITS-1:0] clean_count_q;
  logic                  clean_word;

  assign clean_word = clean_valid_q & all_ready_q & ~(|train_error);

  always_ff @(posedge lclk) begin
    if (!rst_n || !clean_word) begin
      clean_count_q <= '0;
      train_ok      <= 1'b0;
    end else begin
      if (clean_count_q != CLEAN_BITS'(MARKER_PERIOD)) begin
        clean_count_q <= clean_count_q + 1'b1;
      end
      train_ok <= clean_count_q >= CLEAN_BITS'(MARKER_PERIOD - 1);
    end
  end

endmodule
