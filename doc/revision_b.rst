Revision B
==========

Revision B is the automotive stepping of ``rs_frame_dec``. Its function,
ports, clocks and floorplan are revision A's. It tightens two limits and is
made by a scripted ECO on revision A's routed database, so that both
revisions can be delivered from one set of masks up to the metal and cell
changes that the ECO needs.

Limits
------

====================================  ============  ============
Limit                                 Revision A    Revision B
====================================  ============  ============
Hold uncertainty, both clocks         40 ps         60 ps
Max transition, data nets             1.2 ns        0.75 ns
Max transition, clock nets            0.5 ns        0.5 ns
Hold cells added                      --            under 2% of the cell area
Cells added                           --            at most 2% (3,927)
Cells moved                           --            at most 5% (9,817)
Setup, both clocks                    met           met
====================================  ============  ============

The cell counts are shares of revision A's 196,357 placed cells (its
layout with spare cells, run a_full5), fill cells left out. The target
"hold buffers under 2% of cell area" is read for the hold cells that the
ECO adds: the delay cells and the cells named hold* by the repair that
revision A lacks, over revision B's standard-cell area (fill and SRAMs left
out). ``make hold-area-b`` gives that figure and a second one, every hold
cell in revision B's database with revision A's own hold repair included
(every cell named hold*, and every delay cell but the clock trees'), and
fails if either reaches 2%. In the layout signed off in run b_full3 the
ECO's own hold cells are 139 cells, 1,342.7 um2 or 0.047% of 2,858,005 um2,
and every hold cell of the database 2,760 cells, 25,715.5 um2 or 0.900%. Every other limit, port budget and timing exception is revision
A's. The constraints of each mode are in ``eco/constraints/``: each reads
revision A's file for that mode and then ``revision_b.sdc``, which sets the
hold uncertainty and the data-net transition limit.

What stays as it was
--------------------

The ECO starts from revision A's ``5_4_eco`` database and its extracted
parasitics. The logic, the clock trees, the macros, the pins, the outline and
the power grid are frozen:

* Every clock net and every cell that drives one is marked do-not-touch, so
  that the repairs neither size nor buffer the trees.
* Only sizing, buffers and pin swaps are used. Setup repair, if any is
  needed, is kept from rebuilding logic and from its last-gasp moves, which
  would change the clock tree, and no register is copied.
* Cells that the repair left alone are locked while the new and resized
  cells are legalised, so only those move.
* Only the nets whose pins changed, or whose cells moved or were resized,
  lose their wires and are routed again. The supply nets are not touched.

Sign-off holds the final layout to the start with ``[frozen]`` in
``signoff/rs_frame_dec_b.toml`` (ports, logic, clock tree, pins, pin order and
outline), and its goals bound the cells added and moved. The own check
``make equivalence-b`` proves revision B's layout netlist equal to revision
A's, register by register, in every mode (scan ports and scan paths
included), and ``make hold-area-b`` measures the hold cells that revision B
added against its standard-cell area. On a copy of revision B's netlist with
one AND gate changed to an OR gate, the equivalence check reports
NOT-EQUIVALENT (exit 1).

The ECO
-------

``eco/hold_slew.tcl`` runs five times (``make eco-b``): first on revision A's
database (``6_1_eco``), then each time on the round before with its new wires
extracted (``6_2_eco`` to ``6_5_eco``), since a net that the router leads round
a crowded area shows its transition only once extracted. Each round:

1. Reads the database and its parasitics at the three corners, with revision
   B's constraints in functional and broadcast-shift mode.
2. Sizes up, one step a pass in the same cell family, the drivers of nets
   whose transition is above 90% of 0.75 ns. A larger driver keeps the net's
   wire, where a buffer needs new wires.
3. Repairs transition and load with 10% in hand, then hold 20 ps past the
   60 ps uncertainty (70 ps more into the SRAMs, as in revision A), with the
   hold cells capped at 1.5% of the instances. Setup is repaired only where
   it misses.
4. Puts back any clock cell that the repair shifted to make room for a new
   or larger neighbour, legalises the new and resized cells, routes the
   touched nets again, and moves cells other than clock cells off any marker
   that the router cannot clear. A round stops without writing its database
   if any clock cell's master, place or orientation differs from its input.
   The procedures are in ``eco/clock_cells.tcl``; ``make clock-cells-b``
   tests them on revision A's database (a cell moved one site and a cell
   turned are found, and nothing once both are put back), and fails on a
   copy whose record leaves out the cells' locations.
5. Refills the rows, writes the database, extracts the new wires and reports
   slack, transition and the fill of the key-equation rows.

The timer gives no transition to a net that case analysis holds constant,
such as the test_mode tree in every mode, but sign-off holds those nets to
the limit too, since they switch on the way into and out of test. The
transition reports of steps 2 and 5 therefore lift the ports' case values
in both modes for the report and set them again after it; the repairs of
step 3 still run with the case values.

The incremental global route is given the full track capacity of each layer.
With the capacity cuts that the session found, it took the key-equation
fences and the spines as full and led new nets round them at up to 13 times
their length. Even at full capacity, new nets along the spines were led round,
which is why drivers are sized up before any buffer is added.

Results
-------

See ``runs/revision_b.rst``.
