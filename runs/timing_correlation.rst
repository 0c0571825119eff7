Timing correlation of the flow with sign-off
============================================

On revision A's routed database the flow's last report read func setup
+0.106 ns at the slow corner and hold +0.067 ns at the fast corner, while
sign-off (run a_full4) read +0.334 ns and +0.088 ns on the same layout. A gap
of 0.23 ns means that the repair in the ECO rounds works on paths that
sign-off passes. This record finds the cause and gives the fix.

Run
---

Commit 6ad20c9 (working tree with the change below). The inputs are copies
of ``build/flow/5_4_eco.odb``, ``.def``, ``5_4_eco_{slow,typ,fast}.spef`` and
``synth/synth.v`` from that flow run, in a scratch folder ``$COPY``. Four
threads. ``$(LAYOUT)`` is the layout tool's command from ``tools/tools.mk``.

::

    signoff run signoff/rs_frame_dec.toml -D build=$COPY --only timing -j 4 --out $OUT
    BUILD=$COPY TIMING_INPUT=5_4_eco TIMING_OUT=$REPORTS TIMING_ENDPOINTS=endpoints.txt \
      $(LAYOUT) flow/timing_compare.tcl

The timing group of sign-off passed and repeated a_full4's figures: func
setup +0.334 ns (slow), hold +0.088 ns (fast), hold +0.271 ns at the slow
corner. ``flow/timing_compare.tcl`` loads the database as ``flow/eco.tcl``
does (``scenes.tcl``, ``parasitics.tcl``, the stage's own SPEF files, the
SRAM hold margin at 0) and writes the slack table, the ten worst endpoints
of each scene with full clock paths, and the paths to the endpoints listed in
``endpoints.txt``. That file held sign-off's ten worst setup endpoints
(slow) and ten worst hold endpoints (fast), taken from its ``sta.tsv``. For
sign-off's full paths to the same endpoints, its timing session was set up
again in openroad exactly as its ``sta.tcl`` reads it (libraries, database,
SPEF, ``constraints/func.sdc``, propagated clocks, on-chip variation), one
corner a session. That session gave the same worst slack as sign-off
(+0.33448 and +0.08819 ns).

How the two time the design
---------------------------

Both time the same SDC (``func.sdc``, ``shift_bcast.sdc``) with propagated
clocks, 5% derates, 0.23 ns setup and 0.04 ns hold uncertainty, and port
budgets from the mean clock arrival. Both scale one extraction with the
platform's rules by 1.12 and 0.88 in capacitance, and both use the kit's SRAM
timing. They differ in three places:

=========================  ==========================================  =================================
Item                       Flow                                        Sign-off (a_full4)
=========================  ==========================================  =================================
Standard-cell Liberty      kit, ``libs.ref/sg13g2_stdcell/lib``,       flow platform's copy,
                           revision 0.1.4                              ``platforms/ihp-sg13g2/lib``,
                                                                       revision 0.1.3
Extraction                 the layout tool's, from the database        openroad's, from the DEF
Sessions                   four scenes (func and shift_bcast at slow   one session for each mode and
                           and fast) in one session                    corner
=========================  ==========================================  =================================

Paths compared
--------------

Slack in ns. "Before" is the flow's set-up at commit 6ad20c9, "after" the
flow's session with the platform's Liberty in its scenes, the variant that
confirmed the cause. The last columns split the "before" difference into
data path, capture clock arrival and clock reconvergence pessimism removal
(CRPR), flow minus sign-off.

=========================================================  ======  =====  ========  ======  ======  =======  ======
Endpoint (D pin)                                           Before  After  Sign-off  Before  After   Data     Capture
                                                                                    - s/o   - s/o   path     / CRPR
