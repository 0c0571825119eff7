rs_frame_dec specification
==========================

``rs_frame_dec`` is the soft RS-frame decoder of an ATSC mobile TV receiver. It
takes the soft bytes of one RS frame from the SCCC outer decoder, stores the
frame, corrects its columns by erasure-and-error Reed-Solomon decoding guided by
the row CRCs, and sends the payload rows to the transport demultiplexer. It is
one flat block in IHP SG13G2, clocked at 130 MHz, with 18 SRAM macros.

This document is the specification that the RTL, the reference model
(``model/rsframe.py``) and the testbench are written from. The port-level view
is in ``interface.rst``, the chip-level view in ``integration.rst``.

Frame
-----

A frame has R rows and N columns of bytes. R = 187 + P, where P is the number
of parity rows (24, 36 or 48, so R is 211, 223 or 235). N runs from 3 to 128.
The last two columns of every row hold that row's CRC-16. The other N - 2
columns are the RS columns.

The encoder works in the order of the RS frame encoder of ATSC A/153 Part 2
(section 5, "RS Frame Encoder"): first each RS column becomes a codeword of
RS(R, 187) over GF(256), and then every one of the R rows, parity rows
included, gets its CRC-16 in its last two columns. The CRC columns are therefore
not codewords. They are stored and rechecked, and never decoded or written back.
The values below are the ones this design uses. The standard itself is not
held on the project's machines, so they were not compared with its text.

===============================  =============================================
Field polynomial                 x^8 + x^4 + x^3 + x^2 + 1 (0x11D), alpha = 0x02
Generator polynomial             g(x) = (x + alpha^0)(x + alpha^1)...(x + alpha^(P-1))
Codeword of column c             c(x) = sum over rows r of b(r, c) x^(R-1-r);
                                 row 0 is the highest-degree coefficient and rows
                                 187 to R-1 hold the parity
Position of row r                X_r = alpha^(R-1-r)
Syndromes                        S_j = c(alpha^j), j = 0 to P-1
CRC generator                    x^16 + x^12 + x^5 + 1 (0x1021)
CRC preset and final inversion   0xFFFF, none
CRC bit order                    most significant bit of each byte first
CRC bytes                        column N-2 holds bits 15:8, column N-1 bits 7:0
Row check                        the CRC register, preset and run over all N
                                 bytes of the row, ends at zero
===============================  =============================================

Input
-----

Soft bytes
~~~~~~~~~~

Each transfer on the west port (``in_valid`` and ``in_ready`` high on a rising
edge of ``demod_clk``) carries one byte as eight 6-bit two's-complement LLRs.
``in_llr[6k+5:6k]`` is the LLR of bit k of the byte, bit 0 being the least
significant. A negative LLR means a one. The hard byte has bit k set when
``in_llr[6k+5]`` is set. The reliability is the least magnitude of the eight
LLRs, saturated to 31 (a magnitude of 32 reads 31), as a 5-bit number.

The marks travel with the byte. ``in_sof`` marks the first byte of a frame,
``in_sor`` the first byte of a row or of a configuration packet, and ``in_cfg``
every byte of a configuration packet. The first byte of a frame carries
``in_sof``; its ``in_sor`` is ignored. A byte with ``in_cfg`` high is a packet
byte, and its ``in_sof`` is ignored.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet is 13 bytes with ``in_cfg`` high, the first with
``in_sor`` high. Its hard bytes are:

=======  ==================  ======================================================
Byte     Field               Range
=======  ==================  ======================================================
0        N                   3 to 128
1        P                   24, 36 or 48
2        passes              1 to 4
3        patterns            1 to 8
4 to 10  n_1 to n_7          for k = 1 to patterns - 1: 1 <= n_k <= P - 2, and
                             n_k > n_(k-1) for k >= 2; entries at k >= patterns
                             are not checked and not used
11, 12   CRC-16              the row CRC above, over bytes 0 to 12, ends at zero
=======  ==================  ======================================================

A packet whose CRC fails, whose fields are out of range, or whose length is not
13 bytes (a byte with ``in_sor``, or a byte without ``in_cfg``, arrives before
the 13th) is dropped whole and counted as a dropped packet. A run of
``in_cfg`` bytes without ``in_sor`` outside an open packet counts as one packet
of wrong length. A good packet is held, and takes effect at the next
``in_sof``. A later good packet replaces a held one.

