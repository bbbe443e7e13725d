// Switch port model

module tb_switch
  import lrx_pkg::*;
  import lrx_tb_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic                sw_clk,
  input  logic                lrst_n,
  input  int                  seed,
  input  logic                sw_valid,
  input  logic [4*DATA_BITS-1:0] sw_data,
  input  logic                sw_flush,
  output logic                sw_ready,
  output logic                sw_credit,
  output logic                beat_valid,
  output logic [4*DATA_BITS-1:0] beat_data
);

  // ready and credit arrive this late after the sw_clk edge
  localparam real INPUT_DELAY = 1.6;

  logic [63:0]            random_state = 64'h1;
  longint                 edge_count = 0;
  logic                   armed = 1'b0;
  real                    reset_start = -1.0;
  logic                   valid_seen = 1'b0;
  logic                   flush_seen = 1'b0;
  logic [4*DATA_BITS-1:0] data_seen = '0;
  logic                   hold_pending = 1'b0;
  logic [4*DATA_BITS-1:0] hold_data = '0;
  real                    last_edge = 0.0;
  longint                 owed [$];

  initial begin
    sw_ready = 1'b0;
    sw_credit = 1'b0;
    beat_valid = 1'b0;
    beat_data = '0;
  end

  // count the edge just taken
  task automatic take_edge();
    logic transfer;
    transfer = valid_seen && sw_ready;
    if (armed && valid_seen && flush_seen) begin
      report_error($sformatf("link %0d: sw_valid high while sw_flush is high", LINK));
    end
    if (armed && transfer && switch_credits[LINK] == 0) begin
      report_error($sformatf("link %0d: transfer with no credit held", LINK));
    end
    if (flush_seen) begin
      switch_credits[LINK] = SW_CREDITS;
      owed.delete();
    end else begin
      switch_credits[LINK] = switch_credits[LINK] - int'(transfer) + int'(sw_credit);
      if (switch_credits[LINK] > SW_CREDITS) begin
        switch_credits[LINK] = SW_CREDITS;
      end
      if (switch_credits[LINK] < 0) begin
        switch_credits[LINK] = 0;
      end
    end
    if (transfer) begin
      switch_transfers[LINK]++;
      if (!flush_seen) begin
        owed.push_back(edge_count + longint'(switch_credit_delay[LINK]));
      end
    end
    hold_pending = valid_seen && !sw_ready;
    hold_data = data_seen;
  endtask

  // look at the port and drive ready and credit for the next edge
  task automatic sample_port();
    logic ready_next;
    logic credit_next;

    // Judge the port once reset has acted on it, 24 lclk cycles into the
    // reset. A netlist starts from a random state, so the divider and the
    // port may do anything before that.
    if (lrst_n !== 1'b0) begin
      reset_start = -1.0;
    end else if (reset_start < 0.0) begin
      reset_start = $realtime;
    end
    if (lrst_n === 1'b0 && reset_start >= 0.0 && $realtime - reset_start >= 24.0 * lclk_period
        && sw_flush === 1'b1 && sw_valid === 1'b0) begin
      armed = 1'b1;
    end
    if (armed && sw_flush === 1'b1 && !switch_flush_seen[LINK]) begin
      switch_flushes[LINK]++;
    end
    switch_flush_seen[LINK] = (sw_flush === 1'b1);

    // hold a beat until it is taken
    if (armed && hold_pending && lrst_n === 1'b1 && sw_flush === 1'b0) begin
      if (sw_valid !== 1'b1) begin
        report_error($sformatf("link %0d: sw_valid fell before the beat was taken", LINK));
      end else if (sw_data !== hold_data) begin
        report_error($sformatf("link %0d: sw_data changed while sw_valid was high", LINK));
      end
    end
    if (armed && sw_valid === 1'b1 && sw_flush === 1'b0 && switch_credits[LINK] == 0 && !hold_pending) begin
      report_error($sformatf("link %0d: sw_valid raised with no credit held", LINK));
    end

    valid_seen = armed ? (sw_valid === 1'b1) : 1'b0;
    flush_seen = (sw_flush === 1'b1);
    data_seen = sw_data;

    // ready pattern
    case (switch_ready_mode[LINK])
      READY_ALWAYS: ready_next = 1'b1;
      READY_RANDOM: ready_next = (next_random(random_state) % 100) < 64'(switch_ready_percent[LINK]);
      default: ready_next = 1'b0;
    endcase
    if (switch_random[LINK]) begin
      ready_next = next_random(random_state) % 2 == 1;
    end

    // credit return
    credit_next = 1'b0;
    if (flush_seen) begin
      owed.delete();
      credit_next = switch_credit_in_flush[LINK];
    end else if (switch_extra_credits[LINK] > 0) begin
      credit_next = 1'b1;
      switch_extra_credits[LINK]--;
      if (owed.size() > 0) begin
        void'(owed.pop_front());
      end
    end else if (owed.size() > 0) begin
      case (switch_credit_mode[LINK])
        CREDIT_PROMPT: credit_next = owed[0] <= edge_count + 1;
        CREDIT_WITH_TRANSFER: credit_next = valid_seen && ready_next;
        default: credit_next = 1'b0;
      endcase
      if (credit_next) begin
        void'(owed.pop_front());
      end
    end
    if (switch_random[LINK]) begin
      credit_next = next_random(random_state) % 2 == 1;
    end
    switch_owed[LINK] = owed.size();

    sw_ready = ready_next;
    sw_credit = credit_next;
    beat_valid = valid_seen && ready_next && !flush_seen;
    beat_data = data_seen;
  endtask

  initial begin
    forever begin
      @(posedge sw_clk);
      if (edge_count == 0) begin
        random_state = seed_state(seed, 200 + LINK);
      end
      edge_count++;

      // nothing is judged in test mode, and the port is judged again after the next reset
      if (tb_test_mode) begin
        armed = 1'b0;
        last_edge = 0.0;
        hold_pending = 1'b0;
        valid_seen = 1'b0;
        beat_valid = 1'b0;
        continue;
      end

      // a cycle shorter than four lclk periods is a divider fault
      if (armed && last_edge > 0.0 && $realtime - last_edge < 3.9 * lclk_period) begin
        report_error($sformatf("link %0d: sw_clk cycle of %0.3f ns", LINK, $realtime - last_edge));
      end
      last_edge = $realtime;

      take_edge();
      #(INPUT_DELAY);
      sample_port();
    end
  end

endmodule
