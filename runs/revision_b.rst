Revision B ECO and sign-off
===========================

``make eco-b`` on revision A's routed layout (``build/flow/5_4_eco``, rebuilt
from a clean build folder at commit 2aa5a10, whose flow inputs are those of
5aa3928), five rounds of ``eco/hold_slew.tcl`` at 8 threads. Figures of the
flow are the flow's own reports; sign-off figures are from the runs named.

First attempts
--------------

With the global router's capacity cuts left as the ECO session found them,
the first round left 202 transition misses after routing and the second 28.
The worst nets were new buffer nets 170 to 400 um long, routed through 2.2 mm
round the west spine and the key-equation fence: ``net68579`` spans 170 um and
had 2,203 um of wire, 0.51 pF, and a 2.51 ns transition. Setup missed by
0.174 ns on a path through such a net. With the full track capacity the
incremental route's overflow fell from 58,048 to 11,409, but the repair still
buffered 1,809 nets and new nets along the spines were still led round. Sizing
the drivers up first, which keeps their wires, then left 1,602 nets to buffer.

Rounds of commit 3623138
------------------------

======  =====================  ===========  =======  ==========  ==========
Round   Drivers over 0.675 ns  Nets routed  Misses   Setup WNS   Hold WNS
======  =====================  ===========  =======  ==========  ==========
6_1     3,178                  7,153        269      +0.220      +0.051
6_2     277                    1,033        35       +0.154      +0.051
6_3     72                     263          13       +0.165      +0.051
6_4     --                     94           6        +0.157      +0.051
6_5     --                     57           0        +0.157      +0.051
======  =====================  ===========  =======  ==========  ==========

The same rounds, rebuilt from a clean build folder in this run, gave the
same figures. From the same start a rerun gave the same DEF.

First whole sign-off of revision B (b_full1)
--------------------------------------------

``signoff run signoff/rs_frame_dec_b.toml -D build=build/flow -j 6 --record``
on that layout, with the machine to itself except for short layout
sessions: ``SIGNOFF FAIL rs_frame_dec-b (not signed off): 28 passed;
failed: frozen, electrical``. setup +0.364 ns, hold +0.072 ns (at 60 ps),
DRC no marker, LVS, rtl, equiv, routing, antenna and IR passed; goals passed.

::

    FAIL  frozen       5 of 6 items passed, 955 s
            fail clock_tree: 2 changes: clkbuf_leaf_5__03049_ (... at 1450.08 223.02 R0,
            is ... at 1450.56 223.02 R0), clkbuf_leaf_6_g_engine_0__u_trial_engine__00248_
            (... at 867.36 1285.2 MX, is ... at 868.8 1285.2 MX)
    FAIL  electrical   25 of 28 items passed, 1295 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst load_slew61746/A 0.7946 ns
            (at most 0.75), load_slew61745/X 0.7676 ns (at most 0.75)

Causes, read from the layouts and a flow session on ``6_5_eco``:

* frozen: 40 cells whose master did not change had moved between
  ``6_1_eco`` and ``6_2_eco``, the two clock buffers among them, while the
  legaliser's displacement in that round was 0.0 um. The repair itself
  shifts neighbours to make room for a new or larger cell, and the
  do-not-touch mark does not stop that.
* electrical: both pins are on the buffer chain of the ``test_mode`` port
  (``port_buffer_test_mode`` to ``u_bank_if`` of bank 2 in stack 0), a
  ``sg13g2_buf_2`` driving 550 um of wire. The flow's timer read 0.156 ns at
  ``load_slew61746/A`` with case analysis, which holds ``test_mode``
  constant in every mode; with the ports' case values lifted it read 0.788
  and 0.763 ns, the sign-off figures within 1%. The parasitics of the net
  agree within 1% (0.2113 against 0.2127 pF, 871 against 875 ohm).

Rounds of commit 541437b
------------------------

The ECO now puts back clock cells that the repair shifted, keeps them out of
the marker moves, stops a round if a clock cell changed, and checks
transition with the ports' case values lifted.

======  =====================  ===========  =======  ==========  ==========  ==============
Round   Drivers over 0.675 ns  Nets routed  Misses   Setup WNS   Hold WNS    Clock cells
                                                                             put back
======  =====================  ===========  =======  ==========  ==========  ==============
6_1     3,181                  7,158        254      -0.311      +0.051      0
6_2     273                    1,001        44       +0.085      +0.051      1
6_3     72                     257          12       +0.182      +0.051      0
6_4     19                     106          2        +0.183      +0.051      0
6_5     5                      46           0        +0.183      +0.051      0
======  =====================  ===========  =======  ==========  ==========  ==============

Misses are pins over 0.75 ns after routing, at the flow's slow extraction,
case values lifted. Slack is the flow's, in ns, at revision B's hold
uncertainty of 60 ps; no router or antenna violation after any round. The
first round's setup miss is on new wires, and the later rounds repair it.

``python3 eco/hold_area.py``: 2,180 cells added, 368 of them hold cells,
3,360.3 um2 of 2,867,102 um2 of standard cells (0.117% against 2%).
``make equivalence-b``: revision B's layout netlist equal to revision A's,
15,057 registers paired, 80,404 compare points, in every mode. The picture
is ``revision_b.png``.

Second whole sign-off of revision B (b_full2): SIGNOFF PASS
-----------------------------------------------------------

``signoff run signoff/rs_frame_dec_b.toml -D build=build/flow -j 6 --record``
at commit b23424d, on the layout that ``make eco-b`` built at commit bc89fc1
(its ``6_5_eco.def`` equal, by checksum, to that of the rounds of 541437b
above), with the machine to itself. It took 49 minutes.

Verdict: ``SIGNOFF PASS rs_frame_dec-b: 30 passed; not applicable: rebuilt,
levels, faults, record``.

::

    PASS  frozen       6 of 6 items passed, 898 s
    PASS  electrical   28 of 28 items passed, 1103 s
            slew/func/slow_1p08V_125C: 0 pins over; worst load_slew41781/A 0.6784 ns (at most 0.75)
    PASS  slack        57 of 57 items passed, 1124 s
    PASS  drc          3 of 3 items passed, 1895 s
    PASS  clocks       24 of 24 items passed, 2000 s
    PASS  lvs          11 of 11 items passed, 2258 s
    PASS  rtl          7 of 7 items passed, 2448 s
    PASS  ir           2 of 2 items passed, 2563 s
    PASS  routing      6 of 6 items passed, 2950 s
    PASS  goals        3 of 3 items passed, 0 s
            cells_added 2180 (at most 3922), cells_moved 1009 (at most 9806)
    figures: cell_area_um2=2.8671e+06 power_mw=123.13 period_ns=7.692
             setup_slack_ns=0.41481 hold_slack_ns=0.072342
    SIGNOFF PASS rs_frame_dec-b: 30 passed; not applicable: rebuilt, levels, faults, record

frozen counted, against revision A's DEF, 2,180 cells added, none removed,
1,955 resized, 1,009 moved and 18,941 nets routed again; ports, logic, clock
tree, pins, pin order and outline unchanged. Hold is +0.072 ns at 60 ps of
uncertainty, setup +0.415 ns; the worst data transition is 0.678 ns at the
slow corner. ``runs/signoff.csv`` holds the run's figures.