After reset the configuration is N = 128, P = 48, passes = 4, patterns = 8 and
n_1 to n_7 = 8, 14, 20, 26, 32, 38, 44.

Loading and length errors
~~~~~~~~~~~~~~~~~~~~~~~~~

A byte with ``in_sof`` starts a frame with the held configuration. The frame's
rows follow in order, each of N bytes, the first of each row with ``in_sor``.
Configuration bytes may be interleaved anywhere and are not frame bytes. The
frame is complete when row R-1 has N bytes, and decoding starts at once.

* Short row. A byte with ``in_sor`` arrives before the current row has N bytes.
  The missing entries are written as fill (byte 0, reliability 0, fill flag),
  the row is marked failed, and one length error is counted. A byte with
  ``in_sor`` that cuts row R-1 short completes the frame, and is then a byte
  outside it.
* Long row. More than N bytes arrive without ``in_sor``. The extra bytes are
  discarded, the row is marked failed, and one length error is counted for the
  row.
* Short frame. A byte with ``in_sof`` arrives before the frame is complete. The
  rest of the frame, from the next missing entry to row R-1, is written as fill
  and marked failed, one length error is counted, and the frame is decoded.
  The byte with ``in_sof`` then starts the next frame.
* Bytes outside a frame (before the first ``in_sof``, or after a frame is
  complete and before the next ``in_sof``) are discarded. Each run of such bytes
  that holds at least one byte with ``in_sor`` counts one length error. The
  bytes outside frames from one frame's completion or abort to the next
  ``in_sof`` form one run, whatever packets or ``demod_rst_n`` come between
  them.

Each row's CRC is checked while it loads, one byte a cycle, and its pass or fail
goes into the row status. The counters of dropped packets and length errors run
from one frame's completion to the next. When a frame is complete they are
copied into its trailer and cleared, so a frame's trailer counts its own length
errors and every packet and length error seen since the frame before it was
complete. A packet cut by the byte that completes a frame counts in that
frame's trailer.

Frame store
-----------

The frame store is sixteen banks, each a 512 x 64 SRAM. An entry is 16 bits:
``{flags[2:0], reliability[4:0], byte[7:0]}``. The flags are ``corrected``
(bit 0, set by a write-back), ``fill`` (bit 1, set on a fill entry) and a
spare (bit 2, written 0). A word holds four rows of one column, row 4a + l in
bits 16l + 15 to 16l.

Columns are stored right-aligned, so that the CRC columns and the row matrices
of the recheck are the same for every N. Column c is virtual column
v = c + 128 - N. Entry (r, c) lies in bank v mod 16, at address
64 x (v div 16) + (r div 4), lane r mod 4. Every unit that reads or writes the
store uses this mapping. Since R = 3 (mod 4), lane 3 of a column's last word
belongs to no row, and is masked wherever a column is read. Writes are single
entries: the 16-bit write data is repeated onto the four lanes and the bit mask
selects the lane and the fields.

Decoding
--------

A frame is decoded in passes, at most ``passes`` of them. A pass takes the RS
columns c = 0 to N - 3 in order, then rechecks every row. Decoding starts only
if some row below R fails its CRC, and ends after the recheck in which every
row below R passes, or after ``passes`` passes. The row status changes only at
a recheck, so every column of one pass sees the same failed rows. F is the
number of failed rows below R.

Column
~~~~~~

A column is streamed from its bank into a column buffer, one word a cycle,
ceil(R/4) words. On the way the P syndromes are computed, four bytes a cycle,
and a 32-bin histogram h(t) counts the bytes of failed rows by reliability t.

Patterns
~~~~~~~~

Pattern k chooses the bytes to erase, and each chosen byte lies in a failed
row.

* Pattern 0 is exact erasure decoding. It erases every failed-row byte, and runs
  only when 1 <= F <= P. Its limit is P.
* Pattern k >= 1 erases the n_k least reliable failed-row bytes. It runs only
  when n_k < F: with n_k >= F it would erase every failed-row byte, which
  pattern 0 covers. Its limit is P - 2, so that a survivor has two check
  symbols to spare. Its threshold T_k is the least t with
  h(0) + ... + h(t) >= n_k. It erases every failed-row byte with reliability
  below T_k, and the first n_k - (h(0) + ... + h(T_k - 1)) failed-row bytes
  with reliability T_k, in row order.

