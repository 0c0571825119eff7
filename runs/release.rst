Release run 1.0
===============

The release run builds both revisions from a fresh clone with an empty build
folder, to GDS and every hand-off view, runs the whole sign-off of each with
the release bars (``--release``: nothing may be open, every figure within 2%
of ``runs/signoff.csv``), and then every check of the project's own.

Commit 2c15f9c, cloned into a new folder beside the working copy, with
``build`` a new link to an empty folder under ``/var/cache`` and an empty
``HOME``; no other job ran beside it (only reads of its reports)::

    git clone MAIN RELEASE && cd RELEASE
    mkdir -p /var/cache/rsd/release_build && ln -s /var/cache/rsd/release_build build
    HOME=$(mktemp -d) make signoff

``make signoff`` (``tests/tests.mk``) runs each step through
``tools/timed_step.sh``, which writes the step's wall time and the peak
resident memory of its largest process to ``build/signoff/release/steps.tsv``;
``runs/release_steps.tsv`` is that file as the run wrote it. Earlier
attempts are listed at the end.

Verdicts
--------

::

    SIGNOFF PASS rs_frame_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rs_frame_dec-b: 31 passed; not applicable: rebuilt, levels, faults

Notes that both runs print: the kit's extra DRC rules are not run (a release
of over 10,000 cells leaves them out) and density is not checked; the SRAM
macros are black boxes to DRC and LVS; the slow and fast parasitics are the
typical extraction's capacitance times 1.12 and 0.88; rtl leaves 259 of
50,306 compare points to 20,000 random cycles; mutants 22, 97, 102 and 107
survive the bench (``make mutant-proofs``, a step of this run, proves them
unobservable; ``runs/mutant_proofs.rst``).

Steps
-----

======================  ====  ===========  ===========  ====================
Step                    Exit  Wall time    Peak memory  Started (UTC)
======================  ====  ===========  ===========  ====================
``test``                0     8 min 23 s   0.8 GB       2026-12-23 09:45:55
``eco``                 0     5 min 31 s   6.3 GB       2026-12-23 09:54:18
``gds``                 0     20 s         0.7 GB       2026-12-23 09:59:49
``eco-b``               0     3 min 59 s   6.9 GB       2026-12-23 10:00:09
``gds-b``               0     22 s         0.7 GB       2026-12-23 10:04:08
``views``               0     32 s         4.5 GB       2026-12-23 10:04:31
``views-b``             0     34 s         4.5 GB       2026-12-23 10:05:02
``signoff-a``           0     46 min 56 s  23.7 GB      2026-12-23 10:05:37
``signoff-b``           0     46 min 36 s  27.0 GB      2026-12-23 10:52:33
``scan-flush``          0     4 min 34 s   2.6 GB       2026-12-23 11:39:09
``check-targets``       0     1 s          0.2 GB       2026-12-23 11:43:43
``clock-report``        0     32 s         4.6 GB       2026-12-23 11:43:43
``equivalence``         0     47 s         3.1 GB       2026-12-23 11:44:15
``equivalence-b``       0     9 s          0.9 GB       2026-12-23 11:45:02
``hold-area-b``         0     5 s          0.2 GB       2026-12-23 11:45:11
``clock-cells-b``       0     3 s          0.9 GB       2026-12-23 11:45:16
``check-lef``           0     6 s          0.0 GB       2026-12-23 11:45:18
``check-lef-b``         0     6 s          0.0 GB       2026-12-23 11:45:24
``check-spef``          0     32 s         0.4 GB       2026-12-23 11:45:30
``check-spef-b``        0     32 s         0.4 GB       2026-12-23 11:46:02
``check-liberty``       0     6 s          1.0 GB       2026-12-23 11:46:33
``check-liberty-b``     0     6 s          1.0 GB       2026-12-23 11:46:39
``check-netlist``       0     19 s         0.7 GB       2026-12-23 11:46:45
``check-netlist-b``     0     20 s         0.7 GB       2026-12-23 11:47:04
``test-view-checks``    0     3 min 6 s    1.0 GB       2026-12-23 11:47:24
``insertion-delay``     0     20 s         1.2 GB       2026-12-23 11:50:30
``timing-compare``      0     32 s         8.5 GB       2026-12-23 11:50:50
``mutant-proofs``       0     12 min 32 s  10.6 GB      2026-12-23 11:51:22
======================  ====  ===========  ===========  ====================

The steps took 2 h 17 min in all, and every one ended with exit 0;
``make signoff`` ended with exit 0. Peak memory is that of the step's
largest process (GNU time), not the sum of its processes.

The layouts are the same files as those of runs a_full5 and b_full3 and of
the earlier release attempts: the release build's ``5_4_eco.def`` and
``revision_b/6_5_eco.def`` have the SHA-256 sums ``95dad433...`` and
``3a936d49...``, as the DEFs those runs judged, so the flow repeats exactly
at its fixed thread counts.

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
IR drop, frame cycles, cells, DRC and LVS, rtl, revision B's hold,
transition, setup and cell counts) equal the figures of the earlier release
attempt at d3ac5c7 and of runs a_full5 and b_full3, since the layouts are
the same files; their Run column names this run. The rows from the
project's own checks (spare cells, SRAM clock lead, hold-cell area, layout
netlist against revision A, hand-off views) read the same in this run's
logs. The port-budget row keeps the figures of a_full5 for the input paths
and the port hold (this run's output figure is the same, +1.593 ns).

Earlier attempts
----------------

- Commit 69e4e06: both sign-off steps stopped at once with "SIGNOFF ERROR:
  CI and releases compare figures with the record; write it in a run of your
  own", since the target passed ``--record`` with ``--release``. Commit
  d3ac5c7 dropped ``--record``.
- Commit d3ac5c7 (2 h 41 min, the machine to itself): both sign-offs passed
  with the verdicts above (A 30 passed, 50 min, 23.9 GB; B 31 passed,
  70 min, 27.2 GB), and every step but the last: ``mutant-proofs`` stopped
  at once, since ``prove.sh`` took make's relative folder and its model
  checks run from inside each proof's folder (14 of 16 proofs could not read
  their sources). Commit 3c7d6c7 names the folder by its real, absolute path.
- Commit 17a7be0: the machine was not left to the run. Reports of revision
  B's clock nets and the first runs of mutant 22's proofs
  (``runs/clock_shift_b.rst``, ``runs/mutant_proofs.rst``) ran beside it,
  and during the sign-off of revision B the kernel's out-of-memory handler
  killed the sign-off process (26.8 GB resident), 1,312 s into the step,
  after its ``macros`` group had passed. Sign-off of revision A had passed
  (30 passed, 2,714 s), and every other step reached before it was stopped
  passed. The run was stopped and started again, as the run above, from a
  new clone of the next commit, with nothing beside it.
