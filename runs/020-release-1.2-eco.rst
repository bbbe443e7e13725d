Release 1.2: STATUS.LINK_DOWN in metal on release 1.1
=====================================================

Release 1.2 adds the sticky STATUS.LINK_DOWN bit (:doc:`../doc/interface`)
to each link column of release 1.1's routed top, in metal alone. This record
covers the first complete ECO builds. They ran in the build folder of
release 1.1's clean run (runs/018), whose final files at both levels equal
the digests in ``eco/base_digests.txt`` (``make eco-base-check`` passed on
all 8 files and on every GDS cell, 174 in the partition and 240 at the top).
The same six digests were given by a clean run of 3efcc86 on a second
machine. No clean ``make signoff`` of release 1.2 has run yet.

The logic change
----------------

``eco/rtl.diff`` adds one register to ``top_seq`` and ties it to STATUS bit
10. Synthesis of the patched RTL (``make eco-synth``) gave 25,638 cells
against 1.1's 25,628. The equivalence check of release 1.1's final netlist
against the patched synthesis names what differs::

    FAIL  equiv        5 of 6 items passed, 50 s
            fail registers: 1 of 5379 registers' next states differ from the synthesised netlist: u_ring.ack_data[10]
            note: 4 registers of the synthesised netlist have no partner: g_col[0].u_seq.link_down, g_col[1].u_seq.link_down, g_col[2].u_seq.link_down, g_col[3].u_seq.link_down

The new cones are therefore each column's next state of ``link_down`` and
the ring's read data bit 10.

``scripts/eco_terms.py`` (``make eco-terms``) finds each term by function
in release 1.1's final netlist. It evaluates the netlist's gates from their
Liberty functions over 4,096 random patterns, with the surviving registers
(``state``, ``read_addr_q``, ``cfg_clear``, ``d4_rst_n`` and the ring's
``cmd_addr``) as variables, and lists every net whose value equals the term.
For the read path it frees each tie cell that the sequencer's constant
STATUS bits left on ``u_cfg`` inputs, and keeps the one that changes the
ring's read data bit 10, and no other bit, exactly where STATUS is read.

.. list-table::
   :header-rows: 1

   * - Term
     - Columns 0 to 2
     - Column 3
   * - not RUN
     - ``g_col[n].u_seq/_0959_``
     - ``g_col[3].u_seq/_0960_`` is RUN, so a spare inverter makes it
   * - ``lnk_run``
     - ``lnk_run[n]``
     - ``lnk_run[3]``
   * - not CLEAR
     - ``u_rxbuf/_0456_`` (columns 0, 1), ``u_cfg/_0034_`` (column 2)
     - ``g_col[3].u_cfg/_0034_``
   * - reset, active low
     - ``net2638``, ``net2635``, ``net2650``
     - ``net2662``
   * - STATUS bit 10 input
     - ``g_col[n].u_cfg/_3981_/A2`` on ``net19``, ``net26``, ``net33``
     - ``g_col[3].u_cfg/_3981_/A2`` on ``net40``

The same script run on the changed top's final netlist fails, as it must,
since no tie cell holds bit 10 there any more::

    eco_terms: error: column 0: 0 tie nets act as STATUS bit 10, expected 1
    eco_terms: FAIL (4 errors)

``signoff run --only equiv`` on the patched database before routing passed
(6 of 6 items, 27 s).

The patch
---------

``eco/link_down.eco`` maps each column onto the spare group nearest its
sequencer and read path, 22 spares in all: a NOR2 for the drop, a NAND2 and
an inverter for the held value, an OAI21 for the next state with the reset,
and the group's SDFHx1 on the ungated ``lclk_d4`` leaf of the sequencer's
own flops. The flop's ``QN`` is LINK_DOWN and replaces the tie cell on the
read path's input. Its ``SE`` and ``SI`` stay on the tie net, so it is on no
scan chain.

The first route failed in column 2. With every other net held, the router
ran all 64 iterations (22 minutes) and left one short on M2 at the OAI21's
A2 and B pins in ``spare_strip_r0c9``::

    violation type: Short
        srcs: net:g_col[2].u_seq/link_down_keep net:net2650
        bbox = (321.2950, 75.4740) - (321.3590, 75.4920) on Layer M2

