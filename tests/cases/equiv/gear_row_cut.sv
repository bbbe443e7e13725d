// Gear with the row gate open on a cut word

module link_gear
  import lrx_pkg::*;
#(
  localparam int VOTE_GROUPS = 4
) (
  input  logic                     lclk,
  input  logic                     lclk_d2,
  input  logic                     rst_n,
  input  logic                     divided_rst_n,
  input  logic                     scan_en,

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
  // a second run before the sequencer has retrained the link. Any word that
  // is neither the pattern in its slot nor a start-of-data word disarms the
  // vote, because the start-of-data word may have been lost or missed the
  // vote, and a later data word must never start a run.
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

  // Retime reset into lclk_d2
  // divided_rst_n changes only between lclk_d2 edges, so the release lands
  // on the same lclk_d2 edge in simulation and in the gates.
  logic rst_d2_n;

  always_ff @(posedge lclk_d2) begin
    rst_d2_n <= divided_rst_n;
  end

  // Find the lclk_d2 phase in lclk
  // A toggle on lclk_d2 edge E shows in toggle_seen_q after E+1 and in
  // toggle_last_q after E+2, so d2_edge_next is high in every lclk cycle
  // that ends on an lclk_d2 edge.
  logic d2_toggle;
  logic toggle_seen_q;
  logic toggle_last_q;
  logic d2_edge_next;

  always_ff @(posedge lclk_d2) begin
    if (!rst_d2_n) begin
      d2_toggle <= 1'b0;
    end else begin
      d2_toggle <= ~d2_toggle;
    end
  end

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      toggle_seen_q <= 1'b0;
      toggle_last_q <= 1'b0;
    end else begin
      toggle_seen_q <= d2_toggle;
      toggle_last_q <= toggle_seen_q;
    end
  end

  assign d2_edge_next = toggle_seen_q ^ toggle_last_q;

  // Pair words
  // A row's second word, at an odd index, always comes in the cycle after its
  // first, since an invalid word ends the run and a run start clears the
  // index. The first word therefore loads only at even indexes of the run.
  // An odd index is never a beat boundary, so row_done needs no cfg_run term.
  //
  // row_q feeds lclk_d2 flops, which take the value from before a shared
  // edge, so row_q must never change on an lclk_d2 edge. A row completed in
  // a cycle that ends on one parks its second word in second_word_q and
  // loads one lclk cycle later, which the lclk_d2 flops see on the same
  // edge as they would have seen it directly.
  logic [DATA_BITS-1:0]   first_word_q;
  logic [DATA_BITS-1:0]   second_word_q;
  logic [2*DATA_BITS-1:0] row_q;
  logic                   first_load;
  logic                   row_done;
  logic                   row_park;
  logic                   row_load;
  logic                   row_open;
  logic                   row_parked_q;
  logic                   row_new_q;
  logic                   row_valid_q;

  assign first_load = run & ~word_index_q[0];
  assign row_done   = run & in_valid & word_index_q[0];
  assign row_park   = row_done & d2_edge_next;
  assign row_load   = (row_done & ~d2_edge_next) | row_parked_q;
  assign row_open   = (run & word_index_q[0] & ~d2_edge_next) | row_parked_q;

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      row_parked_q <= 1'b0;
    end else begin
      row_parked_q <= row_park;
    end
  end

  // Gate each pair of data lanes on its own. The tree builder takes a gate as
  // a leaf, and one gate over the whole row clocked it two levels late.
  localparam int PAIR_BITS = 2 * WORD_BITS;

  for (genvar p = 0; p < DATA_LANES / 2; p++) begin : g_pair
    logic pair_first_clk;
    logic pair_second_clk;
    logic pair_row_clk;

    lrx_clkgate u_first_gate (
      .clk     (lclk),
      .en      (first_load),
      .test_en (scan_en),
      .gclk    (pair_first_clk)
    );

    lrx_clkgate u_second_gate (
      .clk     (lclk),
      .en      (row_park),
      .test_en (scan_en),
      .gclk    (pair_second_clk)
    );

    lrx_clkgate u_row_gate (
      .clk     (lclk),
      .en      (row_open),
      .test_en (scan_en),
      .gclk    (pair_row_clk)
    );

    always_ff @(posedge pair_first_clk) begin
      first_word_q[PAIR_BITS*p +: PAIR_BITS] <= in_data[PAIR_BITS*p +: PAIR_BITS];
    end

    always_ff @(posedge pair_second_clk) begin
      second_word_q[PAIR_BITS*p +: PAIR_BITS] <= in_data[PAIR_BITS*p +: PAIR_BITS];
    end

    always_ff @(posedge pair_row_clk) begin
      row_q[PAIR_BITS*p +: PAIR_BITS] <= first_word_q[PAIR_BITS*p +: PAIR_BITS];
      if (row_parked_q) begin
        row_q[DATA_BITS + PAIR_BITS*p +: PAIR_BITS] <= second_word_q[PAIR_BITS*p +: PAIR_BITS];
      end else begin
        row_q[DATA_BITS + PAIR_BITS*p +: PAIR_BITS] <= in_data[PAIR_BITS*p +: PAIR_BITS];
      end
    end
  end

  // Hold each row and its valid bit for two lclk cycles. Exactly one lclk_d2
  // edge falls in that window, and since a row loads only on an edge that is
  // not an lclk_d2 edge, that lclk_d2 edge is the one after the load.
  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      row_new_q   <= 1'b0;
      row_valid_q <= 1'b0;
    end else begin
      row_new_q   <= row_load;
      row_valid_q <= row_load | row_new_q;
    end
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
