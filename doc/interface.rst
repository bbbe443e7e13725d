Bisbeeite-LRX interface
=======================

Bisbeeite-LRX receives the four SerDes links of the memory cube's logic die.
This page gives what you see at the pins and registers of the top (``lrx_top``)
and of the link partition (``lrx_link``), in enough detail to build a testbench
or a reference model from. Sizes and constants are in ``rtl/lrx_pkg.sv`` and
are quoted here with their package names.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``lclk``
     - 888.9 ps
     - main clock, top pin
   * - ``lclk_d2``
     - 1777.8 ps
     - made in the top from ``lclk``; rises on ``lclk`` rising edges
   * - ``lclk_d4``
     - 3555.6 ps
     - made in the top from ``lclk``; every rising edge is also an ``lclk_d2`` rising edge
   * - ``rxclk0`` to ``rxclk3``
     - 888.9 ps
     - one per link from the PHY, same frequency as ``lclk`` at an unknown, slowly moving phase
   * - ``ring_clk``
     - 10 ns
     - register ring, asynchronous to all others
   * - ``sw0_clk`` to ``sw3_clk``
     - 3555.6 ps
     - ``lclk_d4`` forwarded to the switch, one per link

Every switch-port signal of link *n* changes and is sampled on the rising edge
of ``sw<n>_clk``. In scan shift (``test_mode`` = 1) every domain runs from its
own pin and the divided clocks follow ``lclk``.

Top ports
---------

*n* is 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``lclk``
     - in
     - 1
     -
     - link clock
   * - ``lrst_n``
     - in
     - 1
     - async
     - block reset, active low
   * - ``rxclk<n>``
     - in
     - 1
     -
     - PHY receive clock of link *n*
   * - ``phy<n>_rst_n``
     - in
     - 1
     - async
     - PHY reset of link *n*, active low
   * - ``phy<n>_rxd``
     - in
     - 176
     - ``rxclk<n>``
     - 22 lanes of 8 bits; lane *k* is bits ``8k+7:8k``
   * - ``phy<n>_lane_off``
     - out
     - 22
     - ``lclk``
     - bit *k* high: physical lane *k* is used by no logical lane
   * - ``phy<n>_train``
     - out
     - 1
     - ``lclk``
     - training request to the PHY
   * - ``sw<n>_clk``
     - out
     - 1
     -
     - forwarded ``lclk_d4``
   * - ``sw<n>_valid``
     - out
     - 1
     - ``sw<n>_clk``
     - a beat is offered
   * - ``sw<n>_data``
     - out
     - 512
     - ``sw<n>_clk``
     - the beat
   * - ``sw<n>_ready``
     - in
     - 1
     - ``sw<n>_clk``
     - the switch takes the beat offered
   * - ``sw<n>_credit``
     - in
     - 1
     - ``sw<n>_clk``
     - one credit returned per cycle high
   * - ``sw<n>_flush``
     - out
     - 1
     - ``sw<n>_clk``
     - the port is in reset; the switch empties the port's buffer
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - ring words from the neighboring transmit block
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - ring words to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 80, 80
     - each chain's clock
     - bits ``16n+15:16n`` are link *n*'s chains, ``79:64`` the top's own

In functional mode ``scan_en`` and ``test_mode`` are 0. ``scan_out`` is 0 in the
RTL and is driven by the stitched chains in the netlist.

Partition ports
---------------

The partition ``lrx_link`` is placed four times as ``u_link0`` to ``u_link3``,
with no parameter override.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``rxclk``, ``phy_rst_n``, ``phy_rxd``
     - in
     - 1, 1, 176
     - ``rxclk``
     - as the top's ``rxclk<n>``, ``phy<n>_rst_n``, ``phy<n>_rxd``
   * - ``phy_lane_off``, ``phy_train``
     - out
     - 22, 1
     - ``lclk``
     - as the top's ports of link *n*
   * - ``lclk``, ``lclk_d2``, ``lclk_d4``
     - in
     - 1 each
     -
     - link clocks from the top's tree
   * - ``lrst_n``
     - in
     - 1
     - ``lclk``
     - partition reset from the top's reset controller, synchronous to ``lclk``
   * - ``lnk_valid``, ``lnk_data``
     - out
     - 1, 256
     - ``lclk_d2``
     - one row of two data words per cycle
   * - ``lnk_locked``
     - out
     - 20
     - ``lclk_d4``
     - logical lane *i* has found its marker
   * - ``lnk_offset``
     - out
     - 60
     - ``lclk_d4``
     - bits ``3i+2:3i``: bit offset at which lane *i* found its marker
   * - ``lnk_phase``
     - out
     - 80
     - ``lclk_d4``
     - bits ``4i+3:4i``: marker phase of lane *i*
   * - ``lnk_train_ok``
     - out
     - 1
     - ``lclk_d4``
     - all lanes locked and no training-pattern error in the last 16 words
   * - ``lnk_run``
     - out
     - 1
     - ``lclk_d4``
     - the link is in the run state
   * - ``lnk_ebuf_ok``
     - out
     - 1
     - ``lclk_d4``
     - the elastic buffer is running with no error since it started
   * - ``lnk_ebuf_err``
     - out
     - 1
     - ``lclk_d4``
     - sticky: a buffer error or a reset of its rxclk side since the last
       clear. ``lrst_n`` sets it to 0, and a PHY reset that the read side
       still holds when ``lrst_n`` is released sets it again.
   * - ``cfg_sel``
     - in
     - 100
     - ``lclk_d4``
     - bits ``5i+4:5i``: physical lane of logical lane *i*
   * - ``cfg_bitoff``
     - in
     - 60
     - ``lclk_d4``
     - bits ``3i+2:3i``: bit offset of logical lane *i*
   * - ``cfg_delay``
     - in
     - 60
     - ``lclk_d4``
     - bits ``3i+2:3i``: word delay of logical lane *i*
   * - ``cfg_train``, ``cfg_run``
     - in
     - 1, 1
     - ``lclk_d4``
     - training request, run enable (levels)
   * - ``cfg_clear``
     - in
     - 1
     - ``lclk_d4``
     - one-cycle pulse: clear the error counters and ``lnk_ebuf_err``
   * - ``csr_addr``, ``csr_rd``
     - in
     - 6, 1
     - ``lclk_d4``
     - counter read request
   * - ``csr_rdata``
     - out
     - 16
     - ``lclk_d4``
     - counter value, the cycle after ``csr_rd``
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 16, 16
     -
     - test

The partition captures every ``cfg_*`` bit into an ``lclk`` register on every
``lclk`` edge. The top changes ``cfg_sel``, ``cfg_bitoff`` and ``cfg_delay`` only
on ``lclk_d4`` edges and all bits of a commit in the same edge, so the crossbar
changes its whole map on one ``lclk`` edge. ``cfg_clear`` is edge-detected in
``lclk``, so one pulse clears once.

