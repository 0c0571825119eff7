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
from the flow's reports of the layouts made at commit 95e58b1 with the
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
its inputs and of its loads placed already. The clusters at the end of the
cone choose first (w and v, which the w31 gate and its 1.0 inputs place,
then z), then the unsolved and passes clusters, and f last, between its
sources and the w cluster. Failed rows not zero is made without a mux2
(nor2, inverter, nand2), since the mux2 is the role that most clusters
need, and frame good is a mux2 with A1 left on its tie cell (A0 & !S). A
run longer than 150 um from a gate of another cluster, or 100 um from a
1.0 driver, gets a spare buffer beside the driver where one is free within
half the run. The routing runs in attempts: where the router leaves a
marker, the spare nearest to it (or the whole group whose tie net carries
it) is left out and the next attempt chooses again.

==========  ==================  =======================================================
Level       Spares used          Attempts
==========  ==================  =======================================================
a1          40 (band only)       4; 16 spares left out after markers of attempts 1 to 3
b1          40 (band only)       4; 19 spares left out after markers of attempts 1 to 3
==========  ==================  =======================================================

Both levels use the same 40 spares. Level a1's, with their roles and the
nets on their pins, are in ``build/flow/frame_good/a1/reports/spares_used.tsv``;
in short:

=============  ============================  ==========================================================
Gates          Spares (group, role)          Nets
=============  ============================  ==========================================================
u0 to u3       band 7, 17, 6, 9:             ``unsolved_columns[0..15]``; four bits each to one
               nor2, mux2 (OR), inv, nand2   "not zero" net
u4             band 16: nor2, mux2, inv,     the four to ``frame_good_u_nz16`` (unsolved columns
               nand2                         not zero)
p              band 13: nor2, inv, nand2     ``passes_run[0..2]`` to ``frame_good_p_nz``
z              band 3: nor2, inv, nand2      ``failed_count[4]``, ``_05654_``, ``_05661_`` (the
                                             inputs of 1.0's nor3) to ``frame_good_z_nz`` (failed
                                             rows not zero)
f              band 24: nand2, mux2          frame_good = !(p_nz & u_nz16) & !z_nz
               (A0 & !S)
w              band 4: nand2, inv, mux2      term_n = !(``_03564_`` & frame_good); the w31
               (AND)                         gate's new A = A & term_n
v              band 14: mux2 (OR)            the w31 gate's new B_N = trailer_dropped[15] | term
taps           band 7, 6, 19, 4, 13, 16,     long runs from ``unsolved_columns[4]``, ``[15]``,
               3, 24: buf                    u3, ``passes_run[0]``, p, u4, z and f
=============  ============================  ==========================================================

Spares used and left by region (``make check-targets-a1``, ``-b1``; both end
TARGETS PASS, every used spare named by the level's list and connected as
listed):

============  =====================  =====================
Region        a1 used / left         b1 used / left
============  =====================  =====================
band          40 / 312               40 / 312
key equation  0 / 880                0 / 880
west, east    0 / 144 each           0 / 144 each
channels      0 / 72                 0 / 72
all           40 / 1,552             40 / 1,552
============  =====================  =====================

Nets rerouted, wire added and masks changed
--------------------------------------------

``eco/metal_route.tcl`` turns every other net into a special net whose
special wires are its own routed shapes, so that the router takes them as
fixed metal, and routes the fix's nets alone on Metal1 to Metal4;
``eco/splice_nets.py`` takes those nets' wiring into the edited DEF, whose
other nets keep their regular wires. ``eco/compare_wiring.py`` then compares
the level's DEF with its release 1.0 DEF:

===============================  ==========================  ==========================
Figure                           a1                          b1
===============================  ==========================  ==========================
COMPONENTS, PINS, SPECIALNETS     the same as 1.0             the same as 1.0
Nets whose entry changed         85 (40 new), all on the     85 (40 new), all on the
                                 fix's list                  fix's list
Wire added (removed)             8,521 um (57 um)            8,569 um (55 um)
Added by layer                   M1 8, M2 1,234, M3 4,730,   M1 5, M2 1,425, M3 4,802,
                                 M4 2,549 um                 M4 2,337 um
Masks changed                    Metal1 to Metal4, Via1 to   Metal1 to Metal4, Via1 to
                                 Via3                        Via3
Masks held                       Via4, Metal5, TopVia1,      Via4, Metal5, TopVia1,
                                 TopMetal1 and every supply  TopMetal1 and every supply
                                 shape                       shape
===============================  ==========================  ==========================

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
func, slow, setup          +0.302      +0.165      +0.218      +0.192
func, slow, hold           +1.572      +0.189      +1.552      +0.171
func, fast, setup          +4.833      +2.519      +4.801      +2.530
func, fast, hold           +0.540      +0.029      +0.521      +0.023
shift, slow, setup         +32.490     +1.018      +32.406     +1.030
shift, fast, hold          +0.540      +0.029      +0.521      +0.023
=========================  ==========  ==========  ==========  ==========

