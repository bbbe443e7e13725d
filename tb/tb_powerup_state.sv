// Power-up state for the powerup test

`timescale 1ns/1ps

module tb_powerup_state;

  // {div4_q, div2_q} of a divider at each phase, phase 0 before an lclk_d4 rise
  localparam logic [1:0] DIVIDER [4] = '{2'b00, 2'b11, 2'b10, 2'b01};

  // phase_q and the phases of columns 0 to 3 for each +state
  localparam int STATES = 5;
  localparam int PHASES [STATES][5] = '{
    '{0, 0, 1, 2, 3},
    '{0, 0, 0, 0, 2},
    '{1, 1, 0, 3, 2},
    '{3, 2, 0, 0, 0},
    '{2, 3, 0, 3, 3}
  };

  task automatic set_column(int column, int phase);
    case (column)
      0: {lrx_tb.dut.g_col[0].u_clkgen.div4_q, lrx_tb.dut.g_col[0].u_clkgen.div2_q} = DIVIDER[phase];
      1: {lrx_tb.dut.g_col[1].u_clkgen.div4_q, lrx_tb.dut.g_col[1].u_clkgen.div2_q} = DIVIDER[phase];
      2: {lrx_tb.dut.g_col[2].u_clkgen.div4_q, lrx_tb.dut.g_col[2].u_clkgen.div2_q} = DIVIDER[phase];
      3: {lrx_tb.dut.g_col[3].u_clkgen.div4_q, lrx_tb.dut.g_col[3].u_clkgen.div2_q} = DIVIDER[phase];
      default: ;
    endcase
  endtask

  // Deposit the state before the first lclk edge. The hold counter has
  // finished and the synchronizer reads the reset as asserted, so the
  // first cycle of the reset is never seen and only hold_q can align the
  // dividers.
  initial begin
    int state;
    if ($value$plusargs("state=%d", state)) begin
      if (state < 1 || state > STATES) begin
        $fatal(1, "tb_powerup_state: no power-up state %0d, 1 to %0d", state, STATES);
      end
      lrx_tb.dut.u_reset.hold_count = 3'd4;
      lrx_tb.dut.u_reset.hold_q = 1'b0;
      lrx_tb.dut.u_reset.u_sync.stage_q = 3'b000;
      lrx_tb.dut.u_reset.phase_q = 2'(PHASES[state - 1][0]);
      for (int column = 0; column < 4; column++) begin
        set_column(column, PHASES[state - 1][column + 1]);
      end
      $display("power-up state %0d: phase_q %0d, dividers at phases %0d %0d %0d %0d", state,
               PHASES[state - 1][0], PHASES[state - 1][1], PHASES[state - 1][2], PHASES[state - 1][3], PHASES[state - 1][4]);
    end
  end

endmodule
