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

Meeting requests
----------------

Three runs were added as ``[[extra_bench]]`` entries at both levels
(build/h_tb2, on the working tree's RTL with one divider per link column):

- ``meet_seq`` stops every link's training at LOCK by holding all lanes at
  0, releases ``lrst_n`` at a random ``lclk`` phase, and aims ring writes at
  sequencer steps. It finds W of each write from the ``sw0_clk`` edges and
  each step from the edges of ``phy<n>_train``, and checks the outcome that
  doc/interface.rst gives for a write on, before or after the step. Seed 14
  put 6 of 12 MAP writes, 5 of 12 TRAINs and 4 of 12 STOPs on the edge of the
  copy, 11 of 12 TRAINs on the step into FAIL and 7 of 12 STOPs on a LOCK
  timeout. A first version that started each sweep with a ring TRAIN never
  met the copy, since a TRAIN's own W fixes the phase of every later COMMIT
  against the ring's edges.
- ``meet_count`` puts a parity error in every data word and reads PERR after
  a CLEAR (*R* - 5 or *R* - 4 lclk cycles), stalls the switch so that a beat
  is dropped in every cycle and reads DROPPED after a CLEAR (*R* ``lclk_d4``
  cycles), and reads TERR twice inside one CLEAN window with every fill word
  upset (one count for each word between the two edges that is not a
  marker), on every link and every lane. It then trains link 1 with upset
  fill until TERR9 reads 65535 four times and checks that it never falls.
- ``meet_reset`` asserts ``lrst_n`` in each ``lclk_d4`` cycle from three
  before word 2 of a MAP5 read, and of a MAP5 write, to 29 after it. Seed 16
  answered 27 reads and 26 writes of 33 OK, the rest NOT_READY.

The PERR figure was first written as *R* - 5, the value from before the
increment. The RTL gave *R* - 4 on every read, because ``lclk_d4`` is made by
a flop on ``lclk`` and its flops take the counter after the ``lclk`` flops
have moved. The specification now leaves the order of a read and an
increment on the same edge free, and the run accepts both.

Each new check was shown to fail on a changed copy of the RTL
(build/h_tb2/dev/m_*), run with the run's own seed:

.. list-table::
   :header-rows: 1

   * - Change
     - Run
     - Result
   * - TRAIN and STOP lose to a LOCK timeout and to the copy
     - ``meet_seq``
     - fails: phy_train did not rise after a TRAIN at the step into FAIL
   * - A MAP write wins over the copy on its own edge
     - ``meet_seq``
     - fails: LANE0 select 21, expected 0, for a write on the copy's edge
   * - An error wins over a CLEAR on the same edge
     - ``meet_count``
     - fails: PERR2 189, expected 187 or 188
   * - DROPPED cleared one ``lclk_d4`` cycle late
     - ``meet_count``
     - fails: DROPPED 46 after 47 cycles, expected 47
   * - Bit 3 of a TERR read held at 0
     - ``meet_count``
     - fails: TERR6 moved by 188 over 192 words, expected 180
   * - Counters that wrap at 65535
     - ``meet_count``
     - fails: TERR9 fell from 64371 to 332
   * - A request cut by ``lrst_n`` answered OK
     - ``meet_reset``
     - fails: read answered OK with 0014
   * - A drop wins over a CLEAR on its ``lclk_d2`` edge
     - ``meet_count``
     - passes: a beat is dropped on only one of the two edges of the CLEAR's
       cycle, so the other clears it
   * - The lclk_d4 side of the ring takes a request that was up at its
       release
     - ``meet_reset``
     - passes: a cut request falls when its word 0 leaves, which is before
       any ``lrst_n`` of full length ends

The AUTO case of doc/interface.rst is not tried. The only step that reads
AUTO is the end of the run state, whose edge cannot be placed from the pins
ahead of the write.


The final runs (build/h_tb2) gave::

    lrx_top   PASS  bench        20 of 20 items passed, 59 s
    lrx_top   PASS  coverage     3 of 3 items passed, 176 s
    lrx_top   PASS  mutants      2 of 2 items passed, 541 s
    lrx_link  PASS  bench        18 of 18 items passed, 58 s
    lrx_link  PASS  coverage     3 of 3 items passed, 168 s
    lrx_link  PASS  mutants      2 of 2 items passed, 458 s

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After, all runs
     - After, the design's own twelve runs
   * - Top, all
     - 30 of 30
     - 30 of 30
     - 30 of 30
   * - Top, control
     - 16 of 20
     - 17 of 20
     - 16 of 20
   * - Partition, all
     - 27 of 30
     - 28 of 30
     - 27 of 30
   * - Partition, control
     - 14 of 20
     - 15 of 20
     - 14 of 20

Coverage is unchanged at lines 99.7% and branches 97.7% at the top, 99.4%
and 95.7% in the partition. Sign-off notes that only the design's own runs
bind at a release, and by those the figures stand where they were: every
kill below comes from ``meet_count``, an ``[[extra_bench]]`` run.

Killed by ``meet_count``:

- the crossbar's clear edge on link 3 (link_xbar.sv:50, top control): its
  CLEAR reaches the counters four ``lclk`` cycles late, so PERR1 reads four
  counts low;
- bit 3 of a training-error read (link_csr.sv:65, partition);
- bit 3 of TERR9 inverted on its hold path (link_errcnt.sv:58, partition
  control), which acts only once the counter stands at 65535.

Survivors left. Top, control: the receive buffer's read enable
(top_rxbuf.sv:154, reads that no output uses), an aligner's seen flag on
link 2 lane 4 (link_align.sv:126) and a DBI settle bit on link 3 lane 0
(link_dbi.sv:120). The seen flag toggles while the lane is locked, so after
its first confirmation the lane never checks its marker again and never
loses lock. Lock loss is specified, and a marker moved on that lane after it
locks but before the others do would show it as a wrong bit offset. No such
test was written. Partition, all: the write side's test-mode bypass
(lrx_rstsync.sv:19) and the reset of ``lnk_phase`` (link_csr.sv:79), argued
above. Partition, control: the gear's word index at a run start
(link_gear.sv:75), a DBI marker position bit (link_dbi.sv:135), an
aligner's seen flag (link_align.sv:116), a DBI settle bit (link_dbi.sv:120)
and the gear's beat boundary (link_gear.sv:65). These still want tests.
