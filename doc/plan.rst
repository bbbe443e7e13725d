Bisbeeite-LRX plan
==================

Bisbeeite-LRX receives the four SerDes links of the memory cube's logic die.
Each link brings 22 lanes of 8-bit words at 9 Gb/s from the PHY: 16 data
lanes, 2 DBI lanes, 2 parity lanes and 2 spares. The block captures the words,
moves them into the link clock, replaces failed lanes with spares, aligns and
deskews the lanes, decodes DBI, checks parity and hands 512-bit beats to the
switch. It is built in ASAP7 at 1.125 GHz as one link partition (``lrx_link``,
about 24,000 cells) that is hardened once and placed four times as ``u_link0``
to ``u_link3``, west to east, under the top ``lrx_top``. The top has about
16,000 cells of its own and 16 SRAMs (``fakeregfile_64x64``).

This page is the design's specification with its floorplan and clocking.
What you see at the pins and registers, and every rule a testbench checks, is
given in :doc:`interface`. Sizes and constants are in ``rtl/lrx_pkg.sv``. The
faults found when the plan was reviewed, and their fixes, are listed in
:doc:`design_review`.

Link partition
--------------

Data flows through the partition in these stages. The cycle counts are the
ones used for the latency below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Module
     - Clock
     - lclk cycles
   * - Capture of 176 bits at the PHY pins
     - ``link_capture``
     - ``rxclk``
     - 1
   * - Elastic buffer, 8 entries of 176 bits, Gray pointers
     - ``link_ebuf``
     - ``rxclk``, ``lclk``
     - 2 plus fill
   * - Crossbar, 20 logical lanes from 22 physical, 5-bit select per lane
     - ``link_xbar``
     - ``lclk``
     - 1
   * - Word alignment at 8 bit offsets, marker search
     - ``link_align``
     - ``lclk``
     - 1
   * - Deskew, 0 to ``DESKEW_DEPTH``-1 words per lane, a buffer written in place
     - ``link_deskew``
     - ``lclk``
     - 1 plus delay
   * - DBI inversion, parity check, error counting
     - ``link_dbi``, ``link_errcnt``
     - ``lclk``
     - 1
   * - Gear from 128 to 256 bits
     - ``link_gear``
     - ``lclk``, ``lclk_d2``
     - 2 to 3
   * - Status and counter registers
     - ``link_csr``
     - ``lclk_d4``
     -

The elastic buffer is the only crossing between ``rxclk`` and ``lclk``. Its
read side sees the write pointer through a two-stage synchronizer and does all
fill checks itself. It starts reading at a synchronized fill of
``EBUF_START``, which is a true fill of 3 to 5, so the buffer runs near half
full and an overflow is flagged before an unread entry is overwritten. Every
word leaves it with a valid bit, and the run state
ends in ``lclk`` as soon as a word arrives without it, so a buffer error or a
PHY reset never sends a bad word on.

The crossbar is general, and the repair map normally holds the identity with up
to two logical lanes moved to the spares. This is the spare bit-plane
replacement of the *Fault-Tolerant Building-Block Computer Study* (section II,
The Memory Interface Building Block), in which the Bit Replacement element
replaces a failed bit plane with a standby spare on an external command. The
evaluation of that computer against ESA OBDH and the AASC (section 3.2.2,
Memory Interface Building Block) describes the same scheme with up to two
planes replaced on system command. Here a lane is the bit plane. The block
detects and counts errors, and the host decides the repair and loads the map
over the register ring.

Errors are counted per logical lane in 16-bit saturating counters, with
training-pattern errors on all 20 lanes and parity errors on the 16 data lanes.
Each parity bit covers the byte as sent together with the byte's DBI bit,
because inverting all eight bits of a byte leaves its parity unchanged. A
failing DBI or parity lane therefore shows as parity errors on all eight data
lanes of its group, and the host tells it from a failing data lane by that
pattern.

The repair selects and lane offsets come from the top's ``lclk_d4``
registers. The partition captures them into ``lclk`` flops placed along its
north edge, and these flops drive the crossbar, aligner and deskew. The path
from the top register to the capture flop is a fully timed ``lclk_d4`` to
``lclk`` path of one ``lclk`` period, with no multicycle or false path,
because repair is applied during retraining with the clocks running. The map
is staged and committed in one edge, so the crossbar never sees half of a new
map.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
   * - Receive buffer per link, four SRAMs of 64 x 64 bits, 64 rows of 256 bits
     - ``top_rxbuf``, SRAM wrapper ``lrx_ram_64x64``
     - ``lclk_d2`` on both ports
   * - Gear from 256 to 512 bits and switch port per link
     - ``top_swport``
     - ``lclk_d2``, ``lclk_d4``
   * - Configuration registers per link, staged and committed
     - ``top_cfg``
     - ``lclk_d4``
   * - Training and repair sequencer, one per link
     - ``top_seq``
     - ``lclk_d4``
   * - Register-ring node with a request and acknowledge handshake
     - ``top_ring``
     - ``ring_clk``, ``lclk_d4``
   * - Divider and clock mux, reset controller, reset synchronizers
     - ``lrx_clkgen``, ``top_reset``, ``lrx_rstsync``
     - ``lclk``