Every ``lclk_d2`` and ``lclk_d4`` register of the partition that reads
``lclk`` logic reads a register that never changes on an edge that the two
clocks share, because in the layout the divided clocks arrive after ``lclk``
and take the value from before such an edge. ``lnk_data`` and ``lnk_valid``
come from a row register that loads only between ``lclk_d2`` edges.
``lnk_locked`` to ``lnk_ebuf_err`` and ``csr_rdata`` carry copies that the
partition takes one ``lclk`` cycle before each ``lclk_d4`` edge (and on every
``lclk`` edge while both its ``lclk`` and ``lclk_d4`` sides are in reset).
The ``lclk_d2`` and ``lclk_d4`` resets are retimed from a second ``lclk``
copy of ``lrst_n``. The top changes ``lrst_n`` only between ``lclk_d2``
edges, so that copy changes only between them too.

Link data path
--------------

Each link brings 22 physical lanes. The partition maps 20 logical lanes from
them through the repair map. In the identity map logical lane *i* is physical
lane *i*, and physical lanes 20 and 21 are spares.

.. list-table::
   :header-rows: 1

   * - Logical lanes
     - Role
   * - 0 to 15
     - data; lane *j* is bits ``8j+7:8j`` of a 128-bit data word
   * - 16, 17
     - DBI; bit *k* of lane 16 covers data lane *k*, bit *k* of lane 17 data lane 8+\ *k*
   * - 18, 19
     - parity; bit *k* of lane 18 covers data lane *k*, bit *k* of lane 19 data lane 8+\ *k*

Capture and elastic buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

``phy_rxd`` is captured on every ``rxclk`` rising edge and written into an
8-entry elastic buffer (``EBUF_DEPTH``). The read side runs on ``lclk`` and
sees the write pointer through a two-stage synchronizer, so its view of the
fill lags the true fill by one to three words. It checks the fill itself, and
the write side checks nothing.

- Both pointers are held at zero while any of ``phy_rst_n`` and ``lrst_n`` is
  asserted, since each reset enters both sides of the buffer.
- After both are released the write side writes one word per ``rxclk`` cycle.
  The read side starts reading when its synchronized fill reaches 2
  (``EBUF_START``). The synchronizer lags by 1 to 3 words, so this is a true
  fill of 3 to 5.
- While reading, a synchronized fill of 0 is an underflow and a synchronized
  fill of 5 (``EBUF_HIGH``) or more is an overflow. Either one stops reading,
  drops ``lnk_ebuf_ok`` and sets ``lnk_ebuf_err``. The read side then empties
  the buffer and starts again as after reset, which raises ``lnk_ebuf_ok``.
- An overflow is flagged while the true fill is at most 8, before an unread
  entry can be overwritten. While ``lclk`` runs, no word that was overwritten
  or not yet written is read out as valid.
- In functional mode ``lclk`` may stop only while no link is in the SOD step
  or the run state. A host ensures this, for example, by stopping every link
  (``CTRL.STOP``) before it stops ``lclk``. The read side cannot see a stop in
  time: during a run a stop can pass words that were overwritten during the
  stop to the switch before the buffer error ends the run, and in the SOD step
  a data word read after the stop can start the run state and frame its
  beats. A stop of 16 words wraps the pointers and raises no buffer
  error at all.
- After a start the buffer tolerates a phase wander of the two clocks from one
  word toward underflow to two words toward overflow. A frequency offset is
  outside the mesochronous contract and ends in a buffer error.

Every word leaves the buffer with a valid bit, which is high only while the
read side is reading. The bit travels with the word through the crossbar,
alignment, deskew and DBI stages. An aligned word is valid when both raw words
of its window were valid, and a deskewed word is valid when all 20 of its lanes
are.

Crossbar
~~~~~~~~

Logical lane *i* takes physical lane ``cfg_sel[5i+4:5i]``. Select values 22 to
31 give a word of zeros. Any physical lane may feed any number of logical lanes.
``phy_lane_off`` bit *k* is high while no logical lane selects physical lane
*k*, and changes within four ``lclk`` cycles of a map change. The crossbar
takes a new map two ``lclk`` cycles after it reaches the partition's pins. After reset the
top's active map is the identity, so ``phy_lane_off`` is ``22'h300000``.

Word alignment
~~~~~~~~~~~~~~

A lane's bits are sent least significant bit first. When a lane's words arrive
*d* bits late (0 to 7), bits ``d+7:d`` of the 16-bit value
``{received[t], received[t-1]}`` are sent word *t-1*. The aligner outputs those
bits, with *d* taken from ``cfg_bitoff``.

While ``cfg_train`` is high each lane also hunts for the training marker at all
8 offsets at once. A lane is locked once it has seen the marker at the same
offset in two words exactly 16 words apart; ``lnk_offset`` then gives that
offset and ``lnk_phase`` the value of a free-running counter of period 16
(``MARKER_PERIOD``) at the last marker. The counter is common to all lanes of
the partition. While a lane is unlocked, the newest marker is its candidate, and where
several offsets match in one word the lowest wins. ``lnk_offset`` shows the
candidate before lock. ``lnk_phase`` is taken one ``lclk`` cycle after the
marker is seen, which is the same on every lane, so relative phases are
exact. ``lnk_locked`` clears by the second ``lclk_d4`` edge after
``cfg_train`` rises. While a lane is locked, only the marker in its own slot
(at its offset, 16 words after the last one) keeps the lock, and all lock is
cleared when ``cfg_train`` rises. A damaged marker on a locked lane ends its
lock and counts at most one training error. A marker in a fill slot of a
locked lane leaves the lock alone, but it counts one training error and
restarts the lane's sequence, and the next marker in the lane's own slot
counts a second and restarts the sequence again. Hunting and lock loss run
only while ``cfg_train`` is high, so lock holds in the run state.

Deskew
~~~~~~

``DESKEW_DEPTH`` is 4 in this release. Lane *i* is delayed by
``cfg_delay[3i+2:3i]`` words, 0 to ``DESKEW_DEPTH``-1.
Larger values act as ``DESKEW_DEPTH``-1. A new delay acts on the next word
that leaves the deskew, so at the change the lane's words are repeated or
skipped once. Before ``DESKEW_DEPTH``-1 words have entered after reset, the
deskewed words that would come from before the reset are not valid and carry
no defined data.

DBI, parity and error counting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the run state a data byte whose DBI bit is 1 was sent inverted and is
inverted back. Parity is checked on data words of the run state only, not on
the start-of-data word. Parity errors are also counted on the words of a cut
beat, which the top discards. Each parity bit is the exclusive-or of the eight
data bits as sent and of the byte's DBI bit. A mismatch counts a parity error on that data
lane, so an error on a DBI or parity lane shows as parity errors on all eight
data lanes of its group.

