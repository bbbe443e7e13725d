// Status and counter registers

module link_csr
  import lrx_pkg::*;
#(
  localparam int PHASE_BITS = $clog2(MARKER_PERIOD),
  localparam int OFF_BITS   = $clog2(WORD_BITS)
) (
  input  logic                            lclk,
  input  logic                            lclk_d2,
  input  logic                            lclk_d4,
  input  logic                            rst_n,
  input  logic                            divided_rst_n,
  input  logic                            scan_en,

  input  logic [LOG_LANES*CNT_BITS-1:0]   train_count,
  input  logic [DATA_LANES*CNT_BITS-1:0]  parity_count,
  input  logic [LOG_LANES-1:0]            locked,
  input  logic [LOG_LANES*OFF_BITS-1:0]   offset,
  input  logic [LOG_LANES*PHASE_BITS-1:0] phase,
  input  logic                            train_ok,
  input  logic                            run,
  input  logic                            ebuf_ok,
  input  logic                            ebuf_event,
  input  logic                            clear,

  input  logic [5:0]                      csr_addr,
  input  logic                            csr_rd,
  output logic [CNT_BITS-1:0]             csr_rdata,

  output logic [LOG_LANES-1:0]            lnk_locked,
  output logic [LOG_LANES*OFF_BITS-1:0]   lnk_offset,
  output logic [LOG_LANES*PHASE_BITS-1:0] lnk_phase,
  output logic                            lnk_train_ok,
  output logic                            lnk_run,
  output logic                            lnk_ebuf_ok,
  output logic                            lnk_ebuf_err
);

  localparam int PARITY_BASE = 32;

  // Hold buffer error
  // A clear in the same cycle as an error wins, and the error is lost.
  logic ebuf_err_q;

  always_ff @(posedge lclk) begin
    if (!rst_n || clear) begin
      ebuf_err_q <= 1'b0;
    end else if (ebuf_event) begin
      ebuf_err_q <= 1'b1;
    end
  end

  // Retime reset into lclk_d4
  // divided_rst_n changes only between lclk_d2 edges, so the release lands
  // on the same lclk_d4 edge in simulation and in the gates.
  logic rst_d4_n;

  always_ff @(posedge lclk_d4) begin
    rst_d4_n <= divided_rst_n;
  end

  // Take the address on the middle lclk_d2 edge
  // csr_addr changes on lclk_d4 edges only. Taken on the lclk_d2 edge between
  // them, it reaches the copy below as a path of one lclk period rather than
  // from the port.
  logic [5:0] addr_q;

  always_ff @(posedge lclk_d2) begin
    addr_q <= csr_addr;
  end

  // Select counter
  logic [CNT_BITS-1:0] read_value;

  always_comb begin
    read_value = '0;
    for (int i = 0; i < LOG_LANES; i++) begin
      if (addr_q == 6'(i)) begin
        read_value |= train_count[CNT_BITS*i +: CNT_BITS];
      end
    end
    for (int j = 0; j < DATA_LANES; j++) begin
      if (addr_q == 6'(PARITY_BASE + j)) begin
        read_value |= parity_count[CNT_BITS*j +: CNT_BITS];
      end
    end
  end

  // Find the lclk_d4 phase in lclk
  // A toggle on lclk_d4 edge E shows in toggle_seen_q after E+1 and in
  // toggle_last_q after E+2, so hold_load_q is high between E+2 and E+3.
  logic d4_toggle;
  logic toggle_seen_q;
  logic toggle_last_q;
  logic hold_load_q;

  always_ff @(posedge lclk_d4) begin
    if (!rst_d4_n) begin
      d4_toggle <= 1'b0;
    end else begin
      d4_toggle <= ~d4_toggle;
    end
  end

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      toggle_seen_q <= 1'b0;
      toggle_last_q <= 1'b0;
      hold_load_q   <= 1'b0;
    end else begin
      toggle_seen_q <= d4_toggle;
      toggle_last_q <= toggle_seen_q;
      hold_load_q   <= toggle_seen_q ^ toggle_last_q;
    end
  end

  // Hold status for lclk_d4
  // The lclk_d4 flops take the value from before a shared edge, so they read
  // copies that load on E+3 only, one lclk cycle before the next lclk_d4
  // edge, and never change on one. They also load on every edge while both
  // sides are in reset, so that they hold reset values when the lclk_d4 side
  // leaves reset.
  logic                            hold_en;
  logic                            hold_clk;
  logic [CNT_BITS-1:0]             read_hold;
  logic [LOG_LANES-1:0]            locked_hold;
  logic [LOG_LANES*OFF_BITS-1:0]   offset_hold;
  logic [LOG_LANES*PHASE_BITS-1:0] phase_hold;
  logic                            train_ok_hold;
  logic                            run_hold;
  logic                            ebuf_ok_hold;
  logic                            ebuf_err_hold;

  assign hold_en = hold_load_q | (~rst_n & ~rst_d4_n);

  lrx_clkgate u_hold_gate (
    .clk     (lclk),
    .en      (hold_en),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    read_hold     <= read_value;
    locked_hold   <= locked;
    offset_hold   <= offset;
    phase_hold    <= phase;
    train_ok_hold <= train_ok;
    run_hold      <= run;
    ebuf_ok_hold  <= ebuf_ok;
    ebuf_err_hold <= ebuf_err_q;
  end

  // Register status on lclk_d4
  always_ff @(posedge lclk_d4) begin
    if (!rst_d4_n) begin
      csr_rdata    <= '0;
      lnk_locked   <= '0;
      lnk_offset   <= '0;
      lnk_phase    <= '0;
      lnk_train_ok <= 1'b0;
      lnk_run      <= 1'b0;
      lnk_ebuf_ok  <= 1'b0;
      lnk_ebuf_err <= 1'b0;
    end else begin
      if (csr_rd) begin
        csr_rdata <= read_hold;
      end
      lnk_locked   <= locked_hold;
      lnk_offset   <= offset_hold;
      lnk_phase    <= phase_hold;
      lnk_train_ok <= train_ok_hold;
      lnk_run      <= run_hold;
      lnk_ebuf_ok  <= ebuf_ok_hold;
      lnk_ebuf_err <= ebuf_err_hold;
    end
  end

endmodule
