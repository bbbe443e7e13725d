Mutants of the sign-off bench
=============================

The first mutant run after the bench passed caught 25 of 30 mutants over all
modules (the bar is 26) and 16 of 20 in control logic (bar 14)::

    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Survivors and what followed:

- A wrong reset value of one staged map entry on one link. The bench read one
  entry back. The ring run now reads all 20 entries of every link.
- The receive buffer's read side waiting for a whole beat before reading its
  first row. Data stays right and only the latency grows by one ``lclk_d4``
  cycle, which the workload printed but did not judge. The workload now fails
  below 512 bits per ``lclk`` cycle or above 24 cycles of latency.
- One term of the crossbar's lane-use map on one link. It changes
  ``phy_lane_off`` only for one logical-to-physical pair that no run uses.
  No test was added.
- The inverter of the clock mux's select held low. With the divider held in
  test mode both legs of the mux give ``lclk``, so no legal input shows it.
- The last stage of a reset synchronizer held high on the read side of one
  elastic buffer. The buffer's own fill check then restarts it, so the
  difference does not reach a port.

The control survivors (the clear edge on one link, a read enable, an
aligner's seen flag and a settle counter bit) stay as listed.

After the two bench changes the same draw gave::

    PASS  mutants      2 of 2 items passed, 570 s

with 26 of 30 caught over all modules and 16 of 20 in control logic. The map
entry's reset value is now caught. The whole-beat read side still survives:
over the skew run's six trainings, which start data in every phase of a beat,
its extra ``lclk_d4`` cycle of latency stays within the 24-cycle bound, so no
test that the specification supports can tell it from the design. It stays
listed with the other four survivors above.

The partition's own draw (its modules alone) caught 25 of 30 at its first
whole run. Two survivors were crossbar terms, each for one logical lane on one
physical lane that no run used. The repair run now trains the links through
all 21 rotations of the map. After it both draws pass::

    lrx_link  PASS  mutants      2 of 2 items passed, 391 s
    lrx_top   PASS  mutants      2 of 2 items passed, 744 s

At the top 27 of 30 are now caught: the lane-use term is gone from the
survivors, which are the whole-beat read side, the clock-mux select inverter
and the reset-synchronizer stage above.

Exact figures, resets and test mode
-----------------------------------

The bench now checks what doc/interface.rst gives exactly rather than bounds
(build/h_tb, on the RTL with one divider per link column, whose bench logs
are line for line those of the RTL at 50b05d4):

- the latency of every beat: transferred on the first ``sw<n>_clk`` edge at
  or after *t* + 19 + *F*, with one fill *F* of 3 to 5 per buffer start
  (``workload``, and all four beat phases in ``skew``: 24, 23, 26 and 25
  cycles at *F* = 4);
- the ``lrst_n`` release at the ports (``sw<n>_flush`` falls after D11,
  ``sw<n>_valid`` low through D11, the ring node ready from D4) at every
  release, the first frames after ``ring_rst_n`` (NOT_READY on edges 1 to 3,
  OK from 4), and a CLEAR during a PHY reset leaving EBUF_ERR set;
- a new run ``test_mode`` ([[extra_bench]] in signoff/*.toml, with two more
  ``reset_all`` seeds): ``sw<n>_clk`` follows ``lclk``, and a CLEAR under way
  at each ``lclk_d4`` edge of its handshake as ``lclk`` stops for test mode
  has cleared DROPPED and RXBUF_OVF when it is answered.

The three survivors of the top draw above are answered:

- The whole-beat read side (survivor 7) moves the latency of two beat phases
  up by one ``lclk_d4`` cycle (27 and 28 cycles where the design gives 23 and
  24), so the beats no longer fit any fill of 3 to 5: ``skew`` and
  ``workload`` both fail on it. Caught by ``skew`` in the draw.
- The reset-synchronizer stage held high on the elastic buffer's read side
  (survivor 17) stops setting ``lnk_ebuf_err`` while the PHY reset is held,
  so a CLEAR during the reset leaves EBUF_ERR at 0. Caught by ``reset_phy``.
- The clock-mux select inverter held low: the RTL change to one divider per
  column moved the draw, and this mutant is no longer among the 50. Applied
  by hand to every column's ``lclk_d2`` mux (build/h_tb/dev/m_mux), it makes
  the ``lclk_d2`` logic miss the first ``lclk`` edge of test mode when the
  divider stopped with ``lclk_d2`` high, so a CLEAR whose pulse is under way
  then never reaches the receive buffer: ``test_mode`` fails with DROPPED
  0x0029 after a CLEAR answered OK (entry at the fourth edge). A mutant on one
  column alone was not tried; the sweep enters test mode at edges 2 to 7 of a
  CLEAR on each link in turn.

With these runs::

    lrx_top   PASS  mutants      2 of 2 items passed, 556 s
              all 30 of 30 caught (1 other proved equivalent), control 16 of 20
    lrx_link  PASS  mutants      2 of 2 items passed, 384 s
              all 27 of 30 caught (1 other proved equivalent), control 14 of 20
    coverage  PASS at both levels (top lines 99.7%, branches 97.7%; link
              lines 99.4%, branches 95.7%)

Survivors left. Top, control: the crossbar's clear edge on link 3
(link_xbar.sv:50), the receive buffer's read enable held high
(top_rxbuf.sv:154, which changes only SRAM reads that no output uses), an
aligner's seen flag (link_align.sv:126) and a DBI settle counter bit
(link_dbi.sv:120), as before. Partition, all: a counter-read bit
(link_csr.sv:65, bit 3 of a training-error count, which no run reads above
7), the test-mode bypass of the write side's link-reset synchronizer held off
(lrx_rstsync.sv:19 in u_wr_link_rst: in test mode the write side then takes
its reset three ``rxclk`` edges late, which shows only in the data path, and
that is not specified in test mode), and the reset of ``lnk_phase`` in the
partition's ``lclk_d4`` registers (link_csr.sv:79: the sequencer reads the
phases only after all lanes lock, when they have been rewritten). Partition,
control: a training-error counter bit, the gear's word index at a run start
(link_gear.sv:75), a DBI marker position bit, an aligner's seen flag, a DBI
settle bit and the gear's beat boundary (link_gear.sv:65). The partition's
control draw is at its bar of 14. These still want tests; none was added in
this round.
