// Probe points on the final netlists
// Instance names are the renamed ones of tests/clkphase/netlist_prep.py (an
// escaped name becomes e_ and the name with every other character made '_').
// Clocks are read at cell pins, after the annotated interconnect delay.
// Each probe is referred to lclk at the same depth of the tree: the divider
// outputs to the divider flops' clock pin, the partition's divided pins to
// its lclk pin, and the registers and sw<n>_clk to an lclk leaf of partition
// n (a gear register). The probes' offsets from it are printed with each
// result.
// CLKPHASE_SINGLE_DIVIDER selects the first full pass's single divider at the
// west end (u_clkgen), to run the mechanics on the old layouts.

// Divider outputs of each column (the mux cells) and the clock pin of
// column 0's divider flops, at which the hold is read
`ifdef CLKPHASE_SINGLE_DIVIDER
  `define CLKPHASE_DIV_D2(n) dut.e_u_clkgen_u_mux_d2_u_cell.Y
  `define CLKPHASE_DIV_D4(n) dut.e_u_clkgen_u_mux_d4_u_cell.Y
  `define CLKPHASE_DIV_CLK   dut.e_u_clkgen_div2_q__SDFF_PP0_.CLK
  `define CLKPHASE_REF_DIV(n) dut.e_u_clkgen_div2_q__SDFF_PP0_.CLK
  localparam string CLKPHASE_MODE = "netlist, single divider u_clkgen";
`else
  `define CLKPHASE_DIV_D2(n) dut.e_g_col_``n``__u_clkgen_u_mux_d2_u_cell.Y
  `define CLKPHASE_DIV_D4(n) dut.e_g_col_``n``__u_clkgen_u_mux_d4_u_cell.Y
  `define CLKPHASE_DIV_CLK   dut.e_g_col_0__u_clkgen_div2_q__SDFF_PP0_.CLK
  `define CLKPHASE_REF_DIV(n) dut.e_g_col_``n``__u_clkgen_div2_q__SDFF_PP0_.CLK
  localparam string CLKPHASE_MODE = "netlist, one divider a column";
`endif

// The hold as column 0's divider flops take it on each of their clock rises
wire hold_clk = `CLKPHASE_DIV_CLK;
wire hold_s   = dut.hold;

`define CLKPHASE_REF(n)     dut.u_link``n.e_u_gear_cfg_run_d__SDFF_PN0_.CLK
`define CLKPHASE_REF_PIN(n) dut.u_link``n.lclk

// Partition clock pins, inside the partition after the top's wire
`define CLKPHASE_PIN_D2(n) dut.u_link``n.lclk_d2
`define CLKPHASE_PIN_D4(n) dut.u_link``n.lclk_d4

// The same partition registers as on RTL, at their clock pins and outputs
`define CLKPHASE_PREG_D2_CLK(n) dut.u_link``n.e_u_gear_rst_d2_n__DFF_P_.CLK
`define CLKPHASE_PREG_D2_Q(n)   dut.u_link``n.e_u_gear_rst_d2_n__DFF_P_.QN
`define CLKPHASE_PREG_D4_CLK(n) dut.u_link``n.e_u_csr_rst_d4_n__DFF_P_.CLK
`define CLKPHASE_PREG_D4_Q(n)   dut.u_link``n.e_u_csr_rst_d4_n__DFF_P_.QN

// The same top registers of each column
`define CLKPHASE_TREG_D2_CLK(n) dut.e_g_col_``n``__u_rxbuf_phase_d2__DFF_P_.CLK
`define CLKPHASE_TREG_D2_Q(n)   dut.e_g_col_``n``__u_rxbuf_phase_d2__DFF_P_.QN
`define CLKPHASE_TREG_D4_CLK(n) dut.e_g_col_``n``__u_rxbuf_phase_d4__SDFF_PN0_.CLK
`define CLKPHASE_TREG_D4_Q(n)   dut.e_g_col_``n``__u_rxbuf_phase_d4__SDFF_PN0_.QN

// The west end's reset retiming registers
`define CLKPHASE_WEST_D2_CLK dut.e_d2_rst_n__DFF_P_.CLK
`define CLKPHASE_WEST_D2_Q   dut.e_d2_rst_n__DFF_P_.QN
`define CLKPHASE_WEST_D4_CLK dut.e_d4_rst_n__DFF_P_.CLK
`define CLKPHASE_WEST_D4_Q   dut.e_d4_rst_n__DFF_P_.QN

// Clear the reset synchronizer, as a scan load may leave it. The netlist's
// flops keep their state in primitives, so the third stage's output is forced
// to 0 (its QN to 1) for the three lclk edges that a cleared synchronizer
// takes to fill with ones again, and then released to the flop's own value.
task automatic clear_sync_begin();
  force dut.e_u_reset_u_sync_stage_q_2___DFF_P_.QN = 1'b1;
endtask

task automatic clear_sync_end();
  release dut.e_u_reset_u_sync_stage_q_2___DFF_P_.QN;
endtask
