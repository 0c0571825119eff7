Integration notes
=================

``rs_frame_dec`` is one flat hard block. It sits between the SCCC outer decoder
on its west side and the transport demultiplexer on its east side, and takes
its clocks, resets and test pins from the south. This document gives what the
chip needs from the block as released: the hand-off views and how each was
checked, the outline and pins, clocks, port timing, power, resets, test,
spare cells, revision B's differences and the weaknesses that bear on
integration. Figures name the run that gave them; the release run is
recorded in ``runs/release.rst``.

Hand-off views
--------------

``make views`` (revision A) and ``make views-b`` (revision B) build every view
from the committed files, after the layout stages that they need. A's files lie
under ``build/flow/`` and B's under ``build/flow/revision_b/``; ``views/`` below
is each revision's view folder. The Liberty views are written one corner a
session (``flow/timing_model.tcl``), from the functional constraints without
their ``set_driving_cell`` lines, so that a corner's model takes no other
corner's delays and no driver of the block's own choosing.

=====================  ==========================================  ========  ======================  =====================  ==============================================
View                   File                                        Revision  Corner or mode          Built by               Checked by
=====================  ==========================================  ========  ======================  =====================  ==============================================
Routed database        ``5_4_eco.odb`` and ``.def``                A         n/a                     ``make eco``           whole sign-off (``make signoff-a``)
                       ``revision_b/6_5_eco.odb`` and ``.def``     B         n/a                     ``make eco-b``         whole sign-off (``make signoff-b``), frozen
                                                                                                                            against A
GDS                    ``rs_frame_dec.gds``                        A, B      n/a                     ``make gds``,          sign-off's drc and lvs
                                                                                                     ``gds-b``
Layout netlist         ``views/rs_frame_dec.v``                    A, B      n/a                     ``make views``,        ``make check-netlist``, ``check-netlist-b``:
                                                                                                     ``views-b``            equal to the netlist of the DEF that sign-off
                                                                                                                            judged; read with each mode's SDC
LEF abstract           ``views/rs_frame_dec.lef``                  A, B      n/a                     ``make views``,        ``make check-lef``, ``check-lef-b``: outline,
                                                                                                     ``views-b``            pins by edge and layer (table below), supply
                                                                                                                            pins, obstructions
Liberty                ``views/rs_frame_dec_slow.lib``,            A, B      slow, typical, fast     ``make views``,        ``make check-liberty``, ``check-liberty-b``:
                       ``_typ.lib``, ``_fast.lib``                                                   ``views-b``            port arcs against flat timing of the routed
                                                                                                                            database with the port budgets
SPEF                   ``views/rs_frame_dec_slow.spef``,           A, B      slow, typical, fast     ``make views``,        ``make check-spef``, ``check-spef-b``: every
                       ``_typ.spef``, ``_fast.spef``                                                 ``views-b``            loaded net annotated, with each load pin
SDC                    ``views/rs_frame_dec_func.sdc``,            A, B      func, shift_bcast,      ``make views``,        ``make check-netlist``, ``check-netlist-b``:
                       ``_shift_bcast.sdc``,                                 shift_serial            ``views-b``            no name unmatched, no endpoint unconstrained
                       ``_shift_serial.sdc``
=====================  ==========================================  ========  ======================  =====================  ==============================================

Each check reads its view back and was seen to fail on damaged copies
(``tests/views/``, ``make test-view-checks``). ``make signoff`` runs every
one of them after the two whole sign-offs.

The slow and fast SPEF files are the typical extraction with every
capacitance scaled by 1.12 and 0.88 and the resistances unchanged, as
sign-off extracts its corners (``flow/parasitics.tcl``).

Outline and pins
----------------

