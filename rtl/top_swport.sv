// Switch port

module top_swport
  import lrx_pkg::*;
(
  input  logic                   lclk_d4,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   beat_valid,
  input  logic [4*DATA_BITS-1:0] beat_data,
  output logic                   port_take,

  output logic                   sw_valid,
  output logic [4*DATA_BITS-1:0] sw_data,
  output logic                   sw_flush,
  input  logic                   sw_ready,
  input  logic                   sw_credit
);

  localparam int CREDIT_BITS = $clog2(SW_CREDITS + 1);
  localparam int FLUSH_BITS  = $clog2(SW_FLUSH_CYC + 1);

  // Transfer and load
  // sw_ready and sw_credit arrive late in the cycle, so they reach lclk_d4
  // flops only.
  logic full_q;
  logic transfer;
  logic load;
  logic full_next;

  assign transfer  = sw_valid & sw_ready;
  assign port_take = ~sw_flush & (~full_q | transfer);
  assign load      = beat_valid & port_take;
  assign full_next = load | (full_q & ~transfer);

  // Credits
  // A credit sampled on the edge of a transfer can be spent only from the
  // next edge, because sw_valid is a register, so the switch's loop of 16
  // cycles takes 17 credits to run at full rate.
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;
  logic                   credit_in;

  assign credit_in = sw_credit & ~sw_flush;

  always_comb begin
    credits_next = credits;
    if (transfer && !credit_in) begin
      credits_next = credits - 1'b1;
    end else if (credit_in && !transfer && credits != CREDIT_BITS'(SW_CREDITS)) begin
      credits_next = credits + 1'b1;
    end
  end

  // Flush after reset
  logic [FLUSH_BITS-1:0] flush_count;

  always_ff @(posedge lclk_d4) begin
    if (!rst_n) begin
      flush_count <= FLUSH_BITS'(SW_FLUSH_CYC);
      sw_flush    <= 1'b1;
    end else begin
      if (flush_count != '0) begin
        flush_count <= flush_count - 1'b1;
      end
      sw_flush <= flush_count > FLUSH_BITS'(1);
    end
  end

  // Port state
  // Valid rises only with a credit in hand, and a beat offered keeps its
  // credit until the transfer, so valid stays high until then.
  always_ff @(posedge lclk_d4) begin
    if (!rst_n || sw_flush) begin
      full_q   <= 1'b0;
      sw_valid <= 1'b0;
      credits  <= CREDIT_BITS'(SW_CREDITS);
    end else begin
      full_q   <= full_next;
      sw_valid <= full_next & (credits_next != '0);
      credits  <= credits_next;
    end
  end

  // Port data
  logic data_clk;

  lrx_clkgate u_data_gate (
    .clk     (lclk_d4),
    .en      (load),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sw_data <= beat_data;
  end

endmodule