Clock gates, clock muxes, synchronizers and SRAMs sit behind the wrappers
``lrx_clkgate``, ``lrx_clkmux``, ``lrx_sync2``, ``lrx_rstsync`` and
``lrx_ram_64x64``, one module a file. The kit's model of ``fakeregfile_64x64``
is single-port and merges each write into the old word, so the project uses
its own two-port model written to the Liberty pins.

Each link writes one 256-bit row per ``lclk_d2`` cycle in the run state, and a
512-bit beat is two consecutive rows. The buffer admits and drops whole beats,
and the write pointer that the read side sees moves only by whole beats, so a
beat cut by the end of the run state is never read. The read side reads one row
per ``lclk_d2`` cycle, holds the first row of a beat and loads the port register
on ``lclk_d4`` from the held row and the SRAM output. The read path has no
register of its own beyond the SRAM's. ``sw<n>_ready`` and ``sw<n>_credit``
feed only ``lclk_d4`` logic, and the SRAM read side works from registered
``lclk_d4`` state.

The link has no flow control toward the PHY, so the buffer drains only as fast
as it fills. Its 64 rows hold 32 beats and absorb a switch stall of up to 30
``sw<n>_clk`` cycles between trainings without loss. In
steady state the switch must keep ready high and return credits within its
credit loop, which :doc:`integration` states as a rule.

Each link has its own sequencer, so one link's training never waits for
another's. The sequencer commits the map, raises ``phy<n>_train``, writes the
bit offsets once every lane is locked and sets the word delays from the marker
phases. After the clean training periods it lowers ``phy<n>_train``, which is
the request to the far end for start of data. The partition takes start of data
by a vote of 11 of the 20 lanes. Each wait has a timeout, and after three failed
attempts the sequencer stops in FAIL so that the link is free for the host.
The steps and their limits are in :doc:`interface`.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Source
     - Period
     - Setup uncertainty
     - Relation
   * - ``lclk``
     - top pin, west edge
     - 888.9 ps
     - 26.7 ps
     - main
   * - ``lclk_d2``
     - one divider in each link column of the top, clock pin of each partition
     - 1777.8 ps
     - 53.3 ps
     - generated, rises on ``lclk`` rising edges
   * - ``lclk_d4``
     - the same dividers, clock pin of each partition
     - 3555.6 ps
     - 106.7 ps
     - generated, every rising edge is an ``lclk_d2`` rising edge
   * - ``rxclk0`` to ``rxclk3`` (top), ``rxclk`` (partition)
     - top pin, one per link, straight to the partition
     - 888.9 ps
     - 26.7 ps
     - mesochronous with ``lclk``, treated as asynchronous
   * - ``sw0_clk`` to ``sw3_clk``
     - ``lclk_d4`` forwarded from each link's column
     - 3555.6 ps
     - 106.7 ps
     - reference of the switch port budgets
   * - ``ring_clk``
     - top pin, west edge
     - 10 ns
     - 300 ps
     - asynchronous

Setup uncertainty is 3% of each period and hold uncertainty is 8 ps, with 5%
OCV on cells and nets. Setup is checked at SS (0.63 V, 100 C) and hold at SS
and FF.

The design has two modes. In ``func`` the pins ``scan_en`` and ``test_mode``
are 0. In ``shift`` both are 1 and every clock runs at 10 ns from its own pin.
``test_mode`` changes only while ``lclk`` is stopped.

Each link column of the top has its own divider (``lrx_clkgen``), which makes
that column's ``lclk_d2`` and ``lclk_d4`` from the column's tap of the single
``lclk`` trunk. Both of its flops are clocked by ``lclk``, and it counts so
that every ``lclk_d4`` rising edge falls on an ``lclk_d2`` rising edge. Behind
it a clock mux (``lrx_clkmux``) selects ``lclk`` while ``test_mode`` is high,
and its select comes straight from the ``test_mode`` pin. One hold register in
the reset controller holds all four dividers while ``test_mode`` is high and
for the first 4 ``lclk`` cycles of an ``lrst_n`` reset, and releases them on
the same ``lclk`` edge, so the four columns run in one phase. For the rest of
the reset it also holds them for one cycle in every four, in the cycle before
an ``lclk_d4`` edge. A divider in phase returns to 0 on that edge anyway, so
the pulse changes nothing once the columns are in phase. It brings the four
dividers and the reset controller's phase count into one phase when
``lrst_n`` is asserted from power-up, where the hold's counter has no first
cycle to count from and may start in its final state. The divider flops,
the hold register and the reset synchronizer ahead of it are not scanned, so a
scan load can never start or hold a divider. Each divided clock is one SDC clock, generated on the four mux
outputs. Column 0's divider also clocks the west end (ring node, reset
controller and the retiming of the divided-clock resets), which sits beside
it. Every partition port on a divided clock has that clock at its boundary.

The clock-phase simulation (``tests/clkphase``) shows that ``lclk_d2`` and
``lclk_d4`` rise on the ``lclk`` edges that the generated-clock definitions
assume, at all four partitions' clock pins and at a register inside each. It
covers the start after reset and the exit from shift, with and without a reset
after the shift.