At both levels the fix's worst path runs from the unsolved-column registers
through the u3, u4, f and w clusters to the entries, and is not the level's
worst in any scene; no transition, capacitance or fanout limit is missed
(revision B's 0.75 ns data transition limit included).

Spare choices tried before this one and not taken (flow timing, same
routing scheme; the layouts are not kept):

- The clusters placed in the order u0 to u3, u4, p, z, f, w, v, with a
  mux2 in the z cluster and taps from 200 um (the layouts of commit
  2ba4d14): a1 setup +0.116 ns, the fix's path the level's worst; b1 setup
  -0.536 ns and the 0.75 ns transition limit missed on 15 pins (2.10 ns on
  ``_03564_``), since on revision B's band the attempts left out the mux2
  spares near the w31 gate and the w and v clusters sat about 350 um north
  of it. That a1 layout was signed off (below) and is replaced.
- Mux-free t, w and v clusters (nand2 and inverter pairs): a1 setup -0.827 ns.
- Each gate the nearest free spare of its role to its cluster's mean place:
  a1 -3.206 ns, b1 -2.627 ns.
- w, v and z placed first with z's mux2 kept and taps from 200 um: a1
  +0.165 ns with ``_05661_`` at 1.22 ns (1.2 ns limit), b1 +0.192 ns with
  ``_05661_`` at 1.28 ns and z's output at 0.87 ns (0.75 ns limit). Making
  z without a mux2 let it take the group beside its drivers, and taps from
  150 um took the long runs out.
- A keep-out round the ports' paths, to keep the fix's wire away from the
  output registers' nets (see the views below), as routing obstructions and
  as widened copies of those nets' held wires: the router counted each
  overlap with a held wire as a short (about 27,000 to 40,000 markers in
  the first attempt), so neither can serve.

Sign-off
--------

Sign-off's slack, electrical and frozen groups on level b1's layout of
this record (``--only``, at commit 95e58b1): frozen passes; slack and
electrical find nothing failing, with setup +0.221 ns and hold +0.021 ns,
equal to release 1.0 B's; they fail only on the two rows that
``signoff/pending`` then held for b1's earlier layout, which were removed.

Whole sign-off of rs_frame_dec-b1 with ``--record`` at commit 8c5168e, the
machine to itself (59 min, ``-j 6``): ``SIGNOFF FAIL rs_frame_dec-b1 (not
signed off): 29 passed; failed: rtl; not applicable: rebuilt, levels,
faults, record``. frozen passes against release 1.0 B's DEF; setup
+0.221 ns, hold +0.021 ns, 120.09 mW, wire 15.04 m (``runs/signoff.csv``).
rtl fails on its registers item: it finds no partner for 33 registers of
the patched RTL (bits of the trial engines' ``result_bytes``, which
synthesis merged with the Chien-Forney list bytes that the netlist keeps),
so the 31 write-back list registers that they feed count as differing.
The netlist's registers are release 1.0 B's, which rtl paired in release
1.0's run, and they pair one to one in sign-off's equiv and in ``make
equivalence-a1`` and ``make equivalence-b1`` (both EQUIVALENT, below),
which stand in. The item stands in ``signoff/pending`` with a reason that
starts 'tool:'. Not tried for lack of time: a ``[[retimed]]`` entry for
those 33 registers, which would leave what they feed to rtl's random
cycles.

Whole sign-off of the new layout of rs_frame_dec-a1 with ``--record``: two
runs at ``-j 8`` (at commits d728d64 and add191e) were stopped by the
kernel's out-of-memory killer, at 25 and 31 minutes, with every group that
had ended passing (frozen, slack, electrical, equiv, power and coverage
among them); the first had a mutant proof beside it, the second nothing.
Sign-off now runs at ``-j 4`` (``SIGNOFF_CORES``). The present layout's
whole sign-off is that of the release run at c39b05e
(``runs/release_1_1.rst``): ``SIGNOFF FAIL rs_frame_dec-a1 (not signed
off): 29 passed; failed: rtl``, rtl failing exactly as on b1 (the same 31
registers), every other check passing, frozen among them; setup +0.194 ns,
hold +0.028 ns, 120.23 mW. The item stands in ``signoff/pending`` as a
'tool:' row, with ``make equivalence-a1`` standing in. The earlier layout's
rtl pass below shows that the fix's netlist bears on rtl's pairing; why is
not found.

rtl's unpaired registers, and two further attempts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 33 RTL registers that rtl pairs with nothing is one flip-flop
under two names. The Chien-Forney list register
``g_engine[e].u_trial_engine.u_chien_forney.list_byte[entry][bit]`` drives
the trial engine's output port ``result_bytes[8*entry+bit]`` and nothing
else (``rtl/chien_forney.sv``, correction list). The netlist names the
flip-flop by the register; rtl's reading of the RTL names these 33 bits,
all in entries 35 to 46, by the port. The earlier text of this record and
of ``release_1_1.rst`` calls them merged by synthesis; they are not merged,
only named differently. rtl's proof runs with a conflict limit of 100
(``&fraig -x -C 100; &sat -a -z -C 100`` in its ``abc.log.cmd``) and does
not pair them. Two attempts, each an rtl-only run with its own output
folder, one at a time or side by side at ``-j 4``:

1. A ``[[retimed]]`` entry naming the 33 RTL registers in both levels'
   configurations, as rtl's note suggests (commit e3137bd). rtl then
   stops on both levels, a1 in 1,613 s and b1 in 1,594 s: ``error run:
   nothing behind [[retimed]] changed in the random cycles
   (u_wb_arbiter.list_byte[35][5], u_wb_arbiter.list_byte[37][0],
   u_wb_arbiter.list_byte[37][2] and 28 more)``. The random runs never move
   the write-back list entries 35 to 46, so they cannot stand in for the
   pairing. The entry was taken out again (1eaf08d).
2. ``patience = 4``, which multiplies every tool's time-out, on level a1
   (the configuration of 1eaf08d with that key), 1,222 s: the same 31
   registers differ and the same 33 have no partner; the proof's command
   line keeps its conflict limit of 100.

A third attempt would need the netlist's flip-flops to carry the RTL
reading's names, and the metal fix keeps release 1.0's cells and names
(sign-off's ``[frozen]``), so none was made. The rows in
``signoff/pending`` give both attempts.

Earlier layout of level a1 (that of commit 2ba4d14's scripts, DEF SHA-256
661e2b78..., replaced by this record's): whole sign-off with ``--record`` at
commit 72eb72a, ``SIGNOFF PASS rs_frame_dec-a1: 30 passed; not applicable:
rebuilt, levels, faults, record``, 84 nets rerouted, 0 cells added or
moved, setup +0.194 ns, hold +0.029 ns. Its figures are level a1's rows in
``runs/signoff.csv``.

Own checks on the two levels
----------------------------

Run at commit add191e on the layouts of this record, each on its own:

- ``make equivalence-a1``: the patched RTL against 1.1's synthesised
  netlist, then a1's layout netlist against that, register by register:
  both EQUIVALENT.
- ``make equivalence-b1``: b1's layout netlist against a1's, register by
  register, scan included: EQUIVALENT.
- ``make scan-flush-a1``, ``scan-flush-b1``: SCAN FLUSH PASS on both layout
  netlists (16 chains, 15,045 scan flip-flops).
- ``make hold-area-b1``: b1 against a1, 139 hold cells of B's ECO, 0.047%
  of the cell area; every hold cell 0.900%; against 2%.
- ``make check-targets-a1``, ``-b1``: TARGETS PASS; ``make
  test-check-targets``: 21 of 21 cases as expected.
- ``make mutant-proofs-1-1``: the proofs of mutants 22, 97, 102 and 107 on
  the patched RTL, with their cases that must fail: 0 failed.
- ``make checksums-1-0``: both rebuilt release 1.0 DEFs carry release 1.0's
  SHA-256 sums; with one sum changed by a digit it fails.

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
levels from the layouts of this record. ``make compare-views-1-1``
(``eco/compare_views.py``; tolerance 0.010 ns on each Liberty value and
mean insertion delay, derived in the script from the chip's +0.061 ns port
hold; its damaged copies fail, ``make test-compare-views-1-1``, 17 cases),
run on them after ``make views views-b insertion-delay`` had made release
1.0's, **fails at both levels**:

- LEF: outline and pins are 1.0's; the Metal4 obstructions grow by
  1,058 um2 (a1) and 950 um2 (b1), within x 1,296 to 1,800 um and y 22 to
  138 um of the band, from the fix's Metal4 wire.
- Insertion delay: every mean within 0.001 ns of 1.0's at every corner.
- Liberty: clock-to-output arcs of ``out_data`` bits are slower than 1.0's
  by more than 0.010 ns: a1 at the slow corner ``out_data[0]``, ``[4]``,
  ``[8]``, ``[10]`` and ``[14]``, at most +0.060 ns (typical +0.032 ns,
  fast +0.017 ns); b1 ``out_data[0]``, ``[4]`` and ``[8]``, at most
  +0.060 ns (+0.032, +0.017 ns). No port net changed: the output registers'
  nets, which run east along the band at y 77 to 100 um, gained coupling
  from the fix's long runs there (the unsolved-column tap to the u3
  cluster among them). Setup and hold arcs and the core_clk minimum period
  (7.527 ns a1, 7.500 ns b1) equal 1.0's.

The east outputs keep +1.593 ns of their 3.85 ns budget in release 1.0's
sign-off, so 60 ps is inside the chip's budget; but the 1.1 views are not a
drop-in for 1.0's, and a chip must take the 1.1 LEF and Liberty. This is
listed as a miss; the comparison is not in CI.