A pattern that does not run fails.

Trial decoding
~~~~~~~~~~~~~~

A running pattern with e erasures is decoded by the reformulated inversionless
Berlekamp-Massey algorithm with erasures, P iterations at one a cycle, the e
erasures first. It gives an errata locator Lambda(x) of length L and an
evaluator Omega(x). Its roots are searched among the positions X_r, r = 0 to
R - 1, four a cycle, and the error value at each root comes from Forney's
formula. The candidate survives when all of these hold:

* the number of roots equals L (not the degree of Lambda, whose leading
  coefficients may vanish),
* e + 2(L - e) is at most the pattern's limit,
* every root lies in a failed row.

A survivor is therefore the unique codeword within the limit, and any decoder
that finds that codeword makes the same decision. The reference model decodes
with its own algorithm and relies on this.

Write-back
~~~~~~~~~~

The first surviving pattern of a column, in pattern order, is written back: at
every root with a nonzero error value the byte is replaced by the corrected
byte and its ``corrected`` flag is set. The reliability is kept. Later
survivors of the column are dropped. Each corrected byte adds one to the
trailer's corrected-byte count. A column in which no pattern survives adds one
to the count of unsolved columns of that pass.

Recheck
~~~~~~~

After the last write-back of a pass every row's CRC is recomputed from the
store and the row status is replaced. All sixteen banks are read at once, for
each row group (ceil(R/4) of them) and each of the eight column groups: 424, 448
or 472 reads. The recheck covers the N columns of the frame, and rows below R
only.

Output
------

After decoding, the 187 payload rows (rows 0 to 186) go out in order, each as
ceil((N - 2)/4) words of the row's RS columns. The first byte of a row is in
``out_data[31:24]``, the next in bits 23:16, and so on. The last word of a row
is padded with zero bytes. ``out_sof`` marks the first word of the frame,
``out_sor`` and ``out_eor`` the first and last word of a row (both on a row of
one word), and ``out_row_err`` comes with ``out_eor`` when the row still fails
its CRC. ``out_row_err`` is low on every other word, and ``out_sof``,
``out_sor``, ``out_eor`` and ``out_row_err`` are low on trailer words.

Three trailer words follow, each with ``out_trailer`` high:

=====  ==========================================================================
Word   Bits
=====  ==========================================================================
0      31:24 passes run (0 to 4), 23:16 failed rows below R after the last pass,
       15:0 unsolved columns in the last pass (0 when no pass ran)
1      31:16 dropped packets, 15:0 corrected bytes over all passes
2      31:24 P, 23:16 N, 15:0 length errors
=====  ==========================================================================

The counters saturate at their widths. The next frame is loaded only after the
last trailer word is taken.

Resets
------

Each reset pin is asserted asynchronously and released through a two-flop
synchroniser in its own clock. Each side of the input FIFO is reset only from
its own domain's pin. The other domain's reset reaches it as a request that is
synchronised into the side's own clock and held until that side acknowledges
it, so that no flip-flop of one domain is cleared at an arbitrary point of the
other domain's clock.

* ``demod_rst_n`` alone. The demodulator side (``llr_byte``, the FIFO's write
  side) is cleared at once, and ``in_ready`` is low. The core side sees the
  request two to three ``core_clk`` cycles later, empties the FIFO's read side
  and, if a frame is being loaded and still waits for bytes, aborts it: the
  frame is discarded without output and counted as one length error in the
  next frame's trailer. A packet being read is dropped and counted. A frame
  whose end has already been read (its last byte, or the byte with ``in_sof``
  or ``in_sor`` that cut it short) is filled and decoded as usual, and so is a
  frame that is being decoded or sent. The byte that ended a frame waits at
  the FIFO head until that frame is sent, and ``demod_rst_n`` discards it with
  the FIFO, uncounted. Words written before the reset may still be read in the
  cycles before the core side sees the request.
* ``core_rst_n`` alone. The core side returns to idle with the reset
  configuration, ``out_valid`` is low, and the frame in progress is lost. The
  demodulator side sees the request within four rising ``demod_clk`` edges,
  lowers ``in_ready`` and empties the FIFO's write side. Bytes accepted in that
  window go to the write side, which is not in reset, and are discarded with
  it.
