// Clock divider, same-step model

module lrx_clkgen (
  input  logic lclk,
  input  logic hold,
  input  logic test_mode,
  output logic lclk_d2,
  output logic lclk_d4
);

  // Divider state
  // Blocking assignments make the divided clocks rise in the same simulation
  // step as lclk, before any lclk flop has taken the edge, which is the order
  // of the gates, where the divided clocks arrive after lclk and hold is
  // closed at the shared edge.
  logic div2;
  logic div4;

  always @(posedge lclk) begin
    if (hold) begin
      div2 = 1'b0;
      div4 = 1'b0;
    end else begin
      div4 = div4 ^ ~div2;
      div2 = ~div2;
    end
  end

  // Output muxes, lclk in test mode
  lrx_clkmux u_mux_d2 (
    .clk_a   (div2),
    .clk_b   (lclk),
    .sel     (test_mode),
    .clk_out (lclk_d2)
  );

  lrx_clkmux u_mux_d4 (
    .clk_a   (div4),
    .clk_b   (lclk),
    .sel     (test_mode),
    .clk_out (lclk_d4)
  );

endmodule
