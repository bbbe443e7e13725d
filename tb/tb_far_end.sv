// Far-end transmitter model

module tb_far_end
  import lrx_pkg::*;
  import lrx_tb_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic                          rxclk,
  input  logic                          train,
  input  int                            seed,
  output logic [PHY_LANES*WORD_BITS-1:0] rxd,
  output logic                          word_valid,
  output logic                          word_first,
  output int                            word_lead,
  output logic [DATA_BITS-1:0]          word_data
);

  typedef struct {
    longint               due;
    int                   lead;
    logic                 first;
    logic [DATA_BITS-1:0] data;
  } record_t;

  logic [63:0]  random_state = 64'h1;
  longint       cycle = 0;
  int           mode = FAR_IDLE;
  int           pattern_count = 0;
  int           periods_left = 0;
  logic         train_seen = 1'b0;
  logic         next_first = 1'b0;
  int           train_wait = 0;
  int           epoch_words = 0;
  int           arrival_shift = 0;
  int           arrival_first = 0;
  int           map [LOG_LANES];
  int           delay [PHY_LANES];
  logic [127:0] history [PHY_LANES];
  logic [7:0]   logical [LOG_LANES];
  logic [7:0]   physical [PHY_LANES];
  record_t      pending [$];

  initial begin
    rxd = '0;
    word_valid = 1'b0;
    word_first = 1'b0;
    word_lead = 0;
    word_data = '0;
    for (int lane = 0; lane < LOG_LANES; lane++) begin
      map[lane] = lane;
    end
    for (int lane = 0; lane < PHY_LANES; lane++) begin
      delay[lane] = 0;
      history[lane] = '0;
    end
  end

  function automatic logic [7:0] random_byte();
    return 8'(next_random(random_state) >> 23);
  endfunction

  // take the map and lane delays for the next training
  function automatic void take_settings();
    arrival_shift = 0;
    arrival_first = 0;
    for (int lane = 0; lane < LOG_LANES; lane++) begin
      map[lane] = far_map[LINK][lane];
    end
    for (int lane = 0; lane < PHY_LANES; lane++) begin
      delay[lane] = far_delay[LINK][lane];
    end
    for (int lane = 0; lane < LOG_LANES; lane++) begin
      int words;
      words = (delay[map[lane]] + WORD_BITS - 1) / WORD_BITS;
      if (words > arrival_shift) begin
        arrival_shift = words;
      end
      // the latest lane in whole words carries a word's first bit last
      if (delay[map[lane]] / WORD_BITS > arrival_first) begin
        arrival_first = delay[map[lane]] / WORD_BITS;
      end
    end
  endfunction

  always @(negedge rxclk) begin
    logic                 sod_now;
    logic                 data_now;
    logic [7:0]           pattern;
    logic [DATA_BITS-1:0] data;
    logic [15:0]          inversion;
    logic [DATA_BITS-1:0] decoded;

    if (cycle == 0) begin
      random_state = seed_state(seed, 100 + LINK);
    end
    cycle++;

    // follow phy_train as seen at the pins, the rise far_train_lag words late
    train_seen = (train === 1'b1);
    if (!train_seen || mode == FAR_TRAIN) begin
      train_wait = far_train_lag[LINK];
    end
    if (train_seen && mode != FAR_TRAIN && train_wait > 0) begin
      train_wait--;
    end else if (train_seen && mode != FAR_TRAIN) begin
      mode = FAR_TRAIN;
      take_settings();
    end else if (!train_seen && mode == FAR_TRAIN) begin
      mode = FAR_SOD_WAIT;
      periods_left = far_sod_wait[LINK];
    end

    // the pattern runs free, so a phase setting moves the markers against the block's counter
    pattern_count = int'((cycle + longint'(far_train_phase[LINK])) % longint'(MARKER_PERIOD));

    // pick this word's kind
    sod_now = 1'b0;
    data_now = (mode == FAR_DATA);
    if (mode == FAR_SOD_WAIT && pattern_count == 0 && !far_no_sod[LINK]) begin
      if (periods_left == 0) begin
        sod_now = 1'b1;
      end else begin
        periods_left--;
      end
    end

    // build the logical lanes
    pattern = (pattern_count == 0) ? TRAIN_MARK : TRAIN_FILL;
    if (sod_now) begin
      pattern = TRAIN_SOD;
    end
    data = '0;
    inversion = '0;
    if (data_now) begin
      for (int part = 0; part < DATA_BITS / 32; part++) begin
        data[32*part +: 32] = 32'(next_random(random_state) >> 17);
      end
      inversion = 16'(next_random(random_state) >> 29);
      if (far_marker_data[LINK]) begin
        for (int lane = 0; lane < DATA_LANES; lane++) begin
          if (random_byte() < 8'd64) begin
            data[WORD_BITS*lane +: WORD_BITS] = TRAIN_MARK ^ {WORD_BITS{inversion[lane]}};
          end
        end
      end

      // send the marker byte on one lane in every 16th data word
      if (far_mark_lane[LINK] != NO_LANE && far_data_words[LINK] % MARKER_PERIOD == 0) begin
        data[WORD_BITS*far_mark_lane[LINK] +: WORD_BITS] = TRAIN_MARK ^ {WORD_BITS{inversion[far_mark_lane[LINK]]}};
      end

      // a data word that carries the start-of-data byte on all 20 logical lanes
      if (epoch_words == far_sod_word[LINK]) begin
        inversion = {TRAIN_SOD, TRAIN_SOD};
        for (int lane = 0; lane < DATA_LANES; lane++) begin
          data[WORD_BITS*lane +: WORD_BITS] = TRAIN_SOD ^ {WORD_BITS{inversion[lane]}};
        end
      end
      for (int lane = 0; lane < DATA_LANES; lane++) begin
        logical[lane] = data[WORD_BITS*lane +: WORD_BITS] ^ {WORD_BITS{inversion[lane]}};
      end
      logical[LANE_DBI0] = inversion[7:0];
      logical[LANE_DBI1] = inversion[15:8];
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        logical[LANE_PAR0][bit_index] = ^logical[bit_index] ^ inversion[bit_index];
        logical[LANE_PAR1][bit_index] = ^logical[8 + bit_index] ^ inversion[8 + bit_index];
      end
    end else begin
      for (int lane = 0; lane < LOG_LANES; lane++) begin
        logical[lane] = pattern;
      end
    end

    // spoil a start of data: one logical lane keeps it, the others carry fill or 8'h5A
    if (sod_now && far_sod_spoil[LINK] > 0) begin
      for (int lane = 0; lane < LOG_LANES; lane++) begin
        if (lane != far_sod_keep[LINK]) begin
          logical[lane] = (random_byte() < 8'd128) ? 8'h5A : TRAIN_FILL;
        end
      end
      far_sod_spoil[LINK]--;
      far_sod_spoiled[LINK]++;
    end

    // place them on the physical lanes; unused lanes carry the pattern or noise
    for (int lane = 0; lane < PHY_LANES; lane++) begin
      physical[lane] = data_now ? random_byte() : pattern;
    end
    for (int lane = 0; lane < LOG_LANES; lane++) begin
      physical[map[lane]] = logical[lane];
    end
    if (far_random[LINK]) begin
      for (int lane = 0; lane < PHY_LANES; lane++) begin
        physical[lane] = random_byte();
      end
    end

    // inject faults on the physical lanes
    if (sod_now) begin
      for (int lane = 0; lane < PHY_LANES; lane++) begin
        if (far_bad_sod[LINK][lane]) begin
          physical[lane] = ~TRAIN_SOD;
        end
      end
    end
    if (mode == FAR_TRAIN && far_train_noise[LINK] > 0 && pattern_count != 0 && cycle % longint'(far_train_noise[LINK]) == 0) begin
      for (int lane = 0; lane < PHY_LANES; lane++) begin
        physical[lane] ^= 8'h10;
      end
      far_train_flips[LINK]++;
    end
    if (data_now && far_flip_pending[LINK]) begin
      for (int lane = 0; lane < PHY_LANES; lane++) begin
        physical[lane] = physical[lane] ^ far_flip[LINK][lane];
        far_flip[LINK][lane] = 8'h00;
      end
      far_flip_pending[LINK] = 1'b0;
    end
    if (data_now) begin
      for (int lane = 0; lane < PHY_LANES; lane++) begin
        physical[lane] ^= far_flip_always[LINK][lane];
      end
    end
    if (data_now && far_noise_lane[LINK] != NO_LANE && random_byte() < 8'd16) begin
      physical[far_noise_lane[LINK]] ^= 8'h01 << (random_byte() % 8);
    end
    for (int lane = 0; lane < PHY_LANES; lane++) begin
      physical[lane] = (physical[lane] & ~far_stuck_mask[LINK][lane]) | (far_stuck_value[LINK][lane] & far_stuck_mask[LINK][lane]);
    end

    // decode what the block should deliver, and its parity errors
    if (data_now) begin
      for (int lane = 0; lane < DATA_LANES; lane++) begin
        logic [7:0] sent;
        logic       dbi;
        logic       parity;
        sent = physical[map[lane]];
        dbi = physical[map[LANE_DBI0 + lane / 8]][lane % 8];
        parity = physical[map[LANE_PAR0 + lane / 8]][lane % 8];
        decoded[WORD_BITS*lane +: WORD_BITS] = sent ^ {WORD_BITS{dbi}};
        if ((^sent ^ dbi) != parity) begin
          far_expect_perr[LINK][lane]++;
        end
      end
      pending.push_back('{due: cycle + longint'(arrival_shift), lead: arrival_shift - arrival_first, first: next_first, data: decoded});
      next_first = 1'b0;
      far_data_words[LINK]++;
      epoch_words++;
    end

    // shift each lane by its delay, least significant bit first
    for (int lane = 0; lane < PHY_LANES; lane++) begin
      history[lane] = {physical[lane], history[lane][127:8]};
      rxd[WORD_BITS*lane +: WORD_BITS] = history[lane][120 - delay[lane] +: 8];
    end

    // hand the scoreboard each word once its latest lane is at the pins
    word_valid = 1'b0;
    word_first = 1'b0;
    if (pending.size() > 0 && pending[0].due <= cycle) begin
      word_valid = 1'b1;
      word_first = pending[0].first;
      word_lead = pending[0].lead;
      word_data = pending[0].data;
      void'(pending.pop_front());
    end

    // start the data after start of data
    if (sod_now) begin
      mode = FAR_DATA;
      next_first = 1'b1;
      far_epochs[LINK]++;
      epoch_words = 0;
    end
    far_mode[LINK] = mode;
  end

endmodule
