First whole sign-off runs
=========================

Two whole runs of ``signoff run signoff/rs_frame_dec.toml`` on the routed
database, with ``-D build=`` pointing at the flow's output, ten and then
eight cores. Neither reached its verdict: the kernel's out-of-memory handler
stopped the sign-off process itself (23 GB resident) both times, while other
jobs ran on the machine. ``runs/signoff.csv`` is therefore not written yet.
The checks that each run finished are below, with the ``--only`` runs of the
timing and layout groups on the same files.

Run 1: layout of commit f91888b
-------------------------------

Passed: lock, design, bench, size, placement, antenna, grid, coverage,
crossings, macros, parasitics, electrical, slack, corners, mutants. Failed::

  FAIL  structure    4 of 7 items passed
        fail loop: 39 combinational loops not listed ... (port_buffer_in_ready), (port_buffer_out_data_0) ...
        fail undriven: 60 undriven nets and pins ... port_buffer_in_cfg.A, port_buffer_in_llr_0.A ...
        fail drivers: 99 nets with drivers that can fight ... in_cfg, in_llr[0] ...
  ERROR gatesim      11 of 12 items passed
        error final/build: ... flat.sv:255776:15: Wire inputs its own output, creating circular logic (wire x=x)
  ERROR power        the workload test=workload fails on the final netlist: BENCH FAIL
  FAIL  equiv        fail loops: only in the final netlist: the loop through in_ready, the loop through out_eor ...

All four came from one fault of the layout: the buffers put at the ports
left an inner net under the port's own name, so the netlist written from the
DEF joined the buffer's output to its input (``assign n_so73 = n_so73``).
The workload failed at gate level because ``in_ready`` never rose. Commit
5aa3928 leaves each port on the net of its name; the workload then passed on
the placed and the final netlist.

Run 2: layout of commit 5aa3928
-------------------------------

Files: the flow's ``5_4_eco.def``, ``rs_frame_dec.gds`` and synthesised
netlist of that commit, copied apart so that no later stage could change
them during the run. Passed::

  PASS  lock, design, bench, size, placement, structure, antenna, grid,
        coverage, crossings, gatesim (22 of 22), macros, parasitics,
        electrical (28 of 28), slack (57 of 57), corners, equiv (6 of 6), power

The run stopped during drc, lvs, ir and rtl. The ``--only timing`` and
``--only layout`` runs of the same files passed every check of their groups:

============================  ====================================================
Check                         Figure
============================  ====================================================
slack, every mode and corner  setup +0.334 ns, hold +0.088 ns
clocks                        24 of 24; latency 2.70 ns, skew 0.25 ns
sdc, constrained, exceptions  33, 26 and 3 items; 21 exceptions
routing                       6 of 6; 15.9 m of signal wire, none above Metal5
power                         123.5 mW (clock 32.1, SRAMs 6.4, leakage 0.04)
ir                            0.057% (0.69 mV) at the 969 feed points a net
============================  ====================================================

Open
----

A run of ``--only drc,lvs,rtl`` on the same files, alone on the machine,
passed lvs::

  PASS  lvs          11 of 11 items passed, 2259 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)

drc and rtl had not finished when the session ended, and ``record`` has no
``runs/signoff.csv`` to compare with; ``signoff/pending`` lists them. The whole run
needs the machine to itself: its own process held 23 GB, and the design is
above the 150,000 cells that one run is known to fit (design review R3-1).
