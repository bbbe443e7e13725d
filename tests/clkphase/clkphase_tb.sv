// Clock-phase testbench
//
// Runs on RTL by default. With CLKPHASE_NETLIST defined it runs on the final
// netlists of both levels with SDF delays (tests/clkphase/run_netlist.sh),
// and the probe points come from clkphase_probes_netlist.svh.

module clkphase_tb;

  localparam realtime LCLK_HALF  = 444.45;
  localparam realtime SHIFT_HALF = 5000.0;
  localparam realtime RXCLK_HALF = 444.45;
  localparam realtime RING_HALF  = 5000.0;
  localparam int      RESET_CYC  = 200;   // minimum lrst_n length (doc/interface.rst)
  localparam int      SHIFT_CYC  = 40;
`ifdef CLKPHASE_NETLIST
  // Shorter runs on the netlists, whose simulation is slow
  localparam int      RUN_CYC    = 150;
  localparam int      MIN_D2     = 50;
  localparam int      MIN_D4     = 25;
`else
  localparam int      RUN_CYC    = 300;
  localparam int      MIN_D2     = 100;
  localparam int      MIN_D4     = 50;
`endif
  localparam int      HOLD_LIMIT = 4;
  localparam int      NP         = 21;    // probe points
  localparam int      MAXE       = 16384; // lclk edges recorded

  // Clocks and pins
  reg          lclk;
  reg          lclk_run;
  realtime     lclk_half;
  reg          lrst_n;
  reg          ring_clk;
  reg          ring_rst_n;
  reg  [3:0]   rxclk;
  reg  [3:0]   phy_rst_n;
  reg          scan_en;
  reg          test_mode;
  reg          enable;
  wire [79:0]  scan_out;
  wire [3:0]   sw_clk;

  // Every port has a net of the bench's own, so that an SDF wire delay at a
  // port of the top has a net to sit on
  reg  [175:0] phy_rxd [0:3];
  reg  [3:0]   sw_ready;
  reg  [3:0]   sw_credit;
  reg          ring_in_valid;
  reg  [15:0]  ring_in_data;
  reg  [79:0]  scan_in;
  wire [21:0]  phy_lane_off [0:3];
  wire [3:0]   phy_train;
  wire [3:0]   sw_valid;
  wire [511:0] sw_data [0:3];
  wire [3:0]   sw_flush;
  wire         ring_out_valid;
  wire [15:0]  ring_out_data;

  initial begin
    for (int n = 0; n < 4; n++) phy_rxd[n] = '0;
    sw_ready      = 4'b1111;
    sw_credit     = 4'b0000;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_in       = '0;
  end

  initial begin
    lclk      = 1'b0;
    lclk_run  = 1'b1;
    lclk_half = LCLK_HALF;
  end

  // Stop lclk low when lclk_run falls
  always begin
    #(lclk_half);
    if (lclk_run || lclk) begin
      lclk = ~lclk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  initial begin
    rxclk = 4'b0000;
    #(123.0);
    forever #(RXCLK_HALF) rxclk = ~rxclk;
  end

  // Design
  lrx_top dut (
    .lclk           (lclk),
    .lrst_n         (lrst_n),
    .rxclk0         (rxclk[0]),
    .phy0_rst_n     (phy_rst_n[0]),
    .phy0_rxd       (phy_rxd[0]),
    .phy0_lane_off  (phy_lane_off[0]),
    .phy0_train     (phy_train[0]),
    .sw0_clk        (sw_clk[0]),
    .sw0_valid      (sw_valid[0]),
    .sw0_data       (sw_data[0]),
    .sw0_flush      (sw_flush[0]),
    .sw0_ready      (sw_ready[0]),
    .sw0_credit     (sw_credit[0]),
    .rxclk1         (rxclk[1]),
    .phy1_rst_n     (phy_rst_n[1]),
    .phy1_rxd       (phy_rxd[1]),
    .phy1_lane_off  (phy_lane_off[1]),
    .phy1_train     (phy_train[1]),
    .sw1_clk        (sw_clk[1]),
    .sw1_valid      (sw_valid[1]),
    .sw1_data       (sw_data[1]),
    .sw1_flush      (sw_flush[1]),
    .sw1_ready      (sw_ready[1]),
    .sw1_credit     (sw_credit[1]),
    .rxclk2         (rxclk[2]),
    .phy2_rst_n     (phy_rst_n[2]),
    .phy2_rxd       (phy_rxd[2]),
    .phy2_lane_off  (phy_lane_off[2]),
    .phy2_train     (phy_train[2]),
    .sw2_clk        (sw_clk[2]),
    .sw2_valid      (sw_valid[2]),
    .sw2_data       (sw_data[2]),
    .sw2_flush      (sw_flush[2]),
    .sw2_ready      (sw_ready[2]),
    .sw2_credit     (sw_credit[2]),
    .rxclk3         (rxclk[3]),
    .phy3_rst_n     (phy_rst_n[3]),
    .phy3_rxd       (phy_rxd[3]),
    .phy3_lane_off  (phy_lane_off[3]),
    .phy3_train     (phy_train[3]),
    .sw3_clk        (sw_clk[3]),
    .sw3_valid      (sw_valid[3]),
    .sw3_data       (sw_data[3]),
    .sw3_flush      (sw_flush[3]),
    .sw3_ready      (sw_ready[3]),
    .sw3_credit     (sw_credit[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

`ifdef CLKPHASE_NETLIST
  // Delays: the partition's SDF on each of its four instances, then the top's
  initial begin
    string sdf_top;
    string sdf_link;
    if ($test$plusargs("no_sdf")) begin
      // For debugging the bench only: zero-delay cells, never a result
      $display("clkphase: WARNING no SDF annotated (+no_sdf), zero-delay cells");
    end else if (!$value$plusargs("sdf_top=%s", sdf_top) || !$value$plusargs("sdf_link=%s", sdf_link)) begin
      $fatal(1, "clkphase: give +sdf_top= and +sdf_link=");
    end else begin
      $display("clkphase: annotating %s on u_link0 to u_link3 and %s on the top", sdf_link, sdf_top);
      $sdf_annotate(sdf_link, dut.u_link0);
      $sdf_annotate(sdf_link, dut.u_link1);
      $sdf_annotate(sdf_link, dut.u_link2);
      $sdf_annotate(sdf_link, dut.u_link3);
      $sdf_annotate(sdf_top, dut);
      $display("clkphase: annotation done");
    end
  end
