Closure: spare cells, key-equation room and one Liberty for flow and sign-off
=============================================================================

Revision A laid out again from its floorplan with the changes of commits
159b2b7 to 1285dc8, and revision B made again by its own script on it,
unchanged; then the whole sign-off of each, with the machine to itself.

* Spare cells: 199 groups of ten cells (1,990 cells) placed by
  ``flow/spares.tcl`` before scan stitching (``doc/plan.rst``).
* Key-equation fences sized from the cell area that run a_full4 measured
  after revision A's last ECO, 13% larger (``doc/plan.rst``).
* Sign-off times the standard cells with the kit's own Liberty files, as the
  flow does (``runs/timing_correlation.rst``).

Runs
----

The layout was built in a build folder of its own (``BUILD=build/next``) at
eight threads from the synthesised netlist of the earlier runs (the RTL and
the synthesis script are unchanged, and its input checksums match):
``make eco gds eco-b gds-b``. Every stage's input checksums equal the files
of commit 1285dc8. Then, one at a time, with no other job on the machine::

    signoff run signoff/rs_frame_dec.toml -D build=build/next -j 6 --record --out build/signoff/a_full5
    signoff run signoff/rs_frame_dec_b.toml -D build=build/next -j 6 --record --out build/signoff/b_full3

===========  ========  =========  ===========  =====================================================
Run          Commit    Wall time  Peak memory  Verdict
===========  ========  =========  ===========  =====================================================
a_full5      1285dc8   52 min 47  23.8 GB      SIGNOFF FAIL rs_frame_dec (not signed off): 28
                                               passed; failed: rtl
b_full3      88b1139   56 min 18  27.8 GB      SIGNOFF FAIL rs_frame_dec-b (not signed off): 29
                                               passed; failed: rtl
===========  ========  =========  ===========  =====================================================

The rtl check could not run to its end in either run (a_full5 shown; b_full3
printed the same)::

    ERROR rtl          0 of 1 items passed, 3137 s
            error run: nothing behind [[retimed]] changed in the random cycles
            (u_wb_arbiter.wb_byte[0], u_wb_arbiter.wb_byte[1], u_wb_arbiter.wb_byte[2] and 5 more);
            check the design's clocks and each reset's level

The check reports no differing point. It stops because it needs the random
cycles to move at least one register behind the ``[[retimed]]`` write-back
list, and in this netlist none of the eight ``wb_byte`` registers moved. In
a_full4, with the same entry, the same RTL and the earlier layout, rtl passed
with 255 of 50,306 points on random runs. The write-back list is filled only
once a column has been decoded, which takes more than a frame of input, and
a random run lasts 20,000 cycles. The one change at the level of registers
since a_full4 is the 199 spare flip-flops, which have no counterpart in the
RTL; the section on rtl without them, below, tests them as the cause.
Sign-off's equiv (the layout
against the synthesised netlist) passes in both runs, and the project's
``make equivalence`` (the synthesised netlist proved against the RTL, then
the layout netlist against the synthesised one, register by register)
passes on revision A's layout (both proofs EQUIVALENT, exit 0, 55 s on
this build); they stand in for rtl, which stays in ``signoff/pending``.

Before and after
----------------

Before: runs a_full4 and b_full2 (``runs/signoff_whole.rst``,
``runs/revision_b.rst``). After: a_full5 and b_full3. Sign-off figures from
``runs/signoff.csv``; fill and cell counts from the flow's reports and
``make hold-area-b``.

=============================================  ==================  ==================
Figure                                         Before              After
=============================================  ==================  ==================
Die area (goal at most 7,250,000 um2)          7,243,870 um2       7,243,870 um2
A: cells placed, fill left out                 196,131             196,357
A: spare cells                                 0                   1,990 (199 groups)
A: setup WNS, func, slow                       +0.334 ns           +0.194 ns
A: hold WNS, fast                              +0.088 ns           +0.029 ns
A: power                                       123.51 mW           120.22 mW
A: wire length                                 15.92 m             15.12 m
A: key-equation rows, fullest bin              74.4%, 11 of 2,070  66.7%, 0 of 2,346
                                               bins over 70%       bins over 70%
A: flow setup / hold against sign-off          -0.228 / -0.021 ns  -0.029 / +0.001 ns
B: setup WNS, func, slow                       +0.415 ns           +0.221 ns
B: hold WNS, fast (60 ps uncertainty)          +0.072 ns           +0.021 ns
B: worst data transition (limit 0.75 ns)       0.678 ns            0.686 ns
B: power                                       123.13 mW           120.08 mW
B: key-equation rows, fullest bin              77.4%, 16 of 2,070  67.7%, 0 of 2,346
                                               bins over 70%       bins over 70%
