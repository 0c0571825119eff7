Revision B ECO, first runs
==========================

``make eco-b BUILD=build/route`` on revision A's routed layout of commit
5aa3928, five rounds of ``eco/hold_slew.tcl``. A rerun from the same start gave
the same DEF (equal checksums), at 8 threads. Revision B's sign-off has not run
yet.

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

Rounds
------

====== ====================  ===========  =======  ==========  ==========
Round  Drivers over 0.675 ns  Nets routed  Misses   Setup WNS   Hold WNS
====== ====================  ===========  =======  ==========  ==========
6_1    3,178                 7,153        269      +0.220      +0.051
6_2    277                   1,033        35       +0.154      +0.051
6_3    72                    263          13       +0.165      +0.051
6_4    --                    94           6        +0.157      +0.051
6_5    --                    57           0        +0.157      +0.051
====== ====================  ===========  =======  ==========  ==========

Misses are pins over 0.75 ns after routing, at the flow's slow extraction.
Slack is the flow's, in ns, at revision B's hold uncertainty of 60 ps; no
router violation or antenna violation after any round.

``python3 eco/hold_area.py``: 2,190 cells added, 358 of them hold cells,
3,269.5 um2 of 2,866,866 um2 of standard cells (0.114% against 2%). A
``--only frozen,goals`` sign-off run on an earlier two-round trial passed
every frozen item (ports, logic, clock tree, pins, pin order, outline) with
2,315 cells added and 695 moved. The picture is ``revision_b.png``.

Not yet run: revision B's whole sign-off, ``make equivalence-b`` and the
hand-off views of revision B.