* Apart from that window, ``in_ready`` is high only when both sides are out of
  reset and each side has seen the other's last reset end. Each side clears
  its FIFO pointer only once the other side has acknowledged and shows a zero
  pointer, so the order in which the synchronisers resolve does not matter.

Schedule and throughput
-----------------------

The column unit works in slots of 64 cycles. With E trial engines and
G = ceil(patterns / E) pattern groups, a new column starts every T slots, with
T = G when G >= 3 and T = G + 1 otherwise. Column c is streamed in slot
a_c = T c, and group k of its patterns passes through the three engine stages
in slots a_c + 1 + k (erasure selection), a_c + 2 + k (key equation) and
a_c + 3 + k (Chien search and Forney). Engine j takes patterns j, j + E,
j + 2E and so on. Column c uses column buffer c mod 2 from its stream slot to
its last Chien slot, a_c + G + 2. The next column on that buffer is streamed in
slot a_c + 2T, which is later because 2T > G + 2 for every G. With G >= 3 the
stream of column c + 1 therefore runs beside the last erasure selection of
column c, on the other buffer. The erasure selection of one group and the Chien
search of an earlier group of the same column read the same buffer word in the
same cycle.

One histogram and one set of pattern parameters serve both buffers. In the
slot that streams column c + 1 beside column c's last erasure selection, the
parameters of column c's last group are formed from the histogram in slot
cycles 1 and 2 and taken by the engines in cycle 3, while the first word of the
new stream reaches the histogram only in cycle 6 (the store's read latency of
5 cycles, plus one register). An assertion in the column unit holds this. The
syndromes are kept per buffer, and each key equation takes them at its start.

Each engine's Chien stage keeps its list of corrections (at most 48 rows with
their corrected bytes) until slot cycle 3 of the next slot, when the write-back
arbiter copies the list of the first surviving pattern of the column and
writes it to the column's bank, one entry a cycle, within that slot. The
engine overwrites its list from slot cycle 4. A write-back never meets a stream
on one bank: the stream in that slot is of column c + 1 or c + 2.

A pass of N - 2 columns takes (N - 3) T + G + 3 slots, then the last
write-back and the recheck. At E = 2 a worst-case pass (N = 128, 8 patterns,
so G = 4 and T = 4) takes 507 x 64 = 32,448 cycles, and 32,504 with a last
write-back of 48 entries; the recheck then takes 472 reads and a few cycles of
latency. Four passes take about 132,000 cycles, 1.01 ms at 130 MHz. The
specification's goal is at most 135,000 cycles from the frame's last stored entry to its
first ``out_valid``. The requirements' schedule, a stream slot followed by G
engine slots for every column, gives 4 x 126 x 320 = 161,280 cycles at E = 2
and meets the goal only from E = 3.

Sizing
------

E is a parameter of the top, and is 2. The first synthesis of the whole block
counted 97,000 cells at E = 1, 162,000 at E = 2, 224,000 at E = 3 and 288,000
at E = 4 (``runs/trial_synthesis.rst``). An engine is about 62,000 cells, of
which the key-equation array is 39,000 and the Chien and Forney stage 20,000,
against the plan's 28,000 to 36,000. E = 3 would need about twice the planned
cells and more than one sign-off run fits in this machine's memory. E = 2 is
the value nearest the planned 110,000 cells whose schedule meets the frame
goal, with the overlapped stream above. The planned size is therefore
corrected to about 157,000 cells, which is above the 150,000 cells that one
sign-off run of a flat level is known to fit in this machine's 48 GB. The
cells outside the engines (about 33,000) are the place to trim if that run does
not fit. At 66% utilisation the core grows from the plan's 5.9 mm2 to about
7.1 mm2.

The key-equation array holds 2P + 1 = 97 processing elements at P = 48, each
with two GF(256) multipliers: the errata locator reaches degree 48 with 48
erasures, and the evaluator 47, so the errors-only size 3t + 1 = 73 is not
enough.

Floorplan
---------

The floorplan follows the data flow: soft bytes enter on the west edge, the
frame store lies along the west and east edges, the column unit and the engines
work in the centre, and payload rows leave on the east edge. The layout scripts
in ``flow/`` find every object by its RTL name or its cell.