B: cells added (limit 2% of A)                 2,180 of 3,922      1,720 of 3,927
B: cells moved (limit 5% of A)                 1,009 of 9,806      988 of 9,817
B: the ECO's own hold cells over cell area     368, 0.117%         139, 0.047%
B: every hold cell, A's included               2,957, 0.997%       2,760, 0.900%
=============================================  ==================  ==================

The first column's sign-off figures were timed with the flow platform's
Liberty (revision 0.1.3); with the kit's revision 0.1.4, which the second
column uses, the same layout of a_full4 read +0.120 ns of setup and +0.067 ns
of hold (``runs/timing_correlation.rst``). The new revision A has 1,990 spare
cells and still 1,764 fewer other cells than before: its larger key-equation
fences spread the arrays, and the repair had less to do.

Revision B's rounds
-------------------

====== =====================  ===========  ======  ==========  ==========
Round  Drivers over 0.675 ns  Nets routed  Misses  Setup WNS   Hold WNS
====== =====================  ===========  ======  ==========  ==========
6_1    2,586                  7,995        58      +0.192      +0.023
6_2    78                     818          3       +0.192      +0.023
6_3    7                      495          0       +0.192      +0.023
6_4    0                      345          0       +0.192      +0.023
6_5    0                      347          0       +0.192      +0.023
====== =====================  ===========  ======  ==========  ==========

Flow figures (the flow's own timing, with B's hold uncertainty of 60 ps).
Every round puts back no clock cell but in 6_1 (five), and the last two only
route again the nets that earlier rounds left to the router.

Worst paths
-----------

Excerpts of sign-off's reports (``timing/func/<corner>/setup.rpt`` and
``hold.rpt`` in each run's folder); the launch and capture clock trees and
the middle of the data path are cut.

Revision A, setup, func, slow corner (a_full5). Class key_equation: the
registered discrepancy of engine 1 fans out to all 97 processing elements
of its array, and the far element 87 is 25 stages away. The single
iteration a cycle (``doc/plan.rst``) fixes this loop; what would move it is
a copy of the discrepancy register for each half of the array, placed at
its centre, or a shorter fan-out tree there.

::

    Startpoint: g_engine[1].u_trial_engine.u_key_eq.discrepancy[3]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: g_engine[1].u_trial_engine.u_key_eq.g_cell[87].u_pe.delta[2]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by core_clk)
        ... launch clock tree: 14 stages
                        0.0639    0.0057    2.7472 ^ g_engine[1].u_trial_engine.u_key_eq.discrepancy[3]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         5   20.9543    0.1572    0.4230    3.1702 ^ g_engine[1].u_trial_engine.u_key_eq.discrepancy[3]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         2   11.5166    0.0597    0.0952    3.2654 v g_engine[1].u_trial_engine.u_key_eq._36205_/Y (sg13g2_inv_2)
        ... 23 more stages
         1    6.3423    0.1516    0.1911    9.5576 ^ g_engine[1].u_trial_engine.u_key_eq._69787_/Y (sg13g2_o21ai_1)
                        0.1516    0.0004    9.5580 ^ g_engine[1].u_trial_engine.u_key_eq.g_cell[87].u_pe.delta[2]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                            9.5580   data arrival time
                                  7.6920    7.6920   clock core_clk (rise edge)
        ... capture clock tree
                        0.0472    0.0014   10.1157 ^ g_engine[1].u_trial_engine.u_key_eq.g_cell[87].u_pe.delta[2]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2300    9.8857   clock uncertainty
                                  0.2243   10.1100   clock reconvergence pessimism
                                 -0.3581    9.7519   library setup time
                                            9.7519   data required time
                                            0.1940   slack (MET)

Revision A, hold, fast corner (a_full5). Class scan link: the scan input of
a Chien and Forney list register, fed from the write-back arbiter's list
register before it in the chain. Launch and capture are 0.27 ns apart in the
tree, and one hold buffer pads the link to the ECO's margin of 0.03 ns. A
larger hold margin in the last ECO, or chain order between leaves of closer
latency, would move it.

::

    Startpoint: u_wb_arbiter.list_row[32][7]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: g_engine[0].u_trial_engine.u_chien_forney.list_row[0][5]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by core_clk)
        ... launch clock tree: 13 stages
                        0.0226    0.0031    1.0121 ^ u_wb_arbiter.list_row[32][7]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
         3   16.9402    0.0481    0.1476    1.1597 v u_wb_arbiter.list_row[32][7]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
         1    5.2457    0.0159    0.0558    1.2155 v hold61704/X (sg13g2_buf_2)
                        0.0159    0.0003    1.2158 v g_engine[0].u_trial_engine.u_chien_forney.list_row[0][5]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_2)
                                            1.2158   data arrival time
                                  0.0000    0.0000   clock core_clk (rise edge)
        ... capture clock tree
                        0.0512    0.0030    1.2808 ^ g_engine[0].u_trial_engine.u_chien_forney.list_row[0][5]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
                                  0.0400    1.3208   clock uncertainty
                                 -0.0472    1.2736   clock reconvergence pessimism
                                 -0.0870    1.1866   library hold time
                                            1.1866   data required time
                                            0.0292   slack (MET)

