Release notes
=============

Release 1.1 (not yet released)
------------------------------

Release 1.1 adds the frame-good flag to trailer word 0 as a metal-only fix
on both released revisions. It is not signed off: in its release run
(``runs/release_1_1.rst``) both levels pass every sign-off check but rtl,
which pairs no netlist register with 33 RTL registers: each is one
flip-flop that the netlist names by its Chien-Forney list register and
rtl's reading of the RTL by the trial engine's output port that it drives.
A ``[[retimed]]`` entry and ``patience = 4`` did not clear it
(``runs/metal_fix.rst``); the project's equivalence proofs stand in
(``signoff/pending``, 'tool:' rows).

Interface
~~~~~~~~~

- Trailer word 0, bit 31: ``frame_good``. The passes count moves from bits
  31:24 to bits 30:24; bits 30:27 are 0. A reader written for release 1.0
  must mask bit 31.
- Nothing else changes: the other trailer words, payload, ports, timing,
  resets and the test protocol are release 1.0's.

Design and verification
~~~~~~~~~~~~~~~~~~~~~~~

- ``rtl/`` stays at release 1.0. The RTL, model, case generator, top-level
  bench and output-unit bench changes are patches in ``eco/`` that make
  applies to copies under ``build/flow/frame_good/`` (``eco/frame_good.mk``).
- Four new cases test the flag; the cases that expect it set fail on the 1.0
  RTL (``make frame-good-bench-1p0``), and the check of bits 30:27 fails on
  an RTL with bit 30 set (``make frame-good-bench-bad-trailer``).
- The synthesised netlists of 1.0 and 1.1 hold the same 15,045 flip-flops;
  the next-state logic of eight register inputs changed
  (``make frame-good-compare``).

Layout
~~~~~~

- Levels ``rs_frame_dec-a1`` and ``rs_frame_dec-b1``: revision A's and
  revision B's release 1.0 databases with the fix made from the same 40
  spare cells by one script (``eco/metal_fix.tcl``, ``eco/metal_route.tcl``);
  only the fix's nets are routed, on Metal1 to Metal4, with every other net
  held; Via4 and above are unchanged.
- The LEF's Metal4 obstructions grow by about 1,000 um2 in the band, and
  five ``out_data`` clock-to-output arcs are up to 60 ps slower at the slow
  corner (coupling from the fix's wires): the 1.1 LEF and Liberty replace
  1.0's (``doc/integration.rst``).
- New checks of the two levels: ``make equivalence-a1``, ``equivalence-b1``,
  ``scan-flush-a1``, ``scan-flush-b1``, ``hold-area-b1``,
  ``mutant-proofs-1-1`` and ``checksums-1-0``; ``make signoff`` is now the
  release run of 1.1, and release 1.0's is ``make signoff-1-0``.
- ``make check-targets`` counts spare cells used and left by region and
  accepts a used spare only as the fix's list names it; it now also judges
  routed databases (fillers left out of utilisation, scan trace through
  delay cells, row fill from the fence file).

Release 1.0
-----------

Release 1.0 is the commit of the release run recorded in
``runs/release.rst``: both revisions built from a clean checkout by
``make signoff``, with their whole sign-offs at the release bars and every
check of the project's own. What changed since the first signed-off layouts
(revision A in run a_full4 at commit 541437b, revision B in run b_full2 at
commit b23424d):

Layout
~~~~~~

- Spare cells for metal-only fixes: 199 groups of ten cells (1,990 cells,
  about 1% of the placed cells) at a 140 um pitch by region, fixed and
  do-not-touch, in no scan chain (``flow/spares.tcl``; counted by
  ``make check-targets``).
- The key-equation fences are sized from the measured cell area of the first
  layout, so that revision B's repair has room: the fullest key-equation bin
  went from 74.4% to 66.7% after revision A and from 77.4% to 67.7% after
  revision B, with no bin over 70%.
- The die-area goal of at most 7,250,000 um2 is in the specification's
  limits; the die is 7,243,869 um2, unchanged.
- The layout's timing moved with these changes and with the Liberty below:
  setup +0.194 ns and hold +0.029 ns for revision A, +0.221 ns and +0.021 ns
  for revision B (runs a_full5 and b_full3; the release run built the same
  files and repeated every figure).

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

- Sign-off reads the kit's own standard-cell Liberty (revision 0.1.4) at
  each corner, as the flow does, in place of the flow platform's copies; the
  flow's setup now reads within 29 ps of sign-off's, hold within 2 ps
  (``runs/timing_correlation.rst``).
- The ``[[retimed]]`` entry for the write-back lists is gone: on this layout
  the rtl check pairs and proves those registers (``runs/closure.rst``), and
  ``signoff/pending`` is empty.
- Coverage runs in CI with the other source-only sign-off groups.

Hand-off views
~~~~~~~~~~~~~~

- The LEF abstract's outline is fixed: it gives the die's width and height as
  SIZE and an ORIGIN of -0.080 -1.340, since the die's lower-left corner lies
  off the coordinate origin. Earlier abstracts gave the upper-right corner
  as SIZE and no ORIGIN, so a block placed from them lay 0.08 um and 1.34 um
  off its pins' edges.
- Each view of both revisions is read back by a check of the project's own
  (LEF, Liberty, netlist with SDC, SPEF), each seen to fail on damaged copies
  (``doc/integration.rst``, ``tests/views/``).
- ``make insertion-delay`` gives each clock's insertion delay at each corner.

Project checks
~~~~~~~~~~~~~~

- ``make signoff`` times every step and runs the view checks, the insertion
  delay report, the flow's timing comparison and the mutant proofs after
  the two whole sign-offs, which now run with ``--release`` (which compares
  every figure with ``runs/signoff.csv`` and writes no record).
- ``make hold-area-b`` reads revision B's hold-cell target two ways (the
  ECO's own cells, and every hold cell with revision A's included) and fails
  if either reaches 2%.
- ``make mutant-proofs`` proves surviving mutants 22, 97, 102 and 107
  unobservable (``runs/mutant_proofs.rst``); CI runs it, with the hand-off
  views and their checks.
- ``make clock-nets-b`` and ``make sram-clock-stages-b`` trace revision B's
  SRAM clock shift to the ECO's wires beside the west trunk
  (``runs/clock_shift_b.rst``).
- ``make timing-compare`` gives the flow's worst paths to set beside
  sign-off's.

Integration
~~~~~~~~~~~

- ``doc/integration.rst`` gains the view table, the pin table by edge and
  layer, the clocks' insertion delay at each corner and what the chip
  balances against it, the port budgets as timed, the IR-drop share, the
  spare cells, revision B's differences and the weaknesses that bear on
  integration.
