// Probe points on RTL
// Every reference is the lclk pin, and the divider hold is read at the hold
// register's output as the dividers' flops see it on each lclk rise.

wire hold_clk = lclk;
wire hold_s   = dut.u_reset.hold_q;

`define CLKPHASE_REF(n)     lclk
`define CLKPHASE_REF_DIV(n) lclk
`define CLKPHASE_REF_PIN(n) lclk

// Divider outputs of each column
`define CLKPHASE_DIV_D2(n) dut.g_col[n].u_clkgen.lclk_d2
`define CLKPHASE_DIV_D4(n) dut.g_col[n].u_clkgen.lclk_d4

// Partition clock pins
`define CLKPHASE_PIN_D2(n) dut.u_link``n.lclk_d2
`define CLKPHASE_PIN_D4(n) dut.u_link``n.lclk_d4

// One lclk_d2 register (u_gear) and one lclk_d4 register (u_csr) in each
// partition, each with its clock pin
`define CLKPHASE_PREG_D2_CLK(n) dut.u_link``n.u_gear.lclk_d2
`define CLKPHASE_PREG_D2_Q(n)   dut.u_link``n.u_gear.rst_d2_n
`define CLKPHASE_PREG_D4_CLK(n) dut.u_link``n.u_csr.lclk_d4
`define CLKPHASE_PREG_D4_Q(n)   dut.u_link``n.u_csr.rst_d4_n

// One lclk_d2 and one lclk_d4 register in each column's top logic
`define CLKPHASE_TREG_D2_CLK(n) dut.g_col[n].u_rxbuf.lclk_d2
`define CLKPHASE_TREG_D2_Q(n)   dut.g_col[n].u_rxbuf.phase_d2
`define CLKPHASE_TREG_D4_CLK(n) dut.g_col[n].u_rxbuf.lclk_d4
`define CLKPHASE_TREG_D4_Q(n)   dut.g_col[n].u_rxbuf.phase_d4

// The west end's reset retiming registers, on column 0's divider
`define CLKPHASE_WEST_D2_CLK dut.lclk_d2
`define CLKPHASE_WEST_D2_Q   dut.d2_rst_n
`define CLKPHASE_WEST_D4_CLK dut.lclk_d4
`define CLKPHASE_WEST_D4_Q   dut.d4_rst_n

localparam string CLKPHASE_MODE = "RTL";

// Clear the reset synchronizer, as a scan load may leave it
task automatic clear_sync_begin();
  dut.u_reset.u_sync.stage_q = 3'b000;
endtask

task automatic clear_sync_end();
endtask