Revision B, setup, func, slow corner (b_full3). The same path as revision A's;
the ECO resized cells near it, which left it 27 ps better.

::

    Startpoint: g_engine[1].u_trial_engine.u_key_eq.discrepancy[3]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: g_engine[1].u_trial_engine.u_key_eq.g_cell[87].u_pe.delta[2]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by core_clk)
        ... launch clock tree: 14 stages
                        0.0623    0.0055    2.7401 ^ g_engine[1].u_trial_engine.u_key_eq.discrepancy[3]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         5   20.9970    0.1575    0.4223    3.1624 ^ g_engine[1].u_trial_engine.u_key_eq.discrepancy[3]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         2   11.5447    0.0599    0.0953    3.2577 v g_engine[1].u_trial_engine.u_key_eq._36205_/Y (sg13g2_inv_2)
        ... 23 more stages
         1    5.4816    0.0944    0.1502    9.5270 v g_engine[1].u_trial_engine.u_key_eq._69787_/Y (sg13g2_o21ai_1)
                        0.0944    0.0003    9.5273 v g_engine[1].u_trial_engine.u_key_eq.g_cell[87].u_pe.delta[2]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                            9.5273   data arrival time
                                  7.6920    7.6920   clock core_clk (rise edge)
        ... capture clock tree
                        0.0474    0.0014   10.1117 ^ g_engine[1].u_trial_engine.u_key_eq.g_cell[87].u_pe.delta[2]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2300    9.8817   clock uncertainty
                                  0.2240   10.1057   clock reconvergence pessimism
                                 -0.3579    9.7478   library setup time
                                            9.7478   data required time
                                            0.2205   slack (MET)

Revision B, hold, fast corner (b_full3), with B's 60 ps hold uncertainty.
Again a scan link from the write-back arbiter's list into the Chien and
Forney list of engine 0, padded by one hold buffer to the ECO's margin. What
would move it is the same as for revision A.

