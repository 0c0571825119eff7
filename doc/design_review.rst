Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. A second
reading of the plan added R2-1 to R2-3. The change of schedule and of E after
the trial synthesis was reviewed the same way, by a reader who had only the
requirements and the specification, and added R3-1 to R3-4. Each row gives the failing case, its
severity, the fix now in ``plan.rst`` (or the reason for none) and what covers
it. Bench runs are named by their ``+test`` value in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - N = 100 after N = 128, or first after power-up: stale bytes in virtual
       columns below 128 - N and the N-dependent CRC preset term make every
       row fail its recheck.
     - serious
     - One right-aligned mapping for every unit. The recheck zeroes virtual
       columns below 128 - N and starts each row from the preset term for
       that N, computed once per frame.
     - bench ``dr1``; unit bench ``recheck_tb`` with stale columns
   * - DR-2
     - Encoding RS over all N columns and then the CRC contradicts itself:
       the CRC columns are erased and overwritten.
     - serious
     - RS over the N - 2 RS columns, then a CRC over every row. CRC columns
       are stored and rechecked only.
     - bench ``dr2_dr3`` (F = P failed rows, all correctable)
   * - DR-3
     - A pattern that erases P bytes has no check symbol left, always
       survives and miscorrects.
     - serious
     - Pattern 0 erases every failed-row byte and runs only when there are at
       most P. Other patterns erase at most P - 2 bytes, fewest first.
     - bench ``dr2_dr3``; model test at small size
   * - DR-4
     - Column-buffer schedule misses the frame goal, and a refill can
       overwrite a buffer that S3 still reads.
     - serious
     - Engines pipelined across columns. Each buffer serves only its own
       column's stages and is refilled only after its column's last S3 read.
     - bench ``workload`` (``frame_cycles``); unit bench
       ``column_schedule_tb`` at E = 3 (4 and 8 patterns) and E = 4
   * - DR-5
     - Rows beyond R keep stale status after a P = 48 frame, so a P = 24
       frame never ends early. Lane 3 of a column's last word could be
       erased.
     - major
     - Row status cleared at each ``in_sof``. Recheck, early end and trailer
       count rows below R only. The unused lane is masked wherever a column
       is read.
     - bench ``dr5``
   * - DR-6
     - One domain's reset leaves the other FIFO side running: bytes accepted
       while the logic behind the port is in reset, stale entries read.
     - serious
     - Each FIFO side has its own reset. The other domain's reset arrives as
       a synchronised, acknowledged request. ``in_ready`` rises only after
       both sides have seen each other's resets end.
     - bench ``reset_demod`` and ``reset_core`` with their assertions; unit
       bench ``in_fifo_tb``
   * - DR-7
     - In scan capture the crossings launch on one tree and capture on the
       other with untimed skew, so the compactor sees unknown values.
     - major
     - Both clock pins carry one tester clock in phase. The shift-mode SDCs
       define the two clocks as synchronous, so the crossings are timed.
     - sign-off slack in ``shift_bcast`` and ``shift_serial``; flush and
       capture simulation on the final netlist
   * - DR-8
     - N has no lower bound: N = 2 gives rows of zero words, and N of 0 or 1
       underflows N - 2.
     - minor
     - N from 3 to 128. Packet fields are checked against each other.
     - bench ``config`` (packets with N = 2 and N = 129)
   * - DR-9
     - The cell estimate is low for the planned engine.
     - major
     - key_eq and chien_forney synthesised first. E is chosen from the trial
       synthesis, and the plan's size follows the measured count.
     - trial-synthesis table in ``runs/``
   * - DR-10
     - The early SRAM clock alone does not cover the SRAM input hold.
     - minor
     - SRAM clocks lead the registers by at least 0.9 ns at the slow corner
       with at most 0.25 ns transition. Delay cells for the rest are
       budgeted in the channel rows.
     - hold slack at both corners after the clock tree
   * - DR-11
     - The block takes the whole 3% IR-drop budget, to which the chip's drop
       adds.
     - major
     - Adopted. The block takes 0.5% of the 3% per rail and the chip keeps
       2.5%; ``integration.rst`` states the share and the feed points that
       the figure assumes.
     - sign-off ``ir`` at the 0.5% limit, with sources at the chip's strap
       crossings
   * - R2-1
     - A pattern with few spare check symbols can write back a wrong
       codeword: with P = 48, 100 failed rows and 40 errors in a column, 4 of
       them outside 46 erasures, about a fifth of candidates survive the root
       count test. A vanishing leading coefficient also lets a non-codeword
       pass a degree test.
     - serious
     - The root count is compared with the Berlekamp-Massey length L, and a
       candidate needs e + 2(L - e) within its limit (P for pattern 0,
       P - 2 otherwise). A survivor is then the unique codeword within that
       limit.
     - bench ``unsolved``; model test of this case
   * - R2-2
     - Each reset pin asynchronously clears FIFO flip-flops that feed running
       logic in the other domain, at any point of that domain's clock.
     - serious
     - Each FIFO side is reset asynchronously only from its own pin. The
       other domain's reset reaches it as a request held until acknowledged
       and synchronised into its clock.
     - bench ``reset_demod`` and ``reset_core``; sign-off ``crossings``
   * - R2-3
     - The key-equation array of 73 elements is the errors-only size and
       cannot hold a locator of degree 48 with its evaluator.
     - serious
     - The array holds 2P + 1 = 97 elements at P = 48. The engine's cell
       count was redone with it before E was set.
     - key_eq unit bench with 48 erasures; trial-synthesis table
   * - R3-1
     - E = 2 gives about 157,000 synthesised cells, over the 150,000 that one
       sign-off run of a flat level is known to fit here, and E = 1 misses the
       frame goal by far (258,048 engine cycles alone).
     - serious
     - Not fixed in the architecture: no E meets both. E = 2 is kept, since
       the engine size follows from the required array. The cells outside the
       engines are trimmed if the whole sign-off run does not fit.
     - the whole sign-off run's memory and result, recorded in ``runs/``
   * - R3-2
     - With the stream of column c + 1 beside column c's last erasure
       selection, one histogram and one set of syndromes would serve two
       columns in one slot.
     - major
     - Syndromes are kept per buffer. The last group's parameters are formed
       in slot cycles 1 and 2, before the new stream's first word reaches the
       histogram in cycle 6; an assertion holds it.
     - unit benches ``col_unit_tb`` and ``column_schedule_tb`` at E = 2 with
       1 to 8 patterns
   * - R3-3
     - The larger cell count is not carried into the core area or floorplan.
     - major
     - The floorplan is sized from the synthesised area at 66%: 7.1 mm2.
       ``plan.rst`` and ``integration.rst`` give the figures.
     - layout runs in ``runs/``; ``check-targets``
   * - R3-4
     - The correction lists, the write-back slot and the latencies in the
       frame-cycle figure are not stated.
     - minor
     - ``plan.rst`` states the list storage, the write-back slot and the pass
       length with its write-back.
     - bench ``workload`` (``frame_cycles``)