* Core. Sized from the synthesised cell area and the SRAM area at 66%
  utilisation, with a width to height of 4:3 on the site grid. The first layout
  run gave a core of 3,084 x 2,313 um (7.14 mm2).
* Banks. Two stacks of eight against the north edge, bank stack 0 (virtual
  columns v mod 16 below 8) on the west edge and stack 1 on the east edge. Each
  stack is four facing pairs: the upper bank in R0 with its pins down, the
  lower mirrored (MX) with its pins up, and a 90.72 um channel between them
  that holds only the two banks' ``bank_if`` registers. The macros block
  Metal1 to Metal4 and Metal5 runs horizontally, so no signal crosses a stack
  vertically; every bank's wires leave its channel sideways, to the spine.
* Spines. A fenced strip along the inner edge of each stack holds its
  ``store_spine``: the 8:1 column read mux, the recheck's partial CRCs and the
  write-bus registers. Only 64 bits of partial CRC a spine cross to the centre
  for the recheck.
* Column buffers. A facing pair at the north centre with their pin registers
  fenced in the channel between them.
* Engines. Each engine's key-equation array is fenced in its own region below
  the column buffers, sized so that its rows are at most about 70% full after
  revision A's repair, which leaves room for revision B's hold buffers. The
  rest of each engine, the column unit and the write-back arbiter are placed
  around them. The fence size comes from the routed layout signed off in run
  a_full4, whose fences were sized for 46% of the synthesised area:

  ==========================================  =============  =============
  Figure (run a_full4, after the last ECO)    fence 0        fence 1
  ==========================================  =============  =============
  synthesised key-equation area (um2)         449,157        449,157
  fence area (um2)                            978,185        978,185
  cell area inside the fence (um2)            552,942        537,667
  growth over synthesis                       1.231          1.197
  mean fill                                   56.5%          55.0%
  ==========================================  =============  =============

  The fullest 30 um bin of the two fences was 74.4%, 1.32 times the fuller
  fence's mean. For a fullest bin of at most 70%, with the spare cells below
  on top, each fence is sized for the larger growth at a mean fill of 50%:
  449,157 x 1.231 / 0.50 = 1,105,825 um2, 705.1 um wide (half the
  centre band) and 1,568.7 um (415 rows) high: 1,106,122 um2, 13% larger
  than before. The south of the centre band, under the fences, keeps 377 um
  for the Chien and Forney stages, the erasure selection and the output unit.
* Spare cells. 199 groups of ten cells (1,990 cells, 28,885 um2, about 1% of
  the cells), placed by ``flow/spares.tcl`` after the power grid and before
  scan stitching. A group is one row of a 2-input NAND, NOR, XOR and XNOR,
  an inverter (``inv_2``), a buffer (``buf_2``), a 2:1 mux and a flip-flop
  with reset (``dfrbp_1``), with two tie-low cells that hold every input,
  eight loads each (the Liberty fanout limit). The flip-flop's clock, data
  and reset are tied low, so it is on no clock tree and in no scan chain.
  Outputs are unloaded. The groups stand at a pitch of 140 um over the logic:
  55 in each key-equation fence, 44 in the rest of the centre band (the
  column unit, the Chien and Forney stages and the output unit), 18 in each
  south corner (the input unit on the west, the write-back arbiter on the
  east), and one in each bank channel and in the column-buffer channel. A
  group keeps 4 um from the SRAMs, stays out of the spines and never
  crosses a fence edge. The cells are FIRM and dont_touch, so the placers,
  the tree builder, the repairs and revision B's ECO leave them where they
  are. All are named ``spare_<region>_<group>_<role>``; a functional fix
  cuts an input from its tie and wires the gate on the metal layers, and its
  sign-off lists the used cells under ``[frozen] except`` by that prefix.
  ``make check-targets`` counts them by region and checks each group's
  make-up, ties and unloaded outputs. Sign-off's structure, crossings,
  equiv, constrained and electrical checks pass with the spare cells
  unlisted (runs a_full5 and b_full3), so no ``[[allow]]`` entry names
  them; its rtl check did not run to its end on this layout
  (``runs/closure.rst``), and removing the spare flip-flops, or every
  spare cell, did not change that.
* Input and output. The soft-byte registers and the input FIFO lie by the
  west pins below the west stack. The input control and the output unit are
  not fenced, and the placer puts them in the south of the centre band (in
  the first routed run the output unit's cells lie 1.0 to 1.85 mm from the
  west edge), where the port paths still meet their budgets with about
  0.6 ns to spare.

