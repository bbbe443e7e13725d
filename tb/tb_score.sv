// Beat scoreboard

module tb_score
  import lrx_pkg::*;
  import lrx_tb_pkg::*;
#(
  parameter int LINK = 0
) (
  input logic                   rxclk,
  input logic                   word_valid,
  input logic                   word_first,
  input int                     word_lead,
  input logic [DATA_BITS-1:0]   word_data,
  input logic                   sw_clk,
  input logic                   beat_valid,
  input logic [4*DATA_BITS-1:0] beat_data
);

  localparam int MOST_WAITING = 512;
  localparam int HISTORY = 64;

  typedef struct {
    int                     epoch;
    int                     number;
    logic [4*DATA_BITS-1:0] data;
    real                    arrival;
    real                    first_bit;
  } beat_t;

  beat_t                  expected [$];
  logic [4*DATA_BITS-1:0] delivered [$];
  logic [4*DATA_BITS-1:0] gathered = '0;
  int                     word_index = 0;
  int                     beat_number = 0;
  int                     epoch = 0;
  real                    first_arrival = 0.0;
  real                    first_bit = 0.0;

  // gather the far end's words into beats of four
  always @(posedge rxclk) begin
    if (word_valid === 1'b1) begin
      if (word_first === 1'b1) begin
        epoch++;
        score_epochs[LINK] = epoch;
        word_index = 0;
        beat_number = 0;
      end
      if (epoch > 0) begin
        if (word_index == 0) begin
          first_arrival = $realtime;
          first_bit = $realtime - real'(word_lead) * rx_period[LINK];
        end
        if (word_first === 1'b1) begin
          score_start_bit[LINK] = first_bit;
        end
        gathered[DATA_BITS*word_index +: DATA_BITS] = word_data;
        word_index++;
        if (word_index == 4) begin
          expected.push_back('{epoch: epoch, number: beat_number, data: gathered, arrival: first_arrival, first_bit: first_bit});
          beat_number++;
          word_index = 0;
          if (expected.size() > MOST_WAITING) begin
            void'(expected.pop_front());
          end
        end
      end
    end
  end

  // place each word of a beat in the stream
  function automatic string words_of(logic [4*DATA_BITS-1:0] beat);
    string text;
    text = "";
    for (int word = 0; word < 4; word++) begin
      string place;
      place = $sformatf(" word %0d %0h unknown", word, beat[DATA_BITS*word +: 24]);
      foreach (delivered[index]) begin
        for (int other = 0; other < 4; other++) begin
          if (delivered[index][DATA_BITS*other +: DATA_BITS] == beat[DATA_BITS*word +: DATA_BITS]) begin
            place = $sformatf(" word %0d is word %0d of the beat delivered %0d beats before", word, other, delivered.size() - index);
          end
        end
      end
      foreach (expected[index]) begin
        for (int other = 0; other < 4; other++) begin
          if (expected[index].data[DATA_BITS*other +: DATA_BITS] == beat[DATA_BITS*word +: DATA_BITS]) begin
            place = $sformatf(" word %0d is word %0d of beat %0d of epoch %0d", word, other, expected[index].number, expected[index].epoch);
          end
        end
      end
      text = {text, place};
    end
    return text;
  endfunction

  // name what an unknown beat is made of
  function automatic string describe(logic [4*DATA_BITS-1:0] beat);
    int low;
    int high;
    foreach (delivered[index]) begin
      if (delivered[index] == beat) begin
        return "a copy of a beat already delivered";
      end
    end
    low = -1;
    high = -1;
    foreach (expected[index]) begin
      if (expected[index].data[2*DATA_BITS-1:0] == beat[2*DATA_BITS-1:0]) begin
        low = index;
      end
      if (expected[index].data[4*DATA_BITS-1:2*DATA_BITS] == beat[4*DATA_BITS-1:2*DATA_BITS]) begin
        high = index;
      end
    end
    foreach (delivered[index]) begin
      if (delivered[index][2*DATA_BITS-1:0] == beat[2*DATA_BITS-1:0]) begin
        low = HISTORY + index;
      end
      if (delivered[index][4*DATA_BITS-1:2*DATA_BITS] == beat[4*DATA_BITS-1:2*DATA_BITS]) begin
        high = HISTORY + index;
      end
    end
    if (low >= 0 && high >= 0 && low != high) begin
      return "made from halves of two different beats";
    end
    if (low >= 0 || high >= 0) begin
      return {"half of a known beat and half unknown,", words_of(beat)};
    end
    foreach (expected[index]) begin
      for (int word = 0; word < 4; word++) begin
        if (expected[index].data[DATA_BITS*word +: DATA_BITS] == beat[DATA_BITS-1:0]) begin
          return $sformatf("word 0 is word %0d of expected beat %0d of epoch %0d", word, expected[index].number, expected[index].epoch);
        end
      end
    end
    return "not in the expected stream";
  endfunction

  // Exact latency. t is the first lclk rising edge after the rxclk edge that
  // captures the first bit of word 0 on the lane latest in whole words, and
  // the beat is transferred on the first sw_clk rising edge at or after
  // t + LATENCY_BASE + F, where F (3 to 5) is the elastic buffer's fill at
  // its start. Each beat bounds K = LATENCY_BASE + F to [n-3, n], where n is
  // the count of lclk cycles from t to the transfer; every beat of one buffer
  // start must agree on K, and beats of one epoch on n.
  int session_seen = -1;
  int k_low = 0;
  int k_high = 0;
  int exact_epoch = -1;
  int exact_n = 0;

  task automatic check_exact(int beat_epoch, real cycles);
    int n;
    int phase;
    if (!score_exact[LINK]) begin
      return;
    end
    n = int'($floor(cycles));
    phase = (4 - n % 4) % 4;
    if (session_seen != score_session[LINK]) begin
      session_seen = score_session[LINK];
      k_low = n - 3;
      k_high = n;
    end
    if (beat_epoch == exact_epoch && n != exact_n) begin
      report_error($sformatf("link %0d: a beat of epoch %0d took %0d lclk cycles, the epoch's first %0d", LINK, beat_epoch, n, exact_n));
    end
    if (beat_epoch != exact_epoch) begin
      exact_epoch = beat_epoch;
      exact_n = n;
      score_phase_cycles[LINK][phase] = n;
      if (n - 3 > k_low) begin
        k_low = n - 3;
      end
      if (n < k_high) begin
        k_high = n;
      end
      if (k_low > k_high) begin
        report_error($sformatf("link %0d: epoch %0d in beat phase %0d took %0d lclk cycles, which no fill shared with the earlier epochs gives", LINK, beat_epoch, phase, n));
        k_low = n - 3;
        k_high = n;
      end else if (k_high < LATENCY_BASE + FILL_LOW || k_low > LATENCY_BASE + FILL_HIGH) begin
        report_error($sformatf("link %0d: epoch %0d in beat phase %0d took %0d lclk cycles, outside %0d plus a fill of %0d to %0d rounded up to lclk_d4", LINK, beat_epoch, phase, n, LATENCY_BASE, FILL_LOW, FILL_HIGH));
      end
      score_k_low[LINK] = k_low;
      score_k_high[LINK] = k_high;
    end
  endtask

  // match each transfer against the stream
  always @(posedge sw_clk) begin
    if (beat_valid === 1'b1 && !tb_test_mode) begin
      int  found;
      real latency;
      found = -1;
      foreach (expected[index]) begin
        if (found < 0 && expected[index].data == beat_data) begin
          found = index;
        end
      end
      if (found < 0) begin
        report_error($sformatf("link %0d: beat %0h... %s", LINK, beat_data[DATA_BITS-1:DATA_BITS-32], describe(beat_data)));
      end else begin
        for (int index = 0; index < found; index++) begin
          if (expected[index].epoch == expected[found].epoch) begin
            score_drops[LINK]++;
            if (!score_allow_drop[LINK]) begin
              report_error($sformatf("link %0d: beat %0d of epoch %0d never arrived", LINK, expected[index].number, expected[index].epoch));
            end
          end else begin
            score_tail_lost[LINK]++;
          end
        end
        if (expected[found].epoch != score_epoch[LINK]) begin
          score_epoch[LINK] = expected[found].epoch;
          score_epoch_beats[LINK] = 0;
        end
        score_epoch_beats[LINK]++;
        score_beats[LINK]++;
        latency = ($realtime - expected[found].arrival) / lclk_period;
        check_exact(expected[found].epoch, ($realtime - expected[found].first_bit) / lclk_period);
        if (latency > score_latency_max[LINK]) begin
          score_latency_max[LINK] = latency;
        end
        for (int index = 0; index <= found; index++) begin
          void'(expected.pop_front());
        end
      end
      delivered.push_back(beat_data);
      if (delivered.size() > HISTORY) begin
        void'(delivered.pop_front());
      end
    end
  end

endmodule