Release 1.1: the metal fix
--------------------------

A reading of the plan for release 1.1's frame-good flag and its metal fix,
worked through ordinary operation, limits, mode changes and the budgets,
gave ER-1 to ER-5. Each row gives the failing case, the fix now in the
work and what covers it; the figures are in ``runs/metal_fix.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - Trailer word 0 bits 31:24 are the passes count in 1.0 and in the
       model. With the flag in bit 31, a reader of 1.0's field sees 128 to
       132 on every good frame.
     - serious
     - The change states that the passes count narrows to bits 30:24 and
       that a 1.0 reader must mask bit 31 (``plan.rst`` and
       ``interface.rst``, release 1.1 sections; ``integration.rst``;
       ``release_notes.rst``). The bench checks that bits 30:27 are 0.
     - bench run ``frame_good`` and the four single cases
       (``make frame-good-bench``); ``make frame-good-bench-bad-trailer``
       (the check fails with bit 30 set)
   * - ER-2
     - sign-off's frozen ``clock_tree`` compares clock cells, places and
       sinks, not wires; the router moves neighbours and clock trunks;
       revision B's wires already delayed the west SRAM clocks by 35 ps
       through coupling; the Liberty check compares views with the new
       layout's own timing and passes whatever shifts.
     - serious
     - Only the fix's nets are routed again: every other net is held as
       special wire of its own shapes while they are routed, on Metal1 to
       Metal4 (``eco/metal_route.tcl``). Insertion delay and the Liberty
       port arcs of each new level are compared with 1.0's against a stated
       tolerance.
     - the nets-rerouted list and masks changed (``eco/compare_wiring.py``),
       sign-off's frozen ``layers`` on Via4 and above, and the comparison
       of insertion delay and port arcs, in ``runs/metal_fix.rst``
   * - ER-3
     - A pipelined change adds a register; the spare flip-flops have clock,
       data and reset tied low and stand in no chain, so using one adds a
       clock sink and an unscanned state.
     - serious
     - The change is combinational on registers that exist: the trailer
       word's bit 31 into the reorder buffer's entries. The two synthesised
       netlists are compared to show that no register is added.
     - ``make frame-good-compare`` (15,045 flip-flops in both, 8 register
       inputs changed); frozen ``clock_tree`` in the whole sign-offs of the
       two levels
   * - ER-4
     - A miss left in ``signoff/pending`` contradicts the release bars:
       ``--release`` allows nothing open.
     - serious
     - The 1.1 release run starts only with no pending row for the new
       levels; after three well-founded attempts at a miss it runs without
       ``--release`` and the README says that 1.1 is not signed off.
     - the 1.1 release run's record (``runs/release_1_1.rst``): rtl's
       miss, a 'tool:' row at both levels, had two attempts (a
       ``[[retimed]]`` entry, ``patience = 4``) and no third that the
       frozen netlist allows (``runs/metal_fix.rst``); the second run, at
       d820d46, ran both levels without ``--release``, and the README says
       that 1.1 is not signed off
   * - ER-5
     - The plan edited the frozen RTL and made the 1.0 rebuild rest on the
       shared design description.
     - serious
     - ``rtl/`` stays at 1.0; the RTL, model, case and bench changes are
       patches in ``eco/`` applied to copies; each new level has its own
       design description (``eco/design_a1.json``, ``eco/design_b1.json``);
       the 1.0 layouts are rebuilt and compared by checksum.
     - the 1.0 checksums in the release run; sign-off's bench and equiv on
       levels a1 and b1 (rtl open on its 'tool:' rows, with ``make
       equivalence-a1`` and ``equivalence-b1`` standing in)