While ``cfg_train`` is high each lane checks the training pattern after
deskew, from the first marker after the lane locked. The check of every lane
stays off for 64 ``lclk`` cycles (4 marker periods, ``TRAIN_HOLD``) after
``cfg_train`` rises, because data words still arrive for a while after a
training starts and two data bytes of the marker's value 16 words apart can
lock a lane. A word that is not the expected one counts a training error on
that logical lane, and a marker out of place restarts the lane's expected
sequence. When a lane's bit offset or word delay changes, its check stops on
the next ``lclk`` edge, before the first word with the new setting reaches it,
and starts again at its next marker. With a far end that keeps the rule on the
start of the pattern below, a clean training therefore counts no error,
whatever data the lanes carried before the pattern.

``csr_rdata`` holds its value while ``csr_rd`` is low. There are 36
counters of 16 bits that stop at 65535: training errors of
logical lanes 0 to 19 and parity errors of data lanes 0 to 15. A counter counts
at most one error per word. ``cfg_clear`` sets them all to 0.

Training pattern and start of data
----------------------------------

While ``phy<n>_train`` is high the far end sends on all 22 lanes a pattern of
period 16: the marker ``8'hFF`` (``TRAIN_MARK``) followed by fifteen words of
``8'h00`` (``TRAIN_FILL``). The pattern must reach the ``phy<n>_rxd`` pins on
every lane within 16 words of the rise of ``phy<n>_train`` at its pin, the far
end's reaction and the channel included. Lanes may be skewed against each
other and each may be shifted by 0 to 7 bits. The lanes' skew and bit shifts
must not change from COMMIT until the run ends.

The far end sends logical lane *i* on physical lane ``MAP``\ *i*, with the map
that the host has loaded at both ends. A physical lane that carries no logical
lane carries the training pattern during training and is free otherwise. In a
data word the far end may set any byte's DBI bit, and inverts that byte when it
does.

When ``phy<n>_train`` falls, the far end finishes the training period in
progress and, within 8 periods (128 words) of the fall at the pins, sends the
start-of-data word ``8'hC3`` (``TRAIN_SOD``) in place of a marker on all lanes.
Data follows from the next word. The word after start of data is word 0 of the
first beat. The low pulse of one ``lclk_d4`` cycle that COMMIT puts on
``phy<n>_train`` is no request for start of data, and the far end keeps
sending the pattern through it.

The partition takes start of data from the deskewed lanes. A word in which at
least 11 (``SOD_VOTES``) of the 20 logical lanes carry ``8'hC3`` is a
start-of-data word, so a single lane in error cannot hide it. The same count
of lanes carrying ``8'hFF`` makes a word a marker and of lanes carrying
``8'h00`` a fill word. The partition takes the marker slot from every marker
and loses it with a word whose valid bit is low. A start-of-data word in the
marker slot, or while the slot is not known, starts the run state while the
vote is armed. The vote is armed when ``cfg_run`` rises and is disarmed by:

- the start of a run, and the fall of ``cfg_run``;
- a word whose valid bit is low (a buffer error or a reset);
- any other word that is not the pattern in its slot (a marker in the marker
  slot, a fill word in the other slots, and either while the slot is not
  known), a start-of-data word in a fill slot included.

A cut run therefore never restarts by itself. After a start-of-data word that
was lost or missed the vote, a data word in a fill slot never starts a run,
and the sequencer's start-of-data timeout retrains the link. Note that a lost
start-of-data word that reads as a marker, followed by data words that repeat
the pattern exactly up to a word with ``8'hC3`` in the marker slot, looks to
the partition like the pattern and a later start of data, and a run starts
there. In the run state the partition forwards the data words in beats of four
words (512 bits) to the top, and ``lnk_run`` is high.

The run state ends in two ways.

- ``cfg_run`` falls: the partition forwards the beat in progress to its end and
  stops. Words after it are discarded, and parity errors are counted only on
  words that are forwarded.
- A word arrives with its valid bit low (a buffer error or a reset): the
  partition stops at once. A beat in progress is cut, and the top discards its
  half already sent. A row of which only one word had arrived is dropped in the
  partition, so ``lnk_valid`` falls after an odd number of rows only when the
  cut follows word 1 or 2 of a beat.

Link data to the top
--------------------

The partition sends one row of 256 bits per ``lclk_d2`` cycle with
``lnk_valid`` high. A row holds two consecutive data words, the earlier in bits
``127:0``. Rows come in pairs: the first row after ``lnk_valid`` rises is the
first half of a beat, and every beat is the next two rows. When ``lnk_valid``
falls after an odd number of rows, the last row is the first half of a cut
beat. ``lnk_valid`` is low while the partition is in reset.

Receive buffer and switch port
------------------------------

The top writes each link's rows into its receive buffer of 64 rows (32 beats).
At the first row of a beat both rows are written if two rows are free, and
otherwise both are dropped, the link's dropped-beat counter counts one and the
sticky overflow flag is set. Where the buffer is full but its oldest beat is
waiting at the port on the edge of the first row, the first row is written in
place of that beat's row 0, which the read side already holds, and the
decision waits for the second row: the beat is kept if the oldest beat left on
that edge, and dropped (and counted) on the second row otherwise. The write
pointer that the read side sees moves only by whole beats, so a cut beat is
never read.

A beat goes out as ``sw<n>_data`` with word 0 in bits ``127:0`` and word 3 in
bits ``511:384``. The port transfers a beat on a ``sw<n>_clk`` rising edge where
``sw<n>_valid`` and ``sw<n>_ready`` are both high. ``sw<n>_valid`` rises only
while the block holds a credit and stays high until the transfer.
``sw<n>_data`` is stable while ``sw<n>_valid`` is high.

Credits and flush
~~~~~~~~~~~~~~~~~

The block holds 17 credits (``SW_CREDITS``) after each flush. In every
``sw<n>_clk`` cycle the count becomes min(17, count - transfer + credit), where
transfer and credit are 1 in a cycle with a transfer and with ``sw<n>_credit``
high. ``sw<n>_valid`` is a register, so a credit sampled on edge *T* can carry
a transfer on edge *T* + 1 at the earliest. The 17th credit covers that cycle,
so a switch that returns every credit by the edge given below keeps the port
at one beat per cycle.

``sw<n>_flush`` is high while the port's logic is in reset, from within 24
``lclk`` cycles after ``lrst_n`` falls, and for 8 ``sw<n>_clk`` cycles
(``SW_FLUSH_CYC``) after it is released. While it is high ``sw<n>_valid`` is 0
and ``sw<n>_credit`` is ignored. The switch must empty the port's buffer and
cancel every credit it owes while ``sw<n>_flush`` is high. When it falls the
block holds 17 credits again.