=========================================================  ======  =====  ========  ======  ======  =======  ======
g_engine[1] key_eq.discrepancy[3], setup                   0.106   0.323  0.334     -0.229  -0.012  +0.204   -0.036 / +0.016
u_syndromes.g_syndrome[34].stored[1][3], setup             0.207   0.344  0.347     -0.140  -0.004  +0.126   -0.051 / +0.043
u_syndromes.g_syndrome[6].stored[1][0], setup              0.142   0.356  0.368     -0.226  -0.011  +0.211   -0.051 / +0.043
g_engine[0] g_cell[9].theta[5], setup                      0.145   0.358  0.377     -0.231  -0.019  +0.214   -0.044 / +0.042
g_engine[0] g_cell[9].delta[5], setup                      0.154   0.367  0.388     -0.234  -0.021  +0.216   -0.043 / +0.042
g_engine[0] key_eq.discrepancy[0], setup                   0.232   0.401  0.392     -0.159  +0.010  +0.126   -0.044 / +0.016
u_syndromes.g_syndrome[23].stored[1][3], setup             0.116   0.373  0.394     -0.278  -0.021  +0.264   -0.051 / +0.043
g_engine[0] g_cell[49].theta[4], setup                     0.162   0.372  0.404     -0.242  -0.032  +0.225   -0.042 / +0.042
u_syndromes.g_syndrome[13].stored[1][3], setup             0.117   0.381  0.409     -0.292  -0.027  +0.271   -0.054 / +0.039
g_engine[0] g_cell[52].theta[4], setup                     0.178   0.393  0.422     -0.244  -0.029  +0.227   -0.043 / +0.042
u_llr_byte.port_llr[25], hold                              0.067   0.088  0.088     -0.022  -0.000  -0.000   +0.011 / 0
u_llr_byte.port_llr[22], hold                              0.067   0.088  0.089     -0.022  -0.000  -0.000   +0.011 / 0
=========================================================  ======  =====  ========  ======  ======  =======  ======

The other eight hold endpoints (``port_llr[17..42]``, from the ``in_llr``
ports) behave as the two shown: 21 to 22 ps below sign-off before,
within 1 ps after. On the hold paths the launch is the port's input delay
from its reference register, whose early arrival is 10 ps earlier in the
flow, and the capture clock 11 ps later. Launch clock latency on the setup
paths differs by 5 to 13 ps. Clock uncertainty and the library setup and
hold times agree within 3 ps on every path. Before, two of the
flow's own ten worst setup endpoints (``g_engine[1]`` ``g_cell[49].theta[5]``
at +0.164, ``g_syndrome[38].stored[0][1]`` at +0.177) lie outside sign-off's
ten (+0.487 and +0.464 there). After, the two lists name the same ten
endpoints.

Cause
-----

The data path carries almost the whole difference, spread over its first
stages. On the worst path each net's load reads 1 to 16% higher in the flow
(excerpt, load in pF and stage delay in ns, net wire included):

::

    output pin                     load before / after / sign-off   delay before / after / sign-off
    rebuffer36864/Y                0.0262 / 0.0228 / 0.0224          0.0855 / 0.0786 / 0.0776
    g_engine[0]..._21395_/Y        0.0743 / 0.0673 / 0.0672          0.0790 / 0.0725 / 0.0721
    remap46135/Y                   0.0128 / 0.0111 / 0.0110          0.1171 / 0.1071 / 0.1068
    rebuffer48625/Y                0.0404 / 0.0385 / 0.0380          0.4933 / 0.4782 / 0.4742

The kit's Liberty revision 0.1.4 gives each input pin a
``rise_capacitance_range`` and ``fall_capacitance_range`` around its nominal
value (206 pins, top of the range a median 8.5% and at most 64% over the
nominal value, bottom a median 10% under it). The timer loads a net with the
top of each range for late paths and the bottom for early ones. The platform's
copy, revision 0.1.3, which sign-off reads, gives each range as one point.
The delay tables that were compared by eye differ only in the fourth
significant digit.
So the flow's late paths were slower, its early clock arrivals earlier, and
both setup and hold read worse than sign-off.

Three variants, all on the copied database, separate the causes (func
slack, ns):

=======================================  ============  ===========  ===========
Liberty / SPEF in the flow's session     Setup, slow   Hold, fast   Hold, slow
=======================================  ============  ===========  ===========
kit 0.1.4 / flow's (as before)           +0.106        +0.067       +0.235
kit 0.1.4 / sign-off's                   +0.118        +0.066       +0.230
platform 0.1.3 / flow's                  +0.323        +0.088       +0.277
platform 0.1.3 / sign-off's              +0.332        +0.087       +0.271
sign-off                                 +0.334        +0.088       +0.271
=======================================  ============  ===========  ===========

