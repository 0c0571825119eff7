# rs_frame_dec: sign-off settings that revisions A and B share

# Standard cells at the three corners from the kit's own Liberty files
# (revision 0.1.4), which the flow times with, in place of the flow
# platform's copies (revision 0.1.3). The kit's revision gives 206 input pins
# a capacitance range; timed with the platform's copies, the routed layout of
# run a_full4 read setup 0.21 ns and hold 21 ps better than the flow's own
# timing (runs/timing_correlation.rst).
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# SRAMs, from the kit
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# clock-domain crossings, all in the input FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_in_fifo.write_gray", "u_in_fifo.read_gray"]
reason = "FIFO Gray pointers: one bit changes a cycle, each bit through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_in_fifo.memory"]
reason = "FIFO words: read into the head register only once the synchronised write pointer counts them"

[[crossing]]
scheme = "synchroniser"
from = ["u_in_fifo.demod_request", "u_in_fifo.demod_acknowledge", "u_in_fifo.core_request", "u_in_fifo.core_acknowledge"]
reason = "reset requests and acknowledgements between the FIFO's two sides, held until answered"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "demod_rst_n"]
modes = ["func"]
reason = "reset pins: asserted at once, released through rst_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "demod_rst_n"]
modes = ["shift_bcast", "shift_serial"]
reason = "test mode: rst_sync passes each reset pin straight to its registers, and the tester holds both released through shift and capture"

# scan, added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and their codec are put in after synthesis; the RTL ties scan_out low, as the codec does while test_mode is low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from demod_clk cells to core_clk cells"

# Port budgets in the shift modes, where the tester drives and strobes the
# ports on its 40 ns clock: the functional ports keep their own budgets, and
# the scan ports have a quarter of the period on each side.
[[timing.port]]
name = "in_*"
modes = ["shift_bcast", "shift_serial"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["shift_bcast", "shift_serial"]
input_ns = [0.0, 3.85]
output_ns = [0.0, 3.85]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_en"
modes = ["shift_bcast", "shift_serial"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_in*"
modes = ["shift_bcast", "shift_serial"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["shift_bcast", "shift_serial"]
output_ns = [0.0, 10.0]
load_ff = 20

# Clock and reset pins, in every mode; the resets are asynchronous and
# bounded by set_max_delay alone.
[[timing.port]]
name = "*_clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "*_rst_n"
driver = "sg13g2_buf_2"

# The kit's extra DRC rules run on one core each and took over half an hour
# on this die without finishing; a release leaves them out above 10,000 cells.
[decks]
extra_rules = false