`endif

  // Records, written by the probes and the edge counters
  integer  d2_at [0:NP-1][0:MAXE-1];
  integer  d4_at [0:NP-1][0:MAXE-1];
  reg      held  [0:MAXE-1];
  reg      test  [0:MAXE-1];
  integer  probe_err      [0:NP-1];
  integer  reg_d2_changes [0:NP-1];
  integer  reg_d4_changes [0:NP-1];
  realtime d2_off_min [0:NP-1];
  realtime d2_off_max [0:NP-1];
  realtime d4_off_min [0:NP-1];
  realtime d4_off_max [0:NP-1];
  realtime tol;   // a divided rise lies this close to its lclk edge
  realtime qmax;  // a register changes this soon after its clock rise

`ifdef CLKPHASE_NETLIST
  `include "clkphase_probes_netlist.svh"
`else
  `include "clkphase_probes_rtl.svh"
`endif

  // Probe points, column by column. Probe 0 (column 0's divider) is the
  // phase reference for all others.
  localparam int KIND_CLOCK = 0;  // clock pins only
  localparam int KIND_RESET = 1;  // registers that change after a reset
  localparam int KIND_FREE  = 2;  // registers that change on every lclk_d4 cycle

  string  probe_name [0:NP-1];
  integer probe_kind [0:NP-1];
  reg     probe_d2   [0:NP-1];

  `define CLKPHASE_COLUMN(n) \
    clkphase_check #(.NAME(`"column n divider outputs`"), .ID(n)) u_div``n ( \
      .ref_clk (`CLKPHASE_REF_DIV(n)), .d2 (`CLKPHASE_DIV_D2(n)), .d4 (`CLKPHASE_DIV_D4(n)), \
      .reg_d2 (1'b0), .reg_d4 (1'b0)); \
    clkphase_check #(.NAME(`"u_link``n clock pins`"), .ID(4 + n)) u_pin``n ( \
      .ref_clk (`CLKPHASE_REF_PIN(n)), .d2 (`CLKPHASE_PIN_D2(n)), .d4 (`CLKPHASE_PIN_D4(n)), \
      .reg_d2 (1'b0), .reg_d4 (1'b0)); \
    clkphase_check #(.NAME(`"u_link``n registers`"), .ID(8 + n), .HAS_REGS(1'b1)) u_preg``n ( \
      .ref_clk (`CLKPHASE_REF(n)), .d2 (`CLKPHASE_PREG_D2_CLK(n)), .d4 (`CLKPHASE_PREG_D4_CLK(n)), \
      .reg_d2 (`CLKPHASE_PREG_D2_Q(n)), .reg_d4 (`CLKPHASE_PREG_D4_Q(n))); \
    clkphase_check #(.NAME(`"column n top registers`"), .ID(12 + n), .HAS_REGS(1'b1)) u_treg``n ( \
      .ref_clk (`CLKPHASE_REF(n)), .d2 (`CLKPHASE_TREG_D2_CLK(n)), .d4 (`CLKPHASE_TREG_D4_CLK(n)), \
      .reg_d2 (`CLKPHASE_TREG_D2_Q(n)), .reg_d4 (`CLKPHASE_TREG_D4_Q(n))); \
    clkphase_check #(.NAME(`"sw``n``_clk pin`"), .ID(16 + n), .HAS_D2(1'b0)) u_sw``n ( \
      .ref_clk (`CLKPHASE_REF(n)), .d2 (1'b0), .d4 (sw_clk[n]), \
      .reg_d2 (1'b0), .reg_d4 (1'b0)); \
    initial begin \
      probe_name[n]      = `"column n divider outputs`"; probe_kind[n]      = KIND_CLOCK; probe_d2[n]      = 1'b1; \
      probe_name[4 + n]  = `"u_link``n clock pins`";     probe_kind[4 + n]  = KIND_CLOCK; probe_d2[4 + n]  = 1'b1; \
      probe_name[8 + n]  = `"u_link``n registers`";      probe_kind[8 + n]  = KIND_RESET; probe_d2[8 + n]  = 1'b1; \
      probe_name[12 + n] = `"column n top registers`";  probe_kind[12 + n] = KIND_FREE;  probe_d2[12 + n] = 1'b1; \
      probe_name[16 + n] = `"sw``n``_clk pin`";           probe_kind[16 + n] = KIND_CLOCK; probe_d2[16 + n] = 1'b0; \
    end

  `CLKPHASE_COLUMN(0)
  `CLKPHASE_COLUMN(1)
  `CLKPHASE_COLUMN(2)
  `CLKPHASE_COLUMN(3)

  clkphase_check #(.NAME("west end registers"), .ID(20), .HAS_REGS(1'b1)) u_west (
    .ref_clk (`CLKPHASE_REF(0)), .d2 (`CLKPHASE_WEST_D2_CLK), .d4 (`CLKPHASE_WEST_D4_CLK),
    .reg_d2 (`CLKPHASE_WEST_D2_Q), .reg_d4 (`CLKPHASE_WEST_D4_Q));

  initial begin
    probe_name[20] = "west end registers";
    probe_kind[20] = KIND_RESET;
    probe_d2[20]   = 1'b1;
  end

  // Edge counters. held[k] and test[k] are what the dividers see on lclk edge
  // k; pin_k counts the lclk pin's rises and so gives the edge on which the
  // reset synchronizer samples lrst_n.
  integer hold_k;
  integer pin_k;

  initial begin
    hold_k = 0;
    pin_k  = 0;
  end

  always @(posedge hold_clk) begin
    hold_k = hold_k + 1;
    if (hold_k < MAXE) begin
      held[hold_k] = hold_s;
      test[hold_k] = test_mode;
    end
  end

  always @(posedge lclk) begin
    pin_k = pin_k + 1;
  end

  // Results
  integer passed;
  integer failed;
  integer observations;

  task automatic verdict(input string item, input bit ok);
    if (ok) begin
      passed = passed + 1;
      $display("  pass  %s", item);
    end else begin
      failed = failed + 1;
      $display("  FAIL  %s", item);
    end
  endtask

  // Start every record again
  integer first_edge;

  task automatic clear_records(input integer first);
    for (int p = 0; p < NP; p++) begin
      probe_err[p]      = 0;
      reg_d2_changes[p] = 0;
      reg_d4_changes[p] = 0;
      d2_off_min[p]     = 1.0e9;
      d2_off_max[p]     = -1.0e9;
      d4_off_min[p]     = 1.0e9;
      d4_off_max[p]     = -1.0e9;
    end
    first_edge = first;
  endtask

  initial begin
    passed       = 0;
    failed       = 0;
    observations = 0;
    for (int p = 0; p < NP; p++) begin
      for (int e = 0; e < MAXE; e++) begin
        d2_at[p][e] = 0;
        d4_at[p][e] = 0;
      end
    end
    for (int e = 0; e < MAXE; e++) begin
      held[e] = 1'bx;
      test[e] = 1'bx;
    end
    clear_records(0);
  end

  // Period across each hold of the scenario at probe 0: edges from the last
  // running lclk_d4 (lclk_d2) rise before the hold to the restart
  integer across_d4_min;
  integer across_d2_min;
  integer across_holds;
  integer short_probes;

  // Judge one probe over edges [first, last]. A period across a hold that is
  // shorter than nominal counts as an error unless observe is set, and then
  // goes to across_* for the report.
  task automatic judge_probe(input string scenario, input integer p, input integer first,
                             input integer last, input bit expect_reset, input bit observe);
    integer errors;
    integer phase_errors;
    integer short_periods;
    integer d2_rises;
    integer d4_rises;
    integer last_d2;
    integer last_d4;
    integer pre_d2;
    integer pre_d4;
    integer held_run;
    bit     was_held;
    bit     was_test;
    bit     has_d2;
    integer c2;
    integer c4;
    string  first_error;
    string  what;
    string  offsets;
    errors        = 0;
    phase_errors  = 0;
    short_periods = 0;
    d2_rises      = 0;
    d4_rises      = 0;
    last_d2       = -1;
    last_d4       = -1;
    pre_d2        = -1;
    pre_d4        = -1;
    held_run      = 0;
    was_held      = held[first - 1] === 1'b1;
    was_test      = test[first - 1] === 1'b1;
    has_d2        = probe_d2[p];
    first_error   = "";
    for (int k = first; k <= last; k++) begin
      c2   = has_d2 ? d2_at[p][k] : 0;
      c4   = d4_at[p][k];
      what = "";
      if (c2 > 1 || c4 > 1) begin
        what = "extra divided rise";
      end else if (test[k] === 1'b1) begin
        if ((has_d2 && c2 != 1) || c4 != 1) begin
          what = "divided clocks do not follow lclk in test mode";
        end
        last_d2 = -1;
        last_d4 = -1;
        pre_d2  = -1;
        pre_d4  = -1;
      end else if (held[k] === 1'b1) begin
        if (c2 != 0 || c4 != 0) begin
          what = "divided clock rises while the dividers are held";
        end
        if (!was_held) begin
          pre_d2 = last_d2;
          pre_d4 = last_d4;
        end
        last_d2 = -1;
        last_d4 = -1;
      end else if (held[k] !== 1'b0 || test[k] !== 1'b0) begin
        what = "divider hold or test_mode unknown";
      end else begin
        if (was_held) begin
          if ((has_d2 && c2 != 1) || c4 != 1) begin
            what = "divider restart is not one edge for both clocks";
          end
          if (pre_d4 >= 0 && (k - pre_d4 < 4 || (has_d2 && k - pre_d2 < 2))) begin
            short_periods++;
            if (!observe) begin
              what = $sformatf("divided period across a hold shorter than nominal (%0d lclk cycles)", k - pre_d4);
            end
          end
          if (p == 0 && pre_d4 >= 0) begin
            across_holds++;
            if (k - pre_d4 < across_d4_min) across_d4_min = k - pre_d4;
            if (k - pre_d2 < across_d2_min) across_d2_min = k - pre_d2;
          end
        end else begin
          if (has_d2 && c2 == 1 && last_d2 >= 0 && k - last_d2 != 2) begin
            what = "lclk_d2 period is not two lclk cycles";
          end
          if (has_d2 && c2 == 0 && last_d2 >= 0 && k - last_d2 >= 2) begin
            what = "missing lclk_d2 rise";
          end
          if (c4 == 1 && last_d4 >= 0 && k - last_d4 != 4) begin
            what = "lclk_d4 period is not four lclk cycles";
          end
          if (c4 == 0 && last_d4 >= 0 && k - last_d4 >= 4) begin
            what = "missing lclk_d4 rise";
          end
        end
        if (has_d2 && c4 == 1 && c2 != 1) begin
          what = "lclk_d4 rise without an lclk_d2 rise";
        end
        if (c2 == 1) last_d2 = k;
        if (c4 == 1) last_d4 = k;
      end
      if (what != "") begin
        errors++;
        if (first_error == "") first_error = $sformatf("%s at edge %0d", what, k);
      end
      // Same phase as column 0's divider
      if ((has_d2 && c2 != d2_at[0][k]) || c4 != d4_at[0][k]) begin
        if (phase_errors == 0 && first_error == "") begin
          first_error = $sformatf("phase differs from column 0's divider at edge %0d", k);
        end
        phase_errors++;
      end
      d2_rises += c2;
      d4_rises += c4;
      was_held = held[k] === 1'b1 && test[k] !== 1'b1;
      was_test = test[k] === 1'b1;
    end
    if (first_error != "") begin
      $display("    %s: %s", probe_name[p], first_error);
    end
    // Icarus shortens a ?: of two strings to the shorter one, so build the
    // offsets text apart
    offsets = "";
    if (CLKPHASE_MODE != "RTL") begin
      offsets = $sformatf(", offsets d2 %0.1f..%0.1f d4 %0.1f..%0.1f ps",
                          d2_off_min[p], d2_off_max[p], d4_off_min[p], d4_off_max[p]);
    end
    verdict($sformatf("%s: %s, %0d lclk_d2 and %0d lclk_d4 rises, %0d rule, %0d phase, %0d edge errors%s",
                      scenario, probe_name[p], d2_rises, d4_rises, errors, phase_errors, probe_err[p],
                      offsets),
            errors == 0 && phase_errors == 0 && probe_err[p] == 0
            && (!has_d2 || d2_rises >= MIN_D2) && d4_rises >= MIN_D4);
    if (probe_kind[p] == KIND_FREE || (probe_kind[p] == KIND_RESET && expect_reset)) begin
      verdict($sformatf("%s: %s changed %0d and %0d times, each just after its clock rise",
                        scenario, probe_name[p], reg_d2_changes[p], reg_d4_changes[p]),
              reg_d2_changes[p] > 0 && reg_d4_changes[p] > 0);
    end
    if (short_periods > 0) begin
      short_probes++;
    end
  endtask

  // Judge every probe over the scenario's edges, then start the records again
  task automatic judge(input string scenario, input bit expect_reset, input bit observe);
    integer last;
    integer held_run;
    integer longest;
    last          = pin_k - 3;
    across_d4_min = 1000;
    across_d2_min = 1000;
    across_holds  = 0;
    short_probes  = 0;
    for (int p = 0; p < NP; p++) begin
      judge_probe(scenario, p, first_edge, last, expect_reset, observe);
    end
    // The dividers are held at most four lclk cycles outside test mode
    held_run = 0;
    longest  = 0;
    for (int k = first_edge; k <= last; k++) begin
      if (held[k] === 1'b1 && test[k] === 1'b0) begin
        held_run++;
        if (held_run > longest) longest = held_run;
      end else begin
        held_run = 0;
      end
    end
    verdict($sformatf("%s: dividers held at most %0d lclk cycles outside test mode, longest %0d",
                      scenario, HOLD_LIMIT, longest), longest <= HOLD_LIMIT);
    clear_records(last + 1);
  endtask

  task automatic lclk_cycles(input integer count);
    repeat (count) @(posedge lclk);
  endtask

  // Enter scan shift with lclk stopped, shift at 100 MHz, and leave it with
  // lclk stopped. With reset_at >= 0, lrst_n falls after that many shift
  // cycles, and with release_at >= 0 it rises again after that many.
  task automatic scan_shift(input integer reset_at, input integer release_at);
    @(negedge lclk);
    lclk_run = 1'b0;
    #(5000.0);
    test_mode = 1'b1;
    #(2000.0);
    scan_en   = 1'b1;
    lclk_half = SHIFT_HALF;
    lclk_run  = 1'b1;
    for (int c = 0; c < SHIFT_CYC; c++) begin
      @(negedge lclk);
      if (c == reset_at) lrst_n = 1'b0;
      if (c == release_at) lrst_n = 1'b1;
    end
    @(negedge lclk);
    lclk_run = 1'b0;
    #(5000.0);
    scan_en = 1'b0;
    #(2000.0);
    test_mode = 1'b0;
    #(5000.0);
  endtask

  task automatic restart_lclk();
    lclk_half = LCLK_HALF;
    lclk_run  = 1'b1;
  endtask

  // Hold lrst_n low for count lclk cycles, changing it at lclk falls, and
  // return the pin edge that first samples it high
  task automatic pulse_lrst_n(input integer count, output integer release_edge);
    @(negedge lclk);
    lrst_n = 1'b0;
    repeat (count) @(negedge lclk);
    lrst_n = 1'b1;
    release_edge = pin_k + 1;
  endtask

  // Wait for an lclk_d4 rise at column 0's divider, then for phase more lclk
  // rises
  task automatic to_d4_phase(input integer phase);
    @(posedge `CLKPHASE_DIV_D4(0));
    lclk_cycles(phase);
  endtask

  // lclk_d4 phase of edge e at column 0's divider: edges since its last rise
  function automatic integer d4_phase(input integer e);
    for (int k = e; k > e - 8 && k > 0; k--) begin
      if (d4_at[0][k] == 1) return (e - k) % 4;
    end
    return -1;
  endfunction

  // Scenarios
  integer release_edge;
  integer phases_seen;
  integer phase;
  string  part;

  initial begin
    // Select a part of the scenarios after the power-up reset, so that the
    // slow netlist runs can go side by side
    if (!$value$plusargs("part=%s", part)) part = "all";
    if (part != "all" && part != "shift" && part != "minimum" && part != "short") begin
      $fatal(1, "clkphase: unknown part %s (all, shift, minimum or short)", part);
    end
