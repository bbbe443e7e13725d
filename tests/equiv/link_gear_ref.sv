// Release 1.2 gear with the vote's disarm rule as built, the equivalence reference

module link_gear_ref
  import lrx_pkg::*;
#(
  localparam int VOTE_GROUPS = 4
) (
  input  logic                     lclk,
  input  logic                     lclk_d2,
  input  logic                     rst_n,

  input  logic [DATA_BITS-1:0]     in_data,
  input  logic                     in_valid,
  input  logic [VOTE_GROUPS*3-1:0] sod_count,
  input  logic [VOTE_GROUPS*3-1:0] mark_count,
  input  logic [VOTE_GROUPS*3-1:0] fill_count,
  input  logic                     cfg_run,

  output logic                     run,
  output logic                     run_word,
  output logic                     lnk_valid,
  output logic [2*DATA_BITS-1:0]   lnk_data
);

  // Sum start-of-data and pattern votes
  logic [4:0] sod_total;
  logic [4:0] mark_total;
  logic [4:0] fill_total;
  logic       sod_seen;
  logic       mark_seen;
  logic       fill_seen;

  always_comb begin
    sod_total  = '0;
    mark_total = '0;
    fill_total = '0;
    for (int g = 0; g < VOTE_GROUPS; g++) begin
      sod_total  = sod_total + 5'(sod_count[3*g +: 3]);
      mark_total = mark_total + 5'(mark_count[3*g +: 3]);
      fill_total = fill_total + 5'(fill_count[3*g +: 3]);
    end
  end

  assign sod_seen  = in_valid & (sod_total >= 5'(SOD_VOTES));
  assign mark_seen = in_valid & (mark_total >= 5'(SOD_VOTES));
  assign fill_seen = in_valid & (fill_total >= 5'(SOD_VOTES));

  // Track the marker slot
  // The phase is taken from every marker of the pattern and lost with a
  // word without its valid bit.
  localparam int SLOT_BITS = $clog2(MARKER_PERIOD);

  logic [SLOT_BITS-1:0] slot_q;
  logic                 slot_known_q;
  logic                 mark_slot;
  logic                 pattern_word;

  assign mark_slot = slot_known_q & (slot_q == SLOT_BITS'(MARKER_PERIOD - 1));

  always_ff @(posedge lclk) begin
    if (!rst_n || !in_valid) begin
      slot_q       <= '0;
      slot_known_q <= 1'b0;
    end else if (mark_seen) begin
      slot_q       <= '0;
      slot_known_q <= 1'b1;
    end else begin
      slot_q <= slot_q + 1'b1;
    end
  end

  always_comb begin
    if (!slot_known_q) begin
      pattern_word = mark_seen | fill_seen;
    end else if (mark_slot) begin
      pattern_word = mark_seen;
    end else begin
      pattern_word = fill_seen;
    end
  end

  // Arm once per rise of cfg_run, so that data after a cut run cannot start
  // a second run before the sequencer has retrained the link.
  //
  // The marker slot, the pattern votes, the !in_valid and !pattern_word
  // terms and the marker slot in run_start are the intended changes of
  // function from release 1.2, so that the check holds the rest of the gear
  // to release 1.2.
  logic cfg_run_d;
  logic armed_q;
  logic run_start;

  assign run_start = armed_q & cfg_run & sod_seen & (mark_slot | ~slot_known_q);

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      cfg_run_d <= 1'b0;
      armed_q   <= 1'b0;
    end else begin
      cfg_run_d <= cfg_run;
      if (!cfg_run || run_start || !in_valid || !pattern_word) begin
        armed_q <= 1'b0;
      end else if (!cfg_run_d) begin
        armed_q <= 1'b1;
      end
    end
  end

  // Track run state
  // An invalid word stops the run at once and leaves a cut beat behind.
  logic [1:0] word_index_q;
  logic       beat_boundary;
  logic       run_stop;
  logic       last_word;

  assign beat_boundary = word_index_q == 2'd0;
  assign run_word      = run & in_valid & ~(beat_boundary & ~cfg_run);
  assign run_stop      = run & (~in_valid | (beat_boundary & ~cfg_run));
  assign last_word     = run_word & (word_index_q == 2'd3) & ~cfg_run;

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      run          <= 1'b0;
      word_index_q <= '0;
    end else begin
      if (run_start) begin
        run          <= 1'b1;
        word_index_q <= '0;
      end else begin
        if (run_stop || last_word) begin
          run <= 1'b0;
        end
        if (run_word) begin
          word_index_q <= word_index_q + 1'b1;
        end
      end
    end
  end

  // Pair words
  logic [DATA_BITS-1:0]   first_word_q;
  logic [2*DATA_BITS-1:0] row_q;
  logic                   row_done;
  logic                   row_new_q;
  logic                   row_valid_q;

  assign row_done = run_word & word_index_q[0];

  // The first word of a row is always the word of the cycle before, since
  // an invalid word ends the run. Hold it without an enable.
  always_ff @(posedge lclk) begin
    first_word_q <= in_data;
  end

  always_ff @(posedge lclk) begin
    if (row_done) begin
      row_q <= {in_data, first_word_q};
    end
  end

  // Hold each row and its valid bit for two lclk cycles. Exactly one lclk_d2
  // edge falls in that window, whatever the divider phase, so every row is
  // sent once and no phase detection is needed.
  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      row_new_q   <= 1'b0;
      row_valid_q <= 1'b0;
    end else begin
      row_new_q   <= row_done;
      row_valid_q <= row_done | row_new_q;
    end
  end

  // Retime reset into lclk_d2
  logic rst_d2_n;

  always_ff @(posedge lclk_d2) begin
    rst_d2_n <= rst_n;
  end

  // Register output row
  always_ff @(posedge lclk_d2) begin
    lnk_data <= row_q;
  end

  always_ff @(posedge lclk_d2) begin
    if (!rst_d2_n) begin
      lnk_valid <= 1'b0;
    end else begin
      lnk_valid <= row_valid_q;
    end
  end

endmodule
