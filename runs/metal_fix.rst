Metal fix of release 1.1: the frame-good flag
==============================================

Release 1.1 puts a frame-good flag into bit 31 of trailer word 0 (the change
of specification is in ``doc/plan.rst`` and ``doc/interface.rst``). Both
released revisions take it as a metal-only change on their release 1.0
databases, made from the spare cells by one script: levels ``rs_frame_dec-a1``
(from revision A, ``build/flow/5_4_eco``) and ``rs_frame_dec-b1`` (from
revision B, ``build/flow/revision_b/6_5_eco``). This record gives the change,
the spares used, the nets rerouted, the masks changed, the timing of the new
paths and the sign-off of each level. Unless a run is named, the figures are
from the flow's reports of the layouts made at commit 2ba4d14 with the
scripts of this record's commit (``make metal-fix-a1 metal-fix-b1``;
``build/flow/frame_good/<level>/reports``).

The change, from the two netlists
---------------------------------

``make frame-good-compare`` synthesises the patched RTL
(``eco/frame_good_rtl.patch``) with release 1.0's script and constraints and
compares it with release 1.0's netlist, register by register
(``eco/compare_netlists.py``):

- 15,045 flip-flops in both, none added or removed; 5 flip-flops of another
  drive strength (synthesis sizing).
- The paired equivalence check ends NOT-EQUIVALENT on 50,305 compare points
  with the list of differences complete: the next-state logic of the eight
  reorder-buffer entries' bit 37 (data bit 31), ``u_out_unit.entries[0..7][37]``,
  and nothing else.

In the 1.1 netlist that cone is::

   w31 = push & ((trailer_index == 1) & trailer_dropped[15]
               | (trailer_index == 0) & frame_good)
   frame_good = (failed_count == 0) & !(passes_run != 0 & unsolved_columns != 0)

against 1.0's ``push & (trailer_index == 1) & trailer_dropped[15]``. In the
1.0 layout that term is one gate, ``_27412_`` (``sg13g2_nor2b_1``, Y = !A &
B_N), whose net ``_04303_`` reaches the eight entries through a buffer and
carries Metal5. The fix keeps that gate, its net and every wire of it, and
moves the gate's two inputs to nets made from spares (``eco/metal_fix.tcl``):
A becomes A & !term and B_N becomes trailer_dropped[15] | term, with
term = push_index0 & frame_good. The failed-rows-zero flag of 1.0 (net
``_05662_``) also carries Metal5, so the fix remakes it from the inputs of its
nor3 gate, reading a buffered input before its buffer. No net that the fix
changes carries Metal5 in 1.0 (the script checks it).

Spares used
-----------