Rules for integration
~~~~~~~~~~~~~~~~~~~~~

- The link has no flow control toward the PHY, so a link's receive buffer drains
  only as fast as it fills. It holds 32 beats, and a stall of up to 30
  ``sw<n>_clk`` cycles loses nothing (the first row of a beat is written half
  an ``lclk_d4`` cycle before the read side can take it). Stalls add up until
  the next training, since the buffer does not drain below its fill.
- In steady state the switch must keep ``sw<n>_ready`` high and return the
  credit of a transfer on ``sw<n>_clk`` edge *T* so that it is sampled
  (``sw<n>_credit`` high in the cycle that ends on that edge) on edge *T* + 16
  at the latest. The switch's buffer must hold the 17 beats that this loop
  keeps in flight.
- ``sw<n>_ready`` and ``sw<n>_credit`` may arrive 1.60 ns after the
  ``sw<n>_clk`` edge.
- Before a retraining the host must quiesce the link's traffic.

Clock and reset behaviour
-------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Resets
   * - ``lrst_n``
     - 200 ``lclk`` cycles
     - all ``lclk``, ``lclk_d2`` and ``lclk_d4`` logic of the top and the
       partitions, the divider, both sides of the elastic buffers, and the
       ring node's ``lclk_d4`` side
   * - ``phy<n>_rst_n``
     - 32 cycles of ``rxclk<n>`` and of ``lclk``
     - link *n*'s capture and elastic buffer (both sides)
   * - ``ring_rst_n``
     - 16 ``ring_clk`` cycles
     - the ring node's ``ring_clk`` side and its ``lclk_d4`` side of the
       handshake

The lengths cover the three-stage reset synchronizers, the divider restart
(4 ``lclk`` cycles held, then at least two ``lclk_d4`` cycles running) and
one full ring handshake round trip. A reset shorter than its minimum may leave
some logic unreset, and an ``lrst_n`` pulse shorter than 4 ``lclk`` cycles may
give one ``lclk_d4`` period (and ``sw<n>_clk`` period) of only 2 or 3 ``lclk``
cycles.

``lrst_n`` alone
  The divider is held for 4 ``lclk`` cycles and then runs, so the divided
  clocks run for the rest of the reset. With ``lrst_n`` asserted from
  power-up, all four ``sw<n>_clk`` run in one phase from the fifth ``lclk``
  rising edge on, whatever the registers' power-up values. Within 24 ``lclk`` cycles of the
  fall, ``sw<n>_valid`` is 0, ``sw<n>_flush`` is 1, ``phy<n>_train`` is 0 and
  the sequencers are idle. After release the resets come off on ``lclk_d4``
  boundaries in the order ``lclk_d4`` logic, ``lclk_d2`` logic, then the
  partitions, one ``lclk_d4`` cycle apart. The ring node answers frames
  addressed to it with status NOT_READY while its ``lclk_d4`` side is in reset.
  A link whose ``lclk`` side was reset retrains by itself (see below).

``phy<n>_rst_n`` alone
  Link *n*'s elastic buffer stops; ``lnk_ebuf_ok`` falls and ``lnk_ebuf_err``
  is set. The run state ends with the first invalid word, and the sequencer
  takes the link back to training and sets LINK_DOWN. Beats already in the
  receive buffer still go to the switch. Other links carry on.

``ring_rst_n`` alone
  Frames in the node are lost and no response is sent for them. A write that
  had already reached the ``lclk_d4`` side when the reset came may have taken
  effect. No register is reset.

After each reset an access in its first cycle is answered as the description
above says: a ring frame in the first ``ring_clk`` cycle after ``ring_rst_n``
rises is passed or answered normally, with status NOT_READY if the
``lclk_d4`` side is still in reset.

Release timing
~~~~~~~~~~~~~~

Edges are counted from the release of the pin: edge 1 of a clock is its first
rising edge after the pin rises.

``lrst_n``
  Let D1 be the first ``sw<n>_clk`` rising edge at or after the fifth ``lclk``
  rising edge after ``lrst_n`` rises, and D2, D3 and so on the ``sw<n>_clk``
  edges after it (the same edges on every link). ``sw<n>_flush`` is high after
  each of D1 to D10 and falls after D11, so it is high for the 8 cycles
  (``SW_FLUSH_CYC``) from D4 on; ``sw<n>_valid`` is low after D1 to D11 and may
  rise after D12 at the earliest. The ring node's ``lclk_d4`` side is ready
  from D4: a frame for this node whose word 2 arrives on or before the second
  ``ring_clk`` rising edge after D4 is answered NOT_READY, and one whose word 2
  arrives on the fourth or a later one is answered normally. The third is left
  to the ``ring_clk`` synchronizer and may give either.

``ring_rst_n``
  A frame for this node whose word 0 arrives on ``ring_clk`` edge 1, 2 or 3
  after the release is answered NOT_READY (the node's ``ring_clk`` side is
  still synchronizing its own release). From edge 4 the node answers
  normally, provided ``lrst_n`` has kept its ``lclk_d4`` side out of reset
  (that side leaves the ring reset within four ``lclk_d4`` cycles, before edge
  4 comes). Frames that are passed on are passed normally from edge 1.

``phy<n>_rst_n``
  The write side of link *n*'s elastic buffer leaves reset on ``rxclk<n>``
  edge 3 after the release and stores as its first word the one captured on
  edge 4; the read side leaves reset on ``lclk`` edge 3 and starts reading at
  its start fill as after any start. ``lnk_ebuf_err`` (STATUS.EBUF_ERR) is set
  in every ``lclk`` cycle while the read side holds the PHY reset (from about
  the third ``lclk`` edge after the pin falls to the third after it rises), so
  a CLEAR in that time leaves EBUF_ERR set. A
  PHY reset that lasts longer than three training attempts (about 0.7 us)
  leaves the sequencer in FAIL with LOCK_ERR, and the host starts it again
  with ``CTRL.TRAIN``.

Test mode
~~~~~~~~~

``test_mode`` changes only while ``lclk`` is stopped low, and ``lclk`` may be
stopped low for that. In functional mode ``lclk`` may stop only while no link
is in the SOD step or the run state (see Capture and elastic buffer); a host
ensures this, for example, by stopping every link (``CTRL.STOP``) before it
stops ``lclk``. With ``test_mode`` high and ``scan_en`` low every register of
the block is clocked by ``lclk``: ``lclk_d2`` and ``lclk_d4`` follow ``lclk``
through the clock muxes, the divider is held, and the reset synchronizers are
bypassed, so each reset acts from its pin. Every register takes one step on
each ``lclk`` rising edge from the first one after ``test_mode`` rises,
whatever the divider's state when ``lclk`` stopped. At the ports:

