// Bisbeeite-LRX top-level testbench

`timescale 1ns/1ps

module lrx_tb;

  import lrx_pkg::*;
  import lrx_tb_pkg::*;

  // register offsets in a link's range
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] DROPPED = 8'h02;
  localparam logic [7:0] MAP = 8'h10;
  localparam logic [7:0] LANE = 8'h30;
  localparam int         LATENCY_LIMIT = 24;
  localparam logic [7:0] TERR = 8'h50;
  localparam logic [7:0] PERR = 8'h70;
  localparam logic [15:0] ID_ADDRESS = 16'h0400;
  localparam logic [15:0] ID_VALUE = 16'h4C52;

  // CTRL bits
  localparam logic [15:0] CTRL_TRAIN = 16'h0001;
  localparam logic [15:0] CTRL_STOP = 16'h0002;
  localparam logic [15:0] CTRL_CLEAR = 16'h0004;
  localparam logic [15:0] CTRL_AUTO = 16'h0008;

  // STATUS fields
  localparam int STATE_IDLE = 0;
  localparam int STATE_LOCK = 2;
  localparam int STATE_RUN = 6;
  localparam int STATE_FAIL = 7;
  localparam int LOCK_ERR = 4;
  localparam int SKEW_ERR = 5;
  localparam int CLEAN_ERR = 6;
  localparam int SOD_ERR = 7;
  localparam int EBUF_ERR = 8;
  localparam int RXBUF_OVF = 9;
  localparam int LINK_DOWN = 10;
  localparam logic [15:0] ERROR_FLAGS = 16'h00F0;

  // ring statuses
  localparam logic [1:0] OK = 2'd0;
  localparam logic [1:0] NOT_READY = 2'd1;
  localparam logic [1:0] BUSY = 2'd2;
  localparam logic [1:0] BAD_ADDR = 2'd3;

  localparam int ALL_LINKS = 4'hF;
  localparam int FILL_WORDS = 4;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_FIRST_RISE = 7.7;

  // ports of the block
  logic                            lclk = 1'b0;
  logic                            lrst_n = 1'b0;
  logic                            ring_clk = 1'b0;
  logic                            ring_rst_n = 1'b0;
  logic                            rxclk [LINKS] = '{default: 1'b0};
  logic                            phy_rst_n [LINKS] = '{default: 1'b0};
  logic [PHY_LANES*WORD_BITS-1:0]  phy_rxd [LINKS];
  logic [PHY_LANES-1:0]            phy_lane_off [LINKS];
  logic                            phy_train [LINKS];
  logic                            sw_clk [LINKS];
  logic                            sw_valid [LINKS];
  logic [4*DATA_BITS-1:0]          sw_data [LINKS];
  logic                            sw_ready [LINKS];
  logic                            sw_credit [LINKS];
  logic                            sw_flush [LINKS];
  logic                            ring_in_valid;
  logic [15:0]                     ring_in_data;
  logic                            ring_out_valid;
  logic [15:0]                     ring_out_data;
  logic                            scan_en = 1'b0;
  logic                            test_mode = 1'b0;
  logic [5*LINK_CHAINS-1:0]        scan_in = '0;
  logic [5*LINK_CHAINS-1:0]        scan_out;

  string       test_name = "workload";
  int          seed = 1;
  logic [63:0] random_state = 64'h1;
  int          epoch_mark [LINKS];

  initial begin
    for (int link = 0; link < LINKS; link++) begin
      epoch_mark[link] = 0;
    end
  end

  lrx_top dut (
    .lclk           (lclk),
    .lrst_n         (lrst_n),
    .rxclk0         (rxclk[0]),
    .rxclk1         (rxclk[1]),
    .rxclk2         (rxclk[2]),
    .rxclk3         (rxclk[3]),
    .phy0_rst_n     (phy_rst_n[0]),
    .phy1_rst_n     (phy_rst_n[1]),
    .phy2_rst_n     (phy_rst_n[2]),
    .phy3_rst_n     (phy_rst_n[3]),
    .phy0_rxd       (phy_rxd[0]),
    .phy1_rxd       (phy_rxd[1]),
    .phy2_rxd       (phy_rxd[2]),
    .phy3_rxd       (phy_rxd[3]),
    .phy0_lane_off  (phy_lane_off[0]),
    .phy1_lane_off  (phy_lane_off[1]),
    .phy2_lane_off  (phy_lane_off[2]),
    .phy3_lane_off  (phy_lane_off[3]),
    .phy0_train     (phy_train[0]),
    .phy1_train     (phy_train[1]),
    .phy2_train     (phy_train[2]),
    .phy3_train     (phy_train[3]),
    .sw0_clk        (sw_clk[0]),
    .sw1_clk        (sw_clk[1]),
    .sw2_clk        (sw_clk[2]),
    .sw3_clk        (sw_clk[3]),
    .sw0_valid      (sw_valid[0]),
    .sw1_valid      (sw_valid[1]),
    .sw2_valid      (sw_valid[2]),
    .sw3_valid      (sw_valid[3]),
    .sw0_data       (sw_data[0]),
    .sw1_data       (sw_data[1]),
    .sw2_data       (sw_data[2]),
    .sw3_data       (sw_data[3]),
    .sw0_ready      (sw_ready[0]),
    .sw1_ready      (sw_ready[1]),
    .sw2_ready      (sw_ready[2]),
    .sw3_ready      (sw_ready[3]),
    .sw0_credit     (sw_credit[0]),
    .sw1_credit     (sw_credit[1]),
    .sw2_credit     (sw_credit[2]),
    .sw3_credit     (sw_credit[3]),
    .sw0_flush      (sw_flush[0]),
    .sw1_flush      (sw_flush[1]),
    .sw2_flush      (sw_flush[2]),
    .sw3_flush      (sw_flush[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // far end, switch and scoreboard of each link
  for (genvar link = 0; link < LINKS; link++) begin : gen_link
    logic                   word_valid;
    logic                   word_first;
    int                     word_lead;
    logic [DATA_BITS-1:0]   word_data;
    logic                   beat_valid;
    logic [4*DATA_BITS-1:0] beat_data;

    // Hide phy_train from the far end while lrst_n is low. Until reset acts the
    // pin means nothing, and an epoch started on it sends parity errors that
    // the block, still in reset, never counts.
    tb_far_end #(.LINK(link)) u_far_end (
      .rxclk      (rxclk[link]),
      .train      (phy_train[link] & lrst_n),
      .seed       (seed),
      .rxd        (phy_rxd[link]),
      .word_valid (word_valid),
      .word_first (word_first),
      .word_lead  (word_lead),
      .word_data  (word_data)
    );

    tb_switch #(.LINK(link)) u_switch (
      .sw_clk     (sw_clk[link]),
      .lrst_n     (lrst_n),
      .seed       (seed),
      .sw_valid   (sw_valid[link]),
      .sw_data    (sw_data[link]),
      .sw_flush   (sw_flush[link]),
      .sw_ready   (sw_ready[link]),
      .sw_credit  (sw_credit[link]),
      .beat_valid (beat_valid),
      .beat_data  (beat_data)
    );

    tb_score #(.LINK(link)) u_score (
      .rxclk      (rxclk[link]),
      .word_valid (word_valid),
      .word_first (word_first),
      .word_lead  (word_lead),
      .word_data  (word_data),
      .sw_clk     (sw_clk[link]),
      .beat_valid (beat_valid),
      .beat_data  (beat_data)
    );
  end

  tb_ring_host u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // clocks

  // lclk_hold stops lclk low on its grid, for a change of test_mode
  logic lclk_hold = 1'b0;

  task automatic run_lclk();
    real next_edge;
    next_edge = 0.0;
    forever begin
      next_edge += lclk_period / 2.0;
      #(next_edge - $realtime);
      if (lclk || !lclk_hold) begin
        lclk = ~lclk;
      end
    end
  endtask

  // rxclk follows rx_period, which a run may move while the clock runs
  task automatic run_rxclk(int link);
    real next_edge;
    next_edge = rx_phase[link];
    forever begin
      #(next_edge - $realtime);
      rxclk[link] = ~rxclk[link];
      next_edge += rx_period[link] / 2.0;
    end
  endtask

  // A ring_clk edge that would fall in the same picosecond as an lclk edge
  // is moved 2 ps later. The clocks are asynchronous, and in a shared step the
  // ring crossing into lclk_d4 would resolve by the simulator's order of the
  // divider's clocks, which differs between the two divider models.
  task automatic run_ring_clk();
    real next_edge;
    real lclk_half;
    real offset;
    next_edge = 2.7;
    forever begin
      next_edge += RING_PERIOD / 2.0;
      lclk_half = lclk_period / 2.0;
      offset = next_edge - lclk_half * $floor(next_edge / lclk_half + 0.5);
      if (offset > -0.0015 && offset < 0.0015) begin
        #(next_edge + 0.002 - $realtime);
      end else begin
        #(next_edge - $realtime);
      end
      ring_clk = ~ring_clk;
    end
  endtask

  // Release of lrst_n at the ports. D1 is the first sw_clk rising edge at or
  // after the fifth lclk rising edge after lrst_n rises. sw_flush is high
  // after D1 to D10 and falls after D11, sw_valid stays low through D11, and
  // the ring node's lclk_d4 side is ready from D4.
  real  lrst_fall_time = 0.0;
  real  d4_ready_time = -1.0;
  int   lrst_releases = 0;

  always @(negedge lrst_n) begin
    lrst_fall_time = $realtime;
  end

  always @(posedge lrst_n) begin
    if ($realtime - lrst_fall_time >= 200.0 * lclk_period - 0.5 && test_mode === 1'b0) begin
      check_lrst_release();
    end
  end

  task automatic check_lrst_release();
    real released;
    released = $realtime;
    d4_ready_time = -1.0;
    // the first sw_clk rise after the fourth lclk edge is at or after the fifth
    wait_lclk(4);
    #0.05;
    @(posedge sw_clk[0]);
    #0.05;
    for (int edge_number = 1; edge_number <= 12; edge_number++) begin
      if (lrst_n !== 1'b1) begin
        return;
      end
      if (edge_number == 4) begin
        d4_ready_time = $realtime;
      end
      for (int link = 0; link < LINKS; link++) begin
        if (edge_number <= 10 && sw_flush[link] !== 1'b1) begin
          report_error($sformatf("link %0d: sw_flush low after edge D%0d of the lrst_n release", link, edge_number));
        end
        if (edge_number >= 11 && sw_flush[link] !== 1'b0) begin
          report_error($sformatf("link %0d: sw_flush still high after edge D%0d of the lrst_n release", link, edge_number));
        end
        if (edge_number <= 11 && sw_valid[link] !== 1'b0) begin
          report_error($sformatf("link %0d: sw_valid high after edge D%0d of the lrst_n release", link, edge_number));
        end
      end
      @(posedge sw_clk[0]);
      #0.05;
    end
    lrst_releases++;
    note($sformatf("lrst_n release: D1 %0.1f ns after the pin, sw_flush fell after D11 on every link", d4_ready_time - 3.0 * 4.0 * lclk_period - released));
  endtask

  // Back-to-back ID reads from the ring_clk edge after now. A frame whose word 2
  // comes on or before the second ring_clk edge after ready_time is answered
  // NOT_READY, one from the fourth on is answered normally (OK, or BUSY behind
  // an earlier OK); the third edge is left to the synchronizer.
  task automatic ring_ready_sweep(int frames, string what);
    real         ready_time;
    logic [7:0]  tags [$];
    real         word2 [$];
    logic [1:0]  status;
    logic [15:0] data;
    logic        seen;
    logic        open_seen;
    real         second_edge;
    @(negedge ring_clk);
    #0.2;
    for (int frame = 0; frame < frames; frame++) begin
      logic [15:0] words [$];
      tags.push_back(u_ring.take_tag());
      words = '{frame_head(1'b0, 1'b0, 0, tags[frame]), ID_ADDRESS, 16'h0000};
      u_ring.send(words);
    end
    // word 0 of frame f leaves at the (3f+1)th falling edge and is taken on the rising edge after it
    for (int frame = 0; frame < frames; frame++) begin
      repeat (3) begin
        @(negedge ring_clk);
      end
      @(posedge ring_clk);
      word2.push_back($realtime);
    end
    ready_time = d4_ready_time;
    if (ready_time < 0.0) begin
      report_error($sformatf("ring: %s: no lclk_d4 ready time measured", what));
      return;
    end
    // second ring_clk rising edge after ready_time
    // ring_clk rises at RING_FIRST_RISE and every RING_PERIOD after it
    second_edge = RING_FIRST_RISE + RING_PERIOD * ($ceil((ready_time - RING_FIRST_RISE) / RING_PERIOD + 1.0e-6) + 1.0);
    open_seen = 1'b0;
    for (int frame = 0; frame < frames; frame++) begin
      u_ring.wait_answer(tags[frame], status, data, seen);
      if (!seen) begin
        report_error($sformatf("ring: %s: frame %0d unanswered", what, frame));
        continue;
      end
      if (word2[frame] <= second_edge + 0.01 && status !== NOT_READY) begin
        report_error($sformatf("ring: %s: frame with word 2 at %0.1f ns, before the lclk_d4 side's ready at %0.1f ns reached the ring side, answered %0d", what, word2[frame], ready_time, status));
      end
      if (word2[frame] > second_edge + RING_PERIOD + 0.01 && status === NOT_READY) begin
        report_error($sformatf("ring: %s: frame with word 2 at %0.1f ns answered NOT_READY, the lclk_d4 side ready from %0.1f ns", what, word2[frame], ready_time));
      end
      if (status === OK && data !== ID_VALUE) begin
        report_error($sformatf("ring: %s: ID read %h", what, data));
      end
      if (status === OK) begin
        open_seen = 1'b1;
      end
      if (status === BUSY && !open_seen) begin
        report_error($sformatf("ring: %s: BUSY with no request in flight", what));
      end
    end
  endtask

  // In test mode sw_clk follows lclk from the first lclk edge after test_mode rises
  always @(lclk) begin
    if (test_mode === 1'b1 && tb_test_mode) begin
      #0.05;
      for (int link = 0; link < LINKS; link++) begin
        if (sw_clk[link] !== lclk) begin
          report_error($sformatf("link %0d: sw_clk is %b with lclk %b in test mode", link, sw_clk[link], lclk));
        end
      end
    end
  end

  // stop lclk low, change test_mode, and start lclk again
  task automatic set_test_mode(logic value);
    lclk_hold = 1'b1;
    if (lclk) begin
      @(negedge lclk);
    end
    #(lclk_period * 0.25);
    test_mode = value;
    tb_test_mode = value;
    #(lclk_period * 0.5);
    lclk_hold = 1'b0;
  endtask

  // common tasks

  function automatic int draw(int range);
    return int'(next_random(random_state) % 64'(range));
  endfunction

  function automatic void note(string text);
    $display("[%10.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  task automatic wait_lclk(int cycles);
    repeat (cycles) begin
      @(posedge lclk);
    end
  endtask

  // lclk_d4 cycles counted on lclk, so that a stopped sw_clk cannot hang the wait
  task automatic wait_d4(int cycles);
    wait_lclk(4 * cycles);
  endtask

  function automatic logic [15:0] link_address(int link, logic [7:0] offset);
    return {8'(link), offset};
  endfunction

  task automatic ring_access(logic write, logic [15:0] address, logic [15:0] value, output logic [1:0] status, output logic [15:0] data);
    u_ring.access(write, address, value, status, data);
  endtask

  task automatic read_reg(int link, logic [7:0] offset, output logic [15:0] data);
    logic [1:0] status;
    ring_access(1'b0, link_address(link, offset), 16'h0000, status, data);
    if (status !== OK) begin
      report_error($sformatf("ring: read of %h answered status %0d", link_address(link, offset), status));
    end
  endtask

  task automatic write_reg(int link, logic [7:0] offset, logic [15:0] value);
    logic [1:0]  status;
    logic [15:0] data;
    ring_access(1'b1, link_address(link, offset), value, status, data);
    if (status !== OK) begin
      report_error($sformatf("ring: write of %h answered status %0d", link_address(link, offset), status));
    end
  endtask

  task automatic expect_reg(int link, logic [7:0] offset, logic [15:0] mask, logic [15:0] value, string what);
    logic [15:0] data;
    read_reg(link, offset, data);
    if ((data & mask) !== (value & mask)) begin
      report_error($sformatf("link %0d: %s reads %h, expected %h under mask %h", link, what, data, value, mask));
    end
  endtask

  task automatic expect_access(logic write, logic [15:0] address, logic [15:0] value, logic [1:0] status_expected, string what);
    logic [1:0]  status;
    logic [15:0] data;
    ring_access(write, address, value, status, data);
    if (status !== status_expected) begin
      report_error($sformatf("ring: %s answered status %0d, expected %0d", what, status, status_expected));
    end
  endtask

  task automatic wait_state(int link, int state, real limit_ns, output logic [15:0] status);
    real start;
    start = $realtime;
    forever begin
      read_reg(link, STATUS, status);
      if (int'(status[3:0]) == state || $realtime - start > limit_ns) begin
        break;
      end
      wait_d4(8);
    end
    if (int'(status[3:0]) != state) begin
      report_error($sformatf("link %0d: state %0d after %0.0f ns, expected %0d (STATUS %h)", link, status[3:0], limit_ns, state, status));
    end
  endtask

  function automatic void mark_epochs();
    for (int link = 0; link < LINKS; link++) begin
      epoch_mark[link] = score_epochs[link];
    end
  endfunction

  // wait until every link in the mask delivers beats of an epoch newer than its mark
  task automatic wait_running(int mask, int beats, real limit_ns);
    real  start;
    logic done;
    start = $realtime;
    forever begin
      done = 1'b1;
      for (int link = 0; link < LINKS; link++) begin
        if (mask[link] && !(score_epoch[link] > epoch_mark[link] && score_epoch[link] == score_epochs[link] && score_epoch_beats[link] >= beats)) begin
          done = 1'b0;
        end
      end
      if (done) begin
        break;
      end
      if ($realtime - start > limit_ns) begin
        for (int link = 0; link < LINKS; link++) begin
          if (mask[link] && !(score_epoch[link] > epoch_mark[link] && score_epoch_beats[link] >= beats)) begin
            report_error($sformatf("link %0d: no traffic within %0.0f ns (far-end epochs %0d, delivered epoch %0d)", link, limit_ns, score_epochs[link], score_epoch[link]));
          end
        end
        break;
      end
      wait_d4(4);
    end
    for (int link = 0; link < LINKS; link++) begin
      if (mask[link]) begin
        epoch_mark[link] = score_epochs[link];
      end
    end
  endtask

  function automatic logic [PHY_LANES-1:0] unused_lanes(int link);
    logic [PHY_LANES-1:0] unused;
    unused = '1;
    for (int lane = 0; lane < LOG_LANES; lane++) begin
      unused[far_map[link][lane]] = 1'b0;
    end
    return unused;
  endfunction

  task automatic expect_lane_off(int link);
    if (phy_lane_off[link] !== unused_lanes(link)) begin
      report_error($sformatf("link %0d: phy_lane_off is %h, expected %h", link, phy_lane_off[link], unused_lanes(link)));
    end
  endtask

  // a training that passed at its first attempt
  task automatic expect_first_attempt(int link);
    expect_reg(link, STATUS, 16'h34FF, 16'h1006, "STATUS after a first training");
  endtask

  task automatic expect_running(int link);
    logic [15:0] status;
    read_reg(link, STATUS, status);
    if (int'(status[3:0]) != STATE_RUN || status[RXBUF_OVF] !== 1'b0 || status[EBUF_ERR] !== 1'b0 || status[LINK_DOWN] !== 1'b0) begin
      report_error($sformatf("link %0d: STATUS %h, expected RUN with no sticky flag", link, status));
    end
  endtask

  function automatic void expect_link_down(int link, logic [15:0] status, logic expected, string what);
    if (status[LINK_DOWN] !== expected) begin
      report_error($sformatf("link %0d: STATUS %h %s, expected LINK_DOWN %b", link, status, what, expected));
    end
  endfunction

  // resets

  // a new elastic-buffer start for the exact latency check
  function automatic void new_session(int mask);
    for (int link = 0; link < LINKS; link++) begin
      if (mask[link]) begin
        score_session[link]++;
      end
    end
  endfunction

  task automatic hold_lrst();
    new_session(ALL_LINKS);
    lrst_n = 1'b0;
    wait_lclk(200);
    #0.1;
    lrst_n = 1'b1;
  endtask

  task automatic hold_phy_reset(int link);
    new_session(1 << link);
    phy_rst_n[link] = 1'b0;
    fork
      wait_lclk(32);
      begin
        repeat (32) begin
          @(posedge rxclk[link]);
        end
      end
    join
    #0.1;
    phy_rst_n[link] = 1'b1;
  endtask

  task automatic hold_ring_reset();
    ring_rst_n = 1'b0;
    repeat (16) begin
      @(posedge ring_clk);
    end
    #0.1;
    ring_rst_n = 1'b1;
  endtask

  // every reset at once, each for its minimum length
  task automatic reset_together();
    fork
      hold_lrst();
      hold_ring_reset();
      hold_phy_reset(0);
      hold_phy_reset(1);
      hold_phy_reset(2);
      hold_phy_reset(3);
    join
  endtask

  // set-up

  // word skew and bit shift of a physical lane, in bits
  function automatic void set_delay(int link, int lane, int words, int shift);
    far_delay[link][lane] = WORD_BITS * words + shift;
  endfunction

  function automatic void random_delays(int link, int spread);
    for (int lane = 0; lane < PHY_LANES; lane++) begin
      set_delay(link, lane, draw(spread), draw(WORD_BITS));
    end
  endfunction

  function automatic void random_clocks();
    for (int link = 0; link < LINKS; link++) begin
      // rxclk rises 5% to 95% of a period after an lclk rising edge, never on it
      rx_phase[link] = lclk_period * (0.55 + 0.9 * real'(draw(1000)) / 1000.0);
      switch_credit_delay[link] = 1 + draw(4);
    end
  endfunction

  task automatic start_clocks();
    fork
      run_lclk();
      run_ring_clk();
      run_rxclk(0);
      run_rxclk(1);
      run_rxclk(2);
      run_rxclk(3);
    join_none
  endtask

  // resets from time zero
  task automatic power_up();
    note("power-up reset");
    reset_together();
    note("resets released");
  endtask

  task automatic print_summary();
    for (int link = 0; link < LINKS; link++) begin
      $display("link %0d: %0d beats, %0d epochs, %0d dropped, %0d lost at epoch ends, %0d transfers, %0d flushes",
               link, score_beats[link], score_epochs[link], score_drops[link], score_tail_lost[link], switch_transfers[link], switch_flushes[link]);
    end
  endtask

  task automatic finish_run();
    print_summary();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // frame words
  function automatic logic [15:0] frame_head(logic response, logic write, int hops, logic [7:0] tag);
    return {response, write, 2'b00, 4'(hops), tag};
  endfunction

  function automatic int max_words(int link);
    int most;
    most = 0;
    for (int lane = 0; lane < LOG_LANES; lane++) begin
      if (far_delay[link][far_map[link][lane]] / WORD_BITS > most) begin
        most = far_delay[link][far_map[link][lane]] / WORD_BITS;
      end
    end
    return most;
  endfunction

  // flip bits of physical lanes in the next data word
  task automatic inject(int link, int lane, logic [7:0] flips);
    far_flip[link][lane] = flips;
    far_flip_pending[link] = 1'b1;
    wait (far_flip_pending[link] == 1'b0);
    wait_lclk(6);
  endtask

  // Stop the link before training it again. A TRAIN in the run state resets the
  // offsets while the last beat is still in the aligner, and that beat is cut.
  task automatic retrain(int link);
    logic [15:0] status;
    write_reg(link, CTRL, CTRL_STOP | CTRL_AUTO);
    wait_state(link, STATE_IDLE, 1000.0, status);
    write_reg(link, CTRL, CTRL_TRAIN | CTRL_AUTO);
  endtask

  // the exact latency of each beat phase seen, and the fill it implies
  task automatic report_phases(logic need_all);
    for (int link = 0; link < LINKS; link++) begin
      int seen;
      seen = 0;
      for (int phase = 0; phase < 4; phase++) begin
        if (score_phase_cycles[link][phase] >= 0) begin
          seen++;
          note($sformatf("link %0d: beat phase %0d: transferred %0d lclk cycles after the first-bit edge", link, phase, score_phase_cycles[link][phase]));
        end
      end
      note($sformatf("link %0d: %0d beat phases seen, base plus fill %0d to %0d (fill %0d to %0d)", link, seen, score_k_low[link], score_k_high[link], score_k_low[link] - LATENCY_BASE, score_k_high[link] - LATENCY_BASE));
      if (need_all && (seen != 4 || score_k_low[link] != score_k_high[link])) begin
        report_error($sformatf("link %0d: the trainings showed %0d of the 4 beat phases", link, seen));
      end
    end
  endtask

  // workload

  task automatic run_workload();
    int   window;
    int   first [LINKS];
    int   taken;
    real  latency;
    real  rate;

    for (int link = 0; link < LINKS; link++) begin
      random_delays(link, DESKEW_DEPTH);
      score_exact[link] = 1'b1;
    end
    power_up();
    wait_running(ALL_LINKS, 8, 4000.0);
    note("all links running");

    // count transfers over a whole number of lclk_d4 cycles
    window = 256;
    taken = 0;
    fork
      begin
        @(negedge sw_clk[0]);
        for (int link = 0; link < LINKS; link++) begin
          first[link] = switch_transfers[link];
        end
        repeat (window) begin
          @(negedge sw_clk[0]);
        end
        for (int link = 0; link < LINKS; link++) begin
          taken += switch_transfers[link] - first[link];
        end
      end
      begin
        logic [1:0]  status;
        logic [15:0] data;
        ring_access(1'b0, ID_ADDRESS, 16'h0000, status, data);
        if (status !== OK || data !== ID_VALUE) begin
          report_error($sformatf("ring: ID read gave status %0d data %h", status, data));
        end
        for (int link = 0; link < LINKS; link++) begin
          expect_running(link);
          expect_first_attempt(link);
          expect_lane_off(link);
        end
      end
    join
    rate = real'(taken) * real'(4 * DATA_BITS) / real'(4 * window);
    note($sformatf("%0d beats in %0d lclk_d4 cycles", taken, window));
    if (taken * 4 * DATA_BITS % (4 * window) == 0) begin
      $display("FIGURE rx_bits_per_cycle %0d", taken * 4 * DATA_BITS / (4 * window));
    end else begin
      $display("FIGURE rx_bits_per_cycle %0.2f", rate);
    end

    // Take the latency of a beat's earliest word less a buffer fill of 4 words.
    // The read side starts at a true fill of 3 to 5 words, so the figure can be
    // one cycle high or low.
    latency = 0.0;
    for (int link = 0; link < LINKS; link++) begin
      note($sformatf("link %0d: longest pin-to-port latency %0.2f lclk cycles", link, score_latency_max[link]));
      if (score_latency_max[link] > latency) begin
        latency = score_latency_max[link];
      end
    end
    $display("FIGURE latency_cycles %0d", int'($ceil(latency - real'(FILL_WORDS))));
    report_phases(1'b0);

    // hold the figures to the specification's throughput and latency
    if (rate < real'(LINKS * DATA_BITS)) begin
      report_error($sformatf("rx_bits_per_cycle %0.2f is below %0d", rate, LINKS * DATA_BITS));
    end
    if (int'($ceil(latency - real'(FILL_WORDS))) > LATENCY_LIMIT) begin
      report_error($sformatf("latency_cycles %0d is above %0d", int'($ceil(latency - real'(FILL_WORDS))), LATENCY_LIMIT));
    end

    for (int link = 0; link < LINKS; link++) begin
      if (score_beats[link] < RXBUF_ROWS) begin
        report_error($sformatf("link %0d: only %0d beats, fewer than the buffer's rows", link, score_beats[link]));
      end
      expect_reg(link, DROPPED, 16'hFFFF, 16'h0000, "DROPPED");
    end
  endtask

  // lock loss

  // lclk_d4 cycles from the rise of phy_train to the removal of the late
  // copies, and from there to the release of the held lane. Both waits and
  // the held lane's own lock (up to 11 cycles) must fit in the 64 cycles of
  // LOCK, or the retry would clear the lock under test.
  localparam int LATE_LOCK_CYCLES = 14;
  localparam int RELOCK_CYCLES = 18;

  // Lanes that carry a late copy of the training pattern. The copy is set
  // on each rxclk rising edge for the word that the far end builds on the
  // next falling edge.
  logic late_on [LINKS] = '{default: 1'b0};
  int   late_bits [LINKS][LOG_LANES];

  // a byte of the pattern as it would arrive some bits late, 1 to 15
  function automatic logic [7:0] late_pattern(int link, longint cycle, int bits);
    logic [31:0] recent;
    for (int back = 0; back < 4; back++) begin
      recent[8 * (3 - back) +: 8] = ((cycle - longint'(back) + longint'(far_train_phase[link])) % longint'(MARKER_PERIOD) == 0) ? TRAIN_MARK : TRAIN_FILL;
    end
    return recent[24 - bits +: 8];
  endfunction

  for (genvar link = 0; link < LINKS; link++) begin : gen_late
    always @(posedge rxclk[link]) begin
      if (late_on[link]) begin
        for (int lane = 0; lane < LOG_LANES; lane++) begin
          if (late_bits[link][lane] > 0) begin
            far_stuck_mask[link][far_map[link][lane]] = 8'hFF;
            far_stuck_value[link][far_map[link][lane]] = late_pattern(link, gen_link[link].u_far_end.cycle + 1, late_bits[link][lane]);
          end
        end
      end
    end
  end

  // Train a link whose lanes, all but the held one, first lock on a copy of
  // the pattern 1 to 15 bits late. The copy is then taken away, so every
  // such lane must lose lock at its next marker and lock again on the true
  // one. The held lane sends zeros until then, which keeps the sequencer in
  // LOCK while the others relock.
  task automatic train_after_move(int link, int held, int round);
    logic [15:0] status;
    real         start;
    real         commit_end;

    write_reg(link, CTRL, CTRL_STOP | CTRL_AUTO);
    wait_state(link, STATE_IDLE, 1000.0, status);
    random_delays(link, 2);
    for (int lane = 0; lane < LOG_LANES; lane++) begin
      late_bits[link][lane] = (lane == held) ? 0 : 1 + (5 * lane + 3 * link + 7 * round) % 15;
    end
    far_stuck_mask[link][far_map[link][held]] = 8'hFF;
    far_stuck_value[link][far_map[link][held]] = TRAIN_FILL;
    late_on[link] = 1'b1;

    start = $realtime;
    fork
      write_reg(link, CTRL, CTRL_TRAIN | CTRL_AUTO);
      begin
        wait_train_edge(link, 1'b1, start, 2000.0, commit_end);

        // move the markers once the lanes have locked on the copy
        wait_d4(LATE_LOCK_CYCLES);
        late_on[link] = 1'b0;
        for (int lane = 0; lane < LOG_LANES; lane++) begin
          if (lane != held) begin
            far_stuck_mask[link][far_map[link][lane]] = 8'h00;
          end
        end

        // release the held lane once the others have locked again
        wait_d4(RELOCK_CYCLES);
        far_stuck_mask[link][far_map[link][held]] = 8'h00;
      end
    join
  endtask

  // the active settings of every lane after a training
  task automatic expect_lane_settings(int link, string what);
    for (int lane = 0; lane < LOG_LANES; lane++) begin
      int          delay_bits;
      logic [15:0] expected;
      delay_bits = far_delay[link][far_map[link][lane]];
      expected = {5'd0, 3'(max_words(link) - delay_bits / WORD_BITS), 3'(delay_bits % WORD_BITS), 5'(far_map[link][lane])};
      expect_reg(link, LANE + 8'(lane), 16'h07FF, expected, $sformatf("LANE%0d %s", lane, what));
    end
  endtask

  // skew

  // skews 0 to DESKEW_DEPTH-1 words over the lanes, turned by a step
  function automatic void spread_skews(int link, int step);
    for (int lane = 0; lane < PHY_LANES; lane++) begin
      set_delay(link, lane, (3 * lane + 1 + step) % DESKEW_DEPTH, (lane + step) % WORD_BITS);
    end
  endfunction

  task automatic expect_skew_fail(int link);
    logic [15:0] status;
    wait_state(link, STATE_FAIL, 3000.0, status);
    if (status[SKEW_ERR] !== 1'b1) begin
      report_error($sformatf("link %0d: STATUS %h has no SKEW_ERR", link, status));
    end
    expect_link_down(link, status, 1'b0, "in FAIL with SKEW_ERR");
    if (phy_train[link] !== 1'b0) begin
      report_error($sformatf("link %0d: phy_train high in FAIL", link));
    end
  endtask

  task automatic run_skew();
    // skew link 0 over the whole depth with every bit shift, lane 0 in the middle
    spread_skews(0, 0);

    // make one lane of link 1 late by the full depth
    random_delays(1, 1);
    set_delay(1, 6, DESKEW_DEPTH, 3);

    // make lane 0 the latest on link 2 and the earliest on link 3
    for (int lane = 0; lane < PHY_LANES; lane++) begin
      set_delay(2, lane, 0, 7);
      set_delay(3, lane, 0, draw(WORD_BITS));
    end
    set_delay(2, 0, DESKEW_DEPTH - 1, 7);
    set_delay(3, 19, DESKEW_DEPTH - 1, 0);
    for (int link = 0; link < LINKS; link++) begin
      score_exact[link] = 1'b1;
    end

    power_up();
    wait_running(4'b1101, 8, 4000.0);
    note("links 0, 2 and 3 running");
    expect_skew_fail(1);
    note("link 1 stopped with SKEW_ERR");

    // active bit offsets and word delays of link 0
    for (int lane = 0; lane < LOG_LANES; lane++) begin
      int          delay_bits;
      logic [15:0] expected;
      delay_bits = far_delay[0][lane];
      expected = {5'd0, 3'(max_words(0) - delay_bits / WORD_BITS), 3'(delay_bits % WORD_BITS), 5'(lane)};
      expect_reg(0, LANE + 8'(lane), 16'h07FF, expected, $sformatf("LANE%0d", lane));
    end

    // link 1 trains once its skew is in range, and the others fail in turn
    set_delay(1, 6, DESKEW_DEPTH - 1, 3);
    for (int link = 0; link < LINKS; link++) begin
      if (link != 1) begin
        random_delays(link, 1);
        set_delay(link, 3 + 5 * link, DESKEW_DEPTH, draw(WORD_BITS));
      end
      retrain(link);
    end
    wait_running(4'b0010, 8, 4000.0);
    for (int link = 0; link < LINKS; link++) begin
      if (link != 1) begin
        expect_skew_fail(link);
      end
    end
    note("every link stopped once with SKEW_ERR");

    // Step the pattern phase by 3 words, so that at least one training straddles
    // the marker counter's wrap. Data full of marker bytes tries the lanes'
    // checks as training starts again.
    for (int link = 0; link < LINKS; link++) begin
      far_marker_data[link] = 1'b1;
      write_reg(link, CTRL, CTRL_CLEAR | CTRL_AUTO);
    end
    for (int step = 0; step < 6; step++) begin
      for (int link = 0; link < LINKS; link++) begin
        spread_skews(link, step + link);
        far_train_phase[link] = 3 * step;
        retrain(link);
      end
      wait_running(ALL_LINKS, 8, 4000.0);
      expect_reg(step % LINKS, STATUS, 16'h04FF, 16'h0006, "STATUS");
      note($sformatf("trained at pattern phase %0d", 3 * step));
    end

    // clean trainings count no training error, and the run state counts none either
    wait_d4(40);
    for (int link = 0; link < LINKS; link++) begin
      for (int lane = 0; lane < LOG_LANES; lane++) begin
        expect_reg(link, TERR + 8'(lane), 16'hFFFF, 16'h0000, $sformatf("TERR%0d after clean trainings", lane));
      end
    end

    // The trainings above start data in every phase of a beat against
    // lclk_d4, so the latency bound holds for each of them.
    for (int link = 0; link < LINKS; link++) begin
      note($sformatf("link %0d: longest pin-to-port latency over all trainings %0.2f lclk cycles", link, score_latency_max[link]));
      if (int'($ceil(score_latency_max[link] - real'(FILL_WORDS))) > LATENCY_LIMIT) begin
        report_error($sformatf("link %0d: latency %0.2f less a fill of %0d is above %0d", link, score_latency_max[link], FILL_WORDS, LATENCY_LIMIT));
      end
    end
    report_phases(1'b1);

    // Markers moved on locked lanes before the last lane locks. Each round
    // holds another lane on each link, so every lane is moved once at least.
    for (int round = 0; round < 2; round++) begin
      int held [LINKS];
      int same_word;
      int earlier_word;
      for (int link = 0; link < LINKS; link++) begin
        held[link] = (7 * link + 2 + 10 * round) % LOG_LANES;
      end
      mark_epochs();
      fork
        train_after_move(0, held[0], round);
        train_after_move(1, held[1], round);
        train_after_move(2, held[2], round);
        train_after_move(3, held[3], round);
      join
      wait_running(ALL_LINKS, 8, 4000.0);
      for (int link = 0; link < LINKS; link++) begin
        expect_first_attempt(link);
        expect_lane_settings(link, "after markers moved in LOCK");
      end

      // count moves that keep the marker in its word
      same_word = 0;
      earlier_word = 0;
      for (int link = 0; link < LINKS; link++) begin
        for (int lane = 0; lane < LOG_LANES; lane++) begin
          if (late_bits[link][lane] > 0) begin
            if (far_delay[link][far_map[link][lane]] % WORD_BITS + late_bits[link][lane] < WORD_BITS) begin
              same_word++;
            end else begin
              earlier_word++;
            end
          end
        end
      end
      note($sformatf("round %0d: markers moved back after lock, %0d within their word and %0d into an earlier one, with lanes %0d, %0d, %0d and %0d held", round, same_word, earlier_word, held[0], held[1], held[2], held[3]));
    end
  endtask

  // repair

  // move logical lanes to the spares at both ends
  task automatic move_to_spares(int link, int first, int second);
    far_map[link][first] = 20;
    write_reg(link, MAP + 8'(first), 16'd20);
    if (second >= 0) begin
      far_map[link][second] = 21;
      write_reg(link, MAP + 8'(second), 16'd21);
    end
  endtask

  task automatic put_back(int link, int lane);
    far_map[link][lane] = lane;
    write_reg(link, MAP + 8'(lane), 16'(lane));
  endtask

  task automatic expect_clean_fail(int link);
    logic [15:0] status;
    wait_state(link, STATE_FAIL, 8000.0, status);
    if (status[CLEAN_ERR] !== 1'b1) begin
      report_error($sformatf("link %0d: STATUS %h, expected CLEAN_ERR from a failing lane", link, status));
    end
    expect_link_down(link, status, 1'b0, "in FAIL with CLEAN_ERR");
  endtask

  task automatic run_repair();
    logic [15:0] count [LOG_LANES];
    int          worst;

    // stick a data lane of link 0 and a DBI lane of link 2, flip bits in data on link 1, and upset training on link 3
    far_stuck_mask[0][5] = 8'h04;
    far_stuck_value[0][5] = 8'h04;
    far_stuck_mask[2][LANE_DBI0] = 8'h08;
    far_stuck_value[2][LANE_DBI0] = 8'h08;
    far_noise_lane[1] = 9;
    far_train_noise[3] = 24;
    for (int link = 0; link < LINKS; link++) begin
      random_delays(link, 2);
    end

    power_up();
    wait_running(4'b0010, 8, 4000.0);
    note("link 1 running");
    expect_clean_fail(0);
    expect_clean_fail(2);
    expect_clean_fail(3);
    note("links 0, 2 and 3 stopped with CLEAN_ERR");

    // training errors single out logical lane 5 of link 0
    worst = 0;
    for (int lane = 0; lane < LOG_LANES; lane++) begin
      read_reg(0, TERR + 8'(lane), count[lane]);
      if (count[lane] > count[worst]) begin
        worst = lane;
      end
    end
    note($sformatf("link 0: TERR5 %0d, worst lane %0d", count[5], worst));
    if (worst != 5 || count[5] < 16) begin
      report_error($sformatf("link 0: training errors do not single out lane 5 (TERR5 %0d, worst lane %0d)", count[5], worst));
    end
    for (int lane = 0; lane < LOG_LANES; lane++) begin
      if (lane != 5 && 4 * count[lane] > count[5]) begin
        report_error($sformatf("link 0: TERR%0d is %0d against %0d on the failing lane", lane, count[lane], count[5]));
      end
    end
    read_reg(2, TERR + 8'(LANE_DBI0), count[0]);
    if (count[0] < 16) begin
      report_error($sformatf("link 2: TERR16 is %0d with the DBI lane stuck", count[0]));
    end

    // every lane of link 3 counts the words upset in training, and no more
    for (int lane = 0; lane < LOG_LANES; lane++) begin
      read_reg(3, TERR + 8'(lane), count[lane]);
      if (count[lane] < 1 || int'(count[lane]) > far_train_flips[3]) begin
        report_error($sformatf("link 3: TERR%0d is %0d for %0d upset training words", lane, count[lane], far_train_flips[3]));
      end
    end
    note($sformatf("link 3: TERR0 %0d for %0d upset training words", count[0], far_train_flips[3]));

    // parity errors point at data lane 9 of link 1, exactly as injected
    far_noise_lane[1] = NO_LANE;
    wait_lclk(120);
    for (int lane = 0; lane < DATA_LANES; lane++) begin
      expect_reg(1, PERR + 8'(lane), 16'hFFFF, 16'(far_expect_perr[1][lane]), $sformatf("PERR%0d", lane));
    end
    if (far_expect_perr[1][9] == 0) begin
      report_error("link 1: the noise on lane 9 made no parity error");
    end
    note($sformatf("link 1: %0d words of bad parity sent on lane 9", far_expect_perr[1][9]));

    // move the failing lanes to spares at both ends
    far_map[0][5] = 21;
    write_reg(0, MAP + 8'd5, 16'd21);
    move_to_spares(1, 9, -1);
    move_to_spares(2, LANE_DBI0, LANE_PAR1);
    move_to_spares(3, 10, 11);
    far_train_noise[3] = 0;
    far_noise_lane[1] = 9;
    for (int link = 0; link < LINKS; link++) begin
      retrain(link);
    end
    wait_running(ALL_LINKS, 16, 5000.0);
    note("repaired links running");

    // the unused lane stays noisy, and no parity error is counted
    write_reg(1, CTRL, CTRL_CLEAR | CTRL_AUTO);
    wait_d4(60);
    expect_reg(1, PERR + 8'd9, 16'hFFFF, 16'h0000, "PERR9 after repair");
    expect_reg(0, LANE + 8'd5, 16'h001F, 16'd21, "LANE5 select");
    for (int link = 0; link < LINKS; link++) begin
      expect_lane_off(link);
      expect_reg(link, STATUS, 16'h04FF, 16'h0006, "STATUS after repair");
    end

    // move other lanes, to see phy_lane_off follow every map
    move_to_spares(0, 0, -1);
    far_map[1][7] = 21;
    write_reg(1, MAP + 8'd7, 16'd21);
    put_back(2, LANE_DBI0);
    put_back(2, LANE_PAR1);
    far_stuck_mask[2][LANE_DBI0] = 8'h00;
    move_to_spares(2, 13, 14);
    put_back(3, 10);
    put_back(3, 11);
    move_to_spares(3, 2, 3);
    for (int link = 0; link < LINKS; link++) begin
      retrain(link);
    end
    wait_running(ALL_LINKS, 16, 5000.0);
    for (int link = 0; link < LINKS; link++) begin
      expect_lane_off(link);
      expect_running(link);
    end

    // Carry every logical lane on every physical lane once. Link n takes the
    // map rotations n+1, n+5 and so on, so the four links cover all 21.
    far_stuck_mask[0][5] = 8'h00;
    far_noise_lane[1] = NO_LANE;
    for (int round = 0; round < 6; round++) begin
      int moved;
      moved = 0;
      for (int link = 0; link < LINKS; link++) begin
        int shift;
        shift = 1 + LINKS * round + link;
        if (shift < PHY_LANES) begin
          moved |= 1 << link;
          for (int lane = 0; lane < LOG_LANES; lane++) begin
            far_map[link][lane] = (lane + shift) % PHY_LANES;
            write_reg(link, MAP + 8'(lane), 16'((lane + shift) % PHY_LANES));
          end
          retrain(link);
        end
      end
      wait_running(moved, 16, 5000.0);
      for (int link = 0; link < LINKS; link++) begin
        expect_lane_off(link);
        expect_running(link);
      end
      note($sformatf("maps rotated by %0d to %0d carry clean data", 1 + LINKS * round, LINKS * round + LINKS));
    end
  endtask

  // DBI and parity

  task automatic run_dbi_parity();
    int base [LINKS][DATA_LANES];

    for (int link = 0; link < LINKS; link++) begin
      random_delays(link, 2);
    end
    power_up();
    wait_running(ALL_LINKS, 8, 4000.0);
    for (int link = 0; link < LINKS; link++) begin
      write_reg(link, CTRL, CTRL_CLEAR | CTRL_AUTO);
    end
    wait_d4(10);
    for (int link = 0; link < LINKS; link++) begin
      for (int lane = 0; lane < DATA_LANES; lane++) begin
        base[link][lane] = far_expect_perr[link][lane];
      end
    end

    // flip data, DBI and parity lanes so that every counter moves
    note("flipping data, DBI and parity lanes");
    fork
      begin
        inject(0, 3, 8'h20);
        inject(0, LANE_DBI0, 8'hFF);
        inject(0, LANE_PAR1, 8'h04);
        far_flip[0][12] = 8'h01;
        inject(0, LANE_DBI1, 8'h10);
        inject(0, LANE_PAR1, 8'hFF);
      end
      begin
        inject(1, LANE_PAR0, 8'hFF);
        inject(1, LANE_DBI1, 8'h80);
        inject(1, LANE_DBI0, 8'h01);
        inject(1, LANE_DBI1, 8'hFF);
      end
      begin
        for (int lane = 0; lane < DATA_LANES; lane++) begin
          far_flip[2][lane] = 8'h01;
        end
        inject(2, 0, 8'h01);
        inject(2, 6, 8'h07);
        inject(2, 7, 8'h03);
      end
      begin
        repeat (3) begin
          inject(3, LANE_DBI0, 8'hFF);
        end
        inject(3, LANE_PAR1, 8'hFF);
      end
    join
    wait_lclk(120);

    // every counter moved by exactly the parity errors sent
    for (int link = 0; link < LINKS; link++) begin
      for (int lane = 0; lane < DATA_LANES; lane++) begin
        if (far_expect_perr[link][lane] == base[link][lane]) begin
          report_error($sformatf("bench: PERR%0d of link %0d has no error to count", lane, link));
        end
        expect_reg(link, PERR + 8'(lane), 16'hFFFF, 16'(far_expect_perr[link][lane] - base[link][lane]), $sformatf("PERR%0d", lane));
      end
    end
    if (far_expect_perr[0][3] - base[0][3] != 2 || far_expect_perr[2][7] - base[2][7] != 1) begin
      report_error("bench: flips of one and two bits in a byte were not counted as planned");
    end

    // CLEAR
    write_reg(0, CTRL, CTRL_CLEAR | CTRL_AUTO);
    expect_reg(0, PERR + 8'd3, 16'hFFFF, 16'h0000, "PERR3 after CLEAR");
    expect_reg(0, PERR + 8'd0, 16'hFFFF, 16'h0000, "PERR0 after CLEAR");
    for (int link = 0; link < LINKS; link++) begin
      expect_running(link);
    end
  endtask

  // stall

  task automatic run_stall();
    int          start [LINKS];
    int          tail_before;
    logic [15:0] dropped;
    logic [15:0] status;

    power_up();
    wait_running(ALL_LINKS, 8, 4000.0);
    score_allow_drop[0] = 1'b1;

    note("stalls and withheld credits");
    fork
      // stall link 0 for 40 beats
      begin
        switch_ready_mode[0] = READY_LOW;
        wait_d4(40);
        switch_ready_mode[0] = READY_ALWAYS;
      end

      // withhold the credits of link 1, then return them only in cycles with a transfer
      begin
        switch_credit_mode[1] = CREDIT_WITHHOLD;
        wait_d4(30);
        if (switch_credits[1] != 0 || sw_valid[1] !== 1'b0) begin
          report_error($sformatf("link 1: %0d credits unused with credits withheld", switch_credits[1]));
        end
        switch_extra_credits[1] = 1;
        switch_credit_mode[1] = CREDIT_WITH_TRANSFER;
        wait_d4(2);
        start[1] = switch_transfers[1];
        wait_d4(30);
        if (switch_transfers[1] - start[1] < 28) begin
          report_error($sformatf("link 1: %0d transfers in 30 cycles with the credit returned in each transfer's cycle", switch_transfers[1] - start[1]));
        end
        switch_credit_mode[1] = CREDIT_PROMPT;
      end

      // return credits to link 2 while it holds all 16
      begin
        switch_ready_mode[2] = READY_LOW;
        wait_d4(12);
        if (switch_credits[2] != SW_CREDITS) begin
          report_error($sformatf("link 2: the switch sees %0d credits held, expected all", switch_credits[2]));
        end
        switch_extra_credits[2] = 4;
        wait_d4(6);
        switch_credit_mode[2] = CREDIT_WITHHOLD;
        start[2] = switch_transfers[2];
        switch_ready_mode[2] = READY_ALWAYS;
        wait_d4(22);
        if (switch_transfers[2] - start[2] != SW_CREDITS) begin
          report_error($sformatf("link 2: %0d transfers on %0d credits", switch_transfers[2] - start[2], SW_CREDITS));
        end
        switch_credit_mode[2] = CREDIT_PROMPT;
      end

      // drop ready on link 3 at random
      begin
        switch_ready_mode[3] = READY_RANDOM;
        switch_ready_percent[3] = 85;
        wait_d4(100);
        switch_ready_mode[3] = READY_ALWAYS;
      end
    join
    wait_d4(100);

    // dropped beats of link 0
    read_reg(0, STATUS, status);
    if (status[RXBUF_OVF] !== 1'b1) begin
      report_error($sformatf("link 0: STATUS %h has no RXBUF_OVF after the stall", status));
    end
    expect_link_down(0, status, 1'b0, "after a stall");
    if (score_drops[0] < 1) begin
      report_error("link 0: a stall of 40 beats dropped no beat");
    end

    // stop link 0 so that every kept beat drains, then retrain
    write_reg(0, CTRL, CTRL_STOP | CTRL_AUTO);
    wait_d4(80);
    read_reg(0, DROPPED, dropped);
    tail_before = score_tail_lost[0];
    retrain(0);
    wait_running(4'b0001, 8, 4000.0);
    note($sformatf("link 0: DROPPED %0d, scoreboard %0d missing and %0d cut at the stop", dropped, score_drops[0], score_tail_lost[0] - tail_before));
    if (int'(dropped) < score_drops[0] || int'(dropped) > score_drops[0] + score_tail_lost[0] - tail_before) begin
      report_error($sformatf("link 0: DROPPED %0d does not match the %0d beats missing", dropped, score_drops[0]));
    end
    score_allow_drop[0] = 1'b0;

    // CLEAR
    write_reg(0, CTRL, CTRL_CLEAR | CTRL_AUTO);
    expect_reg(0, DROPPED, 16'hFFFF, 16'h0000, "DROPPED after CLEAR");
    wait_d4(40);
    for (int link = 0; link < LINKS; link++) begin
      expect_running(link);
    end
  endtask

  task automatic check_flush_credits(int link, int start);
    wait_running(1 << link, SW_CREDITS, 4000.0);
    wait_d4(6);
    if (switch_transfers[link] - start != SW_CREDITS) begin
      report_error($sformatf("link %0d: %0d transfers after the flush on withheld credits", link, switch_transfers[link] - start));
    end
    switch_credit_mode[link] = CREDIT_PROMPT;
  endtask

  // lrst_n alone

  task automatic run_reset_lclk();
    logic [1:0]  status;
    logic [15:0] data;
    int          start [LINKS];

    power_up();
    wait_running(ALL_LINKS, 8, 4000.0);
    for (int link = 0; link < LINKS; link++) begin
      switch_credit_in_flush[link] = 1'b1;
    end
    wait_d4(20 + draw(8));
    #(lclk_period * real'(draw(1000)) / 1000.0);
    mark_epochs();

    note("lrst_n asserted");
    fork
      hold_lrst();
      begin
        wait_lclk(24);
        #0.1;
        for (int link = 0; link < LINKS; link++) begin
          if (sw_valid[link] !== 1'b0 || sw_flush[link] !== 1'b1 || phy_train[link] !== 1'b0) begin
            report_error($sformatf("link %0d: 24 cycles into lrst_n sw_valid %b sw_flush %b phy_train %b", link, sw_valid[link], sw_flush[link], phy_train[link]));
          end
          switch_credit_mode[link] = CREDIT_WITHHOLD;
          start[link] = switch_transfers[link];
        end
      end
      begin
        logic [15:0] frame [$];
        logic [7:0]  tags [2];
        logic        seen;
        wait_lclk(30);
        tags[0] = u_ring.take_tag();
        tags[1] = u_ring.take_tag();
        frame = '{frame_head(1'b0, 1'b1, 0, tags[0]), link_address(0, MAP + 8'd3), 16'd21,
                  frame_head(1'b0, 1'b0, 0, tags[1]), 16'h0500, 16'h0000,
                  frame_head(1'b0, 1'b0, 1, 8'hE0), ID_ADDRESS, 16'h0000};
        u_ring.send(frame);
        u_ring.wait_answer(tags[0], status, data, seen);
        if (!seen || status !== NOT_READY) begin
          report_error($sformatf("ring: write during lrst_n answered status %0d, expected NOT_READY", status));
        end
        u_ring.wait_answer(tags[1], status, data, seen);
        if (!seen || status !== NOT_READY) begin
          report_error($sformatf("ring: bad address behind a request during lrst_n answered status %0d, expected NOT_READY", status));
        end
      end
    join

    // ring accesses back to back from the first cycle after the release: NOT_READY
    // until the lclk_d4 side leaves reset at D4, then answered. Meanwhile each
    // link retrains and sends exactly 16 beats on the credits it holds after
    // the flush.
    fork
      begin
        ring_ready_sweep(8, "after lrst_n");
        note("ring reads back to back from the first cycle after lrst_n answered as the release order says");
      end
      begin
        wait_lclk(60);
        for (int link = 0; link < LINKS; link++) begin
          switch_credit_in_flush[link] = 1'b0;
        end
      end
      check_flush_credits(0, start[0]);
      check_flush_credits(1, start[1]);
      check_flush_credits(2, start[2]);
      check_flush_credits(3, start[3]);
    join
    wait_d4(40);
    expect_reg(0, MAP + 8'd3, 16'h001F, 16'd3, "MAP3 after a write answered NOT_READY");
    for (int link = 0; link < LINKS; link++) begin
      expect_running(link);
      expect_lane_off(link);
    end
  endtask

  // phy_rst_n alone

  task automatic run_reset_phy();
    int  beats_before [LINKS];
    real started;
    int  cycles;
    int  edges;
    int  hits [2];

    for (int link = 0; link < LINKS; link++) begin
      random_delays(link, 2);
    end
    power_up();
    wait_running(ALL_LINKS, 8, 4000.0);
    wait_d4(10 + draw(8));
    #(lclk_period * real'(draw(1000)) / 1000.0);
    mark_epochs();
    for (int link = 0; link < LINKS; link++) begin
      beats_before[link] = score_beats[link];
    end
    started = $realtime;

    note("phy1_rst_n asserted");
    hold_phy_reset(1);
    wait_running(4'b0010, 16, 4000.0);
    note("link 1 running again");

    // the other links carried on without a gap
    cycles = int'(($realtime - started) / (4.0 * lclk_period));
    for (int link = 0; link < LINKS; link++) begin
      if (link != 1 && (score_epoch[link] != epoch_mark[link] || score_beats[link] - beats_before[link] < cycles - 4)) begin
        report_error($sformatf("link %0d: %0d beats in %0d cycles during another link's PHY reset", link, score_beats[link] - beats_before[link], cycles));
      end
    end

    // the reset shows as a buffer error and a drop on link 1 only
    expect_reg(1, STATUS, 16'h050F, 16'h0506, "STATUS after the PHY reset");
    note("LINK_DOWN: set after a drop on link 1 under AUTO, back in RUN");
    for (int link = 0; link < LINKS; link++) begin
      if (link != 1) begin
        expect_reg(link, STATUS, 16'h0400, 16'h0000, "LINK_DOWN during another link's PHY reset");
      end
    end

    // Drops aimed at the edge W+1 that ends a CLEAR's pulse, which leaves
    // LINK_DOWN set, and at W, which the CLEAR clears. Each drop gives the
    // latency for the next.
    drop_latency(1, edges);
    hits = '{0, 0};
    for (int attempt = 0; attempt < 6 && (hits[0] == 0 || hits[1] == 0); attempt++) begin
      logic hit;
      clear_meets_drop(1, attempt % 2 == 0 ? 0 : -1, edges, hit);
      if (hit) begin
        hits[attempt % 2]++;
      end
    end
    if (hits[0] == 0) begin
      report_error("bench: no drop met the edge that ends a CLEAR's pulse");
    end
    if (hits[1] == 0) begin
      report_error("bench: no drop met the edge of a CLEAR's write");
    end

    write_reg(1, CTRL, CTRL_CLEAR | CTRL_AUTO);
    expect_reg(1, STATUS, 16'h0400, 16'h0000, "LINK_DOWN after a later CLEAR");
    note("LINK_DOWN: cleared by a later CLEAR on link 1");

    // a TRAIN and a STOP on the edge of a drop
    for (int kind = 0; kind < 2; kind++) begin
      logic [15:0] value;
      logic        hit;
      value = (kind == 0) ? (CTRL_TRAIN | CTRL_AUTO) : (CTRL_STOP | CTRL_AUTO);
      hit = 1'b0;
      for (int attempt = 0; attempt < 3 && !hit; attempt++) begin
        write_meets_drop(1, value, edges, hit);
      end
      if (!hit) begin
        report_error($sformatf("bench: no %s met the edge of a drop", (kind == 0) ? "TRAIN" : "STOP"));
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      expect_running(link);
    end

    // with AUTO clear, a PHY reset leaves link 2 in IDLE until TRAIN
    write_reg(2, CTRL, 16'h0000);
    mark_epochs();
    hold_phy_reset(2);
    wait_d4(60);
    expect_reg(2, STATUS, 16'h040F, 16'h0400 | 16'(STATE_IDLE), "STATUS after a PHY reset with AUTO clear");
    note("LINK_DOWN: set after a drop on link 2 with AUTO clear, left in IDLE");
    if (score_epochs[2] != epoch_mark[2] || phy_train[2] !== 1'b0) begin
      report_error("link 2: trained again with AUTO clear");
    end
    write_reg(2, CTRL, CTRL_TRAIN | CTRL_AUTO);
    wait_running(4'b0100, 8, 4000.0);
    write_reg(2, CTRL, CTRL_CLEAR | CTRL_AUTO);
    expect_running(2);

    // A CLEAR during a PHY reset has no lasting effect: EBUF_ERR is set again
    // in every lclk cycle while the reset is held, on every link.
    mark_epochs();
    new_session(ALL_LINKS);
    for (int link = 0; link < LINKS; link++) begin
      phy_rst_n[link] = 1'b0;
    end
    wait_lclk(40);
    for (int link = 0; link < LINKS; link++) begin
      write_reg(link, CTRL, CTRL_CLEAR | CTRL_AUTO);
      expect_reg(link, STATUS, 16'h0500, 16'h0100, "EBUF_ERR and LINK_DOWN after a CLEAR during the PHY reset");
    end
    wait_lclk(8);
    #0.1;
    for (int link = 0; link < LINKS; link++) begin
      phy_rst_n[link] = 1'b1;
    end
    // the reset outlasted three training attempts, so the links wait in FAIL for TRAIN
    for (int link = 0; link < LINKS; link++) begin
      logic [15:0] state;
      wait_state(link, STATE_FAIL, 2000.0, state);
      write_reg(link, CTRL, CTRL_TRAIN | CTRL_AUTO);
    end
    wait_running(ALL_LINKS, 8, 4000.0);
    for (int link = 0; link < LINKS; link++) begin
      expect_reg(link, STATUS, 16'h050F, 16'h0106, "STATUS after a CLEAR during the PHY reset");
      write_reg(link, CTRL, CTRL_CLEAR | CTRL_AUTO);
      expect_running(link);
    end
    note("a CLEAR during a PHY reset left EBUF_ERR set and LINK_DOWN clear on every link");
  endtask

  // ring_rst_n alone

  task automatic run_reset_ring();
    logic [7:0]  tag;
    logic [1:0]  status;
    logic [15:0] data;
    logic [15:0] frame [$];
    int          epochs [LINKS];

    power_up();
    wait_running(ALL_LINKS, 8, 4000.0);
    for (int link = 0; link < LINKS; link++) begin
      epochs[link] = score_epoch[link];
    end
    write_reg(3, MAP + 8'd4, 16'd20);

    // a write in flight when the reset comes
    tag = u_ring.take_tag();
    frame = '{frame_head(1'b0, 1'b1, 0, tag), link_address(2, MAP + 8'd7), 16'd21};
    u_ring.send(frame);
    u_ring.wait_cycles(5);
    note("ring_rst_n asserted with a write in flight");
    hold_ring_reset();
    ring_access(1'b0, ID_ADDRESS, 16'h0000, status, data);
    note($sformatf("ring read in the first cycle after ring_rst_n answered status %0d", status));
    if (!(status === NOT_READY || (status === OK && data === ID_VALUE))) begin
      report_error($sformatf("ring: ID read after ring_rst_n gave status %0d data %h", status, data));
    end
    if (u_ring.answered[tag]) begin
      report_error("ring: a frame lost in the reset was answered");
    end

    // check the registers, where the write in flight may have taken effect
    read_reg(2, MAP + 8'd7, data);
    if (data[4:0] !== 5'd7 && data[4:0] !== 5'd21) begin
      report_error($sformatf("link 2: MAP7 reads %h after the reset", data));
    end
    write_reg(2, MAP + 8'd7, 16'd7);
    expect_reg(3, MAP + 8'd4, 16'h001F, 16'd20, "MAP4 across ring_rst_n");
    write_reg(3, MAP + 8'd4, 16'd4);

    // a passing frame in the first cycle after a second reset
    u_ring.wait_cycles(3 + draw(5));
    hold_ring_reset();
    frame = '{frame_head(1'b0, 1'b0, 2, 8'hE1), ID_ADDRESS, 16'h0000};
    u_ring.send(frame);
    u_ring.wait_cycles(20);
    expect_access(1'b0, ID_ADDRESS, 16'h0000, OK, "ID read after ring_rst_n");

    // the first frame answered after ring_rst_n: word 0 on ring_clk edge 1 to 3
    // after the release is answered NOT_READY, from edge 4 normally
    for (int offset = 0; offset < 5; offset++) begin
      logic [7:0] ready_tags [2];
      logic       seen;
      u_ring.wait_cycles(2 + draw(4));
      hold_ring_reset();
      u_ring.wait_cycles(offset);
      #0.2;
      ready_tags[0] = u_ring.take_tag();
      ready_tags[1] = u_ring.take_tag();
      frame = '{frame_head(1'b0, 1'b0, 0, ready_tags[0]), ID_ADDRESS, 16'h0000,
                frame_head(1'b0, 1'b0, 0, ready_tags[1]), ID_ADDRESS, 16'h0000};
      u_ring.send(frame);
      u_ring.wait_answer(ready_tags[0], status, data, seen);
      if (!seen || status !== ((offset < 3) ? NOT_READY : OK)) begin
        report_error($sformatf("ring: frame with word 0 on edge %0d after ring_rst_n answered %0d, expected %0d", offset + 1, status, (offset < 3) ? NOT_READY : OK));
      end
      u_ring.wait_answer(ready_tags[1], status, data, seen);
      if (!seen || status !== ((offset < 3) ? OK : BUSY)) begin
        report_error($sformatf("ring: frame with word 0 on edge %0d after ring_rst_n answered %0d, expected %0d", offset + 4, status, (offset < 3) ? OK : BUSY));
      end
      u_ring.wait_cycles(4);
    end
    note("after ring_rst_n the first three ring_clk cycles answered NOT_READY and the fourth OK");

    // traffic went on
    for (int link = 0; link < LINKS; link++) begin
      if (score_epoch[link] != epochs[link]) begin
        report_error($sformatf("link %0d: retrained during a ring reset", link));
      end
      expect_running(link);
    end
  endtask

  // phy_rst_n a given number of lclk cycles after an lclk_d4 edge
  task automatic phy_reset_at(int link, int offset);
    @(posedge sw_clk[0]);
    wait_lclk(offset);
    #(0.1 + lclk_period * real'(draw(100)) / 200.0);
    hold_phy_reset(link);
  endtask

  // all resets, then each swept over a crossing

  task automatic run_reset_all();
    logic [1:0]  status;
    logic [15:0] data;
    logic [15:0] frame [$];

    // random inputs before any reset
    lrst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (int link = 0; link < LINKS; link++) begin
      phy_rst_n[link] = 1'b1;
      far_random[link] = 1'b1;
      switch_random[link] = 1'b1;
    end
    u_ring.noise = 1'b1;
    #(40.0 + real'(draw(20)));

    note("all resets asserted from a random state");
    fork
      reset_together();
      begin
        for (int link = 0; link < LINKS; link++) begin
          far_random[link] = 1'b0;
          switch_random[link] = 1'b0;
        end
        u_ring.noise = 1'b0;
      end
    join
    wait_running(ALL_LINKS, 8, 4000.0);
    expect_access(1'b0, ID_ADDRESS, 16'h0000, OK, "ID read after power-up");

    // ring_rst_n in each cycle of a write's handshake
    for (int offset = 0; offset < 13; offset++) begin
      frame = '{frame_head(1'b0, 1'b1, 0, u_ring.take_tag()), link_address(0, MAP + 8'd10), 16'd10};
      u_ring.send(frame);
      u_ring.wait_cycles(offset);
      hold_ring_reset();
      ring_access(1'b0, link_address(0, MAP + 8'd10), 16'h0000, status, data);
      if (!(status === NOT_READY || (status === OK && data[4:0] === 5'd10))) begin
        report_error($sformatf("ring: read after ring_rst_n at cycle %0d gave status %0d data %h", offset, status, data));
      end
      expect_access(1'b0, ID_ADDRESS, 16'h0000, OK, $sformatf("ID read after ring_rst_n at cycle %0d", offset));
    end
    note("ring_rst_n swept over a ring handshake");

    // lrst_n in each lclk phase of lclk_d4, with a ring read in flight
    for (int phase = 0; phase < 4; phase++) begin
      mark_epochs();
      @(posedge sw_clk[0]);
      wait_lclk(phase);
      #0.1;
      fork
        hold_lrst();
        begin
          ring_access(1'b0, link_address(1, STATUS), 16'h0000, status, data);
          if (status !== OK && status !== NOT_READY) begin
            report_error($sformatf("ring: read across lrst_n gave status %0d", status));
          end
        end
      join
      wait_running(ALL_LINKS, 8, 4000.0);
      note($sformatf("lrst_n at lclk phase %0d of lclk_d4", phase));
    end

    // phy_rst_n in each lclk cycle of two beats
    for (int round = 0; round < 2; round++) begin
      mark_epochs();
      fork
        phy_reset_at(0, 4 * round);
        phy_reset_at(1, 4 * round + 1);
        phy_reset_at(2, 4 * round + 2);
        phy_reset_at(3, 4 * round + 3);
      join
      wait_running(ALL_LINKS, 8, 4000.0);
      note($sformatf("phy_rst_n swept, round %0d", round));
    end
    expect_access(1'b0, ID_ADDRESS, 16'h0000, OK, "ID read at the end");
    for (int link = 0; link < LINKS; link++) begin
      expect_reg(link, STATUS, 16'h040F, 16'h0406, "STATUS after the PHY resets in traffic");
    end
  endtask

  // test mode

  // In test mode (test_mode high, scan_en low) every register is clocked by
  // lclk. The ring node answers and a register write answered OK has taken
  // effect, as in functional mode; sw_clk follows lclk. A CLEAR whose pulse
  // is under way when lclk stops for test mode must still have cleared
  // DROPPED and RXBUF_OVF when its response comes: the lclk_d2 logic takes
  // the first lclk edge of test mode like the lclk_d4 logic.
  task automatic run_test_mode();
    logic [1:0]  status;
    logic [15:0] data;
    logic [15:0] frame [$];
    logic [7:0]  tag;
    logic        seen;

    power_up();
    wait_running(ALL_LINKS, 8, 4000.0);

    // resets act from the pin in test mode
    set_test_mode(1'b1);
    note("test mode entered with the links running");
    wait_lclk(20);
    lrst_n = 1'b0;
    wait_lclk(4);
    #0.1;
    for (int link = 0; link < LINKS; link++) begin
      if (sw_flush[link] !== 1'b1 || sw_valid[link] !== 1'b0) begin
        report_error($sformatf("link %0d: 4 lclk cycles into lrst_n in test mode sw_flush %b sw_valid %b", link, sw_flush[link], sw_valid[link]));
      end
    end
    wait_lclk(20);
    set_test_mode(1'b0);
    hold_lrst();
    wait_running(ALL_LINKS, 8, 4000.0);
    note("running again after test mode and a reset");

    // a CLEAR under way as test mode begins, test mode entered after each
    // lclk_d4 edge of its handshake in turn
    for (int step = 0; step < 6 * LINKS; step++) begin
      int          link;
      int          edge_count;
      logic [15:0] dropped;
      link = step / 6;
      edge_count = 2 + step % 6;

      // overflow the link's receive buffer, then stop the link so that nothing more is dropped
      score_allow_drop[link] = 1'b1;
      switch_ready_mode[link] = READY_LOW;
      wait_d4(60);
      write_reg(link, CTRL, CTRL_STOP | CTRL_AUTO);
      switch_ready_mode[link] = READY_ALWAYS;
      wait_d4(60);
      read_reg(link, DROPPED, dropped);
      if (dropped == 16'h0000) begin
        report_error($sformatf("link %0d: no beat dropped by a stall of 60 cycles", link));
      end

      // CLEAR, with lclk stopped for test mode after sw_clk edge number edge_count of its word 2
      tag = u_ring.take_tag();
      frame = '{frame_head(1'b0, 1'b1, 0, tag), link_address(link, CTRL), CTRL_CLEAR | CTRL_AUTO};
      @(negedge ring_clk);
      #0.2;
      u_ring.send(frame);
      repeat (3) begin
        @(negedge ring_clk);
      end
      @(posedge ring_clk);
      repeat (edge_count) begin
        @(posedge sw_clk[link]);
      end
      set_test_mode(1'b1);
      u_ring.wait_answer(tag, status, data, seen);
      if (!seen || status !== OK) begin
        report_error($sformatf("ring: CLEAR across the entry into test mode answered %0d", status));
      end
      expect_reg(link, DROPPED, 16'hFFFF, 16'h0000, $sformatf("DROPPED in test mode, entered at edge %0d of a CLEAR", edge_count));
      expect_reg(link, STATUS, 16'h0600, 16'h0000, $sformatf("RXBUF_OVF and LINK_DOWN in test mode, entered at edge %0d of a CLEAR", edge_count));
      set_test_mode(1'b0);
      hold_lrst();
      score_allow_drop[link] = 1'b0;
      wait_running(ALL_LINKS, 8, 4000.0);
    end
    note("CLEAR took effect across every entry into test mode");
    for (int link = 0; link < LINKS; link++) begin
      expect_running(link);
    end
  endtask

  // start of data

  task automatic expect_sod_fail(int link);
    logic [15:0] status;
    wait_state(link, STATE_FAIL, 8000.0, status);
    if (status[SOD_ERR] !== 1'b1 || status[13:12] !== 2'd3) begin
      report_error($sformatf("link %0d: STATUS %h, expected SOD_ERR after 3 attempts", link, status));
    end
    expect_link_down(link, status, 1'b0, "in FAIL with SOD_ERR");
    if (phy_train[link] !== 1'b0) begin
      report_error($sformatf("link %0d: phy_train high in FAIL", link));
    end
  endtask

  task automatic run_sod();
    // send no start of data on links 0 and 2, and one with lanes in error or late on links 1 and 3
    far_no_sod[0] = 1'b1;
    far_no_sod[2] = 1'b1;
    far_bad_sod[1] = 22'(1) << 7;
    far_sod_wait[1] = 7;
    far_bad_sod[3] = 22'h0001FF;
    for (int link = 0; link < LINKS; link++) begin
      random_delays(link, 2);
    end

    power_up();
    wait_running(4'b1010, 8, 4000.0);
    note("links 1 and 3 running while links 0 and 2 retry");
    expect_sod_fail(0);
    expect_sod_fail(2);
    note("links 0 and 2 stopped with SOD_ERR");

    // swap the roles
    far_no_sod[0] = 1'b0;
    far_bad_sod[0] = 22'h0FF800;
    far_sod_wait[0] = 7;
    far_no_sod[2] = 1'b0;
    far_bad_sod[2] = 22'(1) << 3;
    far_no_sod[1] = 1'b1;
    far_no_sod[3] = 1'b1;
    for (int link = 0; link < LINKS; link++) begin
      retrain(link);
    end
    wait_running(4'b0101, 8, 4000.0);
    note("links 0 and 2 running while links 1 and 3 retry");
    expect_sod_fail(1);
    expect_sod_fail(3);

    // links 1 and 3 train once start of data comes
    far_no_sod[1] = 1'b0;
    far_no_sod[3] = 1'b0;
    retrain(1);
    retrain(3);
    wait_running(4'b1010, 8, 4000.0);
    for (int link = 0; link < LINKS; link++) begin
      expect_reg(link, STATUS, 16'h34FF, 16'h1006, "STATUS after a first attempt");
      expect_running(link);
    end
  endtask

  // elastic buffer

  task automatic run_ebuf();
    logic [15:0] status;
    int          epochs [LINKS];

    power_up();
    wait_running(ALL_LINKS, 8, 4000.0);
    wait_d4(200);
    note("steady state at four rxclk phases");
    for (int link = 0; link < LINKS; link++) begin
      expect_running(link);
      epochs[link] = score_epoch[link];
    end

    // one link slow and one fast by 1%
    mark_epochs();
    rx_period[2] = lclk_period * 1.01;
    rx_period[3] = lclk_period * 0.99;
    note("rxclk2 slowed and rxclk3 sped up by 1%");
    #2500.0;
    for (int link = 2; link < LINKS; link++) begin
      read_reg(link, STATUS, status);
      if (status[EBUF_ERR] !== 1'b1) begin
        report_error($sformatf("link %0d: STATUS %h has no EBUF_ERR with rxclk off by 1%%", link, status));
      end
      expect_link_down(link, status, 1'b1, "after buffer errors in the run state");
    end
    rx_period[2] = lclk_period;
    rx_period[3] = lclk_period;
    note("rxclk2 and rxclk3 restored");

    // retrain where the sequencer gave up
    wait_d4(20);
    for (int link = 2; link < LINKS; link++) begin
      read_reg(link, STATUS, status);
      if (int'(status[3:0]) == STATE_FAIL || int'(status[3:0]) == STATE_IDLE) begin
        retrain(link);
      end
    end
    wait_running(4'b1100, 16, 5000.0);
    for (int link = 2; link < LINKS; link++) begin
      write_reg(link, CTRL, CTRL_CLEAR | CTRL_AUTO);
    end
    wait_d4(100);
    for (int link = 0; link < LINKS; link++) begin
      expect_running(link);
    end
    for (int link = 0; link < 2; link++) begin
      if (score_epoch[link] != epochs[link]) begin
        report_error($sformatf("link %0d: retrained while another link's rxclk moved", link));
      end
    end
  endtask

  // register ring

  task automatic run_ring();
    logic [1:0]  status;
    logic [15:0] data;
    logic [15:0] frame [$];
    logic [7:0]  tags [4];
    logic        seen;
    logic [15:0] terr_before;

    power_up();
    wait_running(ALL_LINKS, 8, 4000.0);

    // ID and reset values
    ring_access(1'b0, ID_ADDRESS, 16'h0000, status, data);
    if (status !== OK || data !== ID_VALUE) begin
      report_error($sformatf("ring: ID read gave status %0d data %h", status, data));
    end
    expect_reg(0, CTRL, 16'hFFFF, CTRL_AUTO, "CTRL after reset");
    expect_first_attempt(1);

    // staged maps hold the identity after reset on every link, and every bit
    // of every entry takes both values
    for (int link = 0; link < LINKS; link++) begin
      for (int lane = 0; lane < LOG_LANES; lane++) begin
        expect_reg(link, MAP + 8'(lane), 16'h001F, 16'(lane), $sformatf("MAP%0d after reset", lane));
        write_reg(link, MAP + 8'(lane), 16'(~lane & 31));
        expect_reg(link, MAP + 8'(lane), 16'h001F, 16'(~lane & 31), $sformatf("MAP%0d after a write", lane));
        write_reg(link, MAP + 8'(lane), 16'(lane));
      end
    end

    // addresses outside the map
    expect_access(1'b0, 16'h0401, 16'h0000, BAD_ADDR, "read of 0x0401");
    expect_access(1'b0, 16'h0500, 16'h0000, BAD_ADDR, "read of 0x0500");
    expect_access(1'b0, 16'h1000, 16'h0000, BAD_ADDR, "read of 0x1000");
    expect_access(1'b0, 16'hFFFF, 16'h0000, BAD_ADDR, "read of 0xFFFF");
    expect_access(1'b1, 16'h0600, 16'h1234, BAD_ADDR, "write of 0x0600");
    expect_access(1'b1, ID_ADDRESS, 16'h1234, OK, "write of ID");
    expect_access(1'b0, ID_ADDRESS, 16'h0000, OK, "ID read after a write");
    note("addresses outside the map answered");

    // passing requests and responses, back to back
    frame = '{frame_head(1'b0, 1'b0, 1, 8'hA1), 16'h0001, 16'h0000,
              frame_head(1'b0, 1'b1, 15, 8'hA2), 16'h0102, 16'hBEEF,
              frame_head(1'b1, 1'b0, 0, 8'hA3), 16'h0203, 16'hCAFE,
              frame_head(1'b1, 1'b1, 3, 8'hA4), 16'h0304, 16'h5A5A};
    u_ring.send(frame);
    u_ring.wait_cycles(30);
    note("frames for other nodes passed");

    // two requests back to back: the second is BUSY and has no effect
    tags[0] = u_ring.take_tag();
    tags[1] = u_ring.take_tag();
    tags[2] = u_ring.take_tag();
    frame = '{frame_head(1'b0, 1'b0, 0, tags[0]), link_address(0, STATUS), 16'h0000,
              frame_head(1'b0, 1'b1, 0, tags[1]), link_address(1, MAP + 8'd6), 16'd21,
              frame_head(1'b0, 1'b0, 2, 8'hA5), 16'h0000, 16'h0000,
              frame_head(1'b0, 1'b1, 0, tags[2]), link_address(1, MAP + 8'd7), 16'd20};
    u_ring.send(frame);
    u_ring.wait_answer(tags[0], status, data, seen);
    if (!seen || status !== OK || int'(data[3:0]) != STATE_RUN || data[LINK_DOWN] !== 1'b0) begin
      report_error($sformatf("ring: first of two requests gave status %0d data %h", status, data));
    end
    u_ring.wait_answer(tags[1], status, data, seen);
    if (!seen || status !== BUSY) begin
      report_error($sformatf("ring: second of two requests gave status %0d, expected BUSY", status));
    end
    u_ring.wait_answer(tags[2], status, data, seen);
    if (!seen || status !== BUSY) begin
      report_error($sformatf("ring: request behind a passing frame gave status %0d, expected BUSY", status));
    end
    u_ring.wait_cycles(4);
    expect_reg(1, MAP + 8'd6, 16'h001F, 16'd6, "MAP6 after a BUSY write");
    expect_reg(1, MAP + 8'd7, 16'h001F, 16'd7, "MAP7 after a BUSY write");

    // an ID read is in flight like any other request
    tags[0] = u_ring.take_tag();
    tags[1] = u_ring.take_tag();
    frame = '{frame_head(1'b0, 1'b0, 0, tags[0]), ID_ADDRESS, 16'h0000,
              frame_head(1'b0, 1'b1, 0, tags[1]), link_address(1, MAP + 8'd8), 16'd21};
    u_ring.send(frame);
    u_ring.wait_answer(tags[0], status, data, seen);
    if (!seen || status !== OK || data !== ID_VALUE) begin
      report_error($sformatf("ring: ID read ahead of a request gave status %0d data %h", status, data));
    end
    u_ring.wait_answer(tags[1], status, data, seen);
    if (!seen || status !== BUSY) begin
      report_error($sformatf("ring: request behind an ID read gave status %0d, expected BUSY", status));
    end
    u_ring.wait_cycles(4);

    // an ID read and a bad address behind a request are BUSY too
    tags[0] = u_ring.take_tag();
    tags[1] = u_ring.take_tag();
    tags[2] = u_ring.take_tag();
    frame = '{frame_head(1'b0, 1'b0, 0, tags[0]), link_address(2, MAP + 8'd1), 16'h0000,
              frame_head(1'b0, 1'b0, 0, tags[1]), ID_ADDRESS, 16'h0000,
              frame_head(1'b0, 1'b0, 0, tags[2]), 16'h0500, 16'h0000};
    u_ring.send(frame);
    u_ring.wait_answer(tags[0], status, data, seen);
    if (!seen || status !== OK || data[4:0] !== 5'd1) begin
      report_error($sformatf("ring: MAP1 read gave status %0d data %h", status, data));
    end
    u_ring.wait_answer(tags[1], status, data, seen);
    if (!seen || status !== BUSY) begin
      report_error($sformatf("ring: ID read behind a request gave status %0d, expected BUSY", status));
    end
    u_ring.wait_answer(tags[2], status, data, seen);
    if (!seen || status !== BUSY) begin
      report_error($sformatf("ring: bad address behind a request gave status %0d, expected BUSY", status));
    end
    u_ring.wait_cycles(4);
    read_reg(1, MAP + 8'd8, data);
    if (data[4:0] !== 5'd8) begin
      report_error($sformatf("link 1: MAP8 reads %h after a write behind an ID read", data));
      write_reg(1, MAP + 8'd8, 16'd8);
    end
    note("BUSY answered");

    // writes to read-only and unlisted registers have no effect
    read_reg(0, TERR, terr_before);
    write_reg(0, STATUS, 16'hFFFF);
    write_reg(0, DROPPED, 16'h1234);
    write_reg(0, LANE + 8'd3, 16'h001F);
    write_reg(0, TERR, 16'hFFFF);
    write_reg(0, PERR + 8'd5, 16'hFFFF);
    write_reg(0, 8'h03, 16'hFFFF);
    expect_reg(0, STATUS, 16'h07FF, 16'h0006, "STATUS after a write");
    expect_reg(0, DROPPED, 16'hFFFF, 16'h0000, "DROPPED after a write");
    expect_reg(0, LANE + 8'd3, 16'h001F, 16'd3, "LANE3 after a write");
    expect_reg(0, TERR, 16'hFFFF, terr_before, "TERR0 after a write");
    expect_reg(0, PERR + 8'd5, 16'hFFFF, 16'h0000, "PERR5 after a write");
    expect_reg(0, 8'h03, 16'hFFFF, 16'h0000, "unlisted 0x03");
    expect_reg(2, 8'hFF, 16'hFFFF, 16'h0000, "unlisted 0xFF");
    expect_reg(3, 8'h24, 16'hFFFF, 16'h0000, "unlisted 0x24");
    note("read-only registers kept their values");

    // a staged map entry is not active before a commit
    write_reg(2, MAP + 8'd12, 16'h0015);
    expect_reg(2, MAP + 8'd12, 16'h001F, 16'h0015, "staged MAP12");
    expect_reg(2, LANE + 8'd12, 16'h001F, 16'd12, "active LANE12");
    write_reg(2, MAP + 8'd12, 16'd12);

    // STOP goes to IDLE, and TRAIN wins over STOP
    write_reg(3, CTRL, CTRL_STOP | CTRL_AUTO);
    begin
      logic [15:0] state;
      wait_state(3, STATE_IDLE, 2000.0, state);
      if (state[13:12] !== 2'd1) begin
        report_error($sformatf("link 3: STATUS %h after STOP, expected the one attempt of the last training", state));
      end
      expect_link_down(3, state, 1'b0, "after a STOP in the run state");
    end
    write_reg(3, CTRL, CTRL_TRAIN | CTRL_STOP | CTRL_AUTO);
    wait_running(4'b1000, 8, 4000.0);
    expect_reg(3, CTRL, 16'hFFFF, CTRL_AUTO, "CTRL after TRAIN and STOP");

    // CLEAR empties the counters
    write_reg(0, CTRL, CTRL_CLEAR | CTRL_AUTO);
    expect_reg(0, TERR, 16'hFFFF, 16'h0000, "TERR0 after CLEAR");
    expect_reg(0, TERR + 8'd19, 16'hFFFF, 16'h0000, "TERR19 after CLEAR");
    for (int link = 0; link < LINKS; link++) begin
      expect_running(link);
    end
  endtask

  // meeting requests

  // Edges seen at the ports. Every lclk_d4 edge of the block is an sw0_clk
  // edge, and phy<n>_train follows cfg_train two lclk cycles after the
  // lclk_d4 edge that moves it.
  localparam real EDGE_MARGIN = 0.05;
  localparam int  COMMIT_PERIOD = 65;
  localparam int  CLEAR_LOST = 6;

  real        d4_edges [$];
  real        train_rises [LINKS][$];
  real        train_falls [LINKS][$];
  logic [4:0] staged_map [LINKS][LOG_LANES];

  always @(posedge sw_clk[0]) begin
    d4_edges.push_back($realtime);
    if (d4_edges.size() > 8192) begin
      void'(d4_edges.pop_front());
    end
  end

  for (genvar link = 0; link < LINKS; link++) begin : gen_train_watch
    always @(phy_train[link]) begin
      if (phy_train[link] === 1'b1) begin
        train_rises[link].push_back($realtime);
      end else if (phy_train[link] === 1'b0) begin
        train_falls[link].push_back($realtime);
      end
    end
  end

  function automatic real magnitude(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic real d4_period();
    return 4.0 * lclk_period;
  endfunction

  // the count-th lclk_d4 edge after a time, from the edges seen so far
  function automatic real d4_edge_after(real time_ns, int count);
    int seen;
    seen = 0;
    foreach (d4_edges[index]) begin
      if (d4_edges[index] > time_ns) begin
        seen++;
        if (seen == count) begin
          return d4_edges[index];
        end
      end
    end
    return -1.0;
  endfunction

  // the same for a time ahead, from the last edge seen and the period
  function automatic real d4_predict_after(real time_ns, int count);
    real last;
    last = d4_edges[d4_edges.size() - 1];
    return last + d4_period() * ($floor((time_ns - last) / d4_period()) + real'(count));
  endfunction

  // a ring_clk edge this close to an lclk_d4 edge is left to the synchronizer
  function automatic logic d4_ambiguous(real time_ns);
    real last;
    real distance;
    last = d4_edges[d4_edges.size() - 1];
    distance = (time_ns - last) - d4_period() * $floor((time_ns - last) / d4_period() + 0.5);
    return distance < EDGE_MARGIN && distance > -EDGE_MARGIN;
  endfunction

  function automatic int d4_cycles(real from_ns, real to_ns);
    return int'($floor((to_ns - from_ns) / d4_period() + 0.5));
  endfunction

  function automatic int lclk_cycles(real from_ns, real to_ns);
    return int'($floor((to_ns - from_ns) / lclk_period + 0.5));
  endfunction

  // level of phy_train just after a time, from the edges seen
  function automatic logic train_level_at(int link, real time_ns);
    real rise;
    real fall;
    rise = -1.0;
    fall = -1.0;
    foreach (train_rises[link][index]) begin
      if (train_rises[link][index] <= time_ns) begin
        rise = train_rises[link][index];
      end
    end
    foreach (train_falls[link][index]) begin
      if (train_falls[link][index] <= time_ns) begin
        fall = train_falls[link][index];
      end
    end
    return rise > fall;
  endfunction

  function automatic logic train_rise_between(int link, real from_ns, real to_ns);
    foreach (train_rises[link][index]) begin
      if (train_rises[link][index] > from_ns && train_rises[link][index] < to_ns) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The first lclk_d4 edge after a time that moves phy_train: the edge that
  // ends COMMIT for a rise, the one that enters COMMIT or FAIL for a fall.
  task automatic wait_train_edge(int link, logic rising, real after_ns, real limit_ns, output real edge_ns);
    real start;
    real found;
    start = $realtime;
    found = -1.0;
    edge_ns = -1.0;
    while (found < 0.0) begin
      if (rising) begin
        foreach (train_rises[link][index]) begin
          if (found < 0.0 && train_rises[link][index] - 2.0 * lclk_period > after_ns) begin
            found = train_rises[link][index];
          end
        end
      end else begin
        foreach (train_falls[link][index]) begin
          if (found < 0.0 && train_falls[link][index] - 2.0 * lclk_period > after_ns) begin
            found = train_falls[link][index];
          end
        end
      end
      if (found < 0.0) begin
        if ($realtime - start > limit_ns) begin
          report_error($sformatf("link %0d: phy_train did not %s within %0.0f ns", link, rising ? "rise" : "fall", limit_ns));
          return;
        end
        @(posedge lclk);
      end
    end
    edge_ns = found - 2.0 * lclk_period;
    if (d4_edge_after(edge_ns - EDGE_MARGIN, 1) > edge_ns + EDGE_MARGIN) begin
      report_error($sformatf("link %0d: phy_train %s at %0.3f ns, not two lclk cycles after an lclk_d4 edge", link, rising ? "rose" : "fell", found));
    end
  endtask

  // First ring_clk rising edge from earliest_ns on whose fourth lclk_d4 edge
  // is offset cycles from the target edge, or the nearest miss.
  function automatic real ring_edge_for(real target_ns, int offset, real earliest_ns);
    real best;
    real best_miss;
    real edge_ns;
    real miss;
    best = -1.0;
    best_miss = 1.0e9;
    edge_ns = RING_FIRST_RISE + RING_PERIOD * $ceil((earliest_ns - RING_FIRST_RISE) / RING_PERIOD);
    while (edge_ns < target_ns) begin
      miss = magnitude(d4_predict_after(edge_ns, 4) - target_ns - real'(offset) * d4_period());
      if (!d4_ambiguous(edge_ns) && miss < best_miss - EDGE_MARGIN) begin
        best = edge_ns;
        best_miss = miss;
      end
      edge_ns += RING_PERIOD;
    end
    return best;
  endfunction

  function automatic real next_ring_edge(real earliest_ns);
    real edge_ns;
    edge_ns = RING_FIRST_RISE + RING_PERIOD * $ceil((earliest_ns - RING_FIRST_RISE) / RING_PERIOD);
    while (d4_ambiguous(edge_ns)) begin
      edge_ns += RING_PERIOD;
    end
    return edge_ns;
  endfunction

  // One request whose word 2 is taken on the ring_clk rising edge at
  // word2_ns. It takes effect on the fourth lclk_d4 edge after that edge,
  // which is returned.
  task automatic timed_access(real word2_ns, logic write, logic [15:0] address, logic [15:0] value,
                              output logic [1:0] status, output logic [15:0] data, output real effect_ns);
    logic [7:0]  tag;
    logic        seen;
    logic [15:0] frame [$];
    while (u_ring.busy) begin
      @(negedge ring_clk);
    end
    u_ring.busy = 1'b1;
    if (word2_ns - 34.8 < $realtime) begin
      report_error($sformatf("bench: word 2 at %0.1f ns is too close to send", word2_ns));
    end else begin
      #(word2_ns - 34.8 - $realtime);
    end
    tag = u_ring.take_tag();
    frame = '{frame_head(1'b0, write, 0, tag), address, value};
    u_ring.send(frame);
    u_ring.wait_answer(tag, status, data, seen);
    if (!seen) begin
      report_error($sformatf("ring: no response to %s of %h", write ? "write" : "read", address));
      status = 2'bxx;
    end
    effect_ns = d4_edge_after(word2_ns, 4);
    @(negedge ring_clk);
    u_ring.busy = 1'b0;
  endtask

  task automatic timed_write(int link, logic [7:0] offset, logic [15:0] value, real word2_ns, output real effect_ns);
    logic [1:0]  status;
    logic [15:0] data;
    timed_access(word2_ns, 1'b1, link_address(link, offset), value, status, data, effect_ns);
    if (status !== OK) begin
      report_error($sformatf("ring: write of %h answered status %0d", link_address(link, offset), status));
    end
  endtask

  task automatic timed_read(int link, logic [7:0] offset, real word2_ns, output logic [15:0] data, output real effect_ns);
    logic [1:0] status;
    timed_access(word2_ns, 1'b0, link_address(link, offset), 16'h0000, status, data, effect_ns);
    if (status !== OK) begin
      report_error($sformatf("ring: read of %h answered status %0d", link_address(link, offset), status));
    end
  endtask

  // drops out of the run state

  // lclk cycles from an lclk_d4 edge to the fall of a PHY reset that makes a
  // drop, clear of every lclk edge
  localparam real DROP_PHASE = 1.3;

  // A PHY reset at a time, and the edge on which the sequencer in RUN sees
  // lnk_run low. Under AUTO that edge enters COMMIT, so it is the one before
  // the edge that ends COMMIT.
  task automatic drop_at(int link, real fall_ns, output real drop_ns);
    real commit_end;
    #(fall_ns - $realtime);
    hold_phy_reset(link);
    wait_train_edge(link, 1'b1, fall_ns, 2000.0, commit_end);
    drop_ns = commit_end - d4_period();
  endtask

  // lclk_d4 edges from the edge before a PHY reset to the drop
  task automatic drop_latency(int link, output int edges);
    real base;
    real drop;
    mark_epochs();
    @(posedge sw_clk[0]);
    base = $realtime;
    drop_at(link, base + DROP_PHASE * lclk_period, drop);
    edges = d4_cycles(base, drop);
    wait_running(1 << link, 8, 4000.0);
    note($sformatf("link %0d: a PHY reset %0.2f ns after an lclk_d4 edge drops the run state %0d edges later", link, DROP_PHASE * lclk_period, edges));
  endtask

  // A CLEAR and a drop aimed at the edge offset+1 after the CLEAR's W.
  // LINK_DOWN must be set after a drop from W+1 on and clear after one on
  // W or before.
  task automatic clear_meets_drop(int link, int offset, inout int edges, output logic hit);
    real         word2;
    real         base;
    real         clear_edge;
    real         drop;
    logic        expected;
    logic [15:0] status;
    int          distance;
    string       where;
    string       outcome;
    mark_epochs();
    word2 = next_ring_edge($realtime + 40.0 + real'(edges) * d4_period());
    base = d4_predict_after(word2, 5 + offset) - real'(edges) * d4_period();
    fork
      timed_write(link, CTRL, CTRL_CLEAR | CTRL_AUTO, word2, clear_edge);
      drop_at(link, base + DROP_PHASE * lclk_period, drop);
    join
    edges = d4_cycles(base, drop);
    expected = drop > clear_edge + EDGE_MARGIN;
    hit = magnitude(drop - clear_edge - real'(offset + 1) * d4_period()) < EDGE_MARGIN;
    wait_running(1 << link, 8, 4000.0);
    read_reg(link, STATUS, status);
    if (int'(status[3:0]) != STATE_RUN) begin
      report_error($sformatf("link %0d: STATUS %h after a drop, expected RUN again", link, status));
    end
    distance = d4_cycles(clear_edge, drop);
    where = (distance == 0) ? "W" : $sformatf("W%s%0d", distance > 0 ? "+" : "-", distance > 0 ? distance : -distance);
    expect_link_down(link, status, expected, $sformatf("after a drop on edge %s of a CLEAR", where));
    outcome = status[LINK_DOWN] ? "set" : "clear";
    note($sformatf("LINK_DOWN: %s after a drop on edge %s of a CLEAR on link %0d", outcome, where, link));
  endtask

  // A TRAIN or STOP whose W is aimed at the edge of a drop, which is placed
  // from the latency of the drops before it. The write is applied instead of
  // the step out of RUN, and LINK_DOWN must be set unless the write took the
  // link out of RUN before the drop. LINK_DOWN is cleared after the try.
  task automatic write_meets_drop(int link, logic [15:0] value, int edges, output logic hit);
    real         word2;
    real         drop;
    real         base;
    real         write_edge;
    logic        expected;
    logic [15:0] status;
    int          state;
    string       name;
    string       where;
    string       outcome;
    name = value[0] ? "TRAIN" : "STOP";
    state = value[0] ? STATE_RUN : STATE_IDLE;
    mark_epochs();
    word2 = next_ring_edge($realtime + 40.0 + real'(edges) * d4_period());
    drop = d4_predict_after(word2, 4);
    base = drop - real'(edges) * d4_period();
    fork
      timed_write(link, CTRL, value, word2, write_edge);
      begin
        #(base + DROP_PHASE * lclk_period - $realtime);
        hold_phy_reset(link);
      end
    join
    expected = write_edge > drop - EDGE_MARGIN;
    hit = magnitude(write_edge - drop) < EDGE_MARGIN;
    if (value[0]) begin
      wait_running(1 << link, 8, 4000.0);
    end else begin
      wait_d4(40);
    end
    read_reg(link, STATUS, status);
    if (int'(status[3:0]) != state) begin
      report_error($sformatf("link %0d: STATUS %h after a %s at a drop, expected state %0d", link, status, name, state));
    end
    where = hit ? "on the edge of a drop" : $sformatf("%0d lclk_d4 edges from a drop", d4_cycles(drop, write_edge));
    expect_link_down(link, status, expected, $sformatf("after a %s %s", name, where));
    outcome = status[LINK_DOWN] ? "set" : "clear";
    note($sformatf("LINK_DOWN: %s after a %s %s on link %0d", outcome, name, where, link));

    write_reg(link, CTRL, CTRL_CLEAR | CTRL_AUTO);
    if (!value[0]) begin
      write_reg(link, CTRL, CTRL_TRAIN | CTRL_AUTO);
      wait_running(1 << link, 8, 4000.0);
    end
  endtask

  // writes that met the step they were aimed at, by kind
  localparam int MEET_MAP = 0;
  localparam int MEET_TRAIN_FAIL = 1;
  localparam int MEET_TRAIN_COMMIT = 2;
  localparam int MEET_STOP_COMMIT = 3;
  localparam int MEET_STOP_TIMEOUT = 4;
  localparam int MEET_KINDS = 5;
  int meet_hits [MEET_KINDS] = '{default: 0};
  int meet_tries [MEET_KINDS] = '{default: 0};

  function automatic void count_meeting(int kind, real effect_ns, real target_ns);
    meet_tries[kind]++;
    if (magnitude(effect_ns - target_ns) < EDGE_MARGIN) begin
      meet_hits[kind]++;
    end
  endfunction

  // A MAP write aimed at the COMMIT that follows a LOCK timeout. The commit
  // copies the new entry only if the write took effect on an earlier edge.
  task automatic meet_map(int link, int lane, int offset, real commit_ns, output real last_commit_ns);
    real         target;
    real         effect;
    real         read_effect;
    real         second;
    logic [4:0]  old_value;
    logic [4:0]  new_value;
    logic [4:0]  expected;
    logic [15:0] data;
    old_value = staged_map[link][lane];
    new_value = (old_value == 5'd21) ? 5'd20 : 5'd21;
    target = commit_ns + real'(COMMIT_PERIOD) * d4_period();
    timed_write(link, MAP + 8'(lane), 16'(new_value), ring_edge_for(target, offset, $realtime + 40.0), effect);
    staged_map[link][lane] = new_value;
    wait_train_edge(link, 1'b1, commit_ns + 1.0, 1000.0, second);
    if (magnitude(second - target) > EDGE_MARGIN) begin
      report_error($sformatf("link %0d: COMMIT after a LOCK timeout ended %0d lclk_d4 cycles after the last, expected %0d", link, d4_cycles(commit_ns, second), COMMIT_PERIOD));
    end
    count_meeting(MEET_MAP, effect, second);
    expected = (effect < second - EDGE_MARGIN) ? new_value : old_value;
    timed_read(link, LANE + 8'(lane), next_ring_edge($realtime + 40.0), data, read_effect);
    if (read_effect + d4_period() > second + real'(COMMIT_PERIOD) * d4_period() - EDGE_MARGIN) begin
      report_error($sformatf("bench: LANE%0d read came after the next COMMIT", lane));
    end else if (data[4:0] !== expected) begin
      report_error($sformatf("link %0d: MAP%0d written %0d lclk_d4 cycles from a COMMIT: LANE%0d select %0d, expected %0d", link, lane, d4_cycles(second, effect), lane, data[4:0], expected));
    end
    wait_train_edge(link, 1'b1, second + 1.0, 1000.0, last_commit_ns);
  endtask

  // A TRAIN aimed at a sequencer step: COMMIT follows on the write's edge,
  // so phy_train is low for that cycle and rises after the next edge.
  task automatic meet_train(int link, int kind, real target_ns, int offset, output real commit_ns);
    real effect;
    timed_write(link, CTRL, CTRL_TRAIN | CTRL_AUTO, ring_edge_for(target_ns, offset, $realtime + 40.0), effect);
    count_meeting(kind, effect, target_ns);
    wait_train_edge(link, 1'b1, effect - 1.0, 1000.0, commit_ns);
    if (magnitude(commit_ns - effect - d4_period()) > EDGE_MARGIN) begin
      report_error($sformatf("link %0d: TRAIN %0d lclk_d4 cycles from a step: COMMIT ended %0d cycles after the write's edge, expected 1", link, d4_cycles(target_ns, effect), d4_cycles(effect, commit_ns)));
    end
    if (train_level_at(link, effect + 2.0 * lclk_period + 0.1) !== 1'b0) begin
      report_error($sformatf("link %0d: phy_train high in the COMMIT cycle after a TRAIN", link));
    end
  endtask

  // A STOP aimed at a sequencer step: IDLE follows, and training never resumes.
  task automatic meet_stop(int link, int kind, real target_ns, int offset);
    real         effect;
    logic [15:0] status;
    timed_write(link, CTRL, CTRL_STOP | CTRL_AUTO, ring_edge_for(target_ns, offset, $realtime + 40.0), effect);
    count_meeting(kind, effect, target_ns);
    wait_d4(80);
    if (train_rise_between(link, effect + 2.0 * lclk_period - 0.1, $realtime) || train_level_at(link, effect + 2.0 * lclk_period + 0.1) !== 1'b0) begin
      report_error($sformatf("link %0d: phy_train high after a STOP %0d lclk_d4 cycles from a step", link, d4_cycles(target_ns, effect)));
    end
    read_reg(link, STATUS, status);
    if (int'(status[3:0]) != STATE_IDLE) begin
      report_error($sformatf("link %0d: STATUS %h after a STOP at a step, expected IDLE", link, status));
    end
    expect_link_down(link, status, 1'b0, "after a STOP at a step");
  endtask

  task automatic start_training(int link, output real commit_ns);
    real started;
    started = $realtime;
    write_reg(link, CTRL, CTRL_TRAIN | CTRL_AUTO);
    wait_train_edge(link, 1'b1, started, 1000.0, commit_ns);
  endtask

  // lrst_n released at a random lclk phase against ring_clk, so that the
  // sequencers' steps fall at any phase of the ring's edges
  task automatic restart_sequencers(int link, output real commit_ns);
    real released;
    wait_lclk(draw(8));
    hold_lrst();
    released = $realtime;
    for (int other = 0; other < LINKS; other++) begin
      for (int lane = 0; lane < LOG_LANES; lane++) begin
        staged_map[other][lane] = 5'(lane);
      end
    end
    wait_train_edge(link, 1'b1, released, 1000.0, commit_ns);
  endtask

  task automatic run_meet_seq();
    int    offsets [4] = '{0, 0, 0, 1};
    int    chain;
    real   commit;
    string names [MEET_KINDS] = '{"MAP at a COMMIT", "TRAIN at the step into FAIL", "TRAIN at a COMMIT", "STOP at a COMMIT", "STOP at a LOCK timeout"};

    power_up();
    wait_running(ALL_LINKS, 8, 4000.0);

    // no marker reaches any link, so LOCK times out and COMMIT comes every 65 cycles
    for (int link = 0; link < LINKS; link++) begin
      for (int lane = 0; lane < PHY_LANES; lane++) begin
        far_stuck_mask[link][lane] = 8'hFF;
        far_stuck_value[link][lane] = 8'h00;
      end
    end

    chain = 0;
    for (int round = 0; round < 3; round++) begin
      for (int link = 0; link < LINKS; link++) begin
        // MAP at the second COMMIT, TRAIN at the step into FAIL, STOP at the next LOCK timeout
        restart_sequencers(link, commit);
        meet_map(link, (7 * round + 3 * link) % LOG_LANES, offsets[chain % 4], commit, commit);
        meet_train(link, MEET_TRAIN_FAIL, commit + real'(COMMIT_PERIOD - 1) * d4_period(), offsets[chain % 4], commit);
        meet_stop(link, MEET_STOP_TIMEOUT, commit + real'(COMMIT_PERIOD - 1) * d4_period(), offsets[chain % 4]);
        chain++;

        // TRAIN at the second COMMIT
        restart_sequencers(link, commit);
        meet_train(link, MEET_TRAIN_COMMIT, commit + real'(COMMIT_PERIOD) * d4_period(), offsets[chain % 4], commit);
        chain++;

        // STOP at the second COMMIT
        restart_sequencers(link, commit);
        meet_stop(link, MEET_STOP_COMMIT, commit + real'(COMMIT_PERIOD) * d4_period(), offsets[chain % 4]);
        chain++;
      end
      note($sformatf("round %0d: CTRL and MAP writes aimed at the sequencer steps of every link", round));
    end

    // the lanes back, and a reset to restore the maps
    for (int link = 0; link < LINKS; link++) begin
      for (int lane = 0; lane < PHY_LANES; lane++) begin
        far_stuck_mask[link][lane] = 8'h00;
      end
    end
    mark_epochs();
    hold_lrst();
    wait_running(ALL_LINKS, 8, 4000.0);
    for (int kind = 0; kind < MEET_KINDS; kind++) begin
      note($sformatf("%s: %0d of %0d writes took effect on the edge of the step", names[kind], meet_hits[kind], meet_tries[kind]));
      if (meet_hits[kind] == 0) begin
        report_error($sformatf("bench: no %s met its step", names[kind]));
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      expect_running(link);
      expect_lane_off(link);
    end
  endtask

  // Counters that count in every cycle. With a parity error in every data
  // word, a read taking effect on edge R after a CLEAR taking effect on edge
  // W returns R-W-6 in lclk cycles, since the read takes a copy made on R-1.
  // With a beat dropped in every lclk_d4 cycle, DROPPED reads R-W in lclk_d4
  // cycles.

  task automatic run_meet_count();
    real         clear_edge;
    real         read_edge;
    logic [15:0] value;
    logic [15:0] status;

    power_up();
    wait_running(ALL_LINKS, 8, 4000.0);

    // a CLEAR and reads of a parity counter that counts in every lclk cycle
    for (int link = 0; link < LINKS; link++) begin
      int lane;
      int parity_lane;
      lane = (5 * link + 2) % DATA_LANES;
      parity_lane = far_map[link][LANE_PAR0 + lane / 8];
      far_flip_always[link][parity_lane] = 8'h01 << (lane % 8);
      wait_d4(10);
      timed_write(link, CTRL, CTRL_CLEAR | CTRL_AUTO, next_ring_edge($realtime + 40.0), clear_edge);
      for (int read = 0; read < 3; read++) begin
        int expected;
        timed_read(link, PERR + 8'(lane), next_ring_edge($realtime + 40.0 + 10.0 * real'(read)), value, read_edge);
        expected = lclk_cycles(clear_edge, read_edge) - CLEAR_LOST;
        if (int'(value) != expected) begin
          report_error($sformatf("link %0d: PERR%0d read %0d lclk cycles after a CLEAR with an error in every word is %0d, expected %0d", link, lane, lclk_cycles(clear_edge, read_edge), value, expected));
        end
      end
      expect_reg(link, PERR + 8'((lane + 1) % DATA_LANES), 16'hFFFF, 16'h0000, "PERR of a clean lane");
      note($sformatf("link %0d: PERR%0d counted every word after a CLEAR, the CLEAR's own cycle lost", link, lane));
      far_flip_always[link][parity_lane] = 8'h00;
      write_reg(link, CTRL, CTRL_CLEAR | CTRL_AUTO);
    end

    // a CLEAR and reads of DROPPED with a beat dropped in every lclk_d4 cycle
    for (int link = 0; link < LINKS; link++) begin
      score_allow_drop[link] = 1'b1;
      switch_ready_mode[link] = READY_LOW;
      wait_d4(60);
      timed_write(link, CTRL, CTRL_CLEAR | CTRL_AUTO, next_ring_edge($realtime + 40.0), clear_edge);
      for (int read = 0; read < 3; read++) begin
        int expected;
        timed_read(link, DROPPED, next_ring_edge($realtime + 40.0 + 10.0 * real'(read)), value, read_edge);
        expected = d4_cycles(clear_edge, read_edge);
        if (int'(value) != expected) begin
          report_error($sformatf("link %0d: DROPPED read %0d lclk_d4 cycles after a CLEAR with a beat dropped in every cycle is %0d, expected %0d", link, d4_cycles(clear_edge, read_edge), value, expected));
        end
      end
      expect_reg(link, STATUS, 16'h0600, 16'h0200, "RXBUF_OVF with beats dropped after a CLEAR");

      // drain, train again and clear
      switch_ready_mode[link] = READY_ALWAYS;
      write_reg(link, CTRL, CTRL_STOP | CTRL_AUTO);
      wait_d4(80);
      retrain(link);
      wait_running(1 << link, 8, 4000.0);
      score_allow_drop[link] = 1'b0;
      write_reg(link, CTRL, CTRL_CLEAR | CTRL_AUTO);
      note($sformatf("link %0d: DROPPED counted every beat after a CLEAR", link));
    end

    // Pairs of reads of a training-error counter inside one CLEAN window,
    // with every fill word upset on every lane. The count moves by one for
    // each word between the two read edges that is not a marker.
    for (int link = 0; link < LINKS; link++) begin
      int  window;
      int  judged;
      real commit;
      window = 0;
      judged = 0;
      far_train_noise[link] = 1;
      write_reg(link, CTRL, CTRL_STOP | CTRL_AUTO);
      wait_state(link, STATE_IDLE, 1000.0, status);
      for (int training = 0; training < 4; training++) begin
        start_training(link, commit);
        for (int attempt = 0; attempt < 3; attempt++) begin
          int          lane;
          logic [15:0] first;
          logic [15:0] second;
          real         first_edge;
          real         second_edge;
          real         leave;
          int          words;
          int          low;
          int          high;
          lane = (2 * window + link) % LOG_LANES;
          window++;
          timed_read(link, TERR + 8'(lane), next_ring_edge(commit + 30.0 * d4_period() > $realtime + 40.0 ? commit + 30.0 * d4_period() : $realtime + 40.0), first, first_edge);
          timed_read(link, TERR + 8'(lane), next_ring_edge($realtime + 40.0), second, second_edge);
          wait_train_edge(link, 1'b0, commit, 2000.0, leave);
          if (second_edge < leave - 2.0 * d4_period()) begin
            judged++;
            words = lclk_cycles(first_edge, second_edge);
            low = words - (words + MARKER_PERIOD - 1) / MARKER_PERIOD;
            high = words - words / MARKER_PERIOD;
            if (int'(second) - int'(first) < low || int'(second) - int'(first) > high) begin
              report_error($sformatf("link %0d: TERR%0d moved from %0d to %0d over %0d words of upset fill, expected %0d to %0d more", link, lane, first, second, words, low, high));
            end
          end
          if (attempt < 2) begin
            wait_train_edge(link, 1'b1, leave, 1000.0, commit);
          end
        end
      end
      if (judged < 10) begin
        report_error($sformatf("link %0d: only %0d read pairs fell inside a CLEAN window", link, judged));
      end
      note($sformatf("link %0d: %0d read pairs of TERR counted every upset fill word", link, judged));
      far_train_noise[link] = 0;
      write_reg(link, CTRL, CTRL_TRAIN | CTRL_AUTO);
    end
    // TERR9 of link 1 stops at 65535 while training errors keep coming
    begin
      logic [15:0] previous;
      int          saturated;
      int          trainings;
      previous = '0;
      saturated = 0;
      trainings = 0;
      far_train_noise[1] = 1;
      write_reg(1, CTRL, CTRL_STOP | CTRL_AUTO);
      wait_state(1, STATE_IDLE, 1000.0, status);
      while (saturated < 4 && trainings < 80) begin
        write_reg(1, CTRL, CTRL_TRAIN | CTRL_AUTO);
        wait_state(1, STATE_FAIL, 4000.0, status);
        read_reg(1, TERR + 8'd9, value);
        if (value < previous) begin
          report_error($sformatf("link 1: TERR9 fell from %0d to %0d", previous, value));
        end
        if (previous == 16'hFFFF && value != 16'hFFFF) begin
          report_error($sformatf("link 1: TERR9 left 65535 for %0d", value));
        end
        previous = value;
        if (value == 16'hFFFF) begin
          saturated++;
        end
        trainings++;
      end
      if (saturated < 4) begin
        report_error($sformatf("link 1: TERR9 reached %0d after %0d trainings of upset fill, not 65535", previous, trainings));
      end
      note($sformatf("link 1: TERR9 held at 65535 over %0d trainings of upset fill", saturated));
      far_train_noise[1] = 0;
      write_reg(1, CTRL, CTRL_TRAIN | CTRL_AUTO);
    end

    wait_running(ALL_LINKS, 8, 4000.0);
    for (int link = 0; link < LINKS; link++) begin
      write_reg(link, CTRL, CTRL_CLEAR | CTRL_AUTO);
      expect_running(link);
    end
  endtask

  // lrst_n asserted in each lclk_d4 cycle of a request's handshake, from
  // just before its word 2 to just after its response. The request is
  // answered OK or NOT_READY, OK from some cycle on, a read answered OK
  // carries the value from before the reset, and after the release the
  // register holds its reset value.
  task automatic run_meet_reset();
    logic [1:0]  status;
    logic [15:0] data;
    real         effect;
    logic        open_seen [2];
    int          answered_ok [2];
    string       kinds [2] = '{"read", "write"};

    power_up();
    wait_running(ALL_LINKS, 8, 4000.0);
    open_seen = '{1'b0, 1'b0};
    answered_ok = '{0, 0};
    for (int write = 0; write < 2; write++) begin
      for (int step = -3; step < 30; step++) begin
        int  link;
        real word2;
        link = (step + 3) % LINKS;
        write_reg(link, MAP + 8'd5, 16'd21);
        word2 = next_ring_edge($realtime + 40.0);
        fork
          timed_access(word2, write[0], link_address(link, MAP + 8'd5), 16'd20, status, data, effect);
          begin
            #(word2 - $realtime + real'(step) * d4_period() + real'((step + 4) % 4) * lclk_period + 0.3);
            hold_lrst();
          end
        join
        if (status !== OK && status !== NOT_READY) begin
          report_error($sformatf("ring: %s with lrst_n %0d lclk_d4 cycles after word 2 answered %0d", kinds[write], step, status));
        end
        if (status === OK) begin
          open_seen[write] = 1'b1;
          answered_ok[write]++;
          if (!write && data[4:0] !== 5'd21) begin
            report_error($sformatf("ring: read with lrst_n %0d lclk_d4 cycles after word 2 answered OK with %h, expected the value before the reset", step, data));
          end
        end else if (status === NOT_READY && open_seen[write]) begin
          report_error($sformatf("ring: %s with lrst_n %0d lclk_d4 cycles after word 2 answered NOT_READY after an earlier reset let it through", kinds[write], step));
        end
        wait_lclk(60);
        expect_reg(link, MAP + 8'd5, 16'h001F, 16'd5, $sformatf("MAP5 after lrst_n %0d lclk_d4 cycles into a %s", step, kinds[write]));
      end
      note($sformatf("lrst_n swept over a %s's handshake: %0d of 33 answered OK, the rest NOT_READY", kinds[write], answered_ok[write]));
      if (answered_ok[write] == 0 || answered_ok[write] == 33) begin
        report_error($sformatf("bench: the sweep over a %s did not cross the handshake", kinds[write]));
      end
    end
    wait_running(ALL_LINKS, 8, 4000.0);
    for (int link = 0; link < LINKS; link++) begin
      expect_running(link);
    end
  endtask

  // lrst_n release against the divider

  // Release lrst_n after at least 200 lclk cycles, just after the lclk edge
  // that puts the first lclk_d4 edge of the release on lclk edge first_d4
  // (1 to 4).
  task automatic release_lrst_at(int first_d4);
    new_session(ALL_LINKS);
    lrst_n = 1'b0;
    wait_lclk(200);
    @(posedge sw_clk[0]);
    wait_lclk((4 - first_d4) % 4);
    #0.1;
    lrst_n = 1'b1;
  endtask

  // Count the lclk and sw_clk edges of a release from the pins, and check
  // where sw_flush falls.
  task automatic check_flush_fall(int first_d4);
    int   lclk_edges;
    int   d1_edge;
    int   d4_seen;
    int   fall [LINKS];
    logic on_d4;
    lclk_edges = 0;
    d1_edge = 0;
    d4_seen = 0;
    for (int link = 0; link < LINKS; link++) begin
      fall[link] = 0;
    end
    while (d4_seen < 13) begin
      @(posedge lclk);
      #0.05;
      lclk_edges++;
      on_d4 = magnitude(d4_edges[d4_edges.size() - 1] - ($realtime - 0.05)) < 0.01;
      if (on_d4 && d4_seen == 0 && lclk_edges < 5 && lclk_edges != first_d4) begin
        report_error($sformatf("bench: lrst_n released with the first lclk_d4 edge on lclk edge %0d, aimed at %0d", lclk_edges, first_d4));
      end
      if (on_d4 && lclk_edges >= 5) begin
        d4_seen++;
        if (d4_seen == 1) begin
          d1_edge = lclk_edges;
        end
        for (int link = 0; link < LINKS; link++) begin
          if (fall[link] == 0 && sw_flush[link] === 1'b0) begin
            fall[link] = d4_seen;
          end
        end
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      if (fall[link] != 11) begin
        report_error($sformatf("link %0d: sw_flush fell after D%0d of an lrst_n release with D1 on lclk edge %0d, expected after D11", link, fall[link], d1_edge));
      end
    end
    note($sformatf("lrst_n released with an lclk_d4 edge on lclk edge %0d: D1 on lclk edge %0d, sw_flush fell after D%0d, D%0d, D%0d and D%0d", first_d4, d1_edge, fall[0], fall[1], fall[2], fall[3]));
  endtask

  task automatic run_release_phase();
    power_up();
    wait_running(ALL_LINKS, 8, 4000.0);
    for (int first_d4 = 4; first_d4 >= 1; first_d4--) begin
      mark_epochs();
      release_lrst_at(first_d4);
      check_flush_fall(first_d4);
      wait_running(ALL_LINKS, 8, 4000.0);
    end
    for (int link = 0; link < LINKS; link++) begin
      expect_running(link);
    end
  endtask

  // power-up with every reset asserted

  localparam int POWERUP_LRST_CYCLES = 230;
  localparam int POWERUP_RING_CYCLES = 22;
  localparam int PHASE_WATCH_EDGE = 25;

  // Compare every column's sw_clk with sw0_clk just after each lclk edge.
  // Only the first difference on a link is reported, since a column out of
  // phase differs at every other edge.
  logic phase_watch = 1'b0;
  int   phase_checks = 0;
  int   phase_misses [LINKS] = '{default: 0};

  always @(lclk) begin
    if (phase_watch) begin
      #0.05;
      phase_checks++;
      for (int link = 1; link < LINKS; link++) begin
        if (sw_clk[link] !== sw_clk[0]) begin
          if (phase_misses[link] == 0) begin
            report_error($sformatf("link %0d: sw_clk is %b with sw0_clk %b just after lclk %s", link, sw_clk[link], sw_clk[0], lclk ? "rose" : "fell"));
          end
          phase_misses[link]++;
        end
      end
    end
  end

  // Count the D edges of a release on the link's own sw_clk. Each must be
  // the same edge as on sw0_clk, and sw_flush must fall after D11. The
  // columns differ by at most 3 lclk cycles, so sw0_clk has given its D12
  // four cycles after the link's own.
  task automatic check_own_release(int link);
    real start;
    real own_edges [12];
    int  fall;
    fall = 0;
    wait_lclk(4);
    start = $realtime;
    #0.05;
    for (int edge_number = 1; edge_number <= 12; edge_number++) begin
      @(posedge sw_clk[link]);
      own_edges[edge_number - 1] = $realtime;
      #0.05;
      if (fall == 0 && sw_flush[link] === 1'b0) begin
        fall = edge_number;
      end
    end
    wait_lclk(4);
    for (int edge_number = 1; edge_number <= 12; edge_number++) begin
      if (magnitude(own_edges[edge_number - 1] - d4_edge_after(start, edge_number)) > 0.01) begin
        report_error($sformatf("link %0d: D%0d of the lrst_n release at %0.3f ns on its sw_clk, at %0.3f ns on sw0_clk", link, edge_number, own_edges[edge_number - 1], d4_edge_after(start, edge_number)));
        break;
      end
    end
    if (fall == 0) begin
      report_error($sformatf("link %0d: sw_flush still high after D12 of its own sw_clk", link));
    end else if (fall != 11) begin
      report_error($sformatf("link %0d: sw_flush fell after D%0d of its own sw_clk, expected after D11", link, fall));
    end
  endtask

  // All resets are low from time zero, as the ports are declared. lrst_n
  // stays low past its minimum, the PHY resets come off around its release,
  // and every link then trains by itself and carries data.
  task automatic run_powerup();
    real released;
    real rise;
    real fall;

    note("all resets asserted from power-up");
    new_session(ALL_LINKS);
    fork
      begin
        wait_lclk(PHASE_WATCH_EDGE - 1);
        @(negedge lclk);
        #0.1;
        phase_watch = 1'b1;
      end
      begin
        repeat (POWERUP_RING_CYCLES) begin
          @(posedge ring_clk);
        end
        #0.1;
        ring_rst_n = 1'b1;
      end
      begin
        wait_lclk(POWERUP_LRST_CYCLES - 4);
        for (int link = 0; link < LINKS; link++) begin
          #0.1;
          phy_rst_n[link] = 1'b1;
          wait_lclk(2);
        end
      end
      begin
        wait_lclk(POWERUP_LRST_CYCLES);
        #0.1;
        lrst_n = 1'b1;
        released = $realtime;
        note("lrst_n released");
        fork
          check_own_release(1);
          check_own_release(2);
          check_own_release(3);
        join
      end
    join

    // Check phy_train against sw0_clk through the first training
    for (int link = 0; link < LINKS; link++) begin
      wait_train_edge(link, 1'b1, released, 2000.0, rise);
      wait_train_edge(link, 1'b0, rise, 4000.0, fall);
    end
    wait_running(ALL_LINKS, 8, 4000.0);
    note("all links running");
    for (int link = 0; link < LINKS; link++) begin
      expect_running(link);
      expect_first_attempt(link);
      expect_lane_off(link);
    end

    phase_watch = 1'b0;
    if (lrst_releases != 1) begin
      report_error($sformatf("bench: %0d lrst_n releases checked, expected 1", lrst_releases));
    end
    note($sformatf("sw_clk compared at %0d lclk edges from edge %0d, differed at %0d, %0d and %0d on links 1 to 3", phase_checks, PHASE_WATCH_EDGE, phase_misses[1], phase_misses[2], phase_misses[3]));
  endtask

  // credit loop

  // Return every credit on the 16th sw_clk edge after its transfer, the
  // latest that the integration rules allow, and keep sw_ready high.
  task automatic run_credit_loop();
    int          window;
    int          first [LINKS];
    logic [15:0] dropped;

    for (int link = 0; link < LINKS; link++) begin
      switch_credit_delay[link] = 16;
      random_delays(link, 2);
    end
    power_up();
    wait_running(ALL_LINKS, 8, 4000.0);
    note("all links running, credits returned 16 cycles after each transfer");

    // one transfer in every sw_clk cycle once the first credits have come back
    wait_d4(40);
    window = 256;
    @(negedge sw_clk[0]);
    for (int link = 0; link < LINKS; link++) begin
      first[link] = switch_transfers[link];
    end
    repeat (window) begin
      @(negedge sw_clk[0]);
    end
    for (int link = 0; link < LINKS; link++) begin
      note($sformatf("link %0d: %0d transfers in %0d sw_clk cycles", link, switch_transfers[link] - first[link], window));
      if (switch_transfers[link] - first[link] != window) begin
        report_error($sformatf("link %0d: %0d transfers in %0d sw_clk cycles with every credit returned on the 16th edge", link, switch_transfers[link] - first[link], window));
      end
    end

    // run on past the point where a loop one beat short fills the buffer
    wait_d4(400);
    for (int link = 0; link < LINKS; link++) begin
      read_reg(link, DROPPED, dropped);
      note($sformatf("link %0d: DROPPED %0d, scoreboard %0d missing", link, dropped, score_drops[link]));
      if (dropped != 16'h0000) begin
        report_error($sformatf("link %0d: DROPPED %0d with every credit returned on the 16th edge", link, dropped));
      end
      expect_running(link);
    end
  endtask

  // stall at each beat phase

  // lengths of the last run of sw_ready low, in sw_clk edges
  int ready_low_edges [LINKS] = '{default: 0};
  int last_stall [LINKS] = '{default: 0};

  for (genvar link = 0; link < LINKS; link++) begin : gen_stall_watch
    always @(posedge sw_clk[link]) begin
      if (sw_ready[link] === 1'b0) begin
        ready_low_edges[link]++;
      end else if (ready_low_edges[link] > 0) begin
        last_stall[link] = ready_low_edges[link];
        ready_low_edges[link] = 0;
      end
    end
  end

  // Beat phase of the link's latest epoch: lclk cycles from the last sw_clk
  // edge at or before t to t, t the first lclk edge after the first bit.
  function automatic int beat_phase(int link);
    real t;
    real last;
    t = lclk_period * ($floor(score_start_bit[link] / lclk_period - 0.5) + 1.5);
    last = -1.0;
    foreach (d4_edges[index]) begin
      if (d4_edges[index] <= t + 0.01) begin
        last = d4_edges[index];
      end
    end
    return int'($floor((t - last) / lclk_period + 0.5));
  endfunction

  // sw_ready low on exactly the given number of sw_clk edges
  task automatic stall_ready(int link, int cycles);
    @(posedge sw_clk[link]);
    #(0.5 * (1.6 + 4.0 * lclk_period));
    switch_ready_mode[link] = READY_LOW;
    repeat (cycles) begin
      @(posedge sw_clk[link]);
    end
    #(0.5 * (1.6 + 4.0 * lclk_period));
    switch_ready_mode[link] = READY_ALWAYS;
  endtask

  task automatic run_stall_phase();
    logic [3:0]  covered;
    int          phase [LINKS];
    logic [15:0] dropped;
    logic [15:0] status;

    power_up();
    wait_running(ALL_LINKS, 8, 4000.0);
    covered = '0;
    for (int round = 0; round < 4 && covered != 4'hF; round++) begin
      // empty buffers, with data starting one word later on each link
      for (int link = 0; link < LINKS; link++) begin
        far_train_phase[link] = link + 3 * round;
        retrain(link);
      end
      wait_running(ALL_LINKS, 8, 4000.0);
      for (int link = 0; link < LINKS; link++) begin
        write_reg(link, CTRL, CTRL_CLEAR | CTRL_AUTO);
        phase[link] = beat_phase(link);
        covered[phase[link]] = 1'b1;
      end
      note($sformatf("round %0d: beat phases %0d, %0d, %0d and %0d", round, phase[0], phase[1], phase[2], phase[3]));

      // 30 cycles without sw_ready on every link at once
      fork
        stall_ready(0, 30);
        stall_ready(1, 30);
        stall_ready(2, 30);
        stall_ready(3, 30);
      join
      wait_d4(60);
      for (int link = 0; link < LINKS; link++) begin
        if (last_stall[link] != 30) begin
          report_error($sformatf("bench: link %0d stalled for %0d sw_clk cycles, not 30", link, last_stall[link]));
        end
        read_reg(link, DROPPED, dropped);
        read_reg(link, STATUS, status);
        note($sformatf("link %0d: a stall of %0d cycles at beat phase %0d: DROPPED %0d, STATUS %h", link, last_stall[link], phase[link], dropped, status));
        if (dropped != 16'h0000 || status[RXBUF_OVF] !== 1'b0) begin
          report_error($sformatf("link %0d: a stall of 30 cycles at beat phase %0d left DROPPED %0d and STATUS %h", link, phase[link], dropped, status));
        end
      end
    end
    if (covered != 4'hF) begin
      report_error($sformatf("bench: the trainings showed beat phases %b only", covered));
    end
  endtask

  // marker vote at its threshold

  // Hold bit 2 low on every logical lane but the given number from the fall
  // of phy_train to the start of data. That turns the marker byte into 8'hFB
  // and leaves the fill and start-of-data bytes alone, so only the one
  // marker word of the SOD step is short of lanes. The marker lanes are
  // taken from lane 5 * link on, so that each group of five lanes shows an
  // odd count on some link.
  task automatic mark_vote_train(int link, int marks, int attempts);
    int          epoch;
    logic [15:0] status;

    retrain(link);
    @(negedge phy_train[link]);
    epoch = far_epochs[link];
    for (int lane = 0; lane < LOG_LANES; lane++) begin
      if ((lane - 5 * link + LOG_LANES) % LOG_LANES >= marks) begin
        far_stuck_mask[link][far_map[link][lane]] = 8'h04;
      end
    end

    // release the lanes once the start of data is sent
    wait (far_epochs[link] != epoch);
    for (int lane = 0; lane < PHY_LANES; lane++) begin
      far_stuck_mask[link][lane] = 8'h00;
    end
    wait_running(1 << link, 8, 4000.0);
    read_reg(link, STATUS, status);
    note($sformatf("link %0d: marker on %0d lanes in the SOD step, STATUS %h", link, marks, status));
    if ((status & 16'h34FF) !== (16'h0006 | (16'(attempts) << 12))) begin
      report_error($sformatf("link %0d: STATUS %h after a marker on %0d of 20 lanes in the SOD step, expected RUN at attempt %0d", link, status, marks, attempts));
    end
  endtask

  // A marker on SOD_VOTES lanes keeps the vote armed, and the run starts at
  // the first attempt. One lane fewer disarms it, and the start of data is
  // taken at the second attempt.
  task automatic run_mark_vote();
    for (int link = 0; link < LINKS; link++) begin
      random_delays(link, 2);
      far_sod_wait[link] = 1;
    end
    power_up();
    wait_running(ALL_LINKS, 8, 4000.0);

    note("marker words on 11 lanes");
    fork
      mark_vote_train(0, SOD_VOTES, 1);
      mark_vote_train(1, SOD_VOTES, 1);
      mark_vote_train(2, SOD_VOTES, 1);
      mark_vote_train(3, SOD_VOTES, 1);
    join

    note("marker words on 10 lanes");
    fork
      mark_vote_train(0, SOD_VOTES - 1, 2);
      mark_vote_train(1, SOD_VOTES - 1, 2);
      mark_vote_train(2, SOD_VOTES - 1, 2);
      mark_vote_train(3, SOD_VOTES - 1, 2);
    join
    for (int link = 0; link < LINKS; link++) begin
      expect_running(link);
    end
  endtask

  // parity errors up to a stop

  // Each link sends a parity error on data lane 'link' in every data word, so
  // that lane's PERR counts every word the partition forwards. A STOP ends
  // the run at the end of the beat in progress, so after each run the count
  // must be four words for every beat that reached the switch.
  task automatic run_stop_beat();
    int          transfers [LINKS];
    int          beats;
    logic [15:0] count;
    logic [15:0] status;

    for (int link = 0; link < LINKS; link++) begin
      random_delays(link, 2);
      far_flip_always[link][far_map[link][LANE_PAR0]] = 8'h01 << link;
    end
    power_up();
    wait_running(ALL_LINKS, 8, 4000.0);

    for (int round = 0; round < 3; round++) begin
      // stop, clear and train again
      for (int link = 0; link < LINKS; link++) begin
        write_reg(link, CTRL, CTRL_STOP | CTRL_AUTO);
        wait_state(link, STATE_IDLE, 1000.0, status);
      end
      wait_d4(32);
      for (int link = 0; link < LINKS; link++) begin
        write_reg(link, CTRL, CTRL_CLEAR | CTRL_AUTO);
        transfers[link] = switch_transfers[link];
      end
      for (int link = 0; link < LINKS; link++) begin
        write_reg(link, CTRL, CTRL_TRAIN | CTRL_AUTO);
      end
      wait_running(ALL_LINKS, 8, 4000.0);

      // stop each link at a different point of a beat
      for (int link = 0; link < LINKS; link++) begin
        wait_lclk(draw(8));
        write_reg(link, CTRL, CTRL_STOP | CTRL_AUTO);
      end
      wait_d4(32);
      for (int link = 0; link < LINKS; link++) begin
        read_reg(link, PERR + 8'(link), count);
        beats = switch_transfers[link] - transfers[link];
        note($sformatf("round %0d, link %0d: %0d beats to the switch, PERR%0d %0d", round, link, beats, link, count));
        if (int'(count) != 4 * beats) begin
          report_error($sformatf("link %0d: PERR%0d %0d after a stop, expected 4 for each of %0d beats", link, link, count, beats));
        end
      end
    end
  endtask

  // training time against the early lane

  // Every link trains from the same lrst_n release at the same rxclk phase,
  // with all lanes 1 or 2 words late but one. That lane alone takes a word
  // delay at the SKEW step, so its training check stops and arms again at a
  // later marker while the others run on. The lane differs within each pair
  // of links (17 and 16 on links 0 and 1, 17 and 18 on links 2 and 3), and
  // both links of a pair must end training on the same edge. The far end's
  // pattern phase steps through the four lclk phases of lclk_d4.
  localparam int EARLY_LANE [LINKS] = '{17, 16, 17, 18};

  real train_fall [LINKS];

  task automatic watch_train_fall(int link);
    @(posedge phy_train[link]);
    @(negedge phy_train[link]);
    train_fall[link] = $realtime;
  endtask

  task automatic run_settle_lane();
    real cycles;

    for (int round = 0; round < 4; round++) begin
      for (int link = 0; link < LINKS; link++) begin
        for (int lane = 0; lane < PHY_LANES; lane++) begin
          set_delay(link, lane, 1 + link / 2, 0);
        end
        set_delay(link, EARLY_LANE[link], 0, 0);
        far_train_phase[link] = round;
      end
      mark_epochs();
      if (round == 0) begin
        power_up();
      end else begin
        hold_lrst();
      end
      fork
        watch_train_fall(0);
        watch_train_fall(1);
        watch_train_fall(2);
        watch_train_fall(3);
      join
      wait_running(ALL_LINKS, 8, 4000.0);

      // compare the pairs
      for (int link = 0; link < LINKS; link++) begin
        expect_first_attempt(link);
      end
      for (int link = 0; link < LINKS; link += 2) begin
        cycles = (train_fall[link + 1] - train_fall[link]) / lclk_period;
        note($sformatf("round %0d: phy_train fell on links %0d and %0d (lanes %0d and %0d early) %0.1f lclk cycles apart",
                       round, link, link + 1, EARLY_LANE[link], EARLY_LANE[link + 1], cycles));
        if (cycles > 0.01 || cycles < -0.01) begin
          report_error($sformatf("links %0d and %0d: training ended %0.1f lclk cycles apart with lane %0d or %0d early", link, link + 1, cycles, EARLY_LANE[link], EARLY_LANE[link + 1]));
        end
      end
    end
  endtask

  // lock seen while the elastic buffer restarts

  // Links 0 and 1 train from the same lrst_n release at the same rxclk phase.
  // Both rxclk stop together 0 to 3 words after the far end sends the second
  // or third marker of the pattern, and stay stopped longer than the LOCK
  // step's timeout. When the lanes lock on the last words read before the
  // buffer runs dry, the lock is seen with lnk_ebuf_ok low and LOCK must wait
  // for the buffer. Both links must leave training on the same edge with the
  // same STATUS.
  localparam int LOCK_STOP_LCLK = 260;

  // Generate blocks take constant indices only, so each link is named here.
  function automatic logic far_sent_mark(int link);
    case (link)
      0: return gen_link[0].u_far_end.mode == FAR_TRAIN && gen_link[0].u_far_end.pattern_count == 0;
      1: return gen_link[1].u_far_end.mode == FAR_TRAIN && gen_link[1].u_far_end.pattern_count == 0;
      2: return gen_link[2].u_far_end.mode == FAR_TRAIN && gen_link[2].u_far_end.pattern_count == 0;
      default: return gen_link[3].u_far_end.mode == FAR_TRAIN && gen_link[3].u_far_end.pattern_count == 0;
    endcase
  endfunction

  task automatic stop_after_mark(int link, int marks, int words);
    real period;
    int  seen;

    @(posedge phy_train[link]);
    seen = 0;
    while (seen < marks) begin
      @(negedge rxclk[link]);
      #0.05;
      if (far_sent_mark(link)) begin
        seen++;
      end
    end
    repeat (words) begin
      @(negedge rxclk[link]);
    end
    #0.05;

    // stretch the high phase after the next capture edge
    period = rx_period[link];
    rx_period[link] = 2.0 * LOCK_STOP_LCLK * lclk_period;
    @(posedge rxclk[link]);
    rx_period[link] = period;
    new_session(1 << link);
  endtask

  task automatic run_ebuf_lock();
    real         cycles;
    logic [15:0] status [2];

    for (int round = 0; round < 8; round++) begin
      for (int link = 0; link < 2; link++) begin
        for (int lane = 0; lane < PHY_LANES; lane++) begin
          set_delay(link, lane, 0, 0);
        end
      end
      mark_epochs();
      if (round == 0) begin
        power_up();
      end else begin
        hold_lrst();
      end

      // stop both rxclk and watch the end of training
      fork
        stop_after_mark(0, 2 + round / 4, round % 4);
        stop_after_mark(1, 2 + round / 4, round % 4);
        watch_train_fall(0);
        watch_train_fall(1);
      join
      wait_running(ALL_LINKS, 8, 6000.0);

      // compare the two links
      read_reg(0, STATUS, status[0]);
      read_reg(1, STATUS, status[1]);
      cycles = (train_fall[1] - train_fall[0]) / lclk_period;
      note($sformatf("round %0d: rxclk stopped %0d words after marker %0d, phy_train fell %0.1f lclk cycles apart, STATUS %h and %h",
                     round, round % 4, 2 + round / 4, cycles, status[0], status[1]));
      if (cycles > 0.01 || cycles < -0.01) begin
        report_error($sformatf("links 0 and 1: training ended %0.1f lclk cycles apart after the same rxclk stop", cycles));
      end
      if (status[0] !== status[1]) begin
        report_error($sformatf("links 0 and 1: STATUS %h and %h after the same rxclk stop", status[0], status[1]));
      end
    end
  endtask

  // start of data lost in a PHY reset

  // Train a link, and hold its PHY reset from the fall of phy_train over the
  // far end's start of data. The far end goes on with data whose word 57
  // carries the start-of-data byte on every lane. No run may start from it,
  // so the sequencer's SOD step times out and trains again.
  localparam int SOD_LINK = 2;

  task automatic run_sod_reset();
    int          link;
    int          words;
    int          epoch;
    int          transfers;
    logic        run_seen;
    string       run_text;
    string       train_text;
    logic        placed;
    real         fall;
    real         rise;
    logic [15:0] status;

    link = SOD_LINK;
    for (int other = 0; other < LINKS; other++) begin
      random_delays(other, 2);
    end
    power_up();
    wait_running(ALL_LINKS, 8, 4000.0);
    far_sod_word[link] = 57;

    // move the start of data a word at a time until it falls inside the reset
    placed = 1'b0;
    for (int attempt = 0; attempt < 8 && !placed; attempt++) begin
      retrain(link);
      @(negedge phy_train[link]);
      fall = $realtime;
      words = (MARKER_PERIOD - int'((gen_link[SOD_LINK].u_far_end.cycle + 1 + longint'(far_train_phase[link])) % longint'(MARKER_PERIOD))) % MARKER_PERIOD;
      if (words >= 4) begin
        placed = 1'b1;
      end else begin
        note($sformatf("start of data %0d words after the fall of phy_train, too soon for the reset", words));
        wait_running(1 << link, 8, 4000.0);
        for (int lane = 0; lane < PHY_LANES; lane++) begin
          far_delay[link][lane] += WORD_BITS;
        end
      end
    end
    if (!placed) begin
      report_error("bench: no start of data fell late enough for a PHY reset");
      return;
    end

    // hold the PHY reset for 40 cycles over the start of data
    epoch = far_epochs[link];
    transfers = switch_transfers[link];
    new_session(1 << link);
    phy_rst_n[link] = 1'b0;
    fork
      wait_lclk(40);
      begin
        repeat (40) begin
          @(posedge rxclk[link]);
        end
      end
    join
    #0.1;
    phy_rst_n[link] = 1'b1;
    if (far_epochs[link] != epoch + 1) begin
      report_error($sformatf("bench: the far end sent %0d starts of data during the PHY reset", far_epochs[link] - epoch));
    end
    note($sformatf("link %0d: PHY reset held over the start of data, %0d words after the fall of phy_train", link, words));

    // no run state until the sequencer trains again
    run_seen = 1'b0;
    while (!train_rise_between(link, fall, $realtime) && $realtime - fall < 1500.0) begin
      read_reg(link, STATUS, status);
      if (int'(status[3:0]) == STATE_RUN && !train_rise_between(link, fall, $realtime)) begin
        run_seen = 1'b1;
      end
    end
    run_text = run_seen ? "RUN seen" : "no RUN";
    train_text = train_rise_between(link, fall, $realtime) ? "high again" : "still low";
    note($sformatf("link %0d: after the reset %0d beats transferred, %s in STATUS, phy_train %s", link, switch_transfers[link] - transfers, run_text, train_text));
    if (run_seen) begin
      report_error($sformatf("link %0d: STATUS shows RUN on data after a start of data lost in a PHY reset", link));
    end
    if (switch_transfers[link] != transfers) begin
      report_error($sformatf("link %0d: %0d beats reached the switch from data after a start of data lost in a PHY reset", link, switch_transfers[link] - transfers));
    end
    if (!train_rise_between(link, fall, $realtime)) begin
      report_error($sformatf("link %0d: phy_train did not rise again within 1500 ns of a start of data lost in a PHY reset", link));
      retrain(link);
    end else begin
      wait_train_edge(link, 1'b1, fall, 100.0, rise);
      note($sformatf("link %0d: training again %0d lclk_d4 cycles after the fall of phy_train", link, d4_cycles(fall, rise)));
    end

    // the next attempt runs
    far_sod_word[link] = -1;
    wait_running(1 << link, 8, 4000.0);
    read_reg(link, STATUS, status);
    if (status[13:12] < 2'd2 && status[SOD_ERR] !== 1'b1) begin
      report_error($sformatf("link %0d: STATUS %h, expected SOD_ERR or a later attempt after a start of data lost in a PHY reset", link, status));
    end
    for (int other = 0; other < LINKS; other++) begin
      write_reg(other, CTRL, CTRL_CLEAR | CTRL_AUTO);
      expect_running(other);
    end
  endtask

  // training after data

  // Clean trainings from the run state, with the far end 0 to 5 words late
  // to the pattern, 8 words of channel and the marker byte on one data lane
  // in every 16th data word. No lane may count a training error.
  task automatic run_train_data();
    int          lane [LINKS];
    logic [15:0] counted [LINKS];
    logic [15:0] count;

    for (int link = 0; link < LINKS; link++) begin
      lane[link] = (5 * link + 3) % DATA_LANES;
      far_mark_lane[link] = lane[link];
      for (int physical = 0; physical < PHY_LANES; physical++) begin
        set_delay(link, physical, 8, 0);
      end
    end
    power_up();
    wait_running(ALL_LINKS, 8, 4000.0);
    for (int link = 0; link < LINKS; link++) begin
      write_reg(link, CTRL, CTRL_CLEAR | CTRL_AUTO);
      counted[link] = '0;
    end

    // each link meets every reaction delay once
    for (int round = 0; round < 6; round++) begin
      for (int link = 0; link < LINKS; link++) begin
        far_train_lag[link] = (round + link) % 6;
        retrain(link);
      end
      wait_running(ALL_LINKS, 8, 4000.0);
      for (int link = 0; link < LINKS; link++) begin
        expect_first_attempt(link);
        read_reg(link, TERR + 8'(lane[link]), count);
        note($sformatf("link %0d: far end %0d words late to the pattern, TERR%0d %0d", link, far_train_lag[link], lane[link], count));
        if (count != counted[link]) begin
          report_error($sformatf("link %0d: TERR%0d moved from %0d to %0d in a clean training with the far end %0d words late to the pattern", link, lane[link], counted[link], count, far_train_lag[link]));
        end
        counted[link] = count;
      end
    end

    // every lane of every link
    for (int link = 0; link < LINKS; link++) begin
      for (int other = 0; other < LOG_LANES; other++) begin
        if (other != lane[link]) begin
          expect_reg(link, TERR + 8'(other), 16'hFFFF, 16'h0000, $sformatf("TERR%0d after clean trainings", other));
        end
      end
      expect_running(link);
    end
  endtask

  // start of data that misses the vote

  // Train a link whose far end sends its start of data with 19 of the 20
  // logical lanes in error, and data after it with the start-of-data byte on
  // all 20 lanes in one word. No run may start from that word, and the SOD
  // step times out and trains again.
  localparam int MISS_LINK = 1;

  // the next fall of phy_train that is no COMMIT pulse
  task automatic wait_sod_fall(int link, output real fall);
    forever begin
      @(negedge phy_train[link]);
      fall = $realtime;
      wait_d4(2);
      if (phy_train[link] === 1'b0) begin
        break;
      end
    end
  endtask

  // One attempt whose start of data misses the vote, with the C3 data word
  // at the given index. The settings for the next attempt are made as soon
  // as phy_train rises again.
  task automatic miss_attempt(int link, int word, int next_word, logic next_spoil);
    int          transfers;
    int          spoiled;
    logic        run_seen;
    string       run_text;
    string       train_text;
    string       slot_text;
    real         fall;
    real         rise;
    logic [15:0] status;

    spoiled = far_sod_spoiled[link];
    wait_sod_fall(link, fall);
    transfers = switch_transfers[link];

    // poll until the sequencer trains again
    run_seen = 1'b0;
    while (!train_rise_between(link, fall, $realtime) && $realtime - fall < 1500.0) begin
      read_reg(link, STATUS, status);
      if (int'(status[3:0]) == STATE_RUN && !train_rise_between(link, fall, $realtime)) begin
        run_seen = 1'b1;
      end
    end
    far_sod_word[link] = next_word;
    far_sod_spoil[link] = next_spoil ? 1 : 0;

    run_text = run_seen ? "RUN seen" : "no RUN";
    train_text = train_rise_between(link, fall, $realtime) ? "high again" : "still low";
    slot_text = (word % MARKER_PERIOD == MARKER_PERIOD - 1) ? "a marker slot" : "a fill slot";
    note($sformatf("link %0d: start of data with 19 lanes in error, C3 on every lane in data word %0d (%s): %0d beats transferred, %s in STATUS, phy_train %s",
                   link, word, slot_text, switch_transfers[link] - transfers, run_text, train_text));
    if (far_sod_spoiled[link] != spoiled + 1) begin
      report_error($sformatf("bench: the far end sent %0d spoiled starts of data in an attempt", far_sod_spoiled[link] - spoiled));
    end
    if (run_seen) begin
      report_error($sformatf("link %0d: STATUS shows RUN after a start of data that missed the vote, C3 data word %0d", link, word));
    end
    if (switch_transfers[link] != transfers) begin
      report_error($sformatf("link %0d: %0d beats reached the switch after a start of data that missed the vote, C3 data word %0d", link, switch_transfers[link] - transfers, word));
    end
    if (!train_rise_between(link, fall, $realtime)) begin
      report_error($sformatf("link %0d: phy_train did not rise again within 1500 ns of a start of data that missed the vote", link));
      retrain(link);
    end else begin
      wait_train_edge(link, 1'b1, fall, 100.0, rise);
      note($sformatf("link %0d: training again %0d lclk_d4 cycles after the fall of phy_train", link, d4_cycles(fall, rise)));
    end
  endtask

  task automatic run_sod_miss();
    int link;

    link = MISS_LINK;
    for (int other = 0; other < LINKS; other++) begin
      random_delays(other, 2);
    end
    power_up();
    wait_running(ALL_LINKS, 8, 4000.0);
    far_sod_keep[link] = draw(LOG_LANES);
    note($sformatf("link %0d: logical lane %0d keeps the start-of-data byte", link, far_sod_keep[link]));

    // C3 in data word 9, then a clean attempt
    far_sod_word[link] = 9;
    far_sod_spoil[link] = 1;
    retrain(link);
    miss_attempt(link, 9, -1, 1'b0);
    wait_running(1 << link, 8, 4000.0);
    expect_reg(link, STATUS, 16'h34FF, 16'h2006, "STATUS after a start of data that missed the vote");

    // C3 in a marker slot, then in a fill slot, then a clean attempt
    far_sod_word[link] = 3 * MARKER_PERIOD - 1;
    far_sod_spoil[link] = 1;
    retrain(link);
    miss_attempt(link, 3 * MARKER_PERIOD - 1, 57, 1'b1);
    miss_attempt(link, 57, -1, 1'b0);
    wait_running(1 << link, 8, 4000.0);
    expect_reg(link, STATUS, 16'h34FF, 16'h3006, "STATUS after two starts of data that missed the vote");

    // the other links carried on
    for (int other = 0; other < LINKS; other++) begin
      write_reg(other, CTRL, CTRL_CLEAR | CTRL_AUTO);
      expect_running(other);
    end
  endtask

  // start of data read as a marker

  // Train a link whose far end sends its start of data with 13 of the 20
  // logical lanes at 8'hFF. That word counts as a marker in the marker slot,
  // so the vote stays armed, and a data word with C3 on every lane follows in
  // a fill slot: data word 0, or word k after k zero words, which read as fill
  // words in their slots. No run may start from it, and the SOD step times
  // out and trains again. Three such attempts in a row end in FAIL with
  // SOD_ERR.
  localparam int FILL_LINK = 3;
  localparam int FILL_MARKS = 13;
  localparam int FILL_FORMS = 4;
  localparam int SOD_TIMEOUT = 64;

  // Stick the chosen lanes at 8'hFF in the start-of-data word alone, and every
  // logical lane at 8'h00 in the data words before the C3 word. The far end
  // builds each word on the falling edge of rxclk, so the masks are changed
  // on the rising edge before it.
  task automatic place_sod_marks(int first, int word);
    int link;
    int epoch;
    int words;

    link = FILL_LINK;
    epoch = far_epochs[link];
    forever begin
      @(posedge rxclk[link]);
      if (far_epochs[link] != epoch) begin
        report_error("bench: the far end sent its start of data before the lanes were stuck");
        return;
      end
      if (far_mode[link] == FAR_SOD_WAIT && gen_link[FILL_LINK].u_far_end.periods_left == 0
          && (gen_link[FILL_LINK].u_far_end.cycle + 1 + longint'(far_train_phase[link])) % longint'(MARKER_PERIOD) == 0) begin
        break;
      end
    end
    for (int index = 0; index < FILL_MARKS; index++) begin
      far_stuck_mask[link][far_map[link][(first + index) % LOG_LANES]] = 8'hFF;
      far_stuck_value[link][far_map[link][(first + index) % LOG_LANES]] = 8'hFF;
    end

    // zero data words up to the C3 word
    wait (far_epochs[link] != epoch);
    for (int lane = 0; lane < LOG_LANES; lane++) begin
      far_stuck_mask[link][far_map[link][lane]] = (word > 0) ? 8'hFF : 8'h00;
      far_stuck_value[link][far_map[link][lane]] = 8'h00;
    end
    words = far_data_words[link];
    wait (far_data_words[link] >= words + word);
    for (int lane = 0; lane < PHY_LANES; lane++) begin
      far_stuck_mask[link][lane] = 8'h00;
      far_stuck_value[link][lane] = 8'h00;
    end
  endtask

  // Report a beat that starts towards the switch before the link trains
  // again. sw_valid rises a cycle ahead of the transfer, so this error is
  // printed before the scoreboard's.
  task automatic watch_early_beat(real fall, int word);
    int   link;
    logic valid_last;

    link = FILL_LINK;
    valid_last = sw_valid[link];
    while (!train_rise_between(link, fall, $realtime) && $realtime - fall < 1500.0) begin
      @(posedge lclk);
      if (sw_valid[link] === 1'b1 && valid_last !== 1'b1) begin
        report_error($sformatf("link %0d: a beat framed from data after the C3 data word %0d in a fill slot is going to the switch, %0d lclk_d4 cycles after the fall of phy_train",
                               link, word, d4_cycles(fall, $realtime)));
        break;
      end
      valid_last = sw_valid[link];
    end
  endtask

  // STATUS under 16'h34FF as read on a given edge of the SOD step: the step
  // itself before the timeout, then COMMIT with SOD_ERR and the next
  // attempt's LOCK, or FAIL after the last attempt
  function automatic logic [15:0] sod_timeout_status(int edges, int attempt, logic last);
    if (edges < SOD_TIMEOUT) begin
      return (16'(attempt) << 12) | 16'h0005;
    end else if (last) begin
      return (16'(attempt) << 12) | 16'h0087;
    end else if (edges == SOD_TIMEOUT) begin
      return (16'(attempt) << 12) | 16'h0081;
    end
    return (16'(attempt + 1) << 12) | 16'h0002;
  endfunction

  // One attempt with the fault, a STATUS read aimed at the edge of the SOD
  // timeout, and a poll until the sequencer trains again. The last attempt
  // of a chain must end in FAIL instead.
  task automatic fill_attempt(int first, int word, int attempt, logic last, inout int commit_reads, output logic retrained);
    int          link;
    int          transfers;
    int          edges;
    logic        run_seen;
    string       run_text;
    string       train_text;
    real         fall;
    real         entry;
    real         effect;
    real         rise;
    logic [15:0] status;
    logic [15:0] expected;

    link = FILL_LINK;
    wait_sod_fall(link, fall);
    entry = fall - 2.0 * lclk_period;
    transfers = switch_transfers[link];

    // stick the lanes, watch the switch port and read STATUS at the timeout
    fork
      place_sod_marks(first, word);
      watch_early_beat(fall, word);
      timed_read(link, STATUS, ring_edge_for(entry + real'(SOD_TIMEOUT) * d4_period(), 0, $realtime + 40.0), status, effect);
    join
    edges = d4_cycles(entry, effect);
    expected = sod_timeout_status(edges, attempt, last);
    note($sformatf("link %0d: attempt %0d, STATUS %h read on edge %0d of the SOD step", link, attempt, status, edges));
    if (edges < SOD_TIMEOUT - 1 || edges > SOD_TIMEOUT + 1) begin
      report_error($sformatf("bench: the STATUS read fell on edge %0d of the SOD step, aimed at %0d", edges, SOD_TIMEOUT));
    end else if ((status & 16'h34FF) !== expected) begin
      report_error($sformatf("link %0d: STATUS %h on edge %0d of the SOD step after a C3 data word %0d in a fill slot, expected %h",
                             link, status, edges, word, expected));
    end else if (edges == SOD_TIMEOUT) begin
      commit_reads++;
    end

    // poll until the sequencer trains again
    run_seen = (int'(status[3:0]) == STATE_RUN);
    while (!train_rise_between(link, fall, $realtime) && $realtime - fall < 1500.0) begin
      read_reg(link, STATUS, status);
      if (int'(status[3:0]) == STATE_RUN && !train_rise_between(link, fall, $realtime)) begin
        run_seen = 1'b1;
      end
    end
    retrained = train_rise_between(link, fall, $realtime);
    run_text = run_seen ? "RUN seen" : "no RUN";
    train_text = retrained ? "high again" : "still low";
    note($sformatf("link %0d: start of data with %0d lanes at FF, C3 on every lane in data word %0d: %0d beats transferred, %s in STATUS, phy_train %s",
                   link, FILL_MARKS, word, switch_transfers[link] - transfers, run_text, train_text));
    if (run_seen) begin
      report_error($sformatf("link %0d: STATUS shows RUN after a start of data read as a marker, C3 data word %0d in a fill slot", link, word));
    end
    if (switch_transfers[link] != transfers) begin
      report_error($sformatf("link %0d: %0d misframed beats reached the switch after a start of data read as a marker, C3 data word %0d in a fill slot",
                             link, switch_transfers[link] - transfers, word));
    end
    if (last) begin
      expect_sod_fail(link);
      return;
    end
    if (!retrained) begin
      report_error($sformatf("link %0d: phy_train did not rise again within 1500 ns of a start of data read as a marker", link));
      retrain(link);
      return;
    end

    // check the retraining's timing
    wait_train_edge(link, 1'b1, fall, 100.0, rise);
    note($sformatf("link %0d: training again %0d lclk_d4 cycles after the SOD step began", link, d4_cycles(entry, rise)));
    if (d4_cycles(entry, rise) != COMMIT_PERIOD) begin
      report_error($sformatf("link %0d: training again %0d lclk_d4 cycles after the SOD step began, expected %0d (the SOD timeout and COMMIT)",
                             link, d4_cycles(entry, rise), COMMIT_PERIOD));
    end
  endtask

  task automatic run_sod_fill();
    int   link;
    int   first;
    int   faults;
    int   commit_reads;
    int   beats [LINKS];
    int   words [FILL_FORMS] = '{0, 3, 9, 14};
    logic retrained;

    link = FILL_LINK;
    for (int other = 0; other < LINKS; other++) begin
      random_delays(other, 2);
    end
    far_sod_wait[link] = 1;
    power_up();
    wait_running(ALL_LINKS, 8, 4000.0);
    first = draw(LOG_LANES);
    faults = 0;
    commit_reads = 0;
    for (int other = 0; other < LINKS; other++) begin
      beats[other] = score_beats[other];
    end

    // each C3 word, then the next attempt
    for (int form = 0; form < FILL_FORMS; form++) begin
      note($sformatf("link %0d: logical lanes %0d to %0d read FF in the start of data, %0d zero data words before the C3 word",
                     link, (first + 7 * faults) % LOG_LANES, (first + 7 * faults + FILL_MARKS - 1) % LOG_LANES, words[form]));
      far_sod_word[link] = words[form];
      retrain(link);
      fill_attempt(first + 7 * faults, words[form], 1, 1'b0, commit_reads, retrained);
      faults++;
      far_sod_word[link] = -1;
      wait_running(1 << link, 8, 4000.0);
      if (retrained) begin
        expect_reg(link, STATUS, 16'h34FF, 16'h2006, $sformatf("STATUS after a C3 data word %0d in a fill slot", words[form]));
      end
    end

    // C3 words 3, 9 and 14 in three attempts in a row
    note($sformatf("link %0d: C3 data words %0d, %0d and %0d in three attempts in a row", link, words[1], words[2], words[3]));
    far_sod_word[link] = words[1];
    retrain(link);
    for (int attempt = 1; attempt <= 3; attempt++) begin
      fill_attempt(first + 7 * faults, words[attempt], attempt, attempt == 3, commit_reads, retrained);
      faults++;
      if (attempt == 3 || !retrained) begin
        break;
      end
      far_sod_word[link] = words[attempt + 1];
    end
    far_sod_word[link] = -1;
    write_reg(link, CTRL, CTRL_TRAIN | CTRL_AUTO);
    wait_running(1 << link, 8, 4000.0);
    expect_first_attempt(link);
    note($sformatf("link %0d: %0d of %0d STATUS reads fell on the edge of the SOD timeout", link, commit_reads, faults));

    // the other links carried on
    for (int other = 0; other < LINKS; other++) begin
      if (other != link && score_beats[other] == beats[other]) begin
        report_error($sformatf("link %0d: no beats while link %0d retrained", other, link));
      end
      write_reg(other, CTRL, CTRL_CLEAR | CTRL_AUTO);
      expect_running(other);
    end
  endtask

  // word delay written next to a marker

  // Clean trainings of every link with one lane 1 to DESKEW_DEPTH-1 words
  // early for each skew, so that SKEW writes each of those word delays. The
  // far end's pattern phase moves by a word per training and differs by 4
  // words between links, so the 16 phases are each met twice, once after a
  // PHY reset under AUTO and once after a TRAIN. No lane may count a
  // training error.
  localparam int DELAY_ROUNDS = 8;

  // a PHY reset of 40 cycles, which ends the run state
  task automatic drop_run(int link);
    new_session(1 << link);
    phy_rst_n[link] = 1'b0;
    fork
      wait_lclk(40);
      begin
        repeat (40) begin
          @(posedge rxclk[link]);
        end
      end
    join
    #0.1;
    phy_rst_n[link] = 1'b1;
  endtask

  function automatic int early_lane(int link, int words);
    return 1 + (5 * link + 3 * words) % (LOG_LANES - 1);
  endfunction

  task automatic run_train_delay();
    int          latest;
    int          phase [LINKS];
    logic        by_reset [LINKS];
    logic [15:0] counted [LINKS][DESKEW_DEPTH];
    logic [15:0] count;
    logic [15:0] status;
    string       text;

    latest = DESKEW_DEPTH - 1;
    for (int link = 0; link < LINKS; link++) begin
      for (int lane = 0; lane < PHY_LANES; lane++) begin
        set_delay(link, lane, latest, 0);
      end
      for (int words = 1; words < DESKEW_DEPTH; words++) begin
        set_delay(link, early_lane(link, words), latest - words, 0);
      end
    end
    note($sformatf("DESKEW_DEPTH %0d: one lane 1 to %0d words early on every link", DESKEW_DEPTH, DESKEW_DEPTH - 1));
    power_up();
    wait_running(ALL_LINKS, 8, 4000.0);
    for (int link = 0; link < LINKS; link++) begin
      write_reg(link, CTRL, CTRL_CLEAR | CTRL_AUTO);
      for (int words = 0; words < DESKEW_DEPTH; words++) begin
        counted[link][words] = '0;
      end
    end

    for (int round = 0; round < DELAY_ROUNDS; round++) begin
      // move the pattern and start each link's training
      for (int link = 0; link < LINKS; link++) begin
        phase[link] = (round + 4 * link) % MARKER_PERIOD;
        by_reset[link] = ((round + link) % 2) == 0;
        far_train_phase[link] = phase[link];
      end
      fork
        if (by_reset[0]) drop_run(0);
        if (by_reset[1]) drop_run(1);
        if (by_reset[2]) drop_run(2);
        if (by_reset[3]) drop_run(3);
      join
      for (int link = 0; link < LINKS; link++) begin
        if (!by_reset[link]) begin
          retrain(link);
        end
      end
      wait_running(ALL_LINKS, 8, 4000.0);

      // the early lanes after each training
      text = "";
      for (int link = 0; link < LINKS; link++) begin
        read_reg(link, STATUS, status);
        if (int'(status[3:0]) != STATE_RUN || status[13:12] != 2'd1 || (status & ERROR_FLAGS) != 16'h0000) begin
          report_error($sformatf("link %0d: STATUS %h after a training at pattern phase %0d, expected RUN at the first attempt", link, status, phase[link]));
        end
        text = {text, $sformatf(" link %0d phase %0d by %s:", link, phase[link], by_reset[link] ? "reset" : "TRAIN")};
        for (int words = 1; words < DESKEW_DEPTH; words++) begin
          read_reg(link, TERR + 8'(early_lane(link, words)), count);
          text = {text, $sformatf(" TERR%0d %0d", early_lane(link, words), count)};
          if (count != counted[link][words]) begin
            report_error($sformatf("link %0d: TERR%0d of the lane %0d words early moved from %0d to %0d in a clean training at pattern phase %0d by %s",
                                   link, early_lane(link, words), words, counted[link][words], count, phase[link], by_reset[link] ? "PHY reset" : "TRAIN"));
          end
          counted[link][words] = count;
        end
      end
      note($sformatf("round %0d:%s", round, text));
    end

    // every lane of every link
    for (int link = 0; link < LINKS; link++) begin
      for (int lane = 0; lane < LOG_LANES; lane++) begin
        expect_reg(link, TERR + 8'(lane), 16'hFFFF, 16'h0000, $sformatf("TERR%0d after clean trainings", lane));
      end
      write_reg(link, CTRL, CTRL_CLEAR | CTRL_AUTO);
      expect_running(link);
    end
  endtask

  initial begin
    real period;
    real limit_ns;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      lclk_period = period;
    end
    random_state = seed_state(seed, 1);
    set_defaults();
    random_clocks();
    if (test_name == "ebuf") begin
      rx_phase[0] = 0.07 * lclk_period;
      rx_phase[1] = 0.33 * lclk_period;
      rx_phase[2] = 0.58 * lclk_period;
      rx_phase[3] = 0.91 * lclk_period;
    end
    if (test_name == "ebuf_lock") begin
      rx_phase[1] = rx_phase[0];
    end
    if (test_name == "settle_lane") begin
      for (int link = 1; link < LINKS; link++) begin
        rx_phase[link] = rx_phase[0];
      end
    end
    start_clocks();
    note($sformatf("seed %0d, lclk period %0.4f ns", seed, lclk_period));

    // watchdog in simulated time
    limit_ns = (test_name == "meet_count") ? 250000.0 : (test_name == "repair" || test_name == "skew" || test_name.substr(0, 3) == "meet") ? 150000.0 : 60000.0;
    fork
      begin
        #(limit_ns);
        report_error("watchdog: the run did not finish");
        print_summary();
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "skew": run_skew();
      "repair": run_repair();
      "dbi_parity": run_dbi_parity();
      "stall": run_stall();
      "reset_lclk": run_reset_lclk();
      "reset_phy": run_reset_phy();
      "reset_ring": run_reset_ring();
      "reset_all": run_reset_all();
      "sod": run_sod();
      "ebuf": run_ebuf();
      "ring": run_ring();
      "test_mode": run_test_mode();
      "meet_seq": run_meet_seq();
      "meet_count": run_meet_count();
      "meet_reset": run_meet_reset();
      "release_phase": run_release_phase();
      "credit_loop": run_credit_loop();
      "ebuf_lock": run_ebuf_lock();
      "mark_vote": run_mark_vote();
      "stop_beat": run_stop_beat();
      "settle_lane": run_settle_lane();
      "stall_phase": run_stall_phase();
      "sod_reset": run_sod_reset();
      "train_data": run_train_data();
      "sod_miss": run_sod_miss();
      "train_delay": run_train_delay();
      "sod_fill": run_sod_fill();
      "powerup": run_powerup();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
