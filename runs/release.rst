Release run 1.0
===============

The release run builds both revisions from a fresh clone with an empty build
folder, to GDS and every hand-off view, runs the whole sign-off of each with
the release bars (``--release``: nothing may be open, every figure within 2%
of ``runs/signoff.csv``), and then every check of the project's own.

Commit d3ac5c7, cloned into a new folder beside the working copy, with
``build`` a new link to an empty folder under ``/var/cache`` and an empty
``HOME``; the machine had no other job::

    git clone MAIN RELEASE && cd RELEASE
    mkdir -p /var/cache/rsd/release_build && ln -s /var/cache/rsd/release_build build
    HOME=$(mktemp -d) make signoff

``make signoff`` (``tests/tests.mk``) runs each step through
``tools/timed_step.sh``, which writes the step's wall time and the peak
resident memory of its largest process to ``build/signoff/release/steps.tsv``;
``runs/release_steps.tsv`` is that file as the run wrote it.

A first run at commit 69e4e06 stopped at both sign-off steps at once:
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in
a run of your own``. The target had passed ``--record`` with ``--release``;
commit d3ac5c7 drops ``--record``, and the run below is the second, from a new
clone. The first run's steps before the sign-offs, and its scan flush, target
check, clock report and equivalence check, had passed.

Verdicts
--------

::

    SIGNOFF PASS rs_frame_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rs_frame_dec-b: 31 passed; not applicable: rebuilt, levels, faults

Notes that both runs print: the kit's extra DRC rules are not run (a release
of over 10,000 cells leaves them out) and density is not checked; the SRAM
macros are black boxes to DRC and LVS; the slow and fast parasitics are the
typical extraction's capacitance times 1.12 and 0.88; rtl leaves 259 of
50,306 compare points to 20,000 random cycles; mutant 22 survives on the
unread fill flag, and 97, 102 and 107 survive the bench (``make
mutant-proofs`` proves them unobservable, below).

Steps
-----

======================  ====  ===========  ===========  ====================
Step                    Exit  Wall time    Peak memory  Started (UTC)
======================  ====  ===========  ===========  ====================
``test``                0     10 min 32 s  0.8 GB       2026-12-23 04:03:32
``eco``                 0     6 min 58 s   6.3 GB       2026-12-23 04:14:04
``gds``                 0     25 s         0.7 GB       2026-12-23 04:21:02
``eco-b``               0     5 min 20 s   6.9 GB       2026-12-23 04:21:26
``gds-b``               0     28 s         0.7 GB       2026-12-23 04:26:46
``views``               0     36 s         4.5 GB       2026-12-23 04:27:15
``views-b``             0     42 s         4.5 GB       2026-12-23 04:27:50
``signoff-a``           0     49 min 58 s  23.9 GB      2026-12-23 04:28:32
``signoff-b``           0     69 min 47 s  27.2 GB      2026-12-23 05:18:30
``scan-flush``          0     6 min 40 s   2.6 GB       2026-12-23 06:28:18
``check-targets``       0     1 s          0.2 GB       2026-12-23 06:34:57
``clock-report``        0     38 s         4.6 GB       2026-12-23 06:34:58
``equivalence``         0     59 s         3.0 GB       2026-12-23 06:35:37
``equivalence-b``       0     12 s         0.9 GB       2026-12-23 06:36:36
``hold-area-b``         0     6 s          0.2 GB       2026-12-23 06:36:48
``clock-cells-b``       0     3 s          0.9 GB       2026-12-23 06:36:54
``check-lef``           0     7 s          0.0 GB       2026-12-23 06:36:57
``check-lef-b``         0     7 s          0.0 GB       2026-12-23 06:37:04
``check-spef``          0     38 s         0.4 GB       2026-12-23 06:37:11
``check-spef-b``        0     47 s         0.4 GB       2026-12-23 06:37:49
``check-liberty``       0     10 s         1.0 GB       2026-12-23 06:38:36
``check-liberty-b``     0     9 s          1.0 GB       2026-12-23 06:38:46
``check-netlist``       0     28 s         0.7 GB       2026-12-23 06:38:55
``check-netlist-b``     0     27 s         0.7 GB       2026-12-23 06:39:22
``test-view-checks``    0     3 min 37 s   1.0 GB       2026-12-23 06:39:50
``insertion-delay``     0     23 s         1.2 GB       2026-12-23 06:43:26
``timing-compare``      0     46 s         8.5 GB       2026-12-23 06:43:49
``mutant-proofs``       2     6 s          0.2 GB       2026-12-23 06:44:35
======================  ====  ===========  ===========  ====================

