Surviving mutants 97, 102 and 107: proofs by the equivalence checker
====================================================================

Sign-off's mutants check (runs a_full4 and a_full5) leaves four survivors on
the bench. Mutant 22 (the stored fill flag of each entry, which nothing
reads) stays listed with that reason. Mutants 97, 102 and 107 were said to
change nothing at the ports by argument only; this record gives the attempt
to prove each with the equivalence checker. None is proved yet, so all three
stay open.

Method
------

Each mutant is a patch in ``tests/mutants/`` (``97.patch``, ``102.patch``,
``107.patch``), made from the change that sign-off prints for it.
``make mutant-proofs`` (``tests/mutants/mutants.mk``, ``prove.sh``) copies
the RTL into ``build/checks/mutants/<n>/``, applies the patch to one copy,
writes both as references with the synthesis tool, lowers them to gate cells
with Yosys (the checker takes no word-level cells in the candidate), and runs
the equivalence checker (``tools/eqcheck_mutant.yaml``: from a reset of both
designs, registers free, undriven values taken as 0 on both sides, four
threads, 900 s). A proof passes only with exit 0; an undecided one (exit 2)
fails. ``observable.patch`` makes an observable change in the output unit
(``out_done`` without ``out_ready``), which must end not equivalent (exit 1),
and it does. The target is not in CI, since it fails today.

The boundaries are harnesses that wire the real modules as ``rs_frame_dec``
does, with every other input free, so that they allow more behaviour than the
top does. That the wiring matches the top was checked by reading only. The
harnesses fix E = 2 and hold ``scan_en`` low, so they cover functional mode.

Results
-------

Commit 6ad20c9 with the files above; times are wall-clock, four threads,
beside layout runs.

==============  ==================================================  ==========================
Proof           Boundary                                            Result
==============  ==================================================  ==========================
97, top         ``rs_frame_dec``                                    undecided (exit 2), 8 min
97, output      ``out_unit_view``: ``out_row`` and ``out_column``   equivalent (exit 0), 3 s
                compared only while ``out_read`` is high
97, store       ``frame_store`` fed masked against unmasked, with   undecided (exit 2), 576 s
                a model of the bank macro that reads address 0
                while disabled
102             ``schedule_context``: input control, frame          undecided (exit 2), 276 s
                control, column clock gate and slot schedule
107             ``arbiter_context``: frame control, clock gate,     undecided (exit 2), 744 s
                slot schedule, both Chien and Forney stages and
                the arbiter
observable      ``out_unit_view`` with ``observable.patch``         not equivalent (exit 1),
                                                                    as required
==============  ==================================================  ==========================

A first run of the store proof passed in 3 s because the harness's masking
parameter defaulted to no masking, which made both sides equal; that figure
was discarded and the harness fixed before the run above. A run of the same
property for mutant 102 by property-directed reachability (Yosys miter and
ABC ``pdr``, 2,158 latches and 12,253 AND gates) was undecided after 500 s.

Why each mutant should be unobservable (argument, not proof)
------------------------------------------------------------

- 97 (``out_row`` loads in every cycle, not only on ``issue``): the frame
  store takes ``out_row`` and ``out_column`` as its read address and lane only
  while ``out_read`` is high. In other cycles they reach the banks' address
  pins while the banks are not enabled, and the kit's macro ignores its
  address then. The proved half shows that the output unit's ports agree
  whenever ``out_read`` is high; the open half is that the frame store's
  outputs do not depend on the address while ``out_read`` is low.
- 102 (``word_count`` loads on every column-clock edge): the column clock
  runs only in the frame control's column state, and the configuration
  changes only on ``start_frame``, which needs the idle or load state.
- 107 (``solved`` toggles on every cycle without a result): results come
  only in slot cycle 3, 64 cycles apart within a pass, so ``solved`` is right
  again at each result; ``pass_start`` clears it, and the first result of a
  pass is always a first group.

Not tried: a longer budget; proving the frame store's half of 97 with the
banks as black boxes whose address input is masked by their enable; cutting
the input control out of the 102 harness by a separately proved lemma;
proving the result timing of 107 (slot cycle 3, 64 cycles apart) on its own
first.
