Surviving mutants 97, 102 and 107: proofs
=========================================

Sign-off's mutants check (runs a_full4 and a_full5) leaves four survivors on
the bench. Mutant 22 (the stored fill flag of each entry, which nothing
reads) is proved unobservable below, under two stated assumptions (section
Mutant 22). Mutants 97, 102 and 107 change nothing
at the ports: each is now proved unobservable at a boundary that holds the
real modules wired as ``rs_frame_dec`` wires them, with every lemma that a
proof assumes proved on its own. ``make mutant-proofs`` runs every proof and
every negative case and passes (commit after 506bcb0; the first section
below is the current method and result, the later ones the first attempt).

Current proofs
--------------

The store half of 97, 102 and 107 are model checks of a miter of the real
module and its mutant (Yosys, then SymbiYosys with ABC's property-directed
reachability; ``tests/mutants/formal/``, driven by ``prove.sh``), with the
reset held for the first two cycles and free after. The output half of 97
and the observable case still run on the equivalence checker. Each lemma
has a false version that must fail, and each main proof must fail without
its lemma assumptions, so that an assumption that makes everything pass is
seen. A check that times out (``FORMAL_BUDGET``, 900 s) or ends otherwise
counts as undecided and fails the target.

====================  ===================================================  ==========================
Proof                 Boundary                                             Result (wall time)
====================  ===================================================  ==========================
97                    ``out_unit_view`` (equivalence checker)              equivalent, exit 0, 3 s
97_store              two ``frame_store``\ s, address raw against masked   proved, exit 0, 58 s
                      by ``out_read``; outputs and all 16 macros' pins
                      compared, the address only while ``A_MEN`` is high
97_store_address      the same with the address compared always            fails, exit 1 (required)
102_rows (lemma)      ``in_ctrl`` and ``frame_ctrl``: in the column state  proved, exit 0, 1 s
                      and not at ``pass_start``, ``cfg_rows`` is
                      unchanged since the last cycle
102_rows_wrong        a false form of it                                   fails, exit 1 (required)
102_gate (lemma)      ``frame_ctrl``, clock gate, ``slot_schedule``:       proved, exit 0, 1 s
                      ``pass_start`` implies not running, and the column
                      state outside ``pass_start`` held a cycle before
102_gate_wrong        a false form of it                                   fails, exit 1 (required)
102                   ``slot_schedule`` against its mutant on the column   proved, exit 0, 50 to 114 s
                      clock, the two lemmas as input assumptions
102_no_lemma          the same without them                                fails, exit 1 (required)
107_result (lemma)    ``chien_forney``: a result comes only after slot     proved, exit 0, 1 s
                      cycle 2
107_result_wrong      a false form of it                                   fails, exit 1 (required)
107_parity (lemma)    ``frame_ctrl``, clock gate, ``slot_schedule``:       proved, exit 0, 1 s
                      slot cycle 2 falls on an odd cycle count since
                      ``pass_start`` or reset
107_parity_wrong      a false form of it                                   fails, exit 1 (required)
107                   ``wb_arbiter`` against its mutant, results only on   proved, exit 0, 55 to 62 s
                      even cycles (from the two lemmas)
107_no_lemma          the same without that assumption                     fails, exit 1 (required)
observable            ``out_unit_view`` with ``observable.patch``          not equivalent, exit 1
                                                                           (required)
====================  ===================================================  ==========================

One whole ``make mutant-proofs`` took 10 min 15 s beside other runs; the ten
proofs whose lemma harnesses were then changed to hold reset for two cycles
ran again (9 min 6 s), with the same results. The release run repeats the
whole target (``release.rst``).

What the proofs assume, stated in their files too:

- The kit's clock gate is replaced by a proof model written from the kit's
  behaviour: a latch open while the clock is low, ANDed with the clock.
- 97: each bank macro is a stub whose read data is one free value shared by
  both frame stores, so both start with the same contents; the address is
  compared only while ``A_MEN`` is high, as the kit's macro reads and writes
  only then. 97_store_address shows that this is the assumption that the
  proof needs.
- 107: registers without a reset, and the correction lists, power up at 0 in
  both designs; an index out of range (unreachable, since ``chosen`` is 0 or
  1) reads 0 in both.
- How the lemmas combine into each main proof's assumptions, and the two
  halves of 97 into one statement, is argued in ``prove.sh``'s comments and
  not checked as one formula. That each harness wires the modules as
  ``rs_frame_dec.sv`` does (E = 2, functional mode) was checked by reading.