- ``sw<n>_clk`` follows ``lclk`` from that first edge;
- within 4 ``lclk`` cycles of ``lrst_n`` falling, ``sw<n>_flush`` is 1 and
  ``sw<n>_valid`` is 0;
- the ring node answers, and a register write answered OK has taken effect
  by the time word 0 of its response leaves, as in functional mode. This
  holds for a write whose effect is under way when ``lclk`` stops for the
  entry into test mode: a CLEAR, for instance, has set DROPPED and
  RXBUF_OVF to 0.

Nothing else is specified in test mode: the data path, the switch port's
beats and the sequencer's timing are not.

When ``test_mode`` falls with ``lrst_n`` high, ``sw<n>_clk`` rises on the
second ``lclk`` rising edge and every fourth one after it, on all links. The
other ports are specified again once ``lrst_n`` and ``ring_rst_n`` have both
been asserted for their minimum lengths. The ring node's ``ring_clk`` side
(its delay line and its side of the handshake) is on the scan chains and only
``ring_rst_n`` resets it, so after a scan load it can answer every request
BUSY until ``ring_rst_n`` comes.

Training sequencer
------------------

The top holds one sequencer for each link. They share nothing but the ring,
so one link's training never waits for another's. Times are in ``lclk_d4``
cycles (4 words each).

1. IDLE. After reset, with ``CTRL.AUTO`` set (its reset value), the sequencer
   goes to training by itself. A write of ``CTRL.TRAIN`` starts training in
   any state. After ``CTRL.STOP`` it stays in IDLE until ``CTRL.TRAIN``.
2. COMMIT. The staged map is copied to the active map in one edge, bit offsets
   and word delays are set to 0, the error flags of STATUS clear with the
   copy, ``cfg_run`` falls, and ``cfg_train`` is low for one cycle and then rises
   (``phy<n>_train`` follows), so lock is cleared on every attempt. The
   counters are not cleared.
3. LOCK. Wait until ``lnk_ebuf_ok`` and all 20 bits of ``lnk_locked`` are
   high, at most 64 cycles; then write ``lnk_offset`` to the bit offsets.
4. SKEW. Two cycles later, take each lane's phase relative to logical lane 0
   modulo 16, fold it into -8 to 7, and set each word delay to the largest
   folded phase less the lane's own. If any delay would be ``DESKEW_DEPTH`` or
   more, training fails with ``SKEW_ERR``.
5. CLEAN. Wait until ``lnk_train_ok`` has been high for 16 cycles in a row
   (four training periods), at most 128 cycles.
6. SOD. Lower ``cfg_train`` and raise ``cfg_run``, then wait until
   ``lnk_run`` rises, at most 64 cycles.
7. RUN. Stay while ``lnk_run`` is high. If the run state ends (a buffer error
   or a PHY reset), go to COMMIT when ``CTRL.AUTO`` is set and to IDLE with
   ``cfg_run`` low when it is clear. Either way ``STATUS.LINK_DOWN`` is set.

``phy<n>_train`` follows ``cfg_train`` two ``lclk`` cycles after the
``lclk_d4`` edge that moves it, so it falls two cycles after the edge that
enters COMMIT and rises two cycles after the edge that ends it, which is the
edge of the copy. LOCK times out on the 64th edge after the one that ended
COMMIT, so while lock never comes each COMMIT ends 65 cycles after the last.

A timeout in LOCK, CLEAN or SOD retries from COMMIT. After three failed
attempts in a row the sequencer stops in FAIL with the cause in ``STATUS``,
``cfg_train`` and ``cfg_run`` low, until the host writes ``CTRL.TRAIN``.
``SKEW_ERR`` goes to FAIL at once. ``CTRL.STOP`` lowers ``cfg_run`` (the
partition ends at a beat boundary) and goes to IDLE.

A skew is measured modulo 16, so lanes skewed by 8 words or more alias. Since
16 is at least 2 x ``DESKEW_DEPTH`` + 2 at every accepted depth, a skew of
``DESKEW_DEPTH`` words is always seen as an error.

Register ring
-------------

Frames are three 16-bit words with ``ring_in_valid`` high on each, in
consecutive ``ring_clk`` cycles. Frames may follow each other with no gap. The
node passes every word on to ``ring_out`` 12 ``ring_clk`` cycles later,
changing only the words named below. A word that the node samples on
``ring_in_valid`` and ``ring_in_data`` on ``ring_clk`` edge *k* is sampled by
the next node from ``ring_out_valid`` and ``ring_out_data`` on edge *k* + 12.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 15
     - RESP: 0 request, 1 response
   * - 0
     - 14
     - WRITE: 1 write, 0 read
   * - 0
     - 13:12
     - STATUS in a response: 0 OK, 1 NOT_READY, 2 BUSY, 3 BAD_ADDR
   * - 0
     - 11:8
     - HOPS
   * - 0
     - 7:0
     - TAG, returned unchanged
   * - 1
     - 15:0
     - register address
   * - 2
     - 15:0
     - write data, or read data in a response

A request arriving with HOPS not 0 is passed with HOPS less one. A request
arriving with HOPS = 0 is for this node: it leaves as a response with RESP set
and STATUS filled in, and a read's word 2 carries the data. A response passes
unchanged. The node serves one request at a time. A second request for this
node whose word 0 arrives within 9 ``ring_clk`` cycles of the first's word 0 is
answered BUSY, one whose word 0 arrives 12 or more cycles after the first's is
served, and one in between may get either. A request that is refused on arrival with
NOT_READY, BUSY or BAD_ADDR has no effect and does not occupy the node, and
its word 2 leaves unchanged. A write answered OK has taken effect by the time
word 0 of its response leaves.

A request served by the node acts on the ``lclk_d4`` side on one edge, called
W below: the fourth ``lclk_d4`` rising edge after the ``ring_clk`` rising edge
that takes its word 2. Where those two edges fall within the synchronizer's
window of each other, W may be the fifth edge. A write takes effect on W, a
read of TERR or PERR takes the counter on W, and a read of any other register
takes it on the edge after W. Every ``lclk_d4`` edge of the block is a
``sw<n>_clk`` edge.

Registers
~~~~~~~~~