Resets
------

Every flop has a synchronous reset. Each reset pin is asynchronous and enters
every domain that it resets through a reset synchronizer (``lrx_rstsync``).

.. list-table::
   :header-rows: 1

   * - Pin
     - Resets
   * - ``lrst_n``
     - all ``lclk``, ``lclk_d2`` and ``lclk_d4`` logic of the top and the
       partitions, the divider, both sides of the elastic buffers and the
       ring node's ``lclk_d4`` side
   * - ``phy0_rst_n`` to ``phy3_rst_n``
     - one link's capture and elastic buffer, both sides
   * - ``ring_rst_n``
     - the ring node's ``ring_clk`` side and its ``lclk_d4`` side of the
       handshake

A synchronous reset needs clock edges, so the divided clocks must run while
their logic is in reset. The reset controller holds the divider only for the
first 4 ``lclk`` cycles of a reset and then lets it run. It keeps the
``lclk``, ``lclk_d2`` and ``lclk_d4`` resets asserted until the divided clocks
have run for at least two ``lclk_d4`` cycles and releases them on ``lclk_d4``
boundaries in a fixed order. Each partition receives its reset from the top as
an ``lclk``-synchronous signal and retimes it into its ``lclk_d2`` and
``lclk_d4`` domains.

No port accepts a transfer while the logic behind it is in reset.
``sw<n>_valid`` is 0 and ``sw<n>_flush`` is high, and the ring node answers
NOT_READY while its ``lclk_d4`` side is in reset. Both pointers of an elastic
buffer stay at zero until both of its sides are out of reset. The minimum
length of each reset, and what each reset alone does, are given in
:doc:`interface`.

Throughput and latency
----------------------

Each link carries 16 data lanes of 8 bits, which is 128 data bits per ``lclk``
cycle. At 1.125 GHz that is 144 Gb/s a link and 576 Gb/s for the four. The
rate is the same at every width: one 256-bit row per ``lclk_d2`` cycle into
the receive buffer and one 512-bit beat per ``lclk_d4`` cycle at the switch
port. The workload run of the sign-off bench prints ``rx_bits_per_cycle``,
counted at the four switch ports over whole ``lclk_d4`` cycles with the switch
always ready, and the goal is 512.

The latency bound is 24 ``lclk`` cycles from the PHY pins to the switch port,
plus the elastic-buffer fill and the deskew delay, with the receive buffer
empty and the switch ready. The first word of a beat waits longest, so the
count follows it.

The partition takes 9 to 10 cycles from capture to the gear register (table
above). The row then waits for the row register, which loads only between
``lclk_d2`` edges, the receive buffer's write on the next ``lclk_d2`` edge,
the read one ``lclk_d2`` cycle later and the read of the beat's second row,
and the port register loads on the next ``lclk_d4`` edge.

Counted from the first ``lclk`` edge after the capturing ``rxclk`` edge, the
beat is transferred 20 to 23 cycles after it, plus the fill, depending on the
beat phase (:doc:`interface`, Latency and throughput, gives the exact figure
of each phase). With the ``rxclk`` phase rounded up to a whole cycle the worst
phase gives 24, exactly the bound, so no stage may be added anywhere on this
path. The bench prints ``latency_cycles``, the largest latency of any word in
the workload run less the fill and delay that it met, rounded up to whole
``lclk`` cycles. That run sees one beat phase only, and the bench's ``skew``
run reports the latency of all four.

Partition floorplan
-------------------

The outline is 2:1 at 54% starting utilization. The estimate of 24,000 cells
at an average of about 0.146 um\ :sup:`2` (ten 0.054 x 0.27 um sites) gives
3,500 um\ :sup:`2` of cells, so the core needs 3,500 / 0.54 = 6,500
um\ :sup:`2`. A 2:1 rectangle of that area is sqrt(2 x 6,500) = 114 um wide
and 57 um high, which is 211 rows. The first synthesis gives the real cell
area, and the outline is derived again from it in the same way.
``DESKEW_DEPTH`` is then set within 2 to 6 to come nearest the estimate.

Data flows from south to north. The PHY pins are on the south edge, with
``rxclk`` at its middle. The 176 capture flops (``SDFHx1``, 1.35 um wide)
take 176 x 1.35 = 237.6 um of row, which is 2.1 rows of the 114 um edge. They
fill a band three rows (0.81 um) deep against the south pins, which leaves
about 30% of the band for the ``rxclk`` spine and the matching data delay.
Each lane's 8 flops (10.8 um) sit under its own pins in a slot 114 / 22 = 5.2 um
wide, spread over the three rows.

The elastic buffer's write side (8 x 176 = 1,408 flops) takes 1,408 x 1.35 =
1,900 um of row, which is 16.7 full rows. At the starting utilization it fills
a band of about 31 rows (8.4 um) above the capture band, in physical lane
order from west to east. The crossbar sits above it. The logical lanes then run
in columns, lanes 0 to 19 from west to east, through alignment, deskew and DBI.
The gear, the status registers and the configuration capture flops fill the
north band.

