// Bisbeeite-LRX bench package

package lrx_tb_pkg;

  import lrx_pkg::*;

  localparam int LINKS = 4;
  localparam int NO_LANE = -1;

  // far-end modes
  localparam int FAR_IDLE = 0;
  localparam int FAR_TRAIN = 1;
  localparam int FAR_SOD_WAIT = 2;
  localparam int FAR_DATA = 3;

  // switch ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // switch credit modes
  localparam int CREDIT_PROMPT = 0;
  localparam int CREDIT_WITHHOLD = 1;
  localparam int CREDIT_WITH_TRANSFER = 2;

  // clocks, in ns
  real lclk_period = 0.8889;
  real rx_period [LINKS];
  real rx_phase [LINKS];

  // far-end settings, taken when training starts
  int         far_map [LINKS][LOG_LANES];
  int         far_delay [LINKS][PHY_LANES];
  int         far_train_phase [LINKS];
  int         far_sod_wait [LINKS];

  // far-end settings, live
  logic [7:0] far_stuck_mask [LINKS][PHY_LANES];
  logic [7:0] far_stuck_value [LINKS][PHY_LANES];
  logic [7:0] far_flip [LINKS][PHY_LANES];
  logic [7:0] far_flip_always [LINKS][PHY_LANES];
  logic       far_flip_pending [LINKS];
  int         far_noise_lane [LINKS];
  logic       far_no_sod [LINKS];
  logic [PHY_LANES-1:0] far_bad_sod [LINKS];
  logic       far_random [LINKS];
  int         far_train_noise [LINKS];
  logic       far_marker_data [LINKS];
  int         far_train_lag [LINKS];
  int         far_mark_lane [LINKS];
  int         far_sod_word [LINKS];
  int         far_sod_spoil [LINKS];
  int         far_sod_keep [LINKS];

  // far-end status
  int far_mode [LINKS];
  int far_epochs [LINKS];
  int far_data_words [LINKS];
  int far_expect_perr [LINKS][DATA_LANES];
  int far_train_flips [LINKS];
  int far_sod_spoiled [LINKS];

  // switch settings
  int switch_ready_mode [LINKS];
  int switch_ready_percent [LINKS];
  int switch_credit_mode [LINKS];
  int switch_credit_delay [LINKS];
  int switch_extra_credits [LINKS];
  logic switch_credit_in_flush [LINKS];
  logic switch_random [LINKS];

  // switch status
  int switch_transfers [LINKS];
  int switch_credits [LINKS];
  int switch_owed [LINKS];
  int switch_flushes [LINKS];
  logic switch_flush_seen [LINKS];

  // scoreboard settings and status
  logic score_allow_drop [LINKS];
  int   score_epochs [LINKS];
  int   score_beats [LINKS];
  int   score_epoch [LINKS];
  int   score_epoch_beats [LINKS];
  int   score_drops [LINKS];
  int   score_tail_lost [LINKS];
  real  score_latency_max [LINKS];
  real  score_start_bit [LINKS];

  // exact latency: the beat is transferred on the first sw_clk edge at or
  // after t + LATENCY_BASE + F, F the elastic buffer's fill at its start
  localparam int LATENCY_BASE = 20;
  localparam int FILL_LOW = 3;
  localparam int FILL_HIGH = 5;
  logic score_exact [LINKS];
  int   score_session [LINKS];
  int   score_k_low [LINKS];
  int   score_k_high [LINKS];
  int   score_phase_cycles [LINKS][4];

  // test mode: the switch port and the data path are not judged
  logic tb_test_mode = 1'b0;

  // error count
  int error_count = 0;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  // xorshift generator, so that every model draws its own sequence
  function automatic logic [63:0] next_random(ref logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic logic [63:0] seed_state(int seed, int stream);
    logic [63:0] state;
    state = 64'h9E3779B97F4A7C15 ^ (64'(seed) << 20) ^ (64'(stream) * 64'h2545F4914F6CDD1D);
    if (state == 0) begin
      state = 1;
    end
    repeat (4) begin
      void'(next_random(state));
    end
    return state;
  endfunction

  // identity map, no delay, no fault
  function automatic void far_defaults(int link);
    for (int lane = 0; lane < LOG_LANES; lane++) begin
      far_map[link][lane] = lane;
    end
    for (int lane = 0; lane < PHY_LANES; lane++) begin
      far_delay[link][lane] = 0;
      far_stuck_mask[link][lane] = 8'h00;
      far_stuck_value[link][lane] = 8'h00;
      far_flip[link][lane] = 8'h00;
      far_flip_always[link][lane] = 8'h00;
    end
    for (int lane = 0; lane < DATA_LANES; lane++) begin
      far_expect_perr[link][lane] = 0;
    end
    far_train_phase[link] = 0;
    far_sod_wait[link] = 0;
    far_flip_pending[link] = 1'b0;
    far_noise_lane[link] = NO_LANE;
    far_no_sod[link] = 1'b0;
    far_bad_sod[link] = '0;
    far_random[link] = 1'b0;
    far_train_noise[link] = 0;
    far_marker_data[link] = 1'b0;
    far_train_lag[link] = 0;
    far_mark_lane[link] = NO_LANE;
    far_sod_word[link] = -1;
    far_sod_spoil[link] = 0;
    far_sod_keep[link] = 0;
    far_sod_spoiled[link] = 0;
    far_train_flips[link] = 0;
  endfunction

  function automatic void set_defaults();
    for (int link = 0; link < LINKS; link++) begin
      rx_period[link] = lclk_period;
      rx_phase[link] = 0.0;
      far_defaults(link);
      far_mode[link] = FAR_IDLE;
      far_epochs[link] = 0;
      far_data_words[link] = 0;
      switch_ready_mode[link] = READY_ALWAYS;
      switch_ready_percent[link] = 100;
      switch_credit_mode[link] = CREDIT_PROMPT;
      switch_credit_delay[link] = 2;
      switch_extra_credits[link] = 0;
      switch_credit_in_flush[link] = 1'b0;
      switch_random[link] = 1'b0;
      switch_transfers[link] = 0;
      switch_credits[link] = SW_CREDITS;
      switch_owed[link] = 0;
      switch_flushes[link] = 0;
      switch_flush_seen[link] = 1'b0;
      score_allow_drop[link] = 1'b0;
      score_epochs[link] = 0;
      score_beats[link] = 0;
      score_epoch[link] = 0;
      score_epoch_beats[link] = 0;
      score_drops[link] = 0;
      score_tail_lost[link] = 0;
      score_latency_max[link] = 0.0;
      score_start_bit[link] = 0.0;
      score_exact[link] = 1'b0;
      score_session[link] = 0;
      score_k_low[link] = 0;
      score_k_high[link] = 0;
      for (int phase = 0; phase < 4; phase++) begin
        score_phase_cycles[link][phase] = -1;
      end
    end
  endfunction

endpackage