::

    Startpoint: u_wb_arbiter.list_byte[32][1]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: g_engine[0].u_trial_engine.u_chien_forney.list_byte[0][1]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by core_clk)
        ... launch clock tree: 13 stages
                        0.0229    0.0038    1.0142 ^ u_wb_arbiter.list_byte[32][1]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
         3   20.7729    0.0565    0.1547    1.1689 v u_wb_arbiter.list_byte[32][1]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
         1    4.3214    0.0173    0.0533    1.2222 v hold63983/X (sg13g2_buf_1)
                        0.0173    0.0003    1.2225 v g_engine[0].u_trial_engine.u_chien_forney.list_byte[0][1]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_2)
                                            1.2225   data arrival time
                                  0.0000    0.0000   clock core_clk (rise edge)
        ... capture clock tree
                        0.0503    0.0012    1.2757 ^ g_engine[0].u_trial_engine.u_chien_forney.list_byte[0][1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
                                  0.0600    1.3357   clock uncertainty
                                 -0.0473    1.2885   clock reconvergence pessimism
                                 -0.0874    1.2011   library hold time
                                            1.2011   data required time
                                            0.0214   slack (MET)

Clock trees
-----------

``make clock-report`` on each final database (extracted wires, late
arrivals of the rising edge at the registers, ns):

Revision A (``5_4_eco``)::

    Clock trees of build/next/5_4_eco.odb, extracted wires: late arrivals of the rising edge, ns
    clock      corner registers    least     mean     most     skew
    core_clk   slow       14684    2.708    2.811    2.990    0.282
    core_clk   fast       14684    1.132    1.196    1.360    0.228
    demod_clk  slow         361    2.537    2.546    2.554    0.017
    demod_clk  fast         361    1.101    1.108    1.115    0.014
    corner SRAMs    latest SRAM  lead on first   lead on mean  most slew         
    slow      18          1.632          1.076          1.179      0.053     pass
    fast      18          0.718          0.414          0.477      0.022     pass
    CLOCK REPORT PASS

Revision B (``revision_b/6_5_eco``)::

    Clock trees of build/next/revision_b/6_5_eco.odb, extracted wires: late arrivals of the rising edge, ns
    clock      corner registers    least     mean     most     skew
    core_clk   slow       14684    2.699    2.807    2.976    0.277
    core_clk   fast       14684    1.126    1.194    1.353    0.227
    demod_clk  slow         361    2.537    2.546    2.555    0.018
    demod_clk  fast         361    1.101    1.108    1.115    0.014
    corner SRAMs    latest SRAM  lead on first   lead on mean  most slew         
    slow      18          1.667          1.032          1.140      0.053     pass
    fast      18          0.736          0.390          0.458      0.022     pass
    CLOCK REPORT PASS

Revision B's trees are revision A's: sign-off's frozen check finds no
change in their cells, places or sinks. The arrivals differ by up to 35 ps
(the latest SRAM clock at the slow corner); the cause was not traced here.
``runs/clock_shift_b.rst`` traces it later to the ECO's wires beside the
SRAM trunk.

rtl without the spare flip-flops
--------------------------------

The routed DEF of revision A with its 199 spare flip-flops removed (their
components and their three pins on each group's tie net deleted by a
script; nothing else changed) was judged by rtl alone, with the machine
shared with a CI run::

    signoff run signoff/rs_frame_dec.toml -D build=$NODFF --only rtl -j 6 --out $OUT

It ended the same way, in 1,481 s (12.3 GB)::

    ERROR rtl          0 of 1 items passed, 1481 s
            error run: nothing behind [[retimed]] changed in the random cycles
            (u_wb_arbiter.wb_byte[0], u_wb_arbiter.wb_byte[1], u_wb_arbiter.wb_byte[2] and 5 more)

So the spare flip-flops are not the cause, and they stay. Two further
rtl-only runs separate the other two changes since a_full4, the layout and
the Liberty that sign-off reads: the new layout with sign-off's own choice of
Liberty (the platform's copies), and a_full4's layout with the kit's
Liberty.

==========================================  ====================  ==========================================
Layout                                      Liberty in sign-off   rtl
==========================================  ====================  ==========================================
new (a_full5's DEF)                         platform's copies     stops the same way (ERROR, 1,447 s)
a_full4's (the copy in the timing record)   kit's files           passes: 255 of 50,306 points on random
                                                                  cycles, as in a_full4
==========================================  ====================  ==========================================

The Liberty is not the cause either: the new layout's netlist is. Its
registers and RTL are the same as before; what differs is the spare cells'
gates, and the repair and buffering that the new fences and timing gave.
A fourth run takes the new DEF with every spare cell removed.

It stops the same way (the pending row now turns it to open)::

    ERROR rtl ... error run: nothing behind [[retimed]] changed in the random cycles
    (u_wb_arbiter.wb_byte[0], u_wb_arbiter.wb_byte[1], u_wb_arbiter.wb_byte[2] and 5 more)
    SIGNOFF PARTIAL rs_frame_dec (not signed off): 0 passed; open: rtl

So no spare cell is the cause. What decides whether rtl can end is the rest
of the netlist, the buffering and sizing that the repair gave this layout,
with the same registers and the same function (equiv and ``make
equivalence`` prove it). The write-back list cannot fill in a random run of
20,000 cycles, so whether the registers behind it move at all depends on the
comparison that the check settles on for a netlist; that is sign-off's own
limit, and the row in ``signoff/pending`` says so. All four rtl-only runs
used six threads beside other jobs: 1,481 s (no spare flip-flops), 1,447 s
(platform Liberty), a pass on a_full4's layout, and the run without spare
cells.

rtl without the ``[[retimed]]`` entry
-------------------------------------

The ``[[retimed]]`` entry for the two write-back lists was added for the
earlier layout, on which rtl paired 54 bits of ``u_wb_arbiter.list_byte``
with no register of the final netlist (``signoff_whole.rst``). With the entry,
rtl needs its random cycles to move a register behind those lists, and on
this layout none moves. Without the entry, rtl was run alone on the same
routed layouts (build of the flow inputs of 1285dc8), each with the settings
of commit bf9ae16 less that entry, six threads, beside view and clock-report
runs::

    signoff run NORETIMED.toml -D build=build/flow --only rtl -j 6 --out build/signoff/exp_noretimed
    signoff run NORETIMED_B.toml -D build=build/flow --only rtl -j 6 --out build/signoff/exp_noretimed_b

=========  ==========================  ============================================  ========  ===========
Revision   Layout                      rtl                                           Wall      Peak memory
=========  ==========================  ============================================  ========  ===========
A          ``5_4_eco.def``             PASS, 7 of 7 items; 259 of 50,306 points on   15 min    12.9 GB
                                       random cycles
B          ``revision_b/6_5_eco.def``  PASS, 7 of 7 items; 259 of 50,306 points on   15 min    12.9 GB
                                       random cycles
=========  ==========================  ============================================  ========  ===========

Every write-back list register is paired and proved on this layout: none of
the 259 points left to the random cycles lies in the write-back arbiter or a
Chien and Forney list (``points.txt``: the syndrome store of column 23 and
the store spines' read registers). The entry was removed from
``signoff/rs_frame_dec.common.toml`` and the rtl row from
``signoff/pending``, which is empty again. The whole runs of both revisions
with this setting are the release run (``release.rst``).