The steps took 2 h 41 min in all. Peak memory is that of the step's largest
process (GNU time), not the sum of its processes.

``make signoff`` ended with exit 2: every step passed but the last,
``mutant-proofs``. There 14 of its 16 proofs stopped with "the design was
not read": ``prove.sh`` passed the folder ``build/checks/mutants`` as a
relative path, and the model checks run from inside each proof's own
folder, so Yosys looked for the copied sources under the wrong folder. The
proofs had passed before only with an absolute folder. The fix (commit
3c7d6c7) makes the folder absolute and real in ``prove.sh``; it changes
no input of the layouts, views or sign-off. ``make mutant-proofs`` then ran
alone in the working copy at commit 3c7d6c7, on the same RTL, beside a CI
run: every proof passed and every negative case failed as required
("mutant proofs: 0 failed", exit 0, 14 min 3 s). The whole
``make signoff`` has not run again at the fixed commit.

The layouts are the same files as those of runs a_full5 and b_full3: the
release build's ``5_4_eco.def`` and ``revision_b/6_5_eco.def`` have the same
SHA-256 sums as the DEFs those runs judged, so the flow repeats exactly at
its fixed thread counts.

Figures
-------

Sign-off figures of each level (``report.json`` of each run; the ``record``
check found every recorded figure within 2% of ``runs/signoff.csv``, and in
fact equal to it):

=========================================  =================  =================
Figure                                     Revision A         Revision B
=========================================  =================  =================
Setup WNS, every mode and corner           +0.194 ns          +0.221 ns
Hold WNS, every mode and corner            +0.029 ns          +0.021 ns
Worst data transition (limit)              1.079 ns (1.2)     0.686 ns (0.75)
Scan shift setup, slow                     +1.046 ns          --
Power, workload, typical                   120.22 mW          120.08 mW
Static IR drop, worst rail                 0.086% (1.03 mV)   0.126%
Die area                                   7,243,869 um2      7,243,869 um2
Placed cells                               196,357            198,077
Cell area                                  2,837,732 um2      2,858,005 um2
Wire length                                15.12 m            15.03 m
Router violations, DRC markers             0, 0               0, 0
LVS                                        11 of 11 items     11 of 11 items
rtl: compare points on random cycles       259 of 50,306      259 of 50,306
Coverage, lines and branches               99.8%, 99.2%       as A
Mutants caught, all and control            29 of 30, 17 of    as A
                                           20
Frame cycles, bench workload               131,773            131,773
Cells added, moved, resized (frozen)       --                 1,720, 988, 1,286
=========================================  =================  =================

Revision B's frozen check found no change of ports, logic, clock tree, pins,
pin order or outline against revision A's DEF, and its goals hold (1,720 of
at most 3,927 cells added, 988 of at most 9,817 moved).

The README's targets table
--------------------------

Every row of the README's targets table was compared with this run. The
sign-off rows (setup, hold, transition, scan modes, die area, utilisation,
IR drop, frame cycles, cells, DRC and LVS, revision B's hold, transition,
setup and cell counts) equal the figures of runs a_full5 and b_full3 that the
table gave before, since the layouts are the same files; their Run column
now names this run. The rows from the project's own checks (spare cells,
SRAM clock lead, hold-cell area, layout netlist against revision A) read
the same in this run's logs (Steps above). Two rows changed: rtl, open
before with the ``[[retimed]]`` entry, now passes at both levels; and the
hand-off views, new in this table, pass their checks. The port-budget row
keeps the figures of a_full5 for the input paths and the port hold (this
run's output figure is the same, +1.593 ns).
