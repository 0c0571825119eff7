Integration notes
=================

``rs_frame_dec`` is one flat hard block. It sits between the SCCC outer decoder
on its west side and the transport demultiplexer on its east side, and takes
its clocks, resets and test pins from the south. This document gives what the
chip needs to place, feed, clock and test it. Figures come from the layout run
recorded in ``runs/`` and named there.

Outline and pins
----------------

The die is a rectangle near 4:3, about 3.10 x 2.33 mm with the core 10 um
inside it (layout run of commit f91888b; the outline follows the synthesised
area at 66% utilisation). Signal pins are on Metal2 and Metal3, on the edges
below the SRAM stacks.

=========  ====================================================================
Edge       Pins
=========  ====================================================================
West       ``in_valid``, ``in_ready``, ``in_llr[47:0]`` (in bit order),
           ``in_sof``, ``in_sor``, ``in_cfg``
East       ``out_valid``, ``out_ready``, ``out_data[31:0]``, ``out_sof``,
           ``out_sor``, ``out_eor``, ``out_row_err``, ``out_trailer``
South      ``demod_clk`` and ``demod_rst_n`` west of centre, ``core_clk`` and
           ``core_rst_n`` at the centre, the test pins east of centre
=========  ====================================================================

Signals use Metal1 to Metal5 only. TopMetal2 is free for the chip.

Port timing
-----------

The block's port budgets are the specification's. West ports are timed on
``demod_clk`` with 4.6 ns outside the block, east ports on ``core_clk`` with
3.85 ns outside it, both counted from the mean clock arrival at the block's
registers. The outside driver is taken as ``sg13g2_buf_2``, the loads as 10 fF
(west) and 20 fF (east). ``in_ready`` and ``out_valid`` come from flip-flops,
and ``out_ready`` drives flip-flops only.

Clocks
------

``core_clk`` (130 MHz) and ``demod_clk`` (86.10 MHz) are asynchronous in
functional mode. Every path between them goes through the block's own
synchronisers or the input FIFO, and is bounded to one ``core_clk`` period.

In the scan modes both clock pins must carry one tester clock, in phase, at
25 MHz. The shift-mode constraints time the crossings as synchronous paths, so
a capture cycle that launches on one clock tree and captures on the other is
timed and repaired for setup and hold. A chip that drives the two pins from
different tester clocks would capture unknown values at the compactor.

Power
-----

The supply pins are the block's vertical TopMetal1 straps, VDD and VSS, 3.0 um
wide at a 60.48 um pitch over the whole core. The chip joins them from
horizontal TopMetal2 straps. The block's IR-drop figure assumes feed points
where TopMetal2 straps cross the TopMetal1 straps, at every crossing of a
TopMetal2 strap pair every 120 um in y; the sign-off configuration lists the
points. The drop of the chip's own grid and package adds to the block's.

Inside the block, Metal1 rails run along the cell rows and connect to every
TopMetal1 strap. Metal5 straps cross the SRAMs' Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) in a grid over each macro.

Resets
------

Both reset pins are active low and may be asserted at any time, without a
clock. Each is released inside the block through two flip-flops of its own
clock. Either may be asserted alone; ``interface.rst`` gives the outcome.

Scan
----

Every flip-flop of the logic is a scan flip-flop, in sixteen chains of equal
length within one cell; the spare cells' flip-flops are in no chain. Group g holds chains 4g to 4g + 3, on ``scan_in[g]`` and
``scan_out[g]``. The four chains of a group come from four regions of the
block.

===============  ===========  =============  ==============================================
Mode             test_mode    scan_serial    Chains
===============  ===========  =============  ==============================================
functional       0            0              ``scan_out`` held at 0
broadcast shift  1            0              ``scan_in[g]`` feeds chains 4g to 4g + 3;
                                             ``scan_out[g]`` is the XOR of their last cells
serial shift     1            1              chains 4g to 4g + 3 joined in order from
                                             ``scan_in[g]`` to ``scan_out[g]``
===============  ===========  =============  ==============================================

``scan_en`` high shifts, low captures. The serial mode serves patterns whose
care bits conflict between the four chains of a group. With ``test_mode``
high, the clock gates are enabled by ``scan_en``, each reset comes straight
from its pin, and SRAM read data is held at 0, so no unknown value reaches a
scan cell or the compactor. A lockup latch is placed wherever a chain passes
from ``demod_clk`` cells to ``core_clk`` cells. The shift clock is 25 MHz.

Spare cells
-----------

The block carries 199 groups of spare cells for a later functional fix in
the metal layers alone (1,990 cells, 28,885 um2, about 1% of the cells;
``flow/spares.tcl``, ``doc/plan.rst``). A group is one row of ten cells: a
2-input NAND, NOR, XOR and XNOR (``sg13g2_nand2_1``, ``nor2_1``,
``xor2_1``, ``xnor2_1``), an inverter (``inv_2``), a buffer (``buf_2``), a
2:1 mux (``mux2_1``), a flip-flop with reset (``dfrbp_1``) and two tie-low
cells that hold every input. Outputs are unloaded; the flip-flop's clock,
data and reset are tied low, so it draws no clock power and is in no chain.
The groups stand at a 140 um pitch over the logic: 55 in each key-equation
fence, 44 in the rest of the centre band, 18 in each south corner (beside
the input unit on the west and the write-back arbiter on the east), and one
in each of the nine SRAM channels. Every spare instance and net is named
``spare_<region>_<group>_<role>``. A metal-only fix cuts a spare input from
its tie net, wires the gate on Metal2 to Metal5, and lists the cells it used
under ``[frozen] except`` of its sign-off, with its reason. Cell places and
the front-end layers stay as released.