The Liberty revision accounts for 0.21 ns of setup and 21 ps of hold. With
the same Liberty and SPEF, the flow's four-scene session agrees with
sign-off's one-corner sessions within 4 ps on each of the 20 endpoints, so no
corner mixes into another here (the design has no generated clock). The
remainder, up to 32 ps on one endpoint and 11 ps on the worst slack, comes
from the two extractions: the flow's SPEF gives the median net 5% more
capacitance than openroad's (1.1% more in total), with the same resistance.
The flow stays the more pessimistic of the two there, and the 0.1 ns setup
margin of the ECO repair covers it.

Fix
---

The two timers are brought onto one Liberty, the kit's own revision 0.1.4,
which is the newer characterisation on this machine and the one the flow
has always timed with. Sign-off reads it through three ``[[corner]]``
entries with ``lib`` in ``signoff/rs_frame_dec.common.toml``, which both
revisions include; the flow is unchanged. This is the stricter of the two
choices: the capacitance ranges stay in the timing that signs off, rather
than being dropped from the flow's repair. The variant that put the
platform's copy into the flow's scenes (rows 3 and 4 above) was tried on
the same database and not kept.

Sign-off's timing group with the kit's Liberty, on the same copied
database (``signoff run signoff/rs_frame_dec.toml -D build=$COPY --only
timing -j 4``, the three entries added), passed every item (slack,
corners, electrical, parasitics) and read:

========================  ============  ============================  =================
func, ns                  Flow          Sign-off, kit Liberty 0.1.4   Sign-off, platform
                                                                      Liberty (a_full4)
========================  ============  ============================  =================
setup WNS, slow           +0.106        +0.120                        +0.334
hold WNS, fast            +0.067        +0.067                        +0.088
hold WNS, slow            +0.235        +0.230                        +0.271
setup WNS, fast           +2.382        +2.381                        +2.466
========================  ============  ============================  =================

The flow now lies 14 ps under sign-off in setup and level with it in hold,
within the 30 ps target; the rest is the extraction difference above, on
the flow's pessimistic side. The new layouts' figures against their whole
sign-offs are in ``runs/closure.rst``.

Serial shift
------------

The flow repairs func and shift_bcast only. ``timing_compare.tcl`` also
times shift_serial in a mode of its own, beside shift_bcast, and lists the
endpoints whose slack is lower there:

::

    scene         setup WNS   hold WNS
    shift_slow        1.810      0.277
    serial_slow       1.810      0.277
    shift_fast        5.396      0.088
    serial_fast       5.396      0.090
    serial_slow: 90 of 54008 endpoints below shift_slow (worst out_data[30], 33.511 against 33.566)
    serial_fast: 15104 of 46433 endpoints below shift_fast (worst u_out_unit.entries[6][16]/SCE, 0.198 against 0.204)

No endpoint of serial shift is below +0.198 ns of hold or +33.5 ns of setup
where its slack differs from broadcast shift, so the repair of shift_bcast
covers shift_serial on this database. Sign-off reads the same worst slack in
both shift modes at every corner. The lower figures in serial shift come from
the port budgets: ``at_mean_arrival`` chose another reference register for
``scan_en`` (and for the output ports) when the serial mode's SDC was read
into the session, which then held six scenes, and that shifts the port paths
by about 5 ps. Adding shift_serial to the flow's scenes would take the
session from 4.5 GB to 9.0 GB and double the timing work of each stage, so
it is not done.

Open points
-----------

- Sign-off's own choice of standard-cell Liberty is the flow platform's copy
  (revision 0.1.3). The project's configuration replaces it with the kit's
  files at all three corners; nothing else in sign-off's set-up was changed.
- The comparison covers func at the slow (setup) and fast (hold) corners
  and the shift modes' worst slack. Recovery and removal paths, the typical
  corner and electrical checks were not compared path by path.
- ``timing_compare.tcl`` reports and does not judge. It stops with an error
  on a listed endpoint that the design does not have, or a missing
  database, and was seen to do both.