Swapping the OAI21's A1 and A2 moved the short to the other input. Three
patches were then routed side by side, each with a different column 2: the
OAI21 in group ``spare_strip_r1c9`` (376 um of wire added in all), in
``spare_strip_r0c10`` (455 um), and the same group's AO22 and second inverter
in place of the OAI21 (291 um). All three routed with no router marker. The
last is the committed patch, since it stays nearest the logic and adds the
least wire.

The new nets first had names without escaped brackets, unlike every other
net of the database, and the SPEF read back at the end of the stage lost
them (``STA-1650 ... net g_col[0].u_seq/link_down not found``). The stage now
names them as the database does.

First sign-off of the changed top
---------------------------------

The first whole sign-off run of the changed top passed 28 checks. The
``frozen`` check passed every item (ports, placement, base layers, pins, pin
order, outline, layers M8, M9 and V8), and every goal held: no cell added,
removed, moved or resized, and 50 nets rerouted, the patch's own count.
``record`` had no rows yet. Two checks failed on the same 21 places::

    FAIL  routing      5 of 7 items passed, 1338 s
            fail rules/Corner_Spacing/M2: 11 in .../routing/violations.txt: clknet_4_8__leaf_lclk_d4_col0 and g_col[0].u_cfg/_0589_ at 88.153 69.057 um, ...
            fail rules/Corner_Spacing/M3: 11 in .../routing/violations.txt: clknet_4_2__leaf_lclk_d4_col1 and net3484 at 158.283 71.760 um, ...
    FAIL  drc          3 of 5 items passed, 3059 s
            fail rule/M2.S.6: 10 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (88.15, 69.06) in lrx_top, ...
            fail rule/M3.S.6: 11 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (83.80, 76.07) in lrx_top, ...

Every marker lies between a patch net and a held net. M2 and M3 want 20 nm
between convex corners where the plain spacing is 18 nm, and the detailed
router does not check that rule against special wiring, which is how the
held nets stand in the scratch session. Widening every held shape by 2 nm
instead was tried and did not converge: the wider shapes met the patch
nets' pins, and the router started from 1,109 markers (155 without) and was
at 554 after two passes, when it was stopped.

The stage now checks the rules of the spliced result itself, in a window
around each patch net, with the router's checker as sign-off runs it
(``drt::check_drc``), and keeps only markers that touch a patch net. On the
first result that check found the same 22 markers as sign-off. A marker
fails the round, and the next round routes again with each marker's place
blocked on its layer, at most three rounds.

Every later ECO build gave the same 22 markers in its first round, since the
first round is the same route. Four ways of steering the second round were
tried:

.. list-table::
   :header-rows: 1

   * - Second round
     - Result
   * - An obstruction at each marker's place, 10 nm wider than the marker
     - 7 to 11 router markers (shorts and end-of-line keep-outs on M2) after
       36 passes, stopped
   * - Every patch net with 20 nm of spacing on M2 and M3 (a non-default rule)
     - 757 router markers after the first pass, 193 after three, stopped
   * - Every held shape 2 nm wider, or a 2 nm square at every corner of every
       held shape on M2 and M3
     - 1,109 and 1,999 router markers after the first pass, stopped
   * - A 2 nm square of the held net at the held corner of each marker
       (24 squares at the 22 markers)
     - 4 router markers after 20 passes; the rule check of the spliced
       result found 6 corner-spacing markers on patch nets, from 22

The last is the committed stage. Its router markers no longer fail a round,
because they count the squares, which only the scratch session holds, and
the rule check of the spliced result decides. Four of the six markers left
lie within 1 nm of a held corner's projection (for example
``g_col[0].ctrl_train`` and ``net2638`` at 75.587, 74.376 um on M2, 1 nm by
18 nm), where a 2 nm square does not reach, and two of them are at the same
places as in the first round. The third round, with squares at all 28 places,
left 4 markers, two of them the same 1 nm by 18 nm places on M2::

    eco_metal: rule check of 50 windows: 4 markers on patch nets
    eco_metal:   Corner Spacing: clknet_3_7_0_g_col[0].u_cfg/sel_clk net2635 at (134.0820, 68.2480) - (134.1000, 68.2510) on Layer M3
    eco_metal:   Corner Spacing: g_col[0].ctrl_train net2638 at (75.5870, 74.3760) - (75.5880, 74.3940) on Layer M2
    eco_metal:   Corner Spacing: g_col[0].u_swport/_0541_ net2638 at (83.5790, 95.9760) - (83.5800, 95.9940) on Layer M2
    eco_metal:   Corner Spacing: g_col[1].seq_status[1] g_col[1].u_seq/_0959_ at (162.1000, 69.2460) - (162.1030, 69.2640) on Layer M2
    eco-metal: rule markers on patch nets after 3 rounds
    eco-metal: FAILED with exit code 1 after 2459 s

