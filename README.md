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

Revision A is routed, filled, streamed to GDS and signed off, and so is
revision B, the hold and transition ECO made by its script on revision A's
routed database (`doc/revision_b.rst`). Both were built from a clean
checkout by `make signoff`, whose release run (`runs/release.rst`) ends
`SIGNOFF PASS` at both levels with the release bars, and every check of
the project's own passed in that run.

## Release 1.0

Release 1.0 is commit 2c15f9c (tag `v1.0`), the commit of the release run;
`make signoff` ran every step and passed (2 h 17 min).

    SIGNOFF PASS rs_frame_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rs_frame_dec-b: 31 passed; not applicable: rebuilt, levels, faults

- Revision A: setup +0.194 ns, hold +0.029 ns, 120.2 mW, IR drop 0.086%,
  die 7,243,869 um2. Revision B: setup +0.221 ns, hold +0.021 ns at 60 ps of
  uncertainty, worst data transition 0.686 ns, 1,720 cells added and 988
  moved. The layouts are byte for byte those of runs a_full5 and b_full3.
- The hand-off views of each revision (routed database, GDS, layout
  netlist, LEF abstract, Liberty and SPEF at the slow, typical and fast
  corners, SDC of each mode) come from `make views` and `make views-b`; each
  is read back by a check of the project's own. `doc/integration.rst` lists
  them and gives what the chip needs; `doc/release_notes.rst` lists what
  changed since the first signed-off layouts.

## Release 1.1 (not signed off)

Release 1.1 adds a frame-good flag in bit 31 of trailer word 0 (the passes
count narrows to bits 30:24; a 1.0 reader must mask bit 31) as a metal-only
fix on both released databases, made from the spare cells: levels
`rs_frame_dec-a1` (`signoff/rs_frame_dec_a1.toml`) and `rs_frame_dec-b1`
(`signoff/rs_frame_dec_b1.toml`). `rtl/` stays at release 1.0 and the RTL
freeze below stands: every RTL, model and bench change is a patch in `eco/`
that make applies to a copy. The record is `runs/metal_fix.rst`.

- The two synthesised netlists hold the same 15,045 flip-flops; eight
  register inputs' logic changed (`make frame-good-compare`).
- One script (`eco/metal_fix.tcl`, `eco/metal_route.tcl`, driven by
  `eco/metal_fix.sh`) makes both levels from release 1.0's rebuilt
  databases (`make checksums-1-0` checks their SHA-256 sums): the same 40
  spare cells at both, 85 nets rerouted with every other net held, masks
  Metal1 to Metal4 and Via1 to Via3 changed, Via4 and above unchanged.
- In the flow's timing the fix's worst path is +0.302 ns (a1) and
  +0.218 ns (b1) at the slow corner, the levels' worst +0.165 and
  +0.192 ns; no transition limit is missed.
- The 1.1 LEF has about 1,000 um2 more Metal4 obstruction, and five
  `out_data` clock-to-output arcs are up to 60 ps slower at the slow corner
  (coupling from the fix's wires): the 1.1 views replace 1.0's
  (`make compare-views-1-1` fails against 1.0 with a 0.010 ns tolerance,
  listed as a miss).
- Release run at d820d46 (`runs/release_1_1.rst`, its second run), both
  levels without `--release`: `SIGNOFF OPEN rs_frame_dec-a1` and
  `SIGNOFF OPEN rs_frame_dec-b1`, 29 passed at each, rtl open because it
  pairs no netlist register with 33 RTL registers.
  Each of the 33 is one flip-flop under two names: a Chien-Forney list
  register, by which the netlist names it, and the trial engine's output
  port that it alone drives, by which rtl's reading of the RTL names it.
  Two further attempts failed (rtl-only runs, `runs/metal_fix.rst`): a
  `[[retimed]]` entry for the 33 (the random cycles never move what they
  feed) and `patience = 4` (the same 31 registers). Sign-off's equiv and
  `make equivalence-a1` and `equivalence-b1` prove each layout equal to
  the patched RTL and stand in. Both items stand in `signoff/pending` as
  'tool:' rows. **Release 1.1 is not signed off.**
- Level a1's recorded sign-off (PASS, 30 passed) is of its earlier layout
  (72eb72a), whose registers rtl paired.

## Targets and results, release 1.1

Both levels' figures are from their whole sign-offs in the second 1.1
release run, at commit d820d46 (`runs/release_1_1.rst`), and equal those
of the first, at c39b05e; the own checks' rows are from the second run's
steps. Limits are release 1.0's (B's bars
for b1), with IR drop at the block's 0.5% share.

