Release run 1.1
===============

The release run of release 1.1 (``make signoff``, ``tests/tests.mk``)
starts from a fresh clone with an empty build folder: release 1.0's tests
and the patched sources' tests; both revisions' release 1.0 layouts rebuilt
and their DEFs checked against release 1.0's SHA-256 sums; the two
synthesised netlists compared; the metal fix on each revision, to GDS and
hand-off views (release 1.0's views too, for the comparison); the whole
sign-offs of levels a1 and b1, one after the other; then every own check
on the two levels. A level with a row in ``signoff/pending`` runs without
``--release`` (nothing may be open under the release bars) and the step
says so.

Second run, commit d820d46
--------------------------

Commit d820d46, cloned into a new folder beside the working copy, with
``build`` a new link to an empty folder under ``/var/cache`` and an empty
``HOME``; no other job ran beside it (only reads of its reports)::

    git clone MAIN RELEASE && cd RELEASE
    mkdir -p /var/cache/rsd/release12_build && ln -s /var/cache/rsd/release12_build build
    HOME=$(mktemp -d) make signoff

Both levels now hold a 'tool:' row for rtl in ``signoff/pending``, so both
ran without ``--release``, and the steps say so. A start at 9fe242a a
little earlier, under ``env -i`` with an empty environment, lost
``FLOW_HOME``: its ``eco`` step stopped at the floorplan and every later
step failed at once. It was stopped and gives no result.

``runs/release_1_1_steps.tsv`` is this run's ``build/signoff/release/steps.tsv``
as it wrote it; the first run's steps are in the table under it.

Verdicts
~~~~~~~~

::

    SIGNOFF OPEN rs_frame_dec-a1 (not signed off): 29 passed; open: rtl; not applicable: lock, rebuilt, levels, faults
    SIGNOFF OPEN rs_frame_dec-b1 (not signed off): 29 passed; open: rtl; not applicable: lock, rebuilt, levels, faults

Every check but rtl passed at each level, frozen, equiv, drc, lvs, ir and
the record check among them (each figure within 2% of
``runs/signoff.csv``, 16 of 16 items). rtl is open on its registers item
as in the first run: 31 write-back list registers differ because 33 RTL
registers, each a Chien-Forney list register that the RTL reading names
by the trial engine's output port, have no partner (``signoff/pending``,
``runs/metal_fix.rst``).

Level a1's figures: setup +0.194 ns, hold +0.028 ns, 120.23 mW, wire
15.13 m, cell area 2,837,700 um2, 157,143 synthesised cells, frame cycles
131,773; the same as the first run's.

Level b1's figures: setup +0.221 ns, hold +0.021 ns, 120.09 mW, wire
15.04 m, cell area 2,858,000 um2; the same as the first run's and as
release 1.0 B's.

``checksums-1-0`` found both rebuilt release 1.0 DEFs equal to release
1.0's (SHA-256 ``95dad433...`` and ``3a936d49...``), and after the run
``sha256sum`` found both levels' DEFs equal to those of
``runs/metal_fix.rst`` and of the first run (a1 ``cf27aaa8...``, b1
``bcf54f01...``).

Steps
~~~~~

The sign-offs ran at ``-j 4`` (``SIGNOFF_CORES``). The table is generated
by ``tools/steps_table.py`` from ``runs/release_1_1_steps.tsv``.

