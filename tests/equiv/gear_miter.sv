// Gear against release 1.2

module gear_miter;

  localparam int DATA_BITS = `DATA_LANES * `WORD_BITS;

  // Toggle lclk every solver step
  logic lclk = 1'b0;

  always @($global_clock) begin
    lclk <= !lclk;
  end

  // Change inputs on the falling edge
  (* anyseq *) logic [DATA_BITS-1:0] any_data;
  (* anyseq *) logic                 any_valid;
  (* anyseq *) logic [11:0]          any_sod_count;
  (* anyseq *) logic [11:0]          any_mark_count;
  (* anyseq *) logic [11:0]          any_fill_count;
  (* anyseq *) logic                 any_cfg_run;
  (* anyseq *) logic                 any_lrst_n;
  (* anyseq *) logic                 any_hold;

  logic [DATA_BITS-1:0] in_data;
  logic                 in_valid;
  logic [11:0]          sod_count;
  logic [11:0]          mark_count;
  logic [11:0]          fill_count;
  logic                 cfg_run;
  logic                 lrst_next;
  logic                 hold;

  always @(negedge lclk) begin
    in_data    <= any_data;
    in_valid   <= any_valid;
    sod_count  <= any_sod_count;
    mark_count <= any_mark_count;
    fill_count <= any_fill_count;
    cfg_run    <= any_cfg_run;
    lrst_next  <= any_lrst_n;
    hold       <= any_hold;
  end

  // Divide lclk as lrx_clkgen does
  // The divider starts held, and the solver chooses when it runs, so every
  // lclk_d2 phase is reached. The top holds it again at the start of each
  // reset, which removes lclk_d2 edges and can change the phase.
  logic div2_q = 1'b0;
  logic lclk_d2;

  always @(posedge lclk) begin
    if (hold) begin
      div2_q <= 1'b0;
    end else begin
      div2_q <= !div2_q;
    end
  end

  assign lclk_d2 = div2_q;

  // Drive the port reset and its copies in lclk
  // lrst_n stands for the top's rst_link_n, rst_n for the partition's
  // lclk_rst_n one lclk flop behind it, and divided_rst_n for its second
  // copy, which feeds the lclk_d2 retime.
  logic lrst_n = 1'b0;
  logic rst_n;
  logic divided_rst_n;

  always @(posedge lclk) begin
    lrst_n        <= lrst_next;
    rst_n         <= lrst_n;
    divided_rst_n <= rst_n;
  end

  // Count lclk edges since the port reset fell
  logic [1:0] reset_age = 2'd0;

  always @(posedge lclk) begin
    if (lrst_n) begin
      reset_age <= 2'd0;
    end else if (reset_age != 2'd3) begin
      reset_age <= reset_age + 2'd1;
    end
  end

  // Hold to the top's reset timing
  // Each assumption reads the values that the coming lclk edge takes, so it
  // applies only while lclk is low.
  //
  // top_reset changes rst_link_n only on lclk edges that are not lclk_d2
  // edges, and the gear's retime into lclk_d2 relies on that.
  //
  // The divider is held only while rst_link_n is low. hold_q can rise one
  // cycle before rst_link_n falls, but only after an lclk_d2 rise, where a
  // hold changes nothing.
  //
  // Every reset holds the divider for 4 lclk cycles from one cycle before
  // rst_link_n falls or from its fall, and releases rst_link_n only after
  // two lclk_d4 cycles of running. Neither lclk_d2 nor rst_link_n rises on
  // the three lclk edges after the fall. A shorter hold or reset is
  // possible only with an lrst_n pulse below the minimum length.
  always @($global_clock) begin
    if (!lclk) begin
      if (!hold && !div2_q) begin
        assume (lrst_next == lrst_n);
      end
      if (hold && !div2_q) begin
        assume (!lrst_n);
      end
      if (!lrst_n && reset_age != 2'd3) begin
        assume (hold || div2_q);
        assume (!lrst_next);
      end
    end
  end

  // Drive both versions alike
  logic                   ref_run;
  logic                   new_run;
  logic                   ref_run_word;
  logic                   new_run_word;
  logic                   ref_valid;
  logic                   new_valid;
  logic [2*DATA_BITS-1:0] ref_data;
  logic [2*DATA_BITS-1:0] new_data;

  link_gear_ref u_ref (
    .lclk      (lclk),
    .lclk_d2   (lclk_d2),
    .rst_n     (rst_n),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .sod_count (sod_count),
    .mark_count(mark_count),
    .fill_count(fill_count),
    .cfg_run   (cfg_run),
    .run       (ref_run),
    .run_word  (ref_run_word),
    .lnk_valid (ref_valid),
    .lnk_data  (ref_data)
  );

  link_gear u_new (
    .lclk      (lclk),
    .lclk_d2   (lclk_d2),
    .rst_n         (rst_n),
    .divided_rst_n (divided_rst_n),
    .scan_en       (1'b0),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .sod_count (sod_count),
    .mark_count(mark_count),
    .fill_count(fill_count),
    .cfg_run   (cfg_run),
    .run       (new_run),
    .run_word  (new_run_word),
    .lnk_valid (new_valid),
    .lnk_data  (new_data)
  );

  // Note reset and the first row
  // row_valid_q is cleared on the first lclk edge that reads rst_n low, so
  // both lnk_valid flops agree from the next lclk_d2 edge on, whichever
  // reset each retimes.
  logic reset_edge = 1'b0;
  logic reset_seen = 1'b0;
  logic reset_d2   = 1'b0;
  logic row_seen   = 1'b0;

  always @(posedge lclk) begin
    if (!rst_n) begin
      reset_edge <= 1'b1;
    end
    reset_seen <= reset_edge;
  end

  always @(posedge lclk_d2) begin
    if (reset_edge) begin
      reset_d2 <= 1'b1;
    end
    if (reset_d2 && ref_valid) begin
      row_seen <= 1'b1;
    end
  end

  // Compare outputs
  // lnk_valid and lnk_data change only on lclk_d2 edges, so comparing them
  // at every step compares the values of every edge. Neither row_q has a
  // reset, so lnk_data is compared from the first row on.
  always @($global_clock) begin
    if (reset_seen) begin
      assert (new_run == ref_run);
      assert (new_run_word == ref_run_word);
    end
    if (reset_d2) begin
      assert (new_valid == ref_valid);
    end
    if (row_seen || (reset_d2 && ref_valid)) begin
      assert (new_data == ref_data);
    end
  end

endmodule