Addresses ``0x0n00`` to ``0x0nFF`` belong to link *n*. Other addresses answer
BAD_ADDR, except ``0x0400`` (ID, reads ``0x4C52``). A write to a read-only
register, or to an unlisted address inside a link's range, has no effect and
answers OK; a read of an unlisted address there returns 0. Bits that the table
does not list are not stored and read 0 (MAP bits 15:5, for instance).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - ``0x00``
     - CTRL
     - RW
     - bit 0 TRAIN (write 1: start training), bit 1 STOP (write 1: stop),
       bit 2 CLEAR (write 1: clear counters and sticky flags), bit 3 AUTO
       (reset 1); TRAIN, STOP and CLEAR read 0. TRAIN wins over STOP.
   * - ``0x01``
     - STATUS
     - RO
     - bits 3:0 state (0 IDLE, 1 COMMIT, 2 LOCK, 3 SKEW, 4 CLEAN, 5 SOD,
       6 RUN, 7 FAIL), bit 4 LOCK_ERR, bit 5 SKEW_ERR, bit 6 CLEAN_ERR,
       bit 7 SOD_ERR, bit 8 EBUF_ERR (sticky), bit 9 RXBUF_OVF (sticky),
       bit 10 LINK_DOWN (sticky, release 1.2), bits 13:12 attempts of the
       last training (1 to 3, counted from the start by TRAIN or by AUTO,
       and a drop out of RUN under ``CTRL.AUTO`` starts a new count at 1)
   * - ``0x02``
     - DROPPED
     - RO
     - beats dropped by the receive buffer, stops at 65535
   * - ``0x10`` + *i*
     - MAP\ *i*
     - RW
     - bits 4:0: staged physical lane of logical lane *i* (reset *i*)
   * - ``0x30`` + *i*
     - LANE\ *i*
     - RO
     - active setting of logical lane *i*: bits 4:0 select, bits 7:5 bit
       offset, bits 10:8 word delay
   * - ``0x50`` + *i*
     - TERR\ *i*
     - RO
     - training errors of logical lane *i*
   * - ``0x70`` + *j*
     - PERR\ *j*
     - RO
     - parity errors of data lane *j*

*i* is 0 to 19 and *j* 0 to 15. The error flags of STATUS (bits 7:4) clear on
the copy that ends each COMMIT, so they show the cause of a failed attempt
until the next attempt's copy, and in FAIL the cause of the last. A STOP or
TRAIN that replaces the copy therefore leaves them as they were. EBUF_ERR
shows the partition's ``lnk_ebuf_err``, so ``lrst_n`` sets it to 0 and a PHY
reset that the read side still holds when the partitions leave reset sets it
again. CLEAR sets the
counters, DROPPED, EBUF_ERR, RXBUF_OVF and LINK_DOWN to 0. When a counter read
and an increment fall on the same edge the read returns either the value before
the increment or the value after it. A MAP write during training changes only the
staged map and takes effect at the next COMMIT.

LINK_DOWN is new in release 1.2, and release 1.1 reads 0 in bit 10. It is
set on the ``lclk_d4`` edge on which the link's sequencer is in RUN and sees
``lnk_run`` low, whatever the sequencer steps to on that edge. Under
``CTRL.AUTO`` a link that drops out of the run state is back in RUN within a
few microseconds, and this bit is how the host learns that it happened. It
is set to 0 by CLEAR and by ``lrst_n``. A TRAIN or STOP that takes the
sequencer out of RUN while ``lnk_run`` is still high is not a drop.

The partition's ``csr_addr`` reaches its counters at 0 to 19 (training errors)
and 32 to 47 (parity errors); other addresses read 0.

Where requests meet
-------------------

- A ring write of CTRL.TRAIN or CTRL.STOP whose W is the edge of a sequencer
  step (the copy that ends COMMIT, a LOCK timeout, the step into FAIL): the
  write is applied instead of the step. TRAIN enters COMMIT on W, so
  ``phy<n>_train`` is low in the cycle after W and the copy is made on the
  next edge. STOP enters IDLE on W with no copy, and training does not
  resume.
- A ring write of CTRL.TRAIN or CTRL.STOP whose W is the edge on which the
  sequencer in RUN sees ``lnk_run`` low: the write is applied instead of the
  step out of RUN, as above, and LINK_DOWN is set all the same.
- A ring write of CTRL.AUTO on the edge of a step: the step uses the old
  value, and the new one holds from the next edge.
- A ring write of MAP\ *i* whose W is the edge of the copy: the commit copies
  the staged map as it was before the write, and the next COMMIT copies the
  new entry.
- A ring CLEAR and an error in the same cycle: the counter reads 0 after it,
  and the error is lost. The partition's counters are set to 0 on the fourth
  ``lclk`` edge after the CLEAR's W, and an error that would be counted on
  that edge is lost. With an error in every data word, a read of the counter
  whose W is *R* ``lclk`` cycles after the CLEAR's returns *R* - 6, because
  the ``lclk_d4`` side reads a copy of the counter taken one ``lclk`` cycle
  before its edge. DROPPED and RXBUF_OVF are set to 0 on both ``lclk_d2`` edges of
  the ``lclk_d4`` cycle that begins on W, and the CLEAR wins over a drop on
  either of them. With a beat dropped in every cycle, a DROPPED read whose W
  is *R* ``lclk_d4`` cycles after the CLEAR's returns *R*. A full buffer
  counts each drop on the ``lclk_d2`` edge between two ``lclk_d4`` edges,
  whichever edge the beat's first row comes on. The
  same holds for ``lnk_ebuf_err``, which is set
  again in every ``lclk`` cycle while ``phy<n>_rst_n`` is asserted (from the
  third ``lclk`` edge after it falls to the third after it rises), so a
  clear during a PHY reset has no lasting effect.
- A ring CLEAR and a drop out of the run state: LINK_DOWN is an ``lclk_d4``
  flop, and CLEAR's internal pulse is the ``lclk_d4`` cycle that begins on W,
  so LINK_DOWN is 0 from the edge that ends that cycle (W+1), where CLEAR
  sets RXBUF_OVF to 0. A drop seen on W+1 leaves the bit set, so that no
  drop is lost. One seen on W or earlier is cleared.
- ``lrst_n`` asserted while a request for this node is in flight: the
  request is answered, OK if the ``lclk_d4`` side acknowledged it before the
  reset reached it and NOT_READY otherwise. A read answered OK carries the
  value from before the reset. Whatever the answer, every register holds its
  reset value after the release, and a request cut by the reset is never
  served later. LINK_DOWN is reset with the sequencer, so it reads 0 after
  the release.
- A ring read of ID behind another request in flight is answered BUSY like
  any other register, since every register access goes through the node's
  one handshake.
- A frame for this node that meets several refusals gets the first of
  NOT_READY, BUSY and BAD_ADDR.
- A read and a write of one receive buffer row never fall in one cycle, since a
  beat is read only after the write pointer that the read side sees has passed
  it.
- A credit returned in the cycle of a transfer: both count, the count is
  unchanged.