================================  ====  ===========  ===========  ===================
Step                              Exit  Wall time    Peak memory  Started (UTC)
================================  ====  ===========  ===========  ===================
``test``                          0     10 min 44 s  0.8 GB       2026-12-24 16:27:03
``frame-good-sources``            0     16 s         0.1 GB       2026-12-24 16:37:47
``frame-good-model``              0     36 s         0.1 GB       2026-12-24 16:38:03
``frame-good-bench``              0     1 min 7 s    0.4 GB       2026-12-24 16:38:39
``frame-good-units``              0     28 s         0.3 GB       2026-12-24 16:39:46
``frame-good-bench-1p0``          0     42 s         0.4 GB       2026-12-24 16:40:14
``frame-good-bench-bad-trailer``  0     43 s         0.4 GB       2026-12-24 16:40:56
``eco``                           0     7 min 14 s   6.4 GB       2026-12-24 16:41:39
``eco-b``                         0     5 min 26 s   6.9 GB       2026-12-24 16:48:52
``checksums-1-0``                 0     4 s          0.0 GB       2026-12-24 16:54:18
``frame-good-compare``            0     46 s         1.0 GB       2026-12-24 16:54:22
``metal-fix-a1``                  0     6 min 23 s   4.6 GB       2026-12-24 16:55:08
``gds-a1``                        0     28 s         0.7 GB       2026-12-24 17:01:31
``metal-fix-b1``                  0     7 min 42 s   4.6 GB       2026-12-24 17:01:59
``gds-b1``                        0     31 s         0.7 GB       2026-12-24 17:09:41
``views``                         0     1 min 4 s    4.5 GB       2026-12-24 17:10:13
``views-b``                       0     1 min 13 s   4.6 GB       2026-12-24 17:11:17
``views-a1``                      0     45 s         4.4 GB       2026-12-24 17:12:30
``views-b1``                      0     47 s         4.4 GB       2026-12-24 17:13:15
``signoff-a1``                    0     83 min 12 s  25.5 GB      2026-12-24 17:14:03
``signoff-b1``                    0     73 min 1 s   26.6 GB      2026-12-24 18:37:15
``scan-flush-a1``                 0     6 min 7 s    2.6 GB       2026-12-24 19:50:16
``scan-flush-b1``                 0     5 min 45 s   2.6 GB       2026-12-24 19:56:23
``check-targets-a1``              0     2 s          0.7 GB       2026-12-24 20:02:08
``check-targets-b1``              0     2 s          0.7 GB       2026-12-24 20:02:10
``test-check-targets``            0     1 min 14 s   0.7 GB       2026-12-24 20:02:13
``equivalence-a1``                0     1 min 0 s    3.1 GB       2026-12-24 20:03:27
``equivalence-b1``                0     14 s         0.7 GB       2026-12-24 20:04:27
``hold-area-b1``                  0     7 s          0.2 GB       2026-12-24 20:04:42
``check-lef-a1``                  0     6 s          0.0 GB       2026-12-24 20:04:49
``check-lef-b1``                  0     6 s          0.0 GB       2026-12-24 20:04:54
``check-spef-a1``                 0     41 s         0.4 GB       2026-12-24 20:05:01
``check-spef-b1``                 0     44 s         0.4 GB       2026-12-24 20:05:42
``check-liberty-a1``              0     8 s          0.9 GB       2026-12-24 20:06:26
``check-liberty-b1``              0     8 s          0.9 GB       2026-12-24 20:06:35
``check-netlist-a1``              0     28 s         0.7 GB       2026-12-24 20:06:43
``check-netlist-b1``              0     26 s         0.7 GB       2026-12-24 20:07:10
``test-view-checks``              0     4 min 40 s   1.0 GB       2026-12-24 20:07:36
``insertion-delay``               0     32 s         1.2 GB       2026-12-24 20:12:16
``compare-views-1-1``             2     36 s         1.1 GB       2026-12-24 20:12:48
``test-compare-views-1-1``        0     8 s          0.1 GB       2026-12-24 20:13:24
``mutant-proofs-1-1``             0     17 min 58 s  10.6 GB      2026-12-24 20:13:32
================================  ====  ===========  ===========  ===================

Every step but one ended with exit 0. ``compare-views-1-1`` ended with exit 2, as in the first run and ``runs/metal_fix.rst``: five ``out_data`` clock-to-output arcs up to +0.060 ns over release 1.0's at a1, three at b1, and about 1,000 um2 more Metal4 obstruction (1,058 um2 at a1); insertion delay within 0.001 ns. ``equivalence-a1`` and ``equivalence-b1``: EQUIVALENT; ``scan-flush-a1``, ``-b1``: SCAN FLUSH PASS; ``check-targets-a1``, ``-b1``: TARGETS PASS; ``hold-area-b1``: 139 hold cells of B's ECO; ``mutant-proofs-1-1``: 0 failed (its seen-to-fail variants fail as they should). The signoff-a1 and signoff-b1 steps end with exit 0, since SIGNOFF OPEN exits 0. ``make signoff`` ended with exit 2 (its recipe returns 1 after the failed ``compare-views-1-1`` step), at 20:31 UTC, 4 h 4 min after its start.