Both revisions have the same outline and pins (sign-off's frozen check on
revision B holds ports, pin shapes, pin order and outline to revision A's).
The die is 3,104.48 x 2,333.36 um (7,243,869 um2). In the block's own
coordinates, which the DEF and the GDS use, its lower-left corner lies at
(0.08, 1.34) um, on the placement-site grid; the LEF abstract therefore has
``ORIGIN -0.080 -1.340`` and ``SIZE 3104.480 BY 2333.360``, so that a block
placed at (x, y) has its lower-left corner there, and ``FOREIGN rs_frame_dec
0 0`` for the GDS. The core is 10 um inside the die. Signal pins lie on the
edges below the SRAM stacks: 53 on the west edge and 39 on the east edge on
Metal3, 15 on the south edge on Metal2.

=========  =======  ============================================================
Edge       Layer    Pins
=========  =======  ============================================================
West       Metal3   ``in_valid``, ``in_ready``, ``in_llr[47:0]`` (in bit order),
                    ``in_sof``, ``in_sor``, ``in_cfg``
East       Metal3   ``out_valid``, ``out_ready``, ``out_data[31:0]``, ``out_sof``,
                    ``out_sor``, ``out_eor``, ``out_row_err``, ``out_trailer``
South      Metal2   ``demod_clk``, ``demod_rst_n``, ``core_clk``, ``core_rst_n``,
                    ``test_mode``, ``scan_en``, ``scan_serial``, ``scan_in[3:0]``,
                    ``scan_out[3:0]``
=========  =======  ============================================================

On the south edge ``demod_clk`` and ``demod_rst_n`` lie west of the centre,
``core_clk`` and ``core_rst_n`` at the centre, and the test pins east of it.
Signals use Metal1 to Metal5 only, and the supply pins ``VDD`` and ``VSS`` are
on TopMetal1; the abstract obstructs Metal1 to Metal5 and TopMetal1 over the
block. TopMetal2 is free for the chip.

Port timing
-----------

The block's port budgets are the specification's. West ports are timed on
``demod_clk`` with 4.6 ns outside the block, east ports on ``core_clk`` with
3.85 ns outside it, both counted from the mean clock arrival at the block's
registers (the SDC's ``-reference_pin`` on a register clock pin near that
mean). The outside driver is taken as ``sg13g2_buf_2``, the loads as 10 fF
(west) and 20 fF (east). ``in_ready`` and ``out_valid`` come from flip-flops,
and ``out_ready`` drives flip-flops only. Every output is driven by an
``sg13g2_buf_4`` at the pin.

As timed by sign-off (whole runs a_full5 and b_full3; the release run judged
the same layouts and repeated their figures), every port path meets
its budget: the worst input path has +0.846 ns of setup slack (``out_ready``
to the output registers), the worst output +1.593 ns, and the worst port hold
+0.061 ns (``in_llr``, fast corner). The chip may take the block's side of
each budget as met and must meet its own side: 4.6 ns and 3.85 ns from its
registers, counted from the same mean arrival.

The Liberty views carry each port's arcs at one corner. Their clock-to-output
arcs are written without the 5% cell derate, and their setup and hold arcs
on inputs with it, since the timer derates delays and not check arcs: a chip
that applies the same 5% derate to the block's instance times the block as
sign-off did (``make check-liberty``: every port within 1 ps of flat timing
at each corner, tolerance 5 ps, derived in ``tests/views/check_liberty.tcl``).
Timed without the derate, the outputs read about 5% of their path too early.
The reset pins' arcs hold the registers' clock latency, so a chip that times
them with ``-ignore_clock_latency`` reads them about 2.5 ns optimistic at the
slow corner; they are asynchronous and need only the block's release
sequence (see Resets).

Clocks
------

``core_clk`` (130 MHz) and ``demod_clk`` (86.10 MHz) are asynchronous in
functional mode. Every path between them goes through the block's own
synchronisers or the input FIFO, and is bounded to one ``core_clk`` period.
Any ratio of the two clocks is allowed, each at most its rated frequency.
The latency figure is for 130 MHz.

Each clock pin feeds one tree inside the block; ``core_clk``'s has an early
branch to the 18 SRAMs. The insertion delay from the pin to the sinks, rising
edge, extracted wires, one corner a session (``make insertion-delay``, the
revision A's release layout; revision B's means lie within 15 ps of
these):

==========  ==============  ===========  ===========  ===========
Clock       Sinks           Slow         Typical      Fast
==========  ==============  ===========  ===========  ===========
core_clk    14,684 regs.    2.811 mean   1.784 mean   1.196 mean
                            2.708-2.990  1.716-1.956  1.132-1.360
core_clk    18 SRAMs        1.393 mean   0.887 mean   0.601 mean
demod_clk   361 regs.       2.546 mean   1.618 mean   1.108 mean
==========  ==============  ===========  ===========  ===========

The chip balances its own interface registers against the mean register
insertion delay of each clock: a chip register that launches into the west
ports, or captures from them, should see ``demod_clk`` that much later than
the block's ``demod_clk`` pin, and likewise for ``core_clk`` on the east
ports, at each corner. The Liberty views include this delay in their arcs,
so a chip timed with them sees it without further setting. The port budgets
above hold only with this balance; any difference between the chip's
arrival at its registers and the block's mean comes off one side of the
budget (setup or hold).

In the scan modes both clock pins must carry one tester clock, in phase, at
25 MHz. The shift-mode constraints time the crossings as synchronous paths, so
a capture cycle that launches on one clock tree and captures on the other is
timed and repaired for setup and hold, with the two pins' edges taken as
equal. The shift constraints hold no skew between the pins, so any skew that
the chip brings comes off the setup or hold slack of the paths between the
two trees: feed both pins from one point of the tester clock. A chip that
drives the two pins from different tester clocks would capture unknown
values at the compactor.

Power
-----

The supply pins are the block's vertical TopMetal1 straps, VDD and VSS, 3.0 um
wide at a 60.48 um pitch over the whole core, 51 of each. The chip joins them
from horizontal TopMetal2 straps. The block's IR-drop figure assumes feed
points where TopMetal2 straps cross the TopMetal1 straps, at every crossing
of a TopMetal2 strap pair every 120 um in y: 969 points per rail, 19 rows from
y = 71.34 um to 2,231.34 um in the block's coordinates
(``signoff/rs_frame_dec.power.toml``, written by ``flow/power_sources.py``).

The specification allows 3% static drop per rail, shared between the block
and the chip, since their drops add. The block's own drop from those feed
points is 0.086% (A) and 0.126% (B) of 1.2 V (whole runs a_full5 and
b_full3, 120 mW; equal in the release run). The block claims 0.5% of the budget, about four times its
worst figure, for feed points that the chip places otherwise than assumed;
the chip keeps its grid and package drop to the feed points within 2.5% per
rail. Sign-off's ir check holds the block to that 0.5% per rail. With fewer
TopMetal2 straps than assumed, the block's share must be measured again with
the chip's own feed points.

Inside the block, Metal1 rails run along the cell rows and connect to every
TopMetal1 strap. Metal5 straps cross the SRAMs' Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) in a grid over each macro. There are no
Metal5 straps over the logic.

Resets
------

Both reset pins are active low and may be asserted at any time, without a
clock. Each is released inside the block through two flip-flops of its own
clock. Either may be asserted alone; ``interface.rst`` gives the outcome.
A low pulse of at least 2.1 ns resets its domain fully: the kit's minimum
reset pulse width of those flip-flops (``RESET_B``, slow corner) at a pin
transition up to the 1.2 ns limit.

Scan
----

Every flip-flop of the logic is a scan flip-flop, in sixteen chains of equal
length within one cell; the spare cells' flip-flops are in no chain. Group g holds chains 4g to 4g + 3, on ``scan_in[g]`` and
``scan_out[g]``. The four chains of a group come from four regions of the
block.

===============  ===========  =============  ==============  ==============================================
Mode             test_mode    scan_serial    scan_en         Chains
===============  ===========  =============  ==============  ==============================================
functional       0            0              0               ``scan_out`` held at 0
broadcast shift  1            0              1 to shift      ``scan_in[g]`` feeds chains 4g to 4g + 3;
                                                             ``scan_out[g]`` is the XOR of their last cells
serial shift     1            1              1 to shift      chains 4g to 4g + 3 joined in order from
                                                             ``scan_in[g]`` to ``scan_out[g]``
===============  ===========  =============  ==============  ==============================================

``scan_en`` high shifts, low captures. The serial mode serves patterns whose
care bits conflict between the four chains of a group. With ``test_mode``
high, the clock gates are enabled by ``scan_en``, each reset comes straight
from its pin, and SRAM read data is held at 0, so no unknown value reaches a
scan cell or the compactor. A lockup latch is placed wherever a chain passes
from ``demod_clk`` cells to ``core_clk`` cells. The shift clock is 25 MHz.

Spare cells
-----------

The block carries 199 groups of spare cells for a later functional fix in
the metal layers alone (1,990 cells, 28,885 um2, about 1% of the cells;
``flow/spares.tcl``, ``doc/plan.rst``). A group is one row of ten cells: a
2-input NAND, NOR, XOR and XNOR (``sg13g2_nand2_1``, ``nor2_1``,
``xor2_1``, ``xnor2_1``), an inverter (``inv_2``), a buffer (``buf_2``), a
2:1 mux (``mux2_1``), a flip-flop with reset (``dfrbp_1``) and two tie-low
cells that hold every input. Outputs are unloaded; the flip-flop's clock,
data and reset are tied low, so it draws no clock power and is in no chain.
The groups stand at a 140 um pitch over the logic: 55 in each key-equation
fence, 44 in the rest of the centre band, 18 in each south corner (beside
the input unit on the west and the write-back arbiter on the east), and one
in each of the nine SRAM channels. Every spare instance and net is named
``spare_<region>_<group>_<role>``. A metal-only fix cuts a spare input from
its tie net, wires the gate on Metal2 to Metal5, and lists the cells it used
under ``[frozen] except`` of its sign-off, with its reason. Cell places and
the front-end layers stay as released.

Revision B
----------

Revision B (``doc/revision_b.rst``) is a hold and transition ECO on revision
A's routed database: 60 ps of hold uncertainty in place of 40, and 0.75 ns
of data-net transition in place of 1.2. Its outline, pins, power grid, logic,
registers, clock trees and SRAMs are revision A's (sign-off's frozen check;
``make equivalence-b`` proves its layout netlist equal to A's in every mode).
It adds buffers and delay cells, resizes cells and reroutes their nets
(1,720 cells added and 988 moved in run b_full3). So for the chip:

- the LEF abstract and the GDS's outline and pins are A's; the chip can take
  either revision in the same place with the same wiring;
- the Liberty, SPEF and netlist views are B's own and replace A's; the
  mean insertion delays lie within 15 ps of A's (table above);
- the SDC of each mode reads revision A's and adds the two tighter limits
  (``eco/constraints/``).

Release 1.1: frame-good flag
----------------------------

Release 1.1 adds bit 31 of trailer word 0, ``frame_good``: 1 when no row
below R fails its CRC after the frame's last pass and that pass left no
unsolved column; with no pass run, 1 when no row below R fails. The passes
count narrows from bits 31:24 to bits 30:24: a receiver written for release
1.0 must mask bit 31 before it reads the count, or it reads a good frame's
count as 128 more. Nothing else of the interface changes: the other trailer
words, the payload, the ports and their timing, the resets and the test
protocol are release 1.0's (``doc/interface.rst``, release 1.1 section).

Both revisions take the change as a metal fix on their release 1.0
databases: levels ``rs_frame_dec-a1`` (from A) and ``rs_frame_dec-b1`` (from
B), made by ``make metal-fix-a1`` and ``make metal-fix-b1``
(``runs/metal_fix.rst``). For the chip:

- The cells, their places, the ports, pins, outline and clock trees are
  release 1.0's; sign-off's frozen check holds them, with fill and taps.
- Masks changed: Metal1 to Metal4 and Via1 to Via3 at both levels. Via4,
  Metal5, TopVia1, TopMetal1 and every supply shape are release 1.0's.
- Spares used: 40 at each level, all in the band region, the same 40 at
  both; left: 1,552 at each (312 in the band, 880 in the key-equation
  fences, 144 on each side, 72 in the channels). ``make check-targets-a1``
  and ``-b1`` give the table by region and role.
- The fix's nets are routed with every other net held; no clock net and no
  port's net is among them.
- Insertion delay (``make compare-views-1-1``, tolerance 0.010 ns on each
  mean): every clock's mean insertion delay at every corner is within
  0.001 ns of release 1.0's, at both levels.
- Port arcs (the same comparison, every Liberty value): the setup and hold
  arcs and the core_clk minimum period are release 1.0's; the
  clock-to-output arcs of ``out_data[0]``, ``[4]`` and ``[8]`` (both levels)
  and ``[10]`` and ``[14]`` (a1) are slower, at most +0.060 ns at the slow
  corner, +0.032 ns typical and +0.017 ns fast, from coupling of the fix's
  wires onto the output registers' nets. The east outputs kept +1.593 ns of
  their 3.85 ns budget in release 1.0's sign-off. The chip must take the 1.1
  Liberty.
- LEF: outline and pins are release 1.0's; the Metal4 obstructions cover
  1,058 um2 (a1) and 950 um2 (b1) more, in the band between x 1,296 and
  1,800 um and y 22 to 138 um, where the fix's Metal4 wire runs. The chip
  must take the 1.1 LEF.

The hand-off views of the two levels (``make views-a1``, ``make views-b1``;
files under ``build/flow/frame_good/a1/`` and ``b1/``):

=====================  ==========================================  ======================  =======================  ==============================================
View                   File                                        Corner or mode          Built by                 Checked by
=====================  ==========================================  ======================  =======================  ==============================================
Routed database        ``7_1_metal_fix.odb`` and ``.def``          n/a                     ``make metal-fix-a1``,   whole sign-off (``make signoff-a1``,
                                                                                           ``metal-fix-b1``         ``signoff-b1``), frozen against release 1.0
GDS                    ``rs_frame_dec.gds``                        n/a                     ``make gds-a1``,         sign-off's drc and lvs
                                                                                           ``gds-b1``
Layout netlist         ``views/rs_frame_dec.v``                    n/a                     ``make views-a1``,       ``make check-netlist-a1``, ``-b1``
                                                                                           ``views-b1``
LEF abstract           ``views/rs_frame_dec.lef``                  n/a                     as above                 ``make check-lef-a1``, ``-b1``; against 1.0:
                                                                                                                    ``make compare-views-1-1``
Liberty                ``views/rs_frame_dec_slow.lib``,            slow, typical, fast     as above                 ``make check-liberty-a1``, ``-b1``; against
                       ``_typ.lib``, ``_fast.lib``                                                                  1.0: ``make compare-views-1-1``
SPEF                   ``views/rs_frame_dec_slow.spef``,           slow, typical, fast     as above                 ``make check-spef-a1``, ``-b1``
                       ``_typ.spef``, ``_fast.spef``
SDC                    ``views/rs_frame_dec_func.sdc``,            func, shift_bcast,      as above                 ``make check-netlist-a1``, ``-b1``
                       ``_shift_bcast.sdc``,                       shift_serial
                       ``_shift_serial.sdc``
=====================  ==========================================  ======================  =======================  ==============================================

Each check is release 1.0's, read on the level's files. ``make
check-views-1-1`` runs them all; they pass at both levels on the layouts of
``runs/metal_fix.rst``.

Known weaknesses that bear on integration
-----------------------------------------

- Hold ends at +0.029 ns (A) and +0.021 ns (B) at the fast corner, on scan
  links into the Chien and Forney lists; the port hold margin is +0.061 ns.
  A chip that brings skew between the clock pins and its interface registers
  beyond the balance above takes it from these margins.
- The slow and fast SPEF are the typical extraction with scaled
  capacitance; resistance is the same at every corner.
- The Liberty views hold the 5% derate in their input check arcs and not in
  their clock-to-output arcs: the chip must apply the same derate to the
  block's instance (Port timing).
- There are no Metal5 straps over the logic; the block's IR drop is small
  without them, but the figures rest on the assumed TopMetal2 feed points.
- Revision B's SRAM clocks on the west stack arrive up to 35 ps later than
  revision A's, with the trees' cells, places and sinks unchanged: the ECO's
  new and rerouted signal wires couple to the SRAM trunk
  (``runs/clock_shift_b.rst``). A later metal fix can move internal clock
  arrivals in the same way; the block's insertion delays above are each
  revision's own.
- Sign-off's rtl check leaves 259 of 50,306 compare points to random cycles
  on both revisions; every other point is proved.