`ifdef CLKPHASE_NETLIST
    tol  = LCLK_HALF / 2.0;
    qmax = 400.0;
    if ($value$plusargs("tol_ps=%f", tol)) begin end
`else
    tol  = 0.0;
    qmax = 0.0;
`endif
    lrst_n     = 1'b1;
    ring_rst_n = 1'b0;
    phy_rst_n  = 4'b0000;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    enable     = 1'b0;
    $display("clkphase: %s, edge tolerance %0.1f ps, register window %0.1f ps, scenarios %s", CLKPHASE_MODE, tol, qmax, part);

    // Let the reset synchronizer fill with ones before the first reset, so
    // that the divider hold starts from a known count
    $display("clkphase: power-up reset");
    lclk_cycles(8);
    lrst_n = 1'b0;
    lclk_cycles(2);
    @(negedge hold_s);
    @(negedge lclk);
    enable = 1'b1;
    clear_records(pin_k + 1);
    lclk_cycles(RESET_CYC);
    ring_rst_n = 1'b1;
    phy_rst_n  = 4'b1111;
    @(negedge lclk);
    lrst_n     = 1'b1;
    lclk_cycles(RUN_CYC);
    judge("after reset", 1'b1, 1'b0);

    if (part == "all" || part == "shift") begin
      $display("clkphase: scan shift, no reset after it");
      scan_shift(-1, -1);
      restart_lclk();
      lclk_cycles(RUN_CYC);
      judge("after shift", 1'b0, 1'b0);

      $display("clkphase: scan shift, then an lrst_n pulse");
      scan_shift(-1, -1);
      restart_lclk();
      lclk_cycles(10);
      pulse_lrst_n(RESET_CYC, release_edge);
      lclk_cycles(RUN_CYC);
      judge("after shift and reset", 1'b1, 1'b0);

      // A scan load may leave the reset synchronizer at 0, which starts an
      // internal reset when test_mode falls
      $display("clkphase: scan shift leaving the reset synchronizer at 0");
      scan_shift(-1, -1);
      clear_sync_begin();
      restart_lclk();
      lclk_cycles(3);
      clear_sync_end();
      lclk_cycles(RUN_CYC);
      judge("after shift with a cleared synchronizer", 1'b1, 1'b0);

      // lrst_n asserted in shift: released in shift, and held past the exit
      $display("clkphase: lrst_n pulse within scan shift");
      scan_shift(5, 25);
      restart_lclk();
      lclk_cycles(RUN_CYC);
      judge("after a reset within shift", 1'b1, 1'b0);

      $display("clkphase: lrst_n asserted in scan shift, released after it");
      scan_shift(5, -1);
      restart_lclk();
      lclk_cycles(RESET_CYC);
      @(negedge lclk);
      lrst_n = 1'b1;
      lclk_cycles(RUN_CYC);
      judge("after a reset asserted in shift", 1'b1, 1'b0);
    end

    // Resets of the minimum length and up to three cycles more, asserted in
    // each lclk_d4 phase, so that the release falls in each phase too
    if (part == "all" || part == "minimum") begin
      phases_seen = 0;
      for (int i = 0; i < 4; i++) begin
        $display("clkphase: lrst_n of %0d lclk cycles asserted %0d cycles after an lclk_d4 rise", RESET_CYC + i, i);
        to_d4_phase(i);
        pulse_lrst_n(RESET_CYC + i, release_edge);
        lclk_cycles(RUN_CYC);
        phase = d4_phase(release_edge);
        $display("  note  lrst_n released on lclk edge %0d, lclk_d4 phase %0d", release_edge, phase);
        if (phase >= 0) phases_seen = phases_seen | (1 << phase);
        judge($sformatf("minimum reset %0d", i), 1'b1, 1'b0);
        $display("  note  minimum reset %0d: lclk_d4 period across the hold %0d lclk cycles, lclk_d2 %0d",
                 i, across_d4_min, across_d2_min);
      end
      verdict($sformatf("minimum resets released in every lclk_d4 phase (seen %04b)", phases_seen),
              phases_seen == 4'b1111);
    end

    // Pulses shorter than 4 lclk cycles may give one short lclk_d4 period
    // (doc/interface.rst). Reported, never failed on.
    if (part == "all" || part == "short") begin
      for (int length = 1; length < 4; length++) begin
        for (int i = 0; i < 4; i++) begin
          to_d4_phase(i);
          pulse_lrst_n(length, release_edge);
          lclk_cycles(RUN_CYC);
          judge($sformatf("short pulse %0d/%0d", length, i), 1'b0, 1'b1);
          observations++;
          $display("  observe  lrst_n pulse of %0d lclk cycles, %0d cycles after an lclk_d4 rise: lclk_d4 period across the hold %0d lclk cycles, lclk_d2 %0d, %0d of %0d probes with a short period",
                   length, i, across_d4_min, across_d2_min, short_probes, NP);
        end
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "clkphase: failed");
    end
    $finish;
  end

endmodule
