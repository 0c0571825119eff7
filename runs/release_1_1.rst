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

The run's later steps are recorded below when it ends.
