// Clock-phase recorder for one probe point
//
// Counts the rises of a local lclk reference from time 0, so that edge k is
// the k-th lclk edge at every probe, and gives each rise of the probe's
// lclk_d2 and lclk_d4 to the nearest local lclk edge. The bench judges the
// records (clkphase_tb.d2_at and d4_at) edge by edge after each scenario. On
// RTL the reference is the lclk pin and a divided rise must fall on the same
// time step; on a netlist it is an lclk leaf near the probe, and the rise must
// lie within clkphase_tb.tol of it.

module clkphase_check #(
  parameter string NAME     = "",
  parameter int    ID       = 0,
  parameter bit    HAS_D2   = 1'b1,
  parameter bit    HAS_REGS = 1'b0
) (
  input wire ref_clk,
  input wire d2,
  input wire d4,
  input wire reg_d2,
  input wire reg_d4
);

  integer  k;
  realtime t_k;
  realtime t_prev;
  reg      pend_d2;
  reg      pend_d4;
  realtime t_pend_d2;
  realtime t_pend_d4;
  realtime t_d2;
  realtime t_d4;

  initial begin
    k         = 0;
    t_k       = -1.0e9;
    t_prev    = -2.0e9;
    pend_d2   = 1'b0;
    pend_d4   = 1'b0;
    t_d2      = -1.0e9;
    t_d4      = -1.0e9;
  end

  task automatic note(input string what);
    clkphase_tb.probe_err[ID] = clkphase_tb.probe_err[ID] + 1;
    if (clkphase_tb.probe_err[ID] <= 3) begin
      $display("    %s: %s at %0.1f ps", NAME, what, $realtime);
    end
  endtask

  // Give one rise to edge e with its offset from that edge
  task automatic take(input bit is_d4, input integer e, input realtime offset);
    if (!clkphase_tb.enable || e < 0 || e >= clkphase_tb.MAXE) begin
      return;
    end
    if (is_d4) begin
      clkphase_tb.d4_at[ID][e] = clkphase_tb.d4_at[ID][e] + 1;
      if (offset < clkphase_tb.d4_off_min[ID]) clkphase_tb.d4_off_min[ID] = offset;
      if (offset > clkphase_tb.d4_off_max[ID]) clkphase_tb.d4_off_max[ID] = offset;
    end else begin
      clkphase_tb.d2_at[ID][e] = clkphase_tb.d2_at[ID][e] + 1;
      if (offset < clkphase_tb.d2_off_min[ID]) clkphase_tb.d2_off_min[ID] = offset;
      if (offset > clkphase_tb.d2_off_max[ID]) clkphase_tb.d2_off_max[ID] = offset;
    end
    if (offset > clkphase_tb.tol || offset < -clkphase_tb.tol) begin
      note($sformatf("%s rise %0.1f ps from lclk edge %0d, outside %0.1f ps",
                     is_d4 ? "lclk_d4" : "lclk_d2", offset, e, clkphase_tb.tol));
    end
  endtask

  // Half the lclk period that the bench drives now, the boundary between two
  // edges. lclk changes period only while it is stopped, far longer than any
  // insertion delay.
  function automatic realtime half();
    return clkphase_tb.lclk_half;
  endfunction

  always @(posedge ref_clk) begin
    t_prev = t_k;
    t_k    = $realtime;
    k      = k + 1;
    if (pend_d2) begin
      take(1'b0, k, t_pend_d2 - t_k);
      pend_d2 = 1'b0;
    end
    if (pend_d4) begin
      take(1'b1, k, t_pend_d4 - t_k);
      pend_d4 = 1'b0;
    end
    if (clkphase_tb.enable) begin
      if (HAS_D2 && d2 !== 1'b0 && d2 !== 1'b1) begin
        note("lclk_d2 is unknown");
      end
      if (d4 !== 1'b0 && d4 !== 1'b1) begin
        note("lclk_d4 is unknown");
      end
    end
  end

  // A rise within half a period after the last local edge belongs to it, a
  // later one to the next edge. On RTL a rise in the same time step as the edge can
  // come before the edge's own event, and the next edge takes it at offset 0.
  always @(posedge d2) begin
    if (HAS_D2) begin
      t_d2 = $realtime;
      if (pend_d2) begin
        note("two lclk_d2 rises between lclk edges");
      end
      if ($realtime - t_k <= half()) begin
        take(1'b0, k, $realtime - t_k);
      end else begin
        pend_d2   = 1'b1;
        t_pend_d2 = $realtime;
      end
    end
  end

  always @(posedge d4) begin
    t_d4 = $realtime;
    if (pend_d4) begin
      note("two lclk_d4 rises between lclk edges");
    end
    if ($realtime - t_k <= half()) begin
      take(1'b1, k, $realtime - t_k);
    end else begin
      pend_d4   = 1'b1;
      t_pend_d4 = $realtime;
    end
  end

  // A register clocked by the probe changes only just after its clock's rise:
  // in the same time step on RTL, within clkphase_tb.qmax on a netlist
  always @(reg_d2) begin
    if (clkphase_tb.enable && HAS_REGS) begin
      clkphase_tb.reg_d2_changes[ID] = clkphase_tb.reg_d2_changes[ID] + 1;
      if ($realtime - t_d2 > clkphase_tb.qmax || ($realtime == t_d2) != (clkphase_tb.qmax == 0.0)) begin
        note($sformatf("lclk_d2 register changed %0.1f ps after its clock rise", $realtime - t_d2));
      end
    end
  end

  always @(reg_d4) begin
    if (clkphase_tb.enable && HAS_REGS) begin
      clkphase_tb.reg_d4_changes[ID] = clkphase_tb.reg_d4_changes[ID] + 1;
      if ($realtime - t_d4 > clkphase_tb.qmax || ($realtime == t_d4) != (clkphase_tb.qmax == 0.0)) begin
        note($sformatf("lclk_d4 register changed %0.1f ps after its clock rise", $realtime - t_d4));
      end
    end
  end

endmodule