Comparison with the README's targets table for 1.1: the sign-off rows (setup, hold, transition, power and IR drop, frozen, DRC and LVS, the function row) are this run's figures; the spare, nets-rerouted and hold-cell rows read the same in this run's ``check-targets-a1``, ``-b1``, ``metal-fix-a1``, ``-b1`` and ``hold-area-b1`` logs; the port-arc row is this run's ``compare-views-1-1``.

First run, commit c39b05e
-------------------------

Commit c39b05e, cloned into a new folder beside the working copy, with
``build`` a new link to an empty folder under ``/var/cache`` and an empty
``HOME``; no other job ran beside it (only reads of its reports)::

    git clone MAIN RELEASE && cd RELEASE
    mkdir -p /var/cache/rsd/release11_build && ln -s /var/cache/rsd/release11_build build
    HOME=$(mktemp -d) make signoff

``runs/release_1_1_first_steps.tsv`` is the run's ``build/signoff/release/steps.tsv``
as it wrote it.

Verdicts
~~~~~~~~

::

    SIGNOFF FAIL rs_frame_dec-a1 (not signed off): 29 passed; failed: rtl; not applicable: lock, rebuilt, levels, faults
    SIGNOFF OPEN rs_frame_dec-b1 (not signed off): 29 passed; open: rtl; not applicable: lock, rebuilt, levels, faults