Mutant 22
---------

Mutant 22 holds bit 46 of one bank's read register at 0
(``u_frame_store.g_stack[0].g_bank[6].u_bank_if.read_data[46]``, as read
from the sign-off's mutated netlist of the release run): the fill flag of
lane 2, which the input control writes for each filled entry and no unit
reads. It was listed with that reason until ``make mutant-proofs`` took it
in three steps, each over every fill flag of every bank (bits 14, 30, 46
and 62) taken as free in each cycle, which holds the mutant and any other
change of those bits:

====================  ===================================================  ==========================
Proof                 Boundary                                             Result (wall time)
====================  ===================================================  ==========================
22_store              two ``frame_store``\ s, the second's fill flags      proved, exit 0, 74 s
                      free (``22.patch``), the bank macros' read data
                      shared: same valids, macro pins and stream data
                      outside the flags always, same recheck and output
                      data whenever their valids are high
22_store_stream       the same with the stream data's flags compared       fails, exit 1 (required)
22_store_no_assume    the same without the one-read assumption (below)     fails, exit 1 (required)
22_recheck            ``recheck`` against ``recheck_view``, which gives    equivalent, exit 0, 1 s
                      it the results only while ``recheck_valid`` is high
22_recheck_fill       the view with the fill flags masked instead          not equivalent, exit 1
                                                                           (required)
22_out                ``out_unit`` against ``out_store_view``, the store   equivalent, exit 0, 1 s
                      data only while ``store_valid`` is high
22_out_fill           the view with the fill flags masked instead          not equivalent, exit 1
                                                                           (required)
22 (structural)       ``rs_frame_dec``: the output cone of the stream      no output bit (68 bits in
                      data's four fill flags (``tests/mutants/cone.py``)   the cone), exit 0, 23 s
22_no_lanes           the same without the macros' data lanes              39 output bits, exit 1
                                                                           (required)
22_reliability        the cone of the stream data's bit 40                 39 output bits, exit 1
                                                                           (required)
22_macro              the cone of the frame store's write data bit 0       39 output bits, exit 1
                                                                           (required)
22_macro_cut          the same with the bank macros passing nothing        no output bit, exit 0
====================  ===================================================  ==========================

Together: by 22_store, the frame store with the flags free differs from the
real one only in the stream data's flags, in the recheck data while
``recheck_valid`` is low and in the output data while ``out_valid`` is low;
``rs_frame_dec.sv`` takes ``recheck_west`` and ``recheck_east`` into the
recheck only, with the frame store's ``recheck_valid``, and the output data
into the output unit only, as ``store_data`` with ``store_valid``; by
22_recheck and 22_out, those units read the data in no other cycle; by 22,
the stream data's flags reach no output. The structural cone is Yosys's
lowering of the RTL's reference (``write_json``, in which joined wires share
their bits) searched forward through every cell; the SRAM macros and clock
gates pass every input to every output, except each macro's data lanes.

What this proof assumes:

- The macros' data lanes: bit k of a macro's read data depends on bit k of
  its written data and write mask (functional or BIST) and on the shared
  address, enables and clock, as in the kit's behavioural model
  (``RM_IHPSG13_1P_core_behavioral_bm_bist.v``, its write and read
  statements). Without the lanes the flags reach outputs through the column
  buffers, which store whole stream words (22_no_lanes).
- The frame store's assertion ``a_one_read_port``: stream, recheck and
  output reads never meet in a cycle. The benches check it in every run;
  no proof covers it. Without it the store proof fails (22_store_no_assume).
- As for 97, the bank macros' read data is one free value shared by both
  frame stores.
- The three steps are joined by the argument above, and the wiring of the
  top was checked by reading ``rs_frame_dec.sv``.

``make mutant-proofs`` with these cases ran whole at the commit that adds
them, beside the release run's sign-off of revision B: every proof passed
and every case that must fail failed ("mutant proofs: 0 failed", exit 0,
13 min 34 s); the times in the table are that run's.

First attempt (commit 6ad20c9)
------------------------------

Its harnesses for 102 and 107 (``schedule_context.sv``,
``arbiter_context.sv``) and its bank model were removed with the current
proofs; the record stands as it was run.

Method of the first attempt
---------------------------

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

Results of the first attempt
----------------------------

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