| Target | Specification | a1 | b1 | Run | State |
|---|---|---|---|---|---|
| Core clock setup, slow corner | 7.692 ns, 0.23 ns uncertainty | +0.194 ns | +0.221 ns | release run 1.1 | closed |
| Hold at both corners | 40 ps (a1), 60 ps (b1) uncertainty | +0.028 ns | +0.021 ns | release run 1.1 | closed |
| Max transition | 1.2 ns (a1), 0.75 ns (b1) data | no violation | no violation | release run 1.1 (electrical) | closed |
| Power, IR drop | 0.5% per rail, the block's share of 3% | 120.23 mW; 0.086% worst rail | 120.09 mW; 0.126% worst rail | release run 1.1 (power); ir alone at the 0.5% limit (`runs/layout_judgement.rst`) | closed |
| Metal-only fix | no cell added, moved, resized; Via4 and above held | frozen passes against 1.0 A | frozen passes against 1.0 B | release run 1.1 | closed |
| Nets rerouted | the fix's only | 85, all on the fix's list | 85, all on the fix's list | `make metal-fix-a1`, `-b1` | closed |
| Spare cells | used as listed | 40 used, 1,552 left | 40 used, 1,552 left | `make check-targets-a1`, `-b1` | closed |
| Function against the patched RTL | every register | equiv passes; rtl pairs no netlist register with 33 RTL registers named by a port ('tool:' row); `make equivalence-a1` EQUIVALENT | as a1; `make equivalence-b1` EQUIVALENT | release run 1.1 | open (tool) |
| DRC, LVS | no marker | drc and lvs pass | drc and lvs pass | release run 1.1 | closed |
| Port arcs against 1.0 | within 0.010 ns | five `out_data` arcs up to +0.060 ns | three up to +0.060 ns | `make compare-views-1-1` | miss |
| B: hold cells | under 2% | -- | 0.047% (ECO), 0.900% all | `make hold-area-b1` | closed |

## Targets and results, release 1.0

