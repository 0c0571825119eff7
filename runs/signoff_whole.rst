Whole sign-off of revision A
============================

First run (full3)
-----------------

Run ``signoff run signoff/rs_frame_dec.toml -D build=build/route -j 6 --record``
on the routed layout of commit 5aa3928 (the flow's inputs are unchanged up to
commit 8b7a0f8), with the machine to itself. It took 56 minutes, most of it
in rtl (3,356 s), drc and lvs. ``runs/signoff.csv`` holds its figures.

Verdict: ``SIGNOFF FAIL rs_frame_dec (not signed off): 27 passed; failed:
drc, record; open: rtl``. drc and record failed only because their pending
rows had nothing under them; both rows are removed.

::

    PASS  lvs          11 of 11 items passed, 2095 s
    FAIL  drc          3 of 4 items passed, 2370 s
            fail pending/*: nothing fails under the pending row rs_frame_dec:drc: remove the row
    OPEN  rtl          5 of 6 items passed, 3356 s
            fail registers: 54 of 15031 registers' next states differ from the RTL: u_wb_arbiter.list_byte[19][6], ...
    PASS  slack        57 of 57 items passed, 1268 s
    PASS  ir           2 of 2 items passed, 2659 s
    figures: bench_frame_cycles=1.3177e+05 synth_cells=1.5744e+05 cell_area_um2=2.8406e+06 power_mw=123.51
             period_ns=7.692 setup_slack_ns=0.33448 hold_slack_ns=0.088186

rtl of the first run
~~~~~~~~~~~~~~~~~~~~

``points.txt`` of the check lists the 54 registers as unmatched, all bits of
``u_wb_arbiter.list_byte``, and the same 54 names under
``g_engine[0].u_trial_engine.u_chien_forney.list_byte`` as found only in the
final netlist. Both registers are in the layout's DEF under their own names,
so the check pairs the write-back list with the Chien and Forney stage's
list of the same name. equiv (layout against the synthesised netlist) and the
project's proof by the equivalence checker of the synthesised netlist against
the RTL pass. A
``[[retimed]]`` entry for both lists was added to
``signoff/rs_frame_dec.common.toml`` after this run; rtl has not run with it,
so ``rs_frame_dec:rtl`` stays in ``signoff/pending``.

rtl alone (a_rtl)
-----------------

``signoff run signoff/rs_frame_dec.toml --only rtl -D build=build/flow -j 4
--record`` at commit 787c4ad, on revision A's layout rebuilt from a clean
build folder (the flow's inputs are those of 5aa3928; the sign-off's figures
of the later whole run equal those of the first), with the ``[[retimed]]``
entry: rtl passed 7 of 8 items in 1,164 s; the eighth failed only because the
pending row ``rs_frame_dec:rtl`` had nothing under it, and the row was
removed. 255 of 50,306 compare points rest on the random runs.

Second whole run (a_full4): SIGNOFF PASS
----------------------------------------

``signoff run signoff/rs_frame_dec.toml -D build=build/flow -j 6 --record``
at commit 541437b (revision A's flow inputs unchanged), with an empty pending
list, alongside only revision B's ECO rounds and short layout sessions. It
took 47 minutes.

Verdict: ``SIGNOFF PASS rs_frame_dec: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``. Its 14 figures are those of the first run,
so ``runs/signoff.csv`` is unchanged.

::

    PASS  electrical   28 of 28 items passed, 985 s
    PASS  slack        57 of 57 items passed, 1031 s
    PASS  drc          3 of 3 items passed, 1881 s
    PASS  lvs          11 of 11 items passed, 1900 s
    PASS  clocks       24 of 24 items passed, 2232 s
    PASS  ir           2 of 2 items passed, 2704 s
    PASS  rtl          7 of 7 items passed, 2802 s
    figures: bench_frame_cycles=1.3177e+05 synth_cells=1.5744e+05 cell_area_um2=2.8406e+06
             power_mw=123.51 period_ns=7.692 setup_slack_ns=0.33448 hold_slack_ns=0.088186
    SIGNOFF PASS rs_frame_dec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Notes of the run: rtl compared with scan_en = 0 and left the scan outputs
out; 255 of 50,306 of its compare points rest on 20,000 random cycles. The
mutants check keeps four survivors (22, 97, 102, 107), and 19 mutants are
set aside by its rule. DRC ran without the kit's extra rules
(``[decks] extra_rules = false``).
