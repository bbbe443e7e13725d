// Reset controller

module top_reset (
  input  logic lclk,
  input  logic lclk_d4,
  input  logic lrst_n,
  input  logic test_mode,
  output logic hold_q,
  output logic rst_d4_n,
  output logic rst_d2_n,
  output logic rst_link_n
);

  // Synchronize the pin
  logic rst_sync_n;

  lrx_rstsync u_sync (
    .clk       (lclk),
    .rst_n_in  (lrst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_sync_n)
  );

  // Divider hold
  // hold_count and hold_q stay off the scan chains so that a scan load can
  // never start or stop the divider. The divider is held for the first four
  // cycles of each reset and in test mode, then runs so that the divided
  // domains see clock edges while their resets are asserted.
  //
  // A reset that is asserted from power-up has no first cycle to count from,
  // and hold_count may power up at 4. So for as long as the reset lasts,
  // hold_q also rises for one cycle in every four, in the cycle in which
  // phase_q is 3. A divider in phase with phase_q goes to 0 on the next edge
  // whether it is held or not, so the pulse leaves it as it is; a divider or
  // phase_q that powered up in another phase is set in phase by it. With the
  // reset asserted from power-up, the four dividers and phase_q are in one
  // phase from the fifth lclk edge on, whatever their power-up values.
  logic [2:0] hold_count;
  logic [1:0] phase_q;
  logic       align_next;

  always_ff @(posedge lclk) begin
    if (rst_sync_n) begin
      hold_count <= 3'd0;
    end else if (hold_count != 3'd4) begin
      hold_count <= hold_count + 3'd1;
    end
  end

  assign align_next = ~hold_q & (phase_q == 2'd2);

  always_ff @(posedge lclk) begin
    hold_q <= test_mode | (~rst_sync_n & ((hold_count != 3'd4) | align_next));
  end

  // Count the divider phase
  // The dividers start on the first lclk edge after hold_q falls, and that
  // edge is an lclk_d4 edge, so phase_q is 0 before every lclk_d4 edge. The
  // divided-clock flops take the lclk value from before a shared edge, so the
  // lclk flops that they read change only on edges that are not shared.
  logic       d2_edge_next;
  logic       d4_edge_next;

  always_ff @(posedge lclk) begin
    if (hold_q) begin
      phase_q <= 2'd0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  assign d2_edge_next = ~hold_q & ~phase_q[0];
  assign d4_edge_next = ~hold_q & (phase_q == 2'd0);

  // Mark lclk_d4 edges
  // The toggle is cleared for as long as the reset is asserted, so it starts
  // from a known value on the first lclk_d4 edge after release.
  logic toggle_clear_q;
  logic d4_toggle;

  always_ff @(posedge lclk) begin
    if (!d4_edge_next) begin
      toggle_clear_q <= ~rst_sync_n;
    end
  end

  always_ff @(posedge lclk_d4) begin
    if (toggle_clear_q) begin
      d4_toggle <= 1'b0;
    end else begin
      d4_toggle <= ~d4_toggle;
    end
  end

  // Find the lclk_d4 phase in lclk
  // A toggle at lclk_d4 edge E shows in toggle_seen_q after E+1 and in
  // toggle_last_q after E+2, so d4_next_q is high between E+2 and E+3 and the
  // release flops below change on E+3, one lclk cycle before the next lclk_d4
  // edge.
  logic toggle_seen_q;
  logic toggle_last_q;
  logic d4_next_q;

  always_ff @(posedge lclk) begin
    toggle_seen_q <= d4_toggle;
    toggle_last_q <= toggle_seen_q;
    d4_next_q     <= toggle_seen_q ^ toggle_last_q;
  end

  // Release in order
  // The first lclk_d4 toggle after release is counted at the following edge,
  // so the lclk_d4 logic leaves reset after at least two running lclk_d4
  // cycles, then the lclk_d2 logic and the partitions one cycle apart each.
  logic [1:0] d4_count;

  // The resets are asserted on an edge that is not an lclk_d2 edge as well,
  // a cycle late where needed, since the divided-clock logic reads them.
  always_ff @(posedge lclk) begin
    if (!rst_sync_n) begin
      if (!d2_edge_next) begin
        d4_count   <= 2'd0;
        rst_d4_n   <= 1'b0;
        rst_d2_n   <= 1'b0;
        rst_link_n <= 1'b0;
      end
    end else if (d4_next_q) begin
      if (d4_count != 2'd3) begin
        d4_count <= d4_count + 2'd1;
      end
      if (d4_count >= 2'd1) begin
        rst_d4_n <= 1'b1;
      end
      if (d4_count >= 2'd2) begin
        rst_d2_n <= 1'b1;
      end
      if (d4_count == 2'd3) begin
        rst_link_n <= 1'b1;
      end
    end
  end

endmodule