So the stage fails, as it must, and release 1.2 has no routed database that
passes. The next step is a keep-out that covers the held corner's side
within 2 nm of the corner as well, or a reroute of the three reset nets
(``net2635``, ``net2638``) and ``_0959_`` that leaves their old wiring in
place and routes only the new branch.

The project's checks on the first ECO build, whose routing and DRC are
open:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - pass in both modes at SS and FF; func setup +59.2 ps at SS, hold
       +7.5 ps at FF (both as in release 1.1)
   * - ``make clock-report``
     - 150 rows pass; ``lclk_d4`` at SS 620.5 ps insertion and 68.4 ps skew
       over 4,672 registers (four more than in release 1.1); lag margins at
       the partition pins 5.7, 4.7 and 4.8 ps at SS, TT and FF, unchanged
   * - ``make fourstate``, ``make clkphase`` (patched RTL)
     - 73 of 73, 618 of 618
   * - ``make scan-final`` (top)
     - 80 chains pass
   * - ``make level-report``
     - pass at both levels, top IR drop 1.673% against 2%
   * - ``make handoff``
     - 26 files, the spare list marking 22 spares used
   * - ``make eco-masks``
     - M2 to M7 and V1 to V6 differ, only in the top cell; every base layer,
       M1, V7, M8, V8 and M9 equal
   * - tests on bad inputs
     - level report 7, spare list 21, base digests 8, patch stage 18, mask
       comparison 4, all passed

The sign-off bench ran on the changed top's final netlist in ``gatesim``
(24 of 24 runs), and its logs show the LINK_DOWN sequence on that netlist::

    [     832.7 ns] reset_phy: LINK_DOWN: set after a drop on link 1 under AUTO, back in RUN
    [    1942.7 ns] reset_phy: LINK_DOWN: set after a drop on edge W+1 of a CLEAR on link 1
    [    2372.7 ns] reset_phy: LINK_DOWN: clear after a drop on edge W of a CLEAR on link 1
    [    2672.7 ns] reset_phy: LINK_DOWN: cleared by a later CLEAR on link 1
    [    3122.7 ns] reset_phy: LINK_DOWN: set after a TRAIN on the edge of a drop on link 1
    [    3752.7 ns] reset_phy: LINK_DOWN: set after a STOP on the edge of a drop on link 1
    [    5292.7 ns] reset_phy: LINK_DOWN: set after a drop on link 2 with AUTO clear, left in IDLE
    BENCH PASS

The changed top's rows in ``runs/signoff.csv`` were recorded from the first
ECO build (``--record`` with bench, size, placement, slack, power, routing,
constrained and exceptions).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs/018)
     - First ECO build
   * - Setup, func SS
     - +18.96 ps
     - +18.97 ps
   * - Hold, FF
     - +8.67 ps
     - +8.66 ps
   * - Power at the workload
     - 127.14 mW
     - 127.14 mW
   * - Wire length
     - 319,373 um
     - 319,664 um
   * - Timed endpoints
     - 31,683
     - 31,691
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - Nets rerouted
     - 
     - 50

Not done
--------

- The corner-spacing markers are open, so the changed top is not signed off,
  and no clean ``make signoff`` of release 1.2 has run.
- The clock-phase simulation on the final netlists ran on the first ECO
  build's parasitics (``make clkphase-netlist``: 181, 156 and 343 checks of
  the shift, minimum and short scenarios passed at each of SS and FF, 680 at
  each corner). A later routing of the patch needs it again.
- The three control mutants that survive (``top_rxbuf.sv:154``,
  ``link_align.sv:126``, ``link_dbi.sv:120``) are the same ones as in release
  1.1's draw and got no new test. Both bars are met (30 of 30, 17 of 20).
