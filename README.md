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

![Routed layout](runs/route_first.png)

Revision A is routed, filled, streamed to GDS and **signed off**: its second
whole sign-off run (a_full4, on the layout of the flow inputs of 5aa3928,
rebuilt at commit 541437b) ends `SIGNOFF PASS` with 29 checks passed in every
mode and at every corner (`runs/signoff_whole.rst`). Revision B, the hold and
transition ECO (`doc/revision_b.rst`, `runs/revision_b.rst`), made by a
scripted ECO on revision A's routed database, is **signed off** too: its
second whole sign-off run (b_full2, at commit b23424d) ends `SIGNOFF PASS`
with 30 checks passed, the frozen check against revision A's layout among
them.

## Targets and results

Layout figures are from the routed database of commit 5aa3928
(`runs/route_first.rst`); sign-off figures of revision A from the whole
sign-off run a_full4 of that database, rebuilt from the same flow inputs at
commit 541437b (`runs/signoff_whole.rst`, figures in `runs/signoff.csv`),
which ended SIGNOFF PASS. Rows marked B are revision B's (`runs/revision_b.rst`).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock setup, slow corner | 7.692 ns, 0.23 ns uncertainty, 5% OCV | +0.334 ns worst setup slack, every mode and corner | whole sign-off a_full4 | closed |
| Demodulator clock setup | 11.614 ns, 0.35 ns uncertainty | met in every mode and corner | whole sign-off a_full4 | closed |
| Hold at both corners | 40 ps uncertainty | +0.088 ns worst hold slack | whole sign-off a_full4 | closed |
| Port budgets | 4.6 ns west, 3.85 ns east | ports class +0.585 ns slack | flow report, 5aa3928 | closed |
| Max transition | 1.2 ns data, 0.5 ns clock | no violation at any corner | whole sign-off a_full4 | closed |
| Scan shift modes | 25 MHz, broadcast and serial | setup +1.76 ns, hold +0.07 ns; chains flushed in simulation | flow report and `make scan-flush`, 5aa3928 | closed |
| Utilisation | 66% to start | core sized at 66%; 75.6% routed with scan, tree and repair | route, 5aa3928 | as planned |
| Static IR drop | 3% per rail | 0.057% (0.69 mV) at the chip's strap crossings | sign-off `--only layout`, 5aa3928; ir passed in a_full4 | closed |
| Frame throughput | at most 135,000 cycles | 131,773 cycles | bench `workload`, 2cbdefb | closed |
| Cells | about 110,000 planned, 220,000 ceiling | 157,459 synthesised; 196,131 placed | synthesis and route, 5aa3928 | size corrected in `doc/plan.rst` |
| SRAM clock lead | at least 0.9 ns, pin transition at most 0.25 ns | 1.10 ns, 0.054 ns | `make clock-report`, route | closed |
| DRC, LVS | no marker | DRC: no marker; LVS: 11 of 11 items pass | whole sign-offs full3 and a_full4 | closed |
| RTL against the final netlist | every register | every register paired; 255 of 50,306 compare points rest on random runs | whole sign-off a_full4 | closed |
| B: hold | 60 ps uncertainty | +0.072 ns worst hold slack | whole sign-off b_full2 | closed |
| B: max transition | 0.75 ns data nets | 0.678 ns worst, slow corner | whole sign-off b_full2 | closed |
| B: hold cells | under 2% of the cell area | 0.117% (368 cells) | `make hold-area-b`, bc89fc1 | closed |
| B: setup | as revision A | +0.415 ns worst setup slack | whole sign-off b_full2 | closed |
| B: cells added, moved | at most 3,922 and 9,806 | 2,180 and 1,009; clock tree, logic, pins unchanged | whole sign-off b_full2 (frozen, goals) | closed |
| B: layout netlist against A | equal | 15,057 registers paired, every mode | `make equivalence-b`, bc89fc1 | closed |

RTL freeze: the RTL is frozen at commit 8797ef6. Later RTL changes need a
reason from a report, a review or a failing test. Coverage of lines and
branches is at or above 90%, and the mutant bars (26 of 30 and 14 of 20) are
met with 29 and 17.

Known weaknesses, none of them failing a check:

- The key-equation rows end at most 77.4% full after revision B (16 of 2,070
  bins over 70%, flow report of `6_5_eco`); the headroom kept for later
  changes there is small.
- The flow reads setup about 0.23 ns worse than sign-off at the slow corner
  (revision A); the cause is not found.
- Metal5 carries no straps over the logic; IR drop is 0.057% without them.
- The stored fill flag of each entry is written and never read; mutant 22
  survives on it. Survivors 97, 102 and 107 change nothing at the ports, by
  argument only.
- 157,459 synthesised cells is above the size the plan started from; the plan
  was corrected (`doc/plan.rst`).
- `make signoff` (both revisions from a clean build folder, then both whole
  sign-offs) has not run as one target; its steps have run one by one.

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
`scan-flush`, `check-targets`, `equivalence`, `clock-report`; for revision B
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