All ports other than the PHY's are on the north edge, with ``lclk``,
``lclk_d2`` and ``lclk_d4`` at its middle and each lane's ``cfg_*`` and
``lnk_data`` pins above its column. The north edge carries 705 pins and the
south edge 201. Pins are on M5, whose tracks are 0.048 um apart, so the 705
north pins at every second track take 68 um of the 114 um edge. Signals route
on M1 to M6, and the partition's power pins are M6 straps.

Top floorplan
-------------

The four partitions stand unrotated in a row along the south edge, with their
PHY pins straight above the top's PHY ports, and 10 um channels between them
that hold no cells (the limit is 12 um). A band of rows 2.70 um high lies
between the die's south edge and the partitions. Its lowest four rows, below
the partitions' 1.62 um row halo, hold the buffers of the PHY ports, each
under its partition pin, so that no port meets a partition pin directly. The
band is paid for by cutting the south margin to 0.54 um and the north one to
1.08 um, and the die keeps its frozen outline.

From the estimated 114 um partition, the row is 4 x 114 + 3 x 10 = 486 um
wide, and a margin of about 7 um at each end makes the top about 500 um wide.
With the partition as built (122.6 x 61.3 um) and a west column of 16.4 um
for the ring node, reset controller and test pins, the die came out at
542.5 x 106.1 um, which is frozen with the RTL.

A strip 40 um high above the partitions holds one column per link, about 125 um
wide. Each column holds the link's four SRAMs, unrotated at 8.36 x 28 um, and
the 12 um of strip height that they leave is used by the logic below and above
them. The SRAM pins are on the west edge on M4, so each macro stands east of a
gap of about 22 um that holds the write and read logic for its 64 bits of the
row (4 x 8.36 = 33.4 um of macros and four gaps fill the column). The buffer
write logic lies against the partition's north pins, and the read, gear and
switch-port logic lies against the link's switch pins on the north edge. The
height is the partition's 57 um, the strip's 40 um and about 8 um for the
channel between them and the edge margins, 105 um in all.

The strip is sized by the macros and the partition row rather than by cell
area. The top's 16,000 cells at the same average area take about 2,300
um\ :sup:`2`, against about 16,000 um\ :sup:`2` of strip left after the 16
macros (3,745 um\ :sup:`2`).

