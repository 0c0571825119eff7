rs_frame_dec interface
======================

The block has a west input port on ``demod_clk``, an east output port on
``core_clk``, and clock, reset and test pins on the south edge. This document
says what is seen at these ports, fully enough to verify the block from. The
formats of the frame, the configuration packet and the trailer are in
``plan.rst``.

Ports
-----

======================  =====  =========  ==========================================================
Port                    Dir    Clock      Meaning
======================  =====  =========  ==========================================================
``core_clk``            in     --         core clock, 130 MHz (7.692 ns)
``demod_clk``           in     --         demodulator clock, 86.10 MHz (11.614 ns), asynchronous
``core_rst_n``          in     async      core reset, active low
``demod_rst_n``         in     async      demodulator reset, active low
``in_valid``            in     demod_clk  a byte is offered
``in_ready``            out    demod_clk  the block takes the byte; from a flip-flop
``in_llr[47:0]``        in     demod_clk  LLR of byte bit k in bits 6k+5 to 6k, two's complement
``in_sof``              in     demod_clk  first byte of a frame
``in_sor``              in     demod_clk  first byte of a row or of a configuration packet
``in_cfg``              in     demod_clk  byte of a configuration packet
``out_valid``           out    core_clk   a word is offered; from a flip-flop
``out_ready``           in     core_clk   the receiver takes the word; drives flip-flops only
``out_data[31:0]`` out         core_clk   four payload bytes, first in bits 31:24, or a trailer word
``out_sof``             out    core_clk   first word of a frame
``out_sor``             out    core_clk   first word of a row
``out_eor``             out    core_clk   last word of a row
``out_row_err``         out    core_clk   with ``out_eor``: the row fails its CRC after decoding
``out_trailer``         out    core_clk   a trailer word
``test_mode``           in     static     0 in functional mode, 1 in the scan modes
``scan_en``             in     tester     shift enable; must be 0 while ``test_mode`` is 0
``scan_serial``         in     static     0 broadcast shift, 1 serial shift
``scan_in[3:0]``        in     tester     scan inputs, one a chain group
``scan_out[3:0]``       out    tester     scan outputs; held at 0 while ``test_mode`` is 0
======================  =====  =========  ==========================================================

Transfers
---------

Both data ports use valid and ready. A transfer happens on a rising clock edge
at which both are high. ``in_valid`` may rise and fall at any time, and the
marks and LLRs matter only in a transfer. ``out_valid`` stays high, with
``out_data`` and the marks unchanged, until the word is taken. ``out_ready``
may be held low for any number of cycles, on any word, including the last
word of a row and each trailer word.

The input port takes one byte a ``demod_clk`` cycle while the 16-entry FIFO
has room. The FIFO is read only while no frame is being decoded or sent, so
``in_ready`` falls once the FIFO is full during decoding and output, and rises
again when the next frame may load. Configuration packets and bytes that
belong to no frame are read in that time too. While a frame is decoded or
sent, the port takes at most 17 bytes, the FIFO's 16 entries and its head
register. The FIFO is not read either while fill entries are written, one a
``core_clk`` cycle.

The output port gives one word a ``core_clk`` cycle while ``out_ready`` is high.
A frame's output is its 187 payload rows, then its three trailer words. The
next frame's first word follows the last trailer word of the frame before.

Order and outcomes where requests meet
--------------------------------------

============================================  ==================================================
Case                                          Outcome
============================================  ==================================================
A configuration packet arrives while a        The packet is parsed when its bytes are read and
frame loads, is decoded or is sent            takes effect at the next ``in_sof``. The frame in
                                              progress keeps its configuration.
Two good packets before one ``in_sof``        The later one is used.
A packet and a frame's rows interleave        Packet bytes (``in_cfg`` high) are not frame
                                              bytes; the rows are counted without them.
``in_sof`` before the frame is complete       The rest of the frame is filled and decoded, and
                                              the byte with ``in_sof`` starts the next frame.
Write-back of column c and the stream of      They never use the same bank, so neither waits
a later column                                and the order between them has no effect.
Write-back of a pass and its recheck          The recheck starts after the last write-back.
Back-pressure on the output                   Decoding of the next frame does not start until
                                              the trailer is taken; the input FIFO fills.
``core_rst_n`` in mid-transfer                ``out_valid`` falls asynchronously; the word
                                              offered is not taken, the frame is lost.
``demod_rst_n`` in mid-transfer               ``in_ready`` falls asynchronously; the byte is not
                                              taken. A frame being loaded is aborted.