- A credit returned in the ``sw<n>_clk`` cycle in which ``sw<n>_flush``
  rises, or in any cycle in which it is sampled high, including the last, is
  ignored; one returned in the first cycle after it falls counts against the
  17 that the block holds, so the count stays at 17. Either way the port
  offers exactly 17 beats after a flush until the switch returns a credit
  for them.
- A ring write in flight when ``ring_rst_n`` comes: if it has not reached
  the ``lclk_d4`` side it has no effect; if it has, it may have taken effect.
  No response is sent for it, and a read after the reset returns the old or
  the new value.
- A ring write of a register and ``lclk`` stopping for test mode: the write
  takes effect as if ``lclk`` had run on (see Test mode).

Latency and throughput
----------------------

In the run state each link forwards 128 data bits per ``lclk`` cycle, 512 bits
per ``lclk`` cycle for the four links. The latency from a word at the PHY pins
to the beat that carries it at the switch port is at most 24 ``lclk`` cycles
plus the word's elastic-buffer fill and deskew delay, with the receive buffer
empty and the switch ready.

Exact latency, for each beat phase. With the receive buffer empty, the
switch ready and credits in hand, take word 0 of a beat and the logical lane
whose delay at the far end is the largest in whole words (the lane that the
deskew delays by 0). Let *t* be the first ``lclk`` rising edge after the
``rxclk<n>`` rising edge that captures the word's first bit on that lane, and
let the beat phase *q* (0 to 3) be the number of ``lclk`` cycles from the
last ``sw<n>_clk`` rising edge at or before *t* to *t*. The beat is then
transferred on the first ``sw<n>_clk`` rising edge at or after
*t* + 20 + *F*, where *F* (3 to 5, ``EBUF_START`` plus the synchronizer's
lag) is the true fill at which the elastic buffer started, the same for
every beat until the buffer starts again. With *F* = 4, as at every
``rxclk`` phase in a simulation without delays:

.. list-table::
   :header-rows: 1

   * - Beat phase *q*
     - 0
     - 1
     - 2
     - 3
   * - ``lclk`` cycles from *t* to the transfer
     - 24
     - 27
     - 26
     - 25

Every beat of one training has the same phase and latency, and the four
phases cover 20 + *F* to 20 + *F* + 3 cycles. The bound above is this figure
less the fill, rounded up to the ``rxclk`` phase. At the worst beat phase
(*q* = 1) 27 cycles less a fill of 4 is 23, which the ``rxclk`` phase rounds
up to 24, so the bound is met with nothing to spare.

Verification of resets and meeting requests
-------------------------------------------