Figures are from the release run at commit 2c15f9c (`runs/release.rst`,
sign-off figures in `runs/signoff.csv`): its whole sign-offs of revision A
and revision B and the project's own checks that it ran. Its layouts are the
same files as those of runs a_full5 and b_full3 (`runs/closure.rst`), whose
figures it repeats. Rows marked B are revision B's.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock setup, slow corner | 7.692 ns, 0.23 ns uncertainty, 5% OCV | +0.194 ns worst setup slack, every mode and corner | release run, A | closed |
| Demodulator clock setup | 11.614 ns, 0.35 ns uncertainty | met in every mode and corner | release run, A | closed |
| Hold at both corners | 40 ps uncertainty | +0.029 ns worst hold slack | release run, A | closed |
| Port budgets | 4.6 ns west, 3.85 ns east | worst port path +0.846 ns setup (`out_ready` to the output registers), +1.593 ns at the outputs, +0.061 ns hold (`in_llr`, fast corner) | whole sign-off a_full5; +1.593 ns at the outputs in the release run | closed |
| Max transition | 1.2 ns data, 0.5 ns clock | no violation at any corner; worst data pin 1.079 ns | release run, A | closed |
| Scan shift modes | 25 MHz, broadcast and serial | setup +1.046 ns, hold +0.029 ns, in both modes | release run, A | closed |
| Die area | at most 7,250,000 um2 | 7,243,869 um2 (3,104.48 x 2,333.36 um) | release run, A (goals) | closed |
| Utilisation | 66% to start | core sized at 66%; 74.8% routed with scan, tree, repair and spare cells | release run, A | as planned |
| Static IR drop | 0.5% per rail, the block's share of 3% | 0.086% (1.03 mV) at the chip's strap crossings; B 0.126% (1.51 mV) | ir alone at the 0.5% limit, A and B (`runs/layout_judgement.rst`) | closed |
| Frame throughput | at most 135,000 cycles | 131,773 cycles | bench `workload`, release run, A | closed |
| Cells | about 110,000 planned, 220,000 ceiling | 157,441 synthesised; 196,357 placed, 1,990 of them spare cells | release run, A | size corrected in `doc/plan.rst` |
| Spare cells | about 1% of the cells | 199 groups of ten, 1,990 cells (1.0%) by region | `make check-targets`, release run | closed |
| Key-equation rows | at most about 70% after A's repair | 66.7% fullest bin, none of 2,346 over 70%; after B 67.7% | flow reports `5_4_eco`, `6_5_eco`, release build | closed |
| SRAM clock lead | at least 0.9 ns, pin transition at most 0.25 ns | 1.08 ns, 0.053 ns | `make clock-report`, release run | closed |
| DRC, LVS | no marker | DRC: no marker (the kit's extra rules are left out at a release of this size); LVS: 11 of 11 items pass | release run, A and B | closed |
| RTL against the final netlist | every register | proved but 259 of 50,306 compare points, which pass 20,000 random cycles; `make equivalence` proves the layout netlist equal to the RTL | release run, A and B; `make equivalence` | closed |
| B: hold | 60 ps uncertainty | +0.021 ns worst hold slack | release run, B | closed |
| B: max transition | 0.75 ns data nets | 0.686 ns worst, slow corner | release run, B | closed |
| B: hold cells | under 2% of the cell area | the ECO's own 0.047% (139 cells); every hold cell, A's included, 0.900% | `make hold-area-b`, release run | closed |
| B: setup | as revision A | +0.221 ns worst setup slack | release run, B | closed |
| B: cells added, moved | at most 3,927 and 9,817 | 1,720 and 988; clock tree, logic, pins unchanged | release run, B (frozen, goals) | closed |
| B: layout netlist against A | equal | 15,057 registers paired, every mode | `make equivalence-b`, release run | closed |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both revisions | every view read back and passing its check | `make check-lef`, `check-liberty`, `check-netlist`, `check-spef` and their `-b` forms, release run | closed |

RTL freeze: the RTL is frozen at commit 8797ef6. Later RTL changes need a
reason from a report, a review or a failing test. Coverage of lines and
branches is at or above 90%, and the mutant bars (26 of 30 and 14 of 20) are
met with 29 and 17.

Known weaknesses:

- Hold at the fast corner ends at +0.029 ns (A) and +0.021 ns (B), on scan
  links into the Chien and Forney lists: the last ECO repairs hold to a
  margin of 0.03 ns only.
- Sign-off's rtl check leaves 259 of 50,306 compare points (a syndrome
  store and the store spines' read registers) to 20,000 random cycles;
  `make equivalence` proves the whole netlist.
- The flow's setup reads 29 ps under sign-off's on both revisions, the rest
  of the extraction difference (`runs/timing_correlation.rst`).
- Mutants 22, 97, 102 and 107 survive the bench and are proved
  unobservable by `make mutant-proofs`, whose proofs rest on stated models
  (the clock gate, the bank macro's enable and data lanes), on lemmas
  combined by argument, and for 22 on the frame store's one-read assertion,
  which the benches check and no proof covers (`runs/mutant_proofs.rst`).
- The Liberty views hold the 5% derate in their input check arcs and not in
  their clock-to-output arcs, so the chip must derate the block's instance
  as sign-off does (`doc/integration.rst`).
- The slow and fast SPEF are the typical extraction with scaled
  capacitance, as sign-off's corners are.
- Metal5 carries no straps over the logic; IR drop is 0.086% (A) and
  0.126% (B) without them.
- 157,441 synthesised cells is above the size the plan started from; the plan
  was corrected (`doc/plan.rst`).
- The layout judgement's unrouted-net test sees a signal net without
  wiring, not a net whose wiring misses one of its pins; sign-off's lvs and
  the metal fixes' wiring check (`eco/metal_route.tcl`) see those.
- Revision B's SRAM clocks on the west stack arrive up to 35 ps later than
  revision A's with the trees unchanged: the ECO's new and rerouted signal
  wires couple to the SRAM trunk (`runs/clock_shift_b.rst`). The ECO keeps
  no spacing rule along the clock trunks, so a later metal fix can move
  them again.

## Test command

    make ci

It runs the reference model's tests, the unit benches, the top-level bench,
the sign-off groups that need only the sources (lock, design, bench,
coverage, mutants), the layout flow through detailed routing and its ECO, the
judgement of the ECO's last round, the early
constraint checks on the placed layout, the floorplan and scan target check,
the equivalence check of the last netlist against the RTL, and revision B's
ECO with the test of its clock-cell guard, the judgement of its last round,
the early constraint checks on it, its equivalence check against
revision A and its hold-area check; then the hand-off views of both
revisions with their read-back checks and the checks' damaged copies, and
the proofs of the four mutants that the bench cannot see. For release 1.1
it runs the patched model and benches (and the new cases on the 1.0 RTL,
which must fail where they expect the flag set), the netlist comparison,
sign-off's source groups on the patched design, release 1.0's layouts
against their checksums, both metal fixes with the judgement of each and
the early constraint checks on each, the spare-cell accounting with
its damaged inputs, the levels' equivalence checks, b1's hold-cell area and
the scan flush of both levels. `.ci/run`
installs what these use and calls it.

The judgement (`flow/judge_layout.py`, `make judge-a`, `judge-b`,
`judge-a1`, `judge-b1`) reads the last layout stage's reports of each flow
and fails on a setup or hold slack below 0 in any scene, a slew,
capacitance or fanout violator against the level's limits, a detailed-route
marker left, or a signal net with two or more connections and no wiring,
unless `signoff/pending` lists the miss as `layout/LEVEL/KIND`; a report
that is missing or holds a line that it does not read fails too. `make
test-judge-layout` shows each judgement failing on a damaged copy of
revision A's reports. The early checks run on every level: `make early`
(A's placement), `early-b`, `early-a1` and `early-b1`.

Other targets: `make test` (model, unit benches, bench), the flow stages
`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `gds`, `views`
(GDS, LEF, Liberty at each corner, netlist, SPEF, SDC), and the checks
`scan-flush`, `check-targets`, `equivalence`, `clock-report`,
`timing-compare` (the flow's worst paths, to set beside sign-off's),
`insertion-delay` (each clock's insertion delay at each corner) and
`mutant-proofs` (proofs of four surviving mutants); the view checks
`check-lef`, `check-liberty`, `check-netlist`, `check-spef` and
`test-view-checks` (their damaged copies); for revision B `eco-b`, `gds-b`,
`views-b`, `equivalence-b`, `hold-area-b`, `clock-cells-b`, the view
checks' `-b` forms, and the reports `clock-nets-b` and
`sram-clock-stages-b` (B's clock nets and SRAM clock arrivals against A's); and `make signoff`, the release run: both revisions
from the checkout, their whole sign-offs with the release bars and every
own check, each step timed (hours, outside CI).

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
