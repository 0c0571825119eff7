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

Commit c39b05e, cloned into a new folder beside the working copy, with
``build`` a new link to an empty folder under ``/var/cache`` and an empty
``HOME``; no other job ran beside it (only reads of its reports)::

    git clone MAIN RELEASE && cd RELEASE
    mkdir -p /var/cache/rsd/release11_build && ln -s /var/cache/rsd/release11_build build
    HOME=$(mktemp -d) make signoff

``runs/release_1_1_steps.tsv`` is the run's ``build/signoff/release/steps.tsv``
as it wrote it.

Verdicts
--------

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

Level a1's figures: setup +0.194 ns, hold +0.028 ns, 120.23 mW, wire
15.13 m, cell area 2,837,700 um2, 157,143 synthesised cells, frame cycles
131,773.

Level b1's figures (without ``--release``, its record check passing all
16 items): setup +0.221 ns, hold +0.021 ns, 120.09 mW, wire 15.04 m, cell
area 2,858,000 um2; the same as its ``--record`` run and release 1.0 B's.

Steps
-----

The sign-offs ran at ``-j 4`` (``SIGNOFF_CORES``); a1's took 68 min
(peak 26.4 GB in its largest process), b1's 72 min (27.5 GB).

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
