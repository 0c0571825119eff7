First routed run
================

The first run of the clock tree, routing, ECO, GDS and view stages, on the
placement of the working tree's RTL as synthesised at the time (157,459
cells, 15,045 registers). Flow scripts at commit 5aa3928, output folder
``build/route`` (``make eco views BUILD=build/route``), eight threads.

.. image:: route_first.png

Stages
------

Setup is the worst slack of ``func`` at the slow corner, hold that of
``func`` at the fast corner (the cells' view at -40 C, the SRAMs' at -55 C).
The clock-tree and global-route figures rest on estimated wires. From the
detailed route on they rest on extracted wires, with the platform's rules,
the technology LEF's via resistance and the capacitance scaled by 1.12 (slow)
and 0.88 (fast), as sign-off does. Cells are standard cells without fill;
utilisation counts cells and SRAMs over the core.

===========  =======  =============  =========  =========  =====  =========  =======  ======
Stage        Wall     Setup WNS      Hold WNS   Overflow   DRC    Antennas   Cells    Util.
             (s)      / TNS (ns)     (ns)
===========  =======  =============  =========  =========  =====  =========  =======  ======
placement    --       --             --         --         --     --         179,494  72%
4_1_cts      67       +0.233 / 0     +0.050     --         --     --         191,616  74%
5_1_grt      90       +0.488 / 0     +0.058     0 (1)      --     0          195,603  75%
5_2_route    232      -0.828 / -2.8  +0.060     --         1      437        195,603  75%
5_3_eco      175 (2)  +0.106 / 0     +0.067     --         0      0          --       75%
5_4_eco               +0.106 / 0     +0.067     --         0      0          196,131  75%
views, GDS   73
===========  =======  =============  =========  =========  =====  =========  =======  ======

(1) No gcell edge is over its real track count; 54,507 edges are over the
capacity left by the layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15
above), by 89,299 tracks in all, most in the key-equation fences and beside
the west stack. (2) Both ECO rounds together. The shift modes meet setup by
1.78 ns and hold by the same margins as ``func``.

The router ends the detailed route with one Metal1 spacing marker between a
key-equation net and a VSS rail, which it cannot move, and leaves the antenna
cure undone (437 nets). The first ECO round moves the cell at the marker by
two sites and routes its nets again; the router then closes with no marker
and cures the antennas.

Clock trees
-----------

The register trees come from the tree builder, with the placement fences
removed first: the legal placer keeps every non-member out of a fence, which
had left the channel registers' leaf buffers up to 1,250 um from their
loads. The SRAM clocks hang on a branch of their own from the core_clk pin,
a tap and a leaf buffer per channel and a copy of the column-buffer clock
gate. Two buffers ahead of the register tree bring the lead to 1.0 ns; four
cells ahead of the demod_clk tree bring it within 0.3 ns of core_clk's, so
that the shift-mode crossings need no padding for the trees' difference.

==================================  ==================
SRAM clock pins, slow corner        Figure
==================================  ==================
Latency                             1.03 to 1.60 ns
Lead over the registers' mean       1.03 to 1.60 ns
Transition                          0.054 ns
Registers' mean latency             2.63 ns
==================================  ==================

Hold repair put 397 cells in at the clock tree, none at an SRAM input.
Global route and the ECO added 2,159 more, 194 of them at SRAM inputs;
the final database holds 2,556 hold cells.

Before the tree, the trees behind the four reset tie cells (1,396 buffers
and inverters, one of whose wires ran 5.5 mm round the west stack) give way
to a tie cell at each pin, and 103 ports get a buffer of their own.

Sign-off
--------

``signoff run signoff/rs_frame_dec.toml --only timing -D build=build/route``
passes all eight groups (slack, clocks, electrical, sdc, constrained,
exceptions, parasitics, corners) in every mode at every corner, in 19
minutes. It reads setup 0.23 ns better at the slow corner than the flow's
own extraction; the cause was not looked into.

================  ==========  ==========  ==========
Sign-off timing   slow        typical     fast
================  ==========  ==========  ==========
func setup        +0.334 ns   +1.849 ns   +2.466 ns
func hold         +0.271 ns   +0.155 ns   +0.088 ns
shift setup       +1.829 ns   +4.098 ns   +5.397 ns
shift hold        +0.271 ns   +0.155 ns   +0.088 ns
================  ==========  ==========  ==========

Clock latency 2.70 ns, skew 0.25 ns, port skew 0.17 ns, clock slew 97 ps at
the typical corner. Both shift modes give the same figures.

``--only layout`` passes all seven groups in 26 minutes: placement, grid,
macros, antenna, routing (no router marker, open, short or wire outside the
die), power and IR drop. The workload ran on the final netlist in 1.44 ms of
simulated time and gave 123.5 mW (clock 32.1 mW, SRAMs 6.4 mW). The static
drop is at most 0.69 mV (0.06%), fed on each rail at the 969 points where
the chip's TopMetal2 straps cross the block's TopMetal1 straps every 120 um.
An earlier pass of this run failed the workload at gate level: the port
buffers had left an inner net with the port's name, which the written
netlist joined to the port. The placed netlist passed, which located the
fault; the buffers now leave each port on its own net.

What failed or was not checked
------------------------------

- The key-equation rows end at most 74.4% full (11 of 2,070 bins over 70%);
  they were 67.5% after placement and 71.6% after the clock tree. Hold and
  repair cells from global route on pushed them over the 70% kept for
  revision B.
- The shift_serial mode is not in the flow's repair; sign-off times it.
- DRC and LVS (``decks``), the logic checks (equivalence, RTL, crossings,
  gate simulation) and the whole sign-off were not run on this layout. The
  GDS was written but not checked against the kit's decks.