============================================  ==================================================

Resets
------

Each reset pin is asserted asynchronously and released through two flip-flops
of its own clock.

============================  ======================================================================
Event                         What the ports show
============================  ======================================================================
``core_rst_n`` low            ``out_valid`` is low at once and stays low until a frame has been
                              loaded after the reset. ``in_ready`` falls within four rising
                              ``demod_clk`` edges; bytes taken in that window are discarded.
                              A held packet and the dropped-packet and length-error counts are
                              cleared.
``core_rst_n`` rises          The core side leaves reset two or three ``core_clk`` cycles later.
                              The configuration is the reset configuration. ``in_ready`` rises
                              once the demodulator side has seen the core side's reset end.
``demod_rst_n`` low           ``in_ready`` is low at once. A frame being loaded that still waits for
                              bytes is aborted and counted as one length error in
                              the next trailer. A frame being
                              decoded or sent goes on to its last trailer word.
``demod_rst_n`` rises         ``in_ready`` rises once both sides have seen each other's resets
                              end. A byte offered in the first cycle in which ``in_ready`` is
                              high is taken.
============================  ======================================================================

``in_ready`` rises at most 12 ``demod_clk`` plus 4 ``core_clk`` cycles, or
8 ``demod_clk`` plus 11 ``core_clk`` cycles if that is longer, after the later
of the two reset pins rises. The bound holds at any ratio of the two clocks,
for any pulse width and order of the two resets, and it counts the extra cycle
that each synchroniser on the way may take. The first figure covers the
handshake on the core side's request, which the demodulator side answers once
it has left reset. The second covers the handshake on the demodulator side's
request, which the core side answers once it has left reset, and whose last
step (the core side's acknowledgement falling) crosses back to the
demodulator side.

No port accepts a transfer while the logic behind it is in reset: the west
port's logic is the demodulator side of the FIFO, and the east port's is the
whole core side.

Latency and throughput
----------------------

A frame's first output word comes after its last byte has been loaded, its
passes have run and its first row has been read. For a worst-case frame
(N = 128, P = 48, 8 patterns, 4 passes) that is at most 135,000 ``core_clk``
cycles. The figure measured by the testbench's workload run is in the README.

Test mode
---------

With ``test_mode`` high, the clock gates are enabled by ``scan_en``, each
domain's reset comes straight from its pin, and SRAM read data is held at 0.
Both clock pins must carry one tester clock, in phase. The scan protocol is in
``integration.rst``.

Release 1.1: frame-good flag
----------------------------

Release 1.1 changes trailer word 0 alone. Bit 31 is the frame-good flag, and
the passes count, which filled bits 31:24 in release 1.0, now has bits 30:24:

=====  ==========================================================================
Bits   Field
=====  ==========================================================================
31     ``frame_good``
30:24  passes run (0 to 4); bits 30:27 are always 0
23:16  failed rows below R after the last pass
15:0   unsolved columns in the last pass (0 when no pass ran)
=====  ==========================================================================

``frame_good`` is 1 when no row below R fails its CRC after the frame's last
pass and that pass left no unsolved column. When no pass ran, it is 1 when no
row below R fails, which is always the case, because a failed row at load
always starts a pass. A receiver written for release 1.0 must mask bit 31
before it reads the passes count.

The flag comes with the word and is held with it under back-pressure like
every other bit. Trailer words 1 and 2, the payload words and marks, the
ports, their timing, the transfer protocol, the resets and the test mode are
unchanged. ``plan.rst`` derives the flag's corner cases and lists the bench
cases that test it: ``frame_good_corrected``, ``frame_good_failed_row``,
``frame_good_unsolved`` and ``frame_good_no_pass``, and ``frame_good``, which
runs the four in one run. On the release 1.0 RTL, which always sends 0 in
bit 31, the cases that expect the flag set fail on that bit and the others
pass, as ``make frame-good-bench-1p0`` requires. Its summary was::

   frame_good_corrected: bit 31 expected 1 in some frame; fails on bit 31 of trailer word 0, as required
   frame_good_failed_row: bit 31 expected 0 in every frame; passes, as required
   frame_good_unsolved: bit 31 expected 0 in every frame; passes, as required
   frame_good_no_pass: bit 31 expected 1 in some frame; fails on bit 31 of trailer word 0, as required
   frame_good: bit 31 expected 1 in some frame; fails on bit 31 of trailer word 0, as required

On the patched RTL every case passes (``make frame-good-bench``).