The ring node, register decode, sequencers, reset controller and divider sit
at the west end of the strip next to the ring, ``lclk``, reset and test pins
on the west edge. The switch ports are on the north edge, each link's 517 pins
within its own column (at every second M5 track they need 66 um of the
column's 125 um). Signals route on M1 to M7. M8 and M9 carry a power mesh fed
from a bump array on a 40 um pitch, which reaches the partitions' M6 straps
through M7 and the SRAMs' M4 pins through a macro grid.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Plan at SS
   * - ``lclk`` insertion from the top pin
     - 595 ps
     - pin buffer and one trunk to balanced column taps, about 290 ps to
       the partition pins, then 165 to 225 ps of partition tree, leaves at
       455 to 515 ps
   * - ``lclk_d2``, ``lclk_d4`` insertion from the ``lclk`` pin
     - 714 ps
     - the same trunk, about 105 ps of column divider and mux, then 120 to
       150 ps of partition tree, leaves at 515 to 545 ps
   * - ``rxclk`` insertion from the partition pin
     - 350 ps
     - capture flops at 180 to 210 ps, write side at 180 to 250 ps
   * - Skew within a domain
     - 100 ps, ``rxclk`` 80 ps
     - column taps balanced within 10 ps, the top's column registers
       clocked at the partitions' leaf latency
   * - ``lclk`` against ``lclk_d2`` and ``lclk_d4`` at flops that exchange
       data
     - 100 ps
     - the partition's divided trees are built about 105 ps shorter than
       its ``lclk`` tree

The project's clock skew and insertion script measures these over both
levels at every corner and mode.

Link clock trunk
~~~~~~~~~~~~~~~~

The ``lclk`` pin buffer drives a single trunk that runs east along the strip
on the upper routing layers, splits in the middle of the partition row and
again into each half, so that all four column taps sit at the same depth and
wire length from the pin. Each column tap drives the partition's ``lclk`` pin,
the column's own ``lclk`` registers and the column's divider. The divider's
outputs drive the partition's ``lclk_d2`` and ``lclk_d4`` pins, the column's
divided-clock registers and SRAMs, and the switch clock ``sw<n>_clk``. The
trunk carries no delay at its root, and ``lclk`` and its divided clocks share
the whole trunk, so at two flops of one column the 5% OCV of the trunk cancels
as common path.

The first full pass measured a trunk of 395 ps at SS from its root to a
partition pin (runs/011), most of it in stages that drove 30 to 60 fF of wire
with ``BUFx12f`` in RVT. The single trunk uses SLVT buffers of 16 to 24 times
drive, which take about 65% of the RVT delay, so the plan takes 30 ps for the
pin buffer, 230 ps to the column taps and 30 ps from a tap to a partition pin,
290 ps in all. The partition's tree is built from SLVT ``BUFx12f`` as well,
and its ``lclk`` leaves lie 159 to 194 ps behind its pin at SS on the
flow's extraction. The clock report reads the ``lclk`` leaves at 485.6 to
536.1 ps from the top's pin at SS with OCV (runs/033), 59 ps inside the
595 ps limit.

The divider in runs/011 took 150 to 165 ps at SS from its flops' clock pin to
the mux output in RVT (flop 88 to 100 ps, inverter 15 ps, ``AO22x2`` 43 to
50 ps). In SLVT, placed at the tap, it takes about 95 ps, and with 10 ps to
its clock pin and the same 30 ps driver to the partition pin the divided
clocks reach the partition pins *D* = 105 ps after ``lclk``. Applying 5% OCV
to the parts that are not shared (135 ps on the divided side and 30 ps on
the ``lclk`` side) gives 97 to 113 ps. The divided leaves then lie at
290 + 105 + 120 to 150 = 515 to 545 ps, 170 ps inside the 714 ps limit.
The routed top of runs/013 delivered 86.6 to 106.6 ps over its eight
divided pins, a wider spread than that window, so the partition is now
closed against 85 to 117 ps at SS, with the values of the other corners
listed in :doc:`constraints`.

At two flops that exchange data, the divided leaf lags the ``lclk`` leaf by
*D* plus the difference of the two partition trees. The partition therefore
builds its divided trees toward a mean that is *D* shorter than its ``lclk``
tree's, adding delay only where a divided tree comes out shorter than that.
They have fewer sinks (258 and 181 registers) and came out at 120 to 150 ps
without delay buffers in runs/009, against an ``lclk`` mean of about 195 ps,
so the lag at such pairs lies between about 0 and 45 ps at SS. With 5% OCV
taken on every unshared part, the worst pair (latest divided leaf at 150 ps,
earliest ``lclk`` leaf at 165 ps, *D* at its late 113 ps) reads
113 + 1.05 x 150 - 0.95 x 165 = 114 ps, so the clock script's figures, which
are read without OCV, must stay below about 85 ps to leave that margin.

The partition is closed against the arrivals that the top delivers. Its SDC
gives ``lclk_d2`` and ``lclk_d4`` a source latency of *D* with early and late
values for each corner and mode, and ``lclk`` none, since the trunk is common
to all three. The values are listed in :doc:`constraints`. The partition's
timing views are written without them, because the top's own tree delivers
the real arrivals at the pins. The top's clock script checks that the built
tree delivers each *D* inside its early and late values. The top sets each column's *D*
three times: the tree stage delays the later clocks at the partition pins
toward the window's middle, global routing trims them again, and a scripted
round of the top's ECO on the routed layout makes the last choice, because
detailed routes moved *D* by up to 5.5 ps after the last trim on global
routes (runs/016). That round reads the arrivals at the pins in both modes at
SS and FF, estimates TT from them, and picks for each clock's pin driver one
or two trim buffers or a slower threshold flavour of the driver itself. A
trim moves *D* by 14 to 22 ps at SS, and a driver swap by 3 to 24 ps, on the
same footprint and without new routing. The choice with the widest margin to
the windows of all three corners wins.

In ``shift`` the muxes pass the column tap's ``lclk``. The mux's test input
takes it through a delay that matches the divider flop and its inverter, so
the divided pins lag the ``lclk`` pin by the same *D* in both modes, and the
partition's leaves line up in ``shift`` as they do in ``func``. Without the
delay the divided leaves would lead the ``lclk`` leaves by 65 to 80 ps in
``shift``, and every path between them would need that much more hold delay.

The configuration paths launch on ``lclk_d4`` in the top and land on
``lclk`` in the partition within one ``lclk`` period. The ``lclk`` capture
leaf is earlier than the launching divided leaf by up to 114 ps with OCV, so
they keep 888.9 - 26.7 - 114 = 748 ps for clock-to-output, the route from the top
register to the partition's north edge, and setup. In the other direction
(``lclk`` to ``lclk_d2`` at the gear) the lag is a hold requirement, which
the partition's hold repair sees through the source latency.

One hold register at the west end holds and releases all four dividers. It
is clocked with the west end's ``lclk`` registers at the partitions' earliest
``lclk`` leaf, about 455 ps at SS, while the divider flops sit on the column
taps at about 270 ps. Its output reaches the divider flops of all four
columns through about 400 um of buffered wire, about 210 ps at SS, so each
divider flop sees it 888.9 - 26.7 - (455 - 270) - 45 - 210 - 10 = 412 ps
before the next edge, and all four dividers change on the same ``lclk`` edge.
The divider flops and the hold register are clock generation, not leaves of
the tree, so the clock script leaves them out of the skew figures and prints
their arrivals apart. The west end sits beside column 0 and takes its
``lclk_d2`` and ``lclk_d4`` from column 0's divider, which saves a fifth
divider that would need its own balancing. Its ``lclk_d4`` registers (ring
node, reset controller) exchange data only with ``lclk_d4`` registers of the
columns, in 3555.6 ps, and with ``lclk`` registers of column 0.

The top's own registers of each column are clocked at the partition's leaf
latency of their clock, so that a domain's skew stays within 100 ps across
both levels. The ``lclk`` registers go to the partition's earliest leaf,
since the PHY outputs are timed from the mean ``lclk`` arrival at their
registers and the partition's flops that drive them sit there.

PHY receive budget
~~~~~~~~~~~~~~~~~~

The PHY's data comes with its own ``rxclk``, so the receive budget counts from
the ``rxclk`` edge at the pin, at both levels. ``phy<n>_rxd`` and ``rxclk<n>``
run straight north from the top's ports through a buffer each in the band
under the partition, so the top adds about the same cell and wire to both. Of
the 578 ps input delay at the top's ports, the partition takes the data at
618 ps from its own ``rxclk`` pin, which keeps 40 ps for the top's data buffer
and wire, and at a minimum of -10 ps, which allows the top's clock buffer to be
10 ps slower than the data's at FF. The slow corner then leaves
888.9 - 618 - 26.7 = 244 ps for the capture path less the capture clock's
insertion, setup and OCV.

rxclk budget
~~~~~~~~~~~~

The 176 capture flops need a short spine of their own, with every arrival
within 30 ps of their mean. The write side of the elastic buffer
(8 x 176 = 1,408 flops) is in the same ``rxclk`` domain, and to keep 80 ps of
skew every ``rxclk`` register must be clocked within a window of 80 ps. The
write side's tree reaches 1,408 flops across the whole 114 um band and
comes out at about 265 to 290 ps at SS on the routed partition, so a spine of
about 120 ps would sit up to 170 ps ahead of it. Both branches are therefore
budgeted together:

- the capture spine is delayed at its root until its mean reaches 205 ps on
  placement parasitics, in steps of one clock buffer (about 20 ps), which
  puts the capture flops at about 228 to 238 ps at SS after routing,
- the write side is clocked at about 263 to 291 ps at SS after routing,
- the window is then about 63 ps, inside 80 ps, and the latest leaf is inside
  the 350 ps insertion target.

With a target of 195 ps the spine stopped one buffer earlier, at 206 to
218 ps after routing, and the window read 83.4 ps (runs/015).

The data path from each ``phy_rxd`` pin to its capture flop carries a matching
delay that follows the clock. Let *D* be the delay from the pin to the flop's
data pin at SS and *C* the ``rxclk`` insertion at the flop, with 5% OCV on
both. Setup at SS needs 618 + 1.05 *D* - 0.95 *C* + setup <= 888.9 - 26.7. With
*C* = 195 ps and a setup time of 24 ps this is *D* <= 386 ps.

Hold at FF needs -10 + 0.95 *D*\ :sub:`FF` - 1.05 *C*\ :sub:`FF` >= hold + 8 ps.
With *C*\ :sub:`FF` = 105 ps this is *D*\ :sub:`FF` >= 136 ps. The figures
below use these first values of *C*. The later spine (about 233 ps at SS and
114 ps at FF) moves them to *D* <= 420 ps and *D*\ :sub:`FF` >= 146 ps, so
the matching delay grows with it. The window
therefore depends on how the matching delay scales from SS to FF. For *r* =
*D*\ :sub:`FF` / *D*, hold needs *D* >= 136 / *r*. A chain of ``BUFx4f`` in
RVT on short wires has *r* = 0.46, so *D* must lie between 296 and 386 ps, and
each buffer added for hold at FF (12 ps) costs 30 ps of setup at SS. The
capture spine, with its larger loads, keeps *r* = 0.61. This is where the
plan's first estimate of a 200 ps window went: on the routed partition with
the 618 ps budget an RVT chain left each bit 0 to 47 ps of setup and hold
together (runs/013). Releases 1.0 to 1.2 therefore built the matching chains
of ``BUFx4f`` in LVT (*r* = 0.52 with OCV), which gives *D* between 262 and
386 ps. Those chains, about 16 buffers a bit, drew 2.09 mW of the
partition's 17.36 mW at the workload, because every cell switches with the
receive data (runs/022).

Release 1.3 builds the chains of delay cells in SLVT: ``HB4xp67`` for the
bulk (about 67 ps a cell at SS on the placed partition) and ``HB1xp67`` for
the rest (about 26 ps). A chain of ``HB4xp67`` cells in SLVT has *r* = 0.55
on its slow edges, and its power for each picosecond of delay is about a
seventh of a ``BUFx4f`` chain's. Its fast edge is quicker than the slow one,
so the window per bit is about 10 ps narrower than with ``BUFx4f``. The
clock tree stage centres each bit on placement parasitics, with about five
coarse and one fine cell a bit, and a scripted ECO on the routed partition
centres it again on extracted parasitics by taking cells out or swapping a
delay cell for a shorter one of its family (``HB3xp67``, ``HB2xp67``,
``HB1xp67``). On release 1.2's placed partition the tree stage left each bit
41 to 73 ps of setup at SS and hold at FF together, against 54 to 79 ps with
``BUFx4f``, and the chains drew 0.32 mW. The delay cells are barred from
timing repair, because their delay grows more than the clock's from the fast
corner to the slow one, and only the matching chains use them.

Because the write side may be clocked up to 65 ps after the capture flops, the
paths from capture to the buffer entries gain setup margin and need that much
more minimum delay for hold. Hold repair adds it, and it is small against the
888.9 ps period.

Switch port budget
~~~~~~~~~~~~~~~~~~

The switch port budgets are 1.60 ns in and out on ``lclk_d4``, counted from
``sw<n>_clk``. An output or an input to an ``lclk_d4`` flop keeps
3555.6 - 1600 - 106.7 = 1,849 ps. An input to an ``lclk_d2`` flop would keep
only 1777.8 - 1600 - 53.3 = 124 ps for the port buffer, wire, logic and setup,
so ``sw<n>_ready`` and ``sw<n>_credit`` reach ``lclk_d4`` flops only.

Power
-----

Static IR drop is limited to 3% per rail in all. The partition's rails hang
from the top's grid at its M6 straps, so the two drops add, and the budget is
split as 1.0% inside the partition and 2.0% in the top. At the typical
corner's 0.7 V these are 7 mV and 14 mV.

The SRAM's Liberty view charges 1.345 pJ on each rising and falling edge of both
clock pins, and both ports run on ``lclk_d2``. A macro therefore draws
4 x 1.345 pJ x 562.5 MHz = 3.0 mW with its clocks running, against the 2 mW
that the requirements budget for analysis, and the 16 macros draw 48 mW. The
top's grid is designed for 3 mW a macro, so the sign-off IR figure errs on the
safe side. The kit's SRAM view is typical-only (0.7 V, 25 C), so every SRAM
power and timing figure on this page is an estimate.

The top's grid has followpin rails on M1 and M2, vertical M5 straps and
horizontal M6 straps at 5.4 um, vertical M7 and horizontal M8 straps at
10 um, and vertical M9 straps at 40 um under the bumps. Over each partition
the M7 straps tighten to 5 um and land on the partition's M6 straps, and
each SRAM gets M5 straps at 2.7 um across its M4 rails. The core grid stops
at the partitions' grid halo, which covers most of the band of PHY port
buffers under them, so the band has straps of its own: a VDD and VSS pair on
M8, fed from every M9 strap, and a VDD strap on M6 that the band's M5 and M7
stubs land on (the core's VSS M6 strap already lies in the band). Without
the VDD M6 strap the band's rails were fed only from the channels, 130 um
apart, and the east end of the band dropped 32.2% (runs/014).

SLVT cells are held to 32% of the cells at every level.

Release 1.3 takes the power at the bench's ``workload`` run, as sign-off
measures it at TT, to at most 15.62 mW in the partition and 119.2 mW at the
top with its partitions and SRAMs, from release 1.2's 17.36 and 127.14 mW.
The top's figure is four partitions, 50.9 mW of SRAM on its typical-only
view, and 6.8 mW of its own cells, so the top's goal is reached through the
partitions. The partition's saving comes from four changes, each judged
against release 1.2's measured power by unit (runs/022):

- the matching delay on the receive data is built of delay cells rather than
  ``BUFx4f`` chains (the rxclk budget above), about 1.8 mW,
- the deskew history is written in place behind its own gates, about
  0.5 mW,
- the gearbox's first word and row are gated, about 0.5 mW,
- cells with setup slack at the slow corner are moved to slower Vt and
  smaller sizes before the clock tree, with a margin of 75 ps for the
  tree's error, so that the capture centring and the clock trims are set on
  the final cells.

The ``lclk`` tree (3.1 mW) and the top's own cells are left as they are,
because the divided clocks' lag at the partition pins has 4.7 to 5.7 ps of
margin. ``make power-estimate`` reads the power of a placed or routed
partition from the workload's own simulation of its netlist, within 1% of
sign-off (runs/024).

Clock gating
~~~~~~~~~~~~

The wide registers that load in only some cycles are clocked through clock
gates (``lrx_clkgate``, an ``ICGx1`` with ``scan_en`` on its test enable), so
that their flops see a clock edge only in the cycles where they load. Every enable comes from registers of the gated clock's own domain,
through at most a few gates, and its setup at the gate is timed like any
other path.

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Flops
     - Gates
     - Enable
     - Clocked
   * - Elastic-buffer entries
     - ``link_ebuf``
     - 8 x 176
     - 8
     - ``wr_sel_q``, one entry a cycle
     - one ``rxclk`` cycle in 8
   * - Error counters
     - ``link_errcnt``
     - 36 x 16
     - 36
     - the counter's strobe, or clear
     - on an error or a clear
   * - Deskew entries
     - ``link_deskew``
     - 3 x 160
     - 12
     - ``wr_sel_q``, one entry a cycle
     - one ``lclk`` cycle in ``DESKEW_DEPTH``-1
   * - First word of a row
     - ``link_gear``
     - 128
     - 1
     - run state and an even word index
     - every other cycle of the run state
   * - Row
     - ``link_gear``
     - 256
     - 1
     - run state, a valid word and an odd word index (``row_done``)
     - every other cycle of the run state

The deskew keeps ``DESKEW_DEPTH``-1 words of each lane in a buffer that is
written in place. A one-hot write select (``wr_sel_q``) steps to the next
entry on every ``lclk`` edge, and the entry under it takes the aligned word,
so the entry that the select passed *a* cycles ago holds the word of *a*
cycles ago. Each lane's read select is decoded in the same cycle from its
delay register and ``wr_sel_q``, with no adder, so a change of delay acts on
the next word. In reset the select rests on entry 0. The lanes run in
columns, and each entry has one gate for each group of five lanes, so that a
gated clock spans about 31 um of columns and 40 flops rather than the
partition's width.

A row's second word always comes in the cycle after its first, because an
invalid word ends the run state and a run start sets the word index to 0.
The gear therefore loads its first word only at even word indexes and the
row only at odd ones.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a functional
change after tape-out can be made in metal alone. The spares are placed in
groups, and every group holds the whole mix and one tie cell. The mix
follows the changes that this logic is likely to need.

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - In a group
     - Use
   * - ``inv``
     - ``INVx2_ASAP7_75t_L``
     - 2
     - polarity fixes, and the select of a multiplexer
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - 1
     - delay and fanout fixes
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - an added enable or qualifying term
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 1
     - the same in the other polarity
   * - ``aoi21``, ``oai21``
     - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - 1 each
     - a two-level condition in control logic in one cell
   * - ``xor2``, ``xnor2``
     - ``XOR2x2_ASAP7_75t_L``, ``XNOR2x2_ASAP7_75t_L``
     - 1 each
     - the DBI decode and the parity checks
   * - ``mux2``
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - a two-way select, with one of the group's inverters
   * - ``dff``
     - ``SDFHx1_ASAP7_75t_L``
     - 1
     - an added register, of the scan flop that the design uses
   * - tie
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - holds every input of the group low

The kit's 7.5-track library has no two-input multiplexer cell. Synthesis
maps the design's multiplexers to ``AO22x1`` with an inverted select (1,794
of them in the partition), so the ``mux2`` spare is an ``AO22x1`` that takes
its select from a spare inverter. The spares are LVT, between the RVT cells
that most of the design uses and the SLVT cells of its critical paths, so
that a patch on a path with little slack can still close while leaking
little.

A group is 5.724 um of row (1.545 um\ :sup:`2`). Its 12 spares are 1.6% of
each level's synthesized cells at the group counts below, inside the planned
1% to 2%.

.. list-table::
   :header-rows: 1

   * - Level
     - Region
     - Grid
     - Pitch (um)
     - Groups
     - Spares
   * - ``lrx_link``
     - the core between the capture band and the configuration rows
     - 8 x 4
     - 15.05 x 14.18
     - 32
     - 384, 1.6% of 23,983
   * - ``lrx_top``
     - the logic strip above the partitions
     - 16 x 2
     - 33.64 x 19.44
     - 32
     -
   * - ``lrx_top``
     - the west end beside ``u_link0``
     - 1 x 3
     - 15.34 x 20.43
     - 3
     - 420 in all, 1.6% of 25,628

The spares stage of each level finds its regions in the database: the core
and its bands in the partition, and the partitions' outlines with their
halos at the top. It lays a grid of group centres over each region, puts
each group on the nearest row that no macro or blockage covers, legalizes,
and holds the spares in place (FIRM) before the clock tree is built, so the
trees, the repairs and the routes see them. A point of the grid lies at most
half a pitch from a group centre in each direction, which gives
7.5 + 7.1 = 14.6 um (Manhattan) in the partition and
16.8 + 9.7 = 26.5 um in the top's strip. The capture band and the
configuration rows, and the top's SRAM rows, push a group or a register
somewhat further, so the stage measures the distance from every register to
its nearest group and reports the largest. Every spare type lies within
15.8 um of any register in the partition and within 26.3 um at the top
(runs/018).

Every input of a spare, the flop's ``D``, ``SI``, ``SE`` and ``CLK``
included, is on its group's tie net, and every output is open. No spare is
on a clock. The spare gates and the tie nets are dont_touch, so repair never
takes them. The spare flop is not, because a dont_touch flop stops the tree
builder, and repair leaves it alone since it has no timed path. Every
sign-off check, equivalence and the netlist against the RTL included, takes
the spares and the tied flop without an entry in either configuration
(runs/018).

Test
----

The design has full scan. Every flop except the divider's and those that hold
it (the hold register, its counter and the reset synchronizer ahead of it) is
a scan flop, and clock gates take ``scan_en`` as their test enable.
Chains stay within one clock domain and one level, so no lockup latches are
needed, and no chain ends on a synchronizer's first stage. Chains hold at most
about 400 flops. Each partition has 16 chains, room for 6,400 flops, and its
``rxclk`` domain alone (1,584 flops) takes at least four of them. The
partition's chains pass straight to top scan ports, and the top has 16 chains
of its own. Scan ports stand in the RTL with outputs tied low and are stitched
after placement by the project's own script.

Status
------

Measured figures and the runs that gave them are in the README and in
``runs/``. Where the design as built differs from an estimate on this page,
the page gives the measured figure with its run.