Level a1 ran with ``--release`` (``signoff/pending`` held no a1 row at
c39b05e). Every check but rtl passed, the record check among them (each
figure within 2% of ``runs/signoff.csv``). rtl fails on its registers
item: 31 write-back list registers fed by 33 RTL registers that synthesis
merged with the Chien-Forney list bytes, which rtl does not pair (as on
b1's ``--record`` run; ``runs/metal_fix.rst``). Level b1 holds a
'tool:' row for the same item and ran without ``--release``.
(The 33 are not merged, as this paragraph first said: each is one
flip-flop under two names, as the second run's verdicts give.)

Level a1's figures: setup +0.194 ns, hold +0.028 ns, 120.23 mW, wire
15.13 m, cell area 2,837,700 um2, 157,143 synthesised cells, frame cycles
131,773.

Level b1's figures (without ``--release``, its record check passing all
16 items): setup +0.221 ns, hold +0.021 ns, 120.09 mW, wire 15.04 m, cell
area 2,858,000 um2; the same as its ``--record`` run and release 1.0 B's.

Steps
~~~~~

The sign-offs ran at ``-j 4`` (``SIGNOFF_CORES``); a1's took 68 min
(peak 26.4 GB in its largest process), b1's 72 min (27.5 GB).
The table is generated by ``tools/steps_table.py`` from
``runs/release_1_1_first_steps.tsv``, which ``tools/timed_step.sh`` wrote.

================================  ====  ===========  ===========  ===================
Step                              Exit  Wall time    Peak memory  Started (UTC)
================================  ====  ===========  ===========  ===================
``test``                          0     9 min 5 s    0.8 GB       2026-12-24 07:37:36
``frame-good-sources``            0     10 s         0.1 GB       2026-12-24 07:46:42
``frame-good-model``              0     20 s         0.1 GB       2026-12-24 07:46:52
``frame-good-bench``              0     42 s         0.4 GB       2026-12-24 07:47:12
``frame-good-units``              0     21 s         0.3 GB       2026-12-24 07:47:53
``frame-good-bench-1p0``          0     32 s         0.4 GB       2026-12-24 07:48:14
``frame-good-bench-bad-trailer``  0     29 s         0.4 GB       2026-12-24 07:48:46
``eco``                           0     5 min 41 s   6.3 GB       2026-12-24 07:49:15
``eco-b``                         0     4 min 13 s   6.9 GB       2026-12-24 07:54:56
``checksums-1-0``                 0     4 s          0.0 GB       2026-12-24 07:59:09
``frame-good-compare``            0     37 s         1.0 GB       2026-12-24 07:59:13
``metal-fix-a1``                  0     4 min 41 s   4.6 GB       2026-12-24 07:59:50
``gds-a1``                        0     23 s         0.7 GB       2026-12-24 08:04:31
``metal-fix-b1``                  0     5 min 52 s   4.6 GB       2026-12-24 08:04:54
``gds-b1``                        0     27 s         0.7 GB       2026-12-24 08:10:46
``views``                         0     58 s         4.5 GB       2026-12-24 08:11:13
``views-b``                       0     1 min 1 s    4.5 GB       2026-12-24 08:12:10
``views-a1``                      0     34 s         4.4 GB       2026-12-24 08:13:11
``views-b1``                      0     37 s         4.4 GB       2026-12-24 08:13:45
``signoff-a1``                    2     68 min 16 s  26.4 GB      2026-12-24 08:14:23
``signoff-b1``                    0     72 min 19 s  27.5 GB      2026-12-24 09:22:39
``scan-flush-a1``                 0     5 min 29 s   2.6 GB       2026-12-24 10:34:58
``scan-flush-b1``                 0     5 min 27 s   2.6 GB       2026-12-24 10:40:27
``check-targets-a1``              0     2 s          0.7 GB       2026-12-24 10:45:54
``check-targets-b1``              0     2 s          0.7 GB       2026-12-24 10:45:56
``test-check-targets``            0     59 s         0.7 GB       2026-12-24 10:45:58
``equivalence-a1``                0     59 s         3.1 GB       2026-12-24 10:46:57
``equivalence-b1``                0     15 s         0.7 GB       2026-12-24 10:47:56
``hold-area-b1``                  0     7 s          0.2 GB       2026-12-24 10:48:12
``check-lef-a1``                  0     8 s          0.0 GB       2026-12-24 10:48:18
``check-lef-b1``                  0     7 s          0.0 GB       2026-12-24 10:48:27
``check-spef-a1``                 0     37 s         0.4 GB       2026-12-24 10:48:34
``check-spef-b1``                 0     40 s         0.4 GB       2026-12-24 10:49:12
``check-liberty-a1``              0     7 s          0.9 GB       2026-12-24 10:49:51
``check-liberty-b1``              0     8 s          0.9 GB       2026-12-24 10:49:58
``check-netlist-a1``              0     27 s         0.7 GB       2026-12-24 10:50:06
``check-netlist-b1``              0     24 s         0.7 GB       2026-12-24 10:50:33
``test-view-checks``              0     4 min 15 s   1.0 GB       2026-12-24 10:50:58
``insertion-delay``               0     34 s         1.2 GB       2026-12-24 10:55:12
``compare-views-1-1``             2     35 s         1.1 GB       2026-12-24 10:55:46
``test-compare-views-1-1``        0     8 s          0.1 GB       2026-12-24 10:56:21
================================  ====  ===========  ===========  ===================

Every step but two ended with exit 0. ``signoff-a1`` ended with exit 2 (SIGNOFF FAIL, rtl, above). ``compare-views-1-1`` ended with exit 2, as in ``runs/metal_fix.rst``: five ``out_data`` clock-to-output arcs up to +0.060 ns over release 1.0's at a1, three at b1, and about 1,000 um2 more Metal4 obstruction; insertion delay within 0.001 ns. ``checksums-1-0`` found both rebuilt release 1.0 DEFs equal to release 1.0's (SHA-256 ``95dad433...`` and ``3a936d49...``). After the run, ``sha256sum`` found both levels' DEFs of this run equal to those of ``runs/metal_fix.rst`` (a1 ``cf27aaa8...``, b1 ``bcf54f01...``).

The last step, ``mutant-proofs-1-1``, was stopped after its start, with the run, to end the session in time; it is not in the table. Its run earlier at add191e, on the same patched RTL, ended with 0 failed (``runs/metal_fix.rst``). ``make signoff`` therefore did not end: its exit status is not recorded.

Comparison with the README's targets table for 1.1: the sign-off rows (setup, hold, transition, power and IR drop, frozen, DRC and LVS, the function row) are this run's figures; the spare, nets-rerouted and hold-cell rows read the same in this run's ``check-targets-a1``, ``-b1``, ``metal-fix-a1``, ``-b1`` and ``hold-area-b1`` logs; the port-arc row is this run's ``compare-views-1-1``.
