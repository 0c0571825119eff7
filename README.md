# rs_frame_dec

`rs_frame_dec` is the soft RS-frame decoder of an ATSC mobile TV receiver: one
flat hard block in IHP SG13G2 at 130 MHz. It takes the soft bytes of an RS frame
from the SCCC outer decoder on its west side, stores them in sixteen SRAM banks,
corrects each Reed-Solomon column by erasure-and-error decoding with erasure
patterns chosen from the byte reliabilities and the row CRCs, rechecks every
row, and sends the payload rows and a status trailer to the transport
demultiplexer on its east side. Two trial engines (E = 2) decode the patterns.
The block has about 157,000 standard cells and 18 SRAM macros on a 3.10 x
2.33 mm die.

![Routed layout, revision A](runs/revision_a.png)

Revision A is routed, filled, streamed to GDS and checked by its whole
sign-off run a_full5 (layout of the flow inputs of commit 1285dc8, with
199 groups of spare cells and the key-equation fences sized for revision B):
28 checks pass, and rtl cannot run to its end, so the run ends
`SIGNOFF FAIL` and the layout is **not signed off**. Revision B, the hold and
transition ECO (`doc/revision_b.rst`), made by its script on that database,
ends the same way in run b_full3: 29 checks pass, the frozen check against
revision A's layout among them, and rtl cannot run to its end. rtl stands in
`signoff/pending`; the project's `make equivalence` and sign-off's equiv pass
in its place (`runs/closure.rst`). The earlier layout, without spare cells,
was signed off in runs a_full4 and b_full2 (`runs/signoff_whole.rst`,
`runs/revision_b.rst`).

## Targets and results

Sign-off figures are from the whole runs a_full5 (revision A, commit
1285dc8) and b_full3 (revision B, commit 88b1139) on one build of the flow
inputs of commit 1285dc8 (`runs/closure.rst`, figures in `runs/signoff.csv`).
Rows marked B are revision B's.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock setup, slow corner | 7.692 ns, 0.23 ns uncertainty, 5% OCV | +0.194 ns worst setup slack, every mode and corner | whole sign-off a_full5 | closed |
| Demodulator clock setup | 11.614 ns, 0.35 ns uncertainty | met in every mode and corner | whole sign-off a_full5 | closed |
| Hold at both corners | 40 ps uncertainty | +0.029 ns worst hold slack | whole sign-off a_full5 | closed |
| Port budgets | 4.6 ns west, 3.85 ns east | worst port path +0.846 ns setup (`out_ready` to the output registers), +1.593 ns at the outputs, +0.061 ns hold (`in_llr`, fast corner) | whole sign-off a_full5 | closed |
| Max transition | 1.2 ns data, 0.5 ns clock | no violation at any corner; worst data pin 1.079 ns | whole sign-off a_full5 | closed |
| Scan shift modes | 25 MHz, broadcast and serial | setup +1.046 ns, hold +0.029 ns, in both modes | whole sign-off a_full5 | closed |
| Die area | at most 7,250,000 um2 | 7,243,869 um2 (3,104.48 x 2,333.36 um) | whole sign-off a_full5 (goals) | closed |
| Utilisation | 66% to start | core sized at 66%; 74.8% routed with scan, tree, repair and spare cells | whole sign-off a_full5 | as planned |
| Static IR drop | 3% per rail | 0.086% (1.03 mV) at the chip's strap crossings | whole sign-off a_full5 | closed |
| Frame throughput | at most 135,000 cycles | 131,773 cycles | bench `workload`, whole sign-off a_full5 | closed |
| Cells | about 110,000 planned, 220,000 ceiling | 157,441 synthesised; 196,357 placed, 1,990 of them spare cells | whole sign-off a_full5 | size corrected in `doc/plan.rst` |
| Spare cells | about 1% of the cells | 199 groups of ten, 1,990 cells (1.0%) by region | `make check-targets`, 1285dc8 | closed |
| Key-equation rows | at most about 70% after A's repair | 66.7% fullest bin, none of 2,346 over 70%; after B 67.7% | flow report `5_4_eco`, `6_5_eco`, 1285dc8 | closed |
| SRAM clock lead | at least 0.9 ns, pin transition at most 0.25 ns | 1.08 ns, 0.053 ns | `make clock-report`, 1285dc8 | closed |
| DRC, LVS | no marker | DRC: no marker; LVS: 11 of 11 items pass | whole sign-offs a_full5 and b_full3 | closed |
| RTL against the final netlist | every register | sign-off's rtl cannot run to its end (random runs move no register behind `[[retimed]]`); `make equivalence` proves it | whole sign-off a_full5; `make equivalence` | open (`signoff/pending`) |
| B: hold | 60 ps uncertainty | +0.021 ns worst hold slack | whole sign-off b_full3 | closed |
| B: max transition | 0.75 ns data nets | 0.686 ns worst, slow corner | whole sign-off b_full3 | closed |
| B: hold cells | under 2% of the cell area | the ECO's own 0.047% (139 cells); every hold cell, A's included, 0.900% | `make hold-area-b`, 1285dc8 | closed |
| B: setup | as revision A | +0.221 ns worst setup slack | whole sign-off b_full3 | closed |
| B: cells added, moved | at most 3,927 and 9,817 | 1,720 and 988; clock tree, logic, pins unchanged | whole sign-off b_full3 (frozen, goals) | closed |
| B: layout netlist against A | equal | 15,057 registers paired, every mode | `make equivalence-b` | closed |