Clocks
------

``core_clk`` and ``demod_clk`` enter at the south centre. The 18 SRAM clock
pins are taken off the register tree and driven by a branch of their own: a tap
per channel, entered from the end nearer the clock pin, with a leaf buffer
between the two clock pins of a facing pair. Delay cells in front of the
register trees make the SRAMs lead the registers by at least 0.9 ns at the
slow corner (the target is 1.0 ns), which gives room to the SRAM's 6.5 ns read
access and covers most of its input hold. Clock nets keep to a transition of
0.5 ns and a fanout of 8. In the shift modes one tester clock drives both
pins, and the ``demod_clk`` tree ends within 0.3 ns of the ``core_clk`` tree,
so that hold repair on the crossings does not pad the trees' difference.

Clock gates (``cg_wrap``, the kit's ``sg13g2_slgcp_1``) stop the column unit,
the recheck and the output unit outside their phases, and each engine's three
stages while they hold no pattern. Their test enable is ``scan_en``.

Power grid
----------

Metal1 rails run along the rows. Vertical TopMetal1 straps, 3.0 um wide at a
60.48 um pitch, cover the core and are the block's supply pins; the rails
connect to them through via stacks. Metal5 straps, 2.0 um at a 19.2 um pitch,
cross every Metal4 supply pin of each SRAM (``VDD!``, ``VDDARRAY!``, ``VSS!``)
in a grid over the macro and connect up to TopMetal1. Over the logic, Metal5
carries no straps and is left to signals: straps there blocked the rails' via
stacks to TopMetal1. The block's static drop is at most 0.5% per rail, its
share of the specification's 3%, with the feed points of ``integration.rst``.

Scan
----

Every flip-flop is replaced by its scan twin after the floorplan, before the
grid. After the first global placement the flip-flops are stitched by location
into sixteen chains of equal length within one, four to a group, each group's
chains from four regions of the block. Group g is driven from ``scan_in[g]``:
in broadcast shift (``scan_serial`` low) all four chains take it and
``scan_out[g]`` is the XOR of their last cells; in serial shift the four chains
are joined in order. ``scan_out`` is held at 0 while ``test_mode`` is low. A
lockup latch (``sg13g2_dllrq_1``) stands wherever a chain passes from
``demod_clk`` cells to ``core_clk`` cells, and no chain ends on a synchroniser's
first stage.

Release 1.1: frame-good flag
----------------------------

Release 1.1 adds one status bit, the frame-good flag, to trailer word 0, so
that the demultiplexer can take a frame's outcome from a single bit. It is a
metal-only change on both released layouts, made from the spare cells. The
flag is combinational on the failed-row, pass and unsolved-column counts that
already reach the output unit, and no register is added. Trailer word 0
becomes:

=====  ==========================================================================
Bits   Field
=====  ==========================================================================
31     ``frame_good``, defined below
30:24  passes run (0 to 4); bits 30:27 are always 0
23:16  failed rows below R after the last pass, as in 1.0
15:0   unsolved columns in the last pass (0 when no pass ran), as in 1.0
=====  ==========================================================================

``frame_good`` is 1 when no row below R fails its CRC after the frame's last
pass and that pass left no unsolved column. When no pass ran, it is 1 when no
row below R fails. In every other case it is 0. A frame corrected in one
pass, for example, ends with trailer word 0 = ``0x8100_0000``.

In release 1.0 the passes count filled bits 31:24. It now has bits 30:24, so
a reader written for 1.0 must mask bit 31, or it reads a good frame's count
as 128 more than it is.

Two corners of the definition follow from the decoding rules:

* No frame ends with no pass run and a failed row. A pass runs whenever a row
  below R fails at load, and the passes setting is at least 1 (a packet with
  0 is dropped, and the reset configuration has 4). With no pass run the flag
  is therefore always 1, and no test case of that kind exists.
* A last pass can leave an unsolved column with every row passing. A column
  with no error survives every pattern that runs (its syndromes are zero, so
  the erasures alone give a locator of length e), and an error left in a
  column fails its row at the recheck unless the CRC misses it. Such a pass
  therefore needs rows that fail at load but hold the sent bytes, and no
  running pattern: P + 1 long rows (F > P, so pattern 0 does not run) with
  patterns = 1. Every column is then unsolved, nothing is written, and the
  recheck passes every row. The flag is 0.

With no pass run the flag ignores the unsolved-column count, and bits 15:0
read 0.

Nothing else changes: trailer words 1 and 2, the payload words, the ports and
their timing, the transfer protocol, the resets, the latency and the scan
protocol are those of release 1.0.

The RTL change is ``eco/frame_good_rtl.patch``; the model, its tests and the
output unit's vectors change in ``eco/frame_good_model.patch``, the case
generator in ``eco/frame_good_cases.patch`` and the top-level bench in
``eco/frame_good_bench.patch``. make applies them to copies under
``build/flow/frame_good/`` (``eco/frame_good.mk``). Every 1.0 case is
generated again there, and trailer word 0 of the 1.0 cases differs from 1.0's
files in bit 31 alone. The bench checks bits 30:27 and bit 31 of every trailer
word 0 with messages of their own. Four cases test the flag, each clearing or
setting it through one term of the definition:

=========================  ======================================  =============  =============  =======
Case                       Frames                                  Flag           1.0 RTL        1.1 RTL
=========================  ======================================  =============  =============  =======
``frame_good_corrected``   N = 10, P = 24, eight errors corrected  1              fails, bit 31  passes
                           in one pass
``frame_good_failed_row``  a CRC byte wrong for good, every        0              passes         passes
                           column solved in both passes
``frame_good_unsolved``    N = 6, P = 24, patterns = 1, 25 long    0              passes         passes
                           rows, every column unsolved, every
                           row passing
``frame_good_no_pass``     the frame above, then a frame with no   0, then 1      fails, bit 31  passes
                           error and no pass
``frame_good``             the four cases above in one run         1, 0, 0, 0, 1  fails, bit 31  passes
=========================  ======================================  =============  =============  =======

Sign-off takes at most twelve bench runs, and the 1.0 cases fill eleven, so
the 1.1 design descriptions (``eco/design_a1.json``, ``eco/design_b1.json``)
run the four cases as the one run ``frame_good``; ``make frame-good-bench``
runs all sixteen. The 1.0 RTL always sends 0 in bit 31, so a case that expects
0 there cannot fail on it. ``make frame-good-bench-1p0`` runs the new cases
on the 1.0 RTL and requires each case that expects 1 in some frame to fail on
bit 31 and each other case to pass. Its run gave::

   frame_good_corrected FAIL   0.13 s
   ERROR 55018.0 ns frame_good_corrected: out.hex entry 375 (segment 0): trailer word 0 frame_good (bit 31) expected 1, got 0
   frame_good_failed_row pass   0.21 s
   frame_good_unsolved pass   0.09 s
   frame_good_no_pass FAIL   0.13 s
   ERROR 59310.2 ns frame_good_no_pass: out.hex entry 566 (segment 1): trailer word 0 frame_good (bit 31) expected 1, got 0
   frame_good     FAIL   0.15 s
   ERROR 55541.1 ns frame_good: out.hex entry 375 (segment 0): trailer word 0 frame_good (bit 31) expected 1, got 0

On the patched RTL, ``make frame-good-bench`` passed all sixteen runs
(16.9 s of run time, ``frame_cycles`` 131,773 as in 1.0), and sign-off's
lock, design, bench, coverage and mutants checks of level a1 passed: lines
99.8% (1,459 of 1,462), branches 99.2% (526 of 530), mutants 29 of 30 and 17
of 20 caught, with the survivors of release 1.0 (22, 97, 102 and 107) and no
other. Its draw put no mutant on the flag. Three faults put into copies of
the patched RTL by hand, each dropping one term of the flag, each failed the
``frame_good`` run and the single case that isolates that term
(``frame_good_failed_row``, ``frame_good_no_pass`` or
``frame_good_unsolved``). ``make frame-good-bench-bad-trailer`` sets bit 30
of trailer word 0 in a copy of the RTL and requires the bench to fail on bits
30:27, which it does. The output unit's own bench (``make frame-good-units``)
passes on the patched RTL with the new vectors, in both simulators. Run once
by hand on the 1.0 RTL with the same vectors, it fails in the two frames that
expect the flag set, and in no other. Level b1 has the
same design description and was not run.