The sign-off bench (``tb/``) checks the cases below. Runs 1 to 12 are those
of ``designs/*.json``; ``test_mode``, the two further ``reset_all`` seeds,
``meet_seq``, ``meet_count``, ``meet_reset``, ``release_phase``,
``credit_loop``, ``stall_phase``, ``sod_reset``, ``train_data``,
``sod_miss``, ``train_delay``, ``mark_vote``, ``stop_beat``,
``settle_lane``, ``ebuf_lock`` and ``sod_fill`` are ``[[extra_bench]]``
runs in ``signoff/*.toml``, which count for mutants and coverage but not for the
``bench`` check. The ``lrst_n`` release timing (D1 to D12) is checked at every release of a full-length ``lrst_n`` in every
run, and the exact latency in ``workload`` and ``skew``.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
   * - Every reset at its minimum length, all together, from time zero
     - every run (power-up)
   * - All resets together from a random state (random PHY data, switch
       inputs and ring words before the reset)
     - ``reset_all`` seeds 9, 21, 22
   * - ``lrst_n`` alone in mid-traffic, at a random moment
     - ``reset_lclk``
   * - ``lrst_n``: state 24 ``lclk`` cycles in, ring frames during the reset,
       release timing, ring frames back to back from the first cycle after
       it, credits returned in every flush cycle
     - ``reset_lclk``
   * - ``lrst_n`` in each ``lclk`` phase of ``lclk_d4``, with a ring read in
       flight
     - ``reset_all``
   * - ``phy<n>_rst_n`` alone in mid-traffic; other links carry on
     - ``reset_phy``
   * - ``phy<n>_rst_n`` with ``CTRL.AUTO`` clear
     - ``reset_phy``
   * - ``phy<n>_rst_n`` and a CLEAR during it, on every link
     - ``reset_phy``
   * - LINK_DOWN set by a drop with ``CTRL.AUTO`` set and with it clear, a
       drop on W+1 and on W of a CLEAR, a TRAIN and a STOP whose W is the
       edge of a drop, a later CLEAR
     - ``reset_phy``
   * - Lock loss: each lane's marker moved back to its true place after the
       lane locked on a late copy and before the link's last lane locks, on
       every lane of every link (release 1.2 bench)
     - ``skew``
   * - ``phy<n>_rst_n`` in each ``lclk`` cycle of two beats (the elastic
       buffer's crossing), at a random point in the cycle
     - ``reset_all``
   * - ``ring_rst_n`` alone with a write in flight; a passing frame in its
       first cycle after
     - ``reset_ring``
   * - ``ring_rst_n``: frames with word 0 on ``ring_clk`` edges 1 to 5 after
       the release
     - ``reset_ring``
   * - ``ring_rst_n`` in each ``ring_clk`` cycle of a write's handshake
     - ``reset_all``
   * - Test mode: ``sw<n>_clk`` follows ``lclk``, ``lrst_n`` from its pin, a
       CLEAR under way at each ``lclk_d4`` edge of its handshake as ``lclk``
       stops for test mode, on every link
     - ``test_mode``
   * - A credit returned in the cycles where ``sw<n>_flush`` is high,
       including the last; exactly 17 beats after the flush
     - ``reset_lclk``
   * - A credit returned in the cycle of a transfer
     - ``stall``
   * - A ring write in flight at ``ring_rst_n``
     - ``reset_ring``, ``reset_all``
   * - Requests behind a request in flight (BUSY, ID, bad address)
     - ``ring``
   * - A MAP write, a TRAIN and a STOP whose W is the edge of the copy that
       ends COMMIT, a TRAIN at the step into FAIL and a STOP at a LOCK
       timeout, on every link, each also one edge before or after
     - ``meet_seq``
   * - A CLEAR and reads of PERR with an error in every data word, and of
       DROPPED with a beat dropped in every cycle, on every link
     - ``meet_count``
   * - Pairs of TERR reads on every lane while every fill word is upset, and
       TERR9 held at 65535 while the errors go on
     - ``meet_count``
   * - ``lrst_n`` asserted in each ``lclk_d4`` cycle from three cycles before
       word 2 of a read and of a write to 29 cycles after it, at each
       ``lclk`` phase in turn
     - ``meet_reset``
   * - ``lrst_n`` released at each ``lclk`` phase of ``lclk_d4``, with
       ``sw<n>_flush`` falling after D11 at every phase
     - ``release_phase``
   * - A credit loop of 16 cycles on every link (each credit sampled on
       the 16th edge after its transfer): one transfer every cycle, nothing
       dropped
     - ``credit_loop``
   * - A stall of exactly 30 ``sw<n>_clk`` cycles at each beat phase after
       a retraining: nothing dropped
     - ``stall_phase``
   * - A PHY reset that takes the start-of-data word, then a data word with
       ``8'hC3`` on all lanes: no run starts from data, and the
       start-of-data timeout retrains
     - ``sod_reset``
   * - Trainings after traffic with the far end 0 to 5 words late to the
       pattern and marker bytes in every 16th data word of one lane: no
       training error
     - ``train_data``
   * - A start-of-data word with 19 of the 20 logical lanes in error, then
       a data word with ``8'hC3`` on all 20 lanes at data word 9, at a
       marker slot (word 47) and at a fill slot (word 57): no run starts
       from data, the start-of-data timeout retrains, the next clean
       attempt runs, and the other links carry on
     - ``sod_miss``
   * - Trainings with one lane 1 to ``DESKEW_DEPTH``-1 words early for each
       skew, at all 16 pattern phases, after a PHY reset under
       ``CTRL.AUTO`` and after a TRAIN: no training error on any lane
     - ``train_delay``
   * - A marker word of the SOD step on exactly 11 lanes (the run starts at
       the first attempt) and on 10 lanes (the vote disarms, the run starts
       at the second attempt), with the fill and start-of-data words intact
     - ``mark_vote``
   * - A STOP at each point of a beat with a parity error in every data
       word: PERR counts four words for every beat that reaches the switch
     - ``stop_beat``
   * - Two links released together at one ``rxclk`` phase whose lanes are
       all late but one, a different one on each link (lanes 16, 17 and
       18), at each ``lclk`` phase of the pattern: both links leave training
       on the same edge
     - ``settle_lane``
   * - Two links released together at one ``rxclk`` phase whose ``rxclk``
       stops for longer than the LOCK timeout 0 to 3 words after the second
       or third marker, so that the lanes lock while the elastic buffer is
       empty: LOCK waits for ``lnk_ebuf_ok``, and both links leave training
       on the same edge with the same STATUS
     - ``ebuf_lock``
   * - A start-of-data word with 13 of the 20 logical lanes at ``8'hFF``,
       which reads as a marker in the marker slot, then a data word with
       ``8'hC3`` on all 20 lanes in a fill slot (data word 0, or word 3, 9
       or 14 after zero data words): no run starts from data, the
       start-of-data timeout retrains 65 ``lclk_d4`` cycles after the SOD
       step begins, and the next attempt runs with correct data. Three such
       attempts in a row end in FAIL with SOD_ERR. The other links carry on
     - ``sod_fill``

The bench finds W of each timed request from the ``sw0_clk`` edges it has
seen, and the sequencer's steps from the edges of ``phy<n>_train``. Because
a ring edge reaches only some phases of ``lclk_d4``, ``meet_seq`` releases
``lrst_n`` at a random ``lclk`` phase before each sweep, aims every write at
its step, and fails if a kind of write never met its step. The run gave 6 of
12 MAP writes, 5 of 12 TRAINs and 4 of 12 STOPs on the edge of the copy, 11
of 12 TRAINs on the step into FAIL and 7 of 12 STOPs on a LOCK timeout (seed
14), the others on a nearby edge.

The LINK_DOWN checks belong to the release 1.2 bench, which ``make eco-src``
makes by applying ``eco/tb.diff`` to ``tb/``. Every STATUS read that this
bench checks also checks LINK_DOWN. ``reset_phy`` finds the edge of a drop
under ``CTRL.AUTO`` from the rise of ``phy<n>_train`` that follows it, since
that edge enters COMMIT. It measures the ``lclk_d4`` edges from a PHY reset
placed 1.3 ``lclk`` cycles after an ``lclk_d4`` edge to the drop, then aims a
PHY reset and a CLEAR so that the drop falls on W+1 of the CLEAR and, in the
next try, on W. Each try takes the latency measured in the one before, and
the run fails if either edge is not met in six tries. A TRAIN and a STOP are
then aimed at a drop placed from that latency. The run gave a latency of 4
edges, and every aimed request met its edge at the first try (seed 7).

The release 1.2 bench also trains every link twice in ``skew`` with the
marker of each lane but one held lane sent 1 to 15 bits late. The copies are
taken away 14 ``lclk_d4`` cycles after ``phy<n>_train`` rises, so each lane
that locked on its copy sees the marker move, and the held lane is released
18 cycles later. The link must then train at its first attempt, and each
LANE register must hold the true offset, word delay and select. Held lanes 2,
9, 16 and 3 in the first round and 12, 19, 6 and 13 in the second move every
lane at least once. The waits rest on a worst-case count that fits LOCK's 64
cycles. The bench cannot see from the pins that the lanes locked on the
copies, which a probe of the RTL confirmed at seed 2 only.

A counter read and an increment on the same edge are left free in order. In
the RTL simulation the read returns the value after the increment (*R* - 4),
because the divided clocks are made from ``lclk`` by flops and so rise after
the ``lclk`` flops have taken the edge. The path from those flops to the
``lclk_d4`` flops is timed as one ``lclk`` period, under which the value from
before the edge is taken. ``meet_count`` accepts either value.

``make bench-depths`` builds the bench at each accepted ``DESKEW_DEPTH``
(2 to 6, through ``LRX_DESKEW_DEPTH``) and runs ``train_delay`` at each. In
``train_delay`` the sequencer writes the word delays 7 to 10 words after
the latest lane's marker at the deskew output. The first word with a new
delay therefore falls on a lane's own marker slot only for a lane at least
5 words early, which only depth 6 allows, and the runs at depths 2 to 5
hold the check's other positions.

Not yet tried by the bench, though specified above: an AUTO write on the edge
of a step (the only step that reads AUTO is the end of the run state, whose
edge the bench cannot place from the pins ahead of time), and the first word
that the elastic buffer stores after a PHY reset, which shows at no port on
its own.

Two details of the RTL show at no port and are not tested either. The
receive buffer may read row 0 of a beat that is not ready yet. A beat that
loads the port register has its row 0 read on the ``lclk_d4`` edge that sets
``rd_live`` and its row 1 on the next ``lclk_d2`` edge, so an earlier
read leaves nothing behind. The training check's settle count is read only
as zero or not zero, so only the number of steps from 8 (``DESKEW_DEPTH`` +
4) to 0 matters, not the values on the way.