RTL freeze: the RTL is frozen at commit 8797ef6. Later RTL changes need a
reason from a report, a review or a failing test. Coverage of lines and
branches is at or above 90%, and the mutant bars (26 of 30 and 14 of 20) are
met with 29 and 17.

Known weaknesses:

- Sign-off's rtl check cannot run to its end on this layout (runs a_full5
  and b_full3): its random cycles move none of the registers behind the
  `[[retimed]]` write-back list. It passed on the earlier layout with the
  same entry, and stops the same way on this one without spare cells or
  with the other Liberty (`runs/closure.rst`). It stands in
  `signoff/pending`; `make equivalence` stands in. So neither revision of
  this layout is signed off.
- Hold at the fast corner ends at +0.029 ns (A) and +0.021 ns (B), on scan
  links into the Chien and Forney lists: the last ECO repairs hold to a
  margin of 0.03 ns only.
- The flow's setup reads 29 ps under sign-off's on both revisions, the rest
  of the extraction difference (`runs/timing_correlation.rst`).
- Mutants 97, 102 and 107 are neither proved nor killed: only the output
  unit's half of 97 is proved, the rest is undecided
  (`runs/mutant_proofs.rst`). The stored fill flag of each entry is written
  and never read; mutant 22 survives on it.
- Metal5 carries no straps over the logic; IR drop is 0.086% without them.
- 157,441 synthesised cells is above the size the plan started from; the plan
  was corrected (`doc/plan.rst`).
- `make signoff` (both revisions from a clean build folder, then both whole
  sign-offs) has not run as one target; its steps have run one by one.
- Revision B's clock arrivals differ from revision A's by up to 35 ps with
  the trees' cells, places and sinks unchanged; the cause was not traced.

## Test command

    make ci

It runs the reference model's tests, the unit benches, the top-level bench,
the sign-off groups that need only the sources (lock, design, bench,
coverage, mutants), the layout flow through detailed routing and its ECO, the early
constraint checks on the placed layout, the floorplan and scan target check,
the equivalence check of the last netlist against the RTL, and revision B's
ECO with the test of its clock-cell guard, its equivalence check against
revision A and its hold-area check. `.ci/run` installs what these use and calls it.

Other targets: `make test` (model, unit benches, bench), the flow stages
`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `gds`, `views`
(GDS, LEF, Liberty at each corner, netlist, SPEF, SDC), and the checks
`scan-flush`, `check-targets`, `equivalence`, `clock-report`,
`timing-compare` (the flow's worst paths, to set beside sign-off's) and
`mutant-proofs` (proofs of three surviving mutants, open: it fails today); for revision B
`eco-b`, `gds-b`, `views-b`, `equivalence-b`, `hold-area-b` and
`clock-cells-b`; and
`make signoff`, which builds both revisions and runs their whole sign-offs and
the own checks (hours, outside CI).

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, with Verilator, Yosys, OpenROAD and KLayout, and the IHP
SG13G2 process kit in `$PDK_ROOT`. Python 3 with NumPy and pytest runs the
reference model.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), port behaviour (`interface.rst`), integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-accurate reference model, its tests and the vector generators |
| `tb/`, `tests/` | top-level and unit benches, scan shift test, generated vectors, CI driver |
| `constraints/` | SDC by mode: `func`, `shift_bcast`, `shift_serial` |
| `flow/` | layout scripts, one per stage |
| `eco/` | revision B: its constraints, ECO script and hold-area check |
| `tools/` | tool commands, synthesis script, tool notes |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `runs/` | run table, run records, pictures and report excerpts |