One script serves both levels. Gates come in clusters (four unsolved bits
each, the sixteen, passes run, failed rows zero, frame good, the trailer
term with the w31 gate's new A, its new B_N); each cluster takes the group
with every role it needs free, nearest to the mean place of the drivers of
its inputs. A run longer than 200 um from a gate of another cluster, or
100 um from a 1.0 driver, gets a spare buffer beside the driver where one
is free within half the run. The routing runs in attempts: where the router
leaves a marker, the spare nearest to it (or the whole group whose tie net
carries it) is left out and the next attempt chooses again.

==========  ==================  =======================================================
Level       Spares used          Attempts
==========  ==================  =======================================================
a1          38 (band only)       3; 11 spares left out after markers of attempts 1 and 2
b1          39 (band only)       5; 21 spares left out after markers of attempts 1 to 4
==========  ==================  =======================================================

Level a1's spares, with their roles and the nets on their pins, are in
``build/flow/frame_good/a1/reports/spares_used.tsv``; in short:

=============  =========================  ==========================================================
Gates          Spares (group, role)        Nets
=============  =========================  ==========================================================
u0 to u3       band 7, 17, 6, 9:           ``unsolved_columns[0..15]``; four bits each to one
               nor2, mux2 (OR), inv, nand2 "not zero" net
u4             band 16: nor2, mux2, inv,   the four to ``frame_good_u_nz16`` (unsolved columns
               nand2                       not zero)
p              band 4: nor2, inv, nand2    ``passes_run[0..2]`` to ``frame_good_p_nz``
z              band 2: mux2 (OR), nor2     ``failed_count[4]``, ``_05654_``, ``_05661_`` (the
                                           inputs of 1.0's nor3) to ``frame_good_z_fz``
f              band 14: nand2, mux2 (AND)  frame_good = z_fz & !(p_nz & u_nz16)
w              band 25: nand2, inv, mux2   term_n = !(``_03564_`` & frame_good); the w31
               (AND)                       gate's new A = A & term_n
v              band 24: mux2 (OR)          the w31 gate's new B_N = trailer_dropped[15] | term
taps           band 7, 6, 19, 16, 1, 4, 14: long runs from ``unsolved_columns[4]``,
               buf                         ``[15]``, u3, u4, z, ``_03564_`` and f
=============  =========================  ==========================================================

Spares used and left by region (``make check-targets-a1``, ``-b1``; both end
TARGETS PASS, every used spare named by the level's list and connected as
listed):

============  =====================  =====================
Region        a1 used / left         b1 used / left
============  =====================  =====================
band          38 / 314               39 / 313
key equation  0 / 880                0 / 880
west, east    0 / 144 each           0 / 144 each
channels      0 / 72                 0 / 72
all           38 / 1,554             39 / 1,553
============  =====================  =====================

Nets rerouted, wire added and masks changed
--------------------------------------------

``eco/metal_route.tcl`` turns every other net into a special net whose
special wires are its own routed shapes, so that the router takes them as
fixed metal, and routes the fix's nets alone on Metal1 to Metal4;
``eco/splice_nets.py`` takes those nets' wiring into the edited DEF, whose
other nets keep their regular wires. ``eco/compare_wiring.py`` then compares
the level's DEF with its release 1.0 DEF:

============================  ==========================  ==========================
Figure                        a1                          b1
============================  ==========================  ==========================
COMPONENTS, PINS, SPECIALNETS  the same as 1.0             the same as 1.0
Nets whose entry changed      84 (38 new), all on the     85 (39 new), all on the
                              fix's list                  fix's list
Wire added (removed)          9,121 um (50 um)            9,891 um (52 um)
Added by layer                M1 8, M2 1,688, M3 5,049,   M1 5, M2 1,584, M3 5,669,
                              M4 2,376 um                 M4 2,633 um
Masks changed                 Metal1 to Metal4, Via1 to   Metal1 to Metal4, Via1 to
                              Via3                        Via3
Masks held                    Via4, Metal5, TopVia1,      Via4, Metal5, TopVia1,
                              TopMetal1 and every supply  TopMetal1 and every supply
                              shape                       shape
============================  ==========================  ==========================

The changed 1.0 nets are the sixteen ``unsolved_columns`` registers' nets,
the three ``passes_run`` nets, ``failed_count[4]``, ``_05654_``, ``_05661_``,
``_03564_`` (push with trailer index 0), ``trailer_dropped[15]`` and
``net16985`` (the inverter that fed the w31 gate's A, now feeding the w
cluster), each of which gains a load (or, for ``net16985``, changes it), and
the tie nets of the spare groups used; no clock net is among them. A 1.0
net that only gains a load keeps its wire, which the router extends.

Metal4 and Via3 change: with Metal1 to Metal3 alone, the router left markers
where a cluster's new nets meet the held wires round its spare group, in
all six attempts of a run on revision B.

Timing of the new paths
-----------------------

Worst slack in ns through any spare of the fix and through the w31 gate, and
the level's worst, from the flow's timing on extracted wires
(``reports/patch_paths.tsv``, ``reports/slack.txt``; the flow's setup reads
about 29 ps under sign-off's, ``runs/timing_correlation.rst``):

=========================  ==========  ==========  ==========  ==========
Scene                      a1 fix      a1 worst    b1 fix      b1 worst
=========================  ==========  ==========  ==========  ==========
func, slow, setup          +0.116      +0.116      -0.536      -0.536
func, slow, hold           +1.930      +0.190      +2.149      +0.172
func, fast, setup          +4.791      +2.519      +4.547      +2.530
func, fast, hold           +0.664      +0.030      +0.718      +0.023
shift, slow, setup         +32.304     +1.023      +31.652     +1.034
shift, fast, hold          +0.664      +0.030      +0.718      +0.023
=========================  ==========  ==========  ==========  ==========

Level a1: the fix's path from the unsolved-column registers through u, u4,
f and w to the entries is the level's worst setup path in the flow's timing
(+0.116 ns against 1.0's +0.165 ns); no transition, capacitance or fanout
limit is missed.

Level b1 misses in the flow's timing: setup by 0.536 ns on the same path and
the 0.75 ns data transition limit on 15 pins, the worst 2.10 ns on
``_03564_`` (its ``sg13g2_nor3_1`` driver now reaches the w cluster). The
cause is the place of the w and v clusters: on revision B's band the
attempts left out the mux2 spares of groups 2, 3, 5, 14, 15, 23 and 25, so w
and v sit in groups 24 and 26, about 350 um north of the w31 gate they feed,
with the z and f clusters in groups 12 and 13.

Variants of the spare choice tried and not taken (flow timing, same
routing scheme; the layouts are not kept):

- Mux-free t, w and v clusters (nand2 and inverter pairs): a1 setup -0.827 ns.
- Each gate the nearest free spare of its role to its cluster's mean place:
  a1 -3.206 ns, b1 -2.627 ns.
- The w and v clusters (and then also z) placed before the others: a1 setup
  +0.165 ns (the fix's paths +0.375 ns) with one transition miss of 0.02 ns
  on ``_05661_`` (1.22 ns), b1 setup +0.192 ns (fix +0.294 ns) with
  transition misses up to 1.28 ns on ``_05661_`` against 0.75 ns.

The last is the next step for b1: with ``_05661_`` given a tap or its z
cluster kept beside the nor3 that it feeds, it would meet both bars in the
flow's timing.

Sign-off
--------

Whole sign-offs, one at a time with the machine to themselves, with
``--record`` (``runs/signoff.csv``):

- rs_frame_dec-a1, at commit 72eb72a on the layout of the figures above
  (DEF SHA-256 661e2b78...):
  ``SIGNOFF PASS rs_frame_dec-a1: 30 passed; not applicable: rebuilt,
  levels, faults, record``. frozen passes against release 1.0's DEF with
  ``base_layers``, ports, pins, pin order, outline, clock tree and the held
  masks; cells added, moved, removed and resized are 0; sign-off counts 84
  nets rerouted, the fix's list. equiv (against the 1.1 netlist) and rtl
  (against the patched RTL) pass, and so do bench, coverage (lines 99.8%,
  branches 99.2%) and mutants (96.7%).
- rs_frame_dec-b1: no whole run. Sign-off's slack, electrical and frozen
  groups on its layout: frozen passes; slack fails, setup -0.466 ns (2
  endpoints, unsolved_columns[15] to entries[6][37]); electrical fails, 15
  pins over 0.75 ns at the slow corner, worst 2.11 ns. Its misses in the
  flow's timing are above, and the misses stand in ``signoff/pending``.

Before and after, level a1 against release 1.0's revision A (sign-off
figures; release 1.0 from the release run at 2c15f9c):

======================  ==============  ==============
Figure                  Release 1.0 A   Level a1
======================  ==============  ==============
Setup, slow corner      +0.194 ns       +0.194 ns
Hold, fast corner       +0.029 ns       +0.029 ns
Power                   120.22 mW       120.23 mW
IR drop                 0.086%          0.086%
Placed cells            196,357         196,357
Cells added, moved      --              0, 0
Spares left             1,592           1,554 (38 used)
======================  ==============  ==============

The fix's paths are not the level's worst in sign-off's timing; the level's
worst setup and hold paths are release 1.0's. The worst transition is within
the limit (electrical passes); sign-off gives no figure for it.

Picture
-------

``runs/metal_fix_a1.png`` and ``runs/metal_fix_b1.png`` (``eco/patch_image.py``
on each level's DEF): the band within 40 um of the used spares, cell
outlines in grey, used spares in red, the fix's nets' wires by layer (Metal1
blue, Metal2 green, Metal3 orange, Metal4 purple; tie nets left out).

Hand-off views of the new levels against release 1.0
----------------------------------------------------

``make views-a1 views-b1`` (``eco/views_1_1.mk``) wrote the views of both
levels from the layouts of this record; ``check-lef``, ``check-spef``,
``check-netlist`` and ``check-liberty`` in their ``-a1`` and ``-b1`` forms
all pass (Liberty within 0.8 ps of flat timing). ``make compare-views-1-1``
(``eco/compare_views.py``; tolerance 0.010 ns on each Liberty value and
mean insertion delay, derived in the script from the chip's +0.061 ns port
hold; its damaged copies fail, ``make test-compare-views-1-1``, 17 cases)
**fails at both levels**:

- LEF: outline and pins are 1.0's; the Metal4 obstructions grow by
  1,361 um2 (a1) and 592 um2 (b1) in the band, from the fix's Metal4 wire.
- Insertion delay: every mean within 0.001 ns of 1.0's at every corner.
- Liberty: the clock-to-output arcs of ``out_data[0]``, ``[4]``, ``[8]``,
  ``[10]`` and ``[14]`` are slower by up to 59 ps (a1, slow) and 35 ps (b1,
  slow): no port net changed, but the output registers' Q nets gained
  coupling from the fix's new wires (6.6 fF from ``unsolved_columns[12]`` on
  ``out_data[8]``'s in a1). Setup and hold arcs move by under 1 ps. b1's
  model gives core_clk a minimum period of 8.228 ns at the slow corner,
  above 7.692 ns, from the same paths as its setup miss.

So the 1.1 views are not a drop-in for 1.0's: a chip takes the 1.1 LEF and
Liberty, or the fix's route beside the output registers changes. This is
listed as a miss; the comparison is not in CI.
