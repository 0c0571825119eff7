# rs_frame_dec, level a1 (release 1.1): revision A's release 1.0 routed
# database with the frame-good metal fix (eco/metal_fix.tcl), signed off with
# revision A's limits, constraints and bars. The design description names
# the patched copies of the RTL, bench, model and cases that make writes
# under the build folder (eco/frame_good.mk).
name = "rs_frame_dec-a1"
include = [
  "signoff/rs_frame_dec.limits.toml",
  "signoff/rs_frame_dec.power.toml",
  "signoff/rs_frame_dec.common.toml",
]
design = "eco/design_a1.json"

[vars]
build = "build/flow"

# the netlist synthesised from the patched RTL, and the patched layout
[files]
synth = "$build/frame_good/synth/synth.v"
def = "$build/frame_good/a1/7_1_metal_fix.def"
gds = "$build/frame_good/a1/rs_frame_dec.gds"

# A metal-only change on release 1.0's database: the same cells in the same
# places (fill and taps included), the same ports, pins, outline and clock
# tree; the masks listed are those the fix must not touch.
[frozen]
start = "$build/5_4_eco.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift_bcast"
sdc = ["constraints/shift_bcast.sdc"]

[[mode]]
name = "shift_serial"
sdc = ["constraints/shift_serial.sdc"]

# a metal-only change adds and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The Chien-Forney list register list_byte[entry][bit] drives the trial
# engine's output port result_bytes[8 * entry + bit] and nothing else, so the
# two names are one flip-flop. For these 33 bits (entries 35 to 46 of the two
# trial engines) rtl's reading of the RTL names the flip-flop by the port and
# the netlist by the list, and rtl finds no partner for them by their next
# states; the 31 write-back list registers that they feed then rest on its
# random runs. The metal fix changes no register of release 1.0's netlist.
[[retimed]]
registers = [
  "g_engine[0].u_trial_engine.result_bytes[296]",
  "g_engine[0].u_trial_engine.result_bytes[298]",
  "g_engine[0].u_trial_engine.result_bytes[299]",
  "g_engine[0].u_trial_engine.result_bytes[311]",
  "g_engine[0].u_trial_engine.result_bytes[343]",
  "g_engine[0].u_trial_engine.result_bytes[355]",
  "g_engine[0].u_trial_engine.result_bytes[357]",
  "g_engine[0].u_trial_engine.result_bytes[358]",
  "g_engine[0].u_trial_engine.result_bytes[359]",
  "g_engine[0].u_trial_engine.result_bytes[365]",
  "g_engine[0].u_trial_engine.result_bytes[374]",
  "g_engine[0].u_trial_engine.result_bytes[375]",
  "g_engine[1].u_trial_engine.result_bytes[285]",
  "g_engine[1].u_trial_engine.result_bytes[317]",
  "g_engine[1].u_trial_engine.result_bytes[318]",
  "g_engine[1].u_trial_engine.result_bytes[322]",
  "g_engine[1].u_trial_engine.result_bytes[323]",
  "g_engine[1].u_trial_engine.result_bytes[327]",
  "g_engine[1].u_trial_engine.result_bytes[328]",
  "g_engine[1].u_trial_engine.result_bytes[330]",
  "g_engine[1].u_trial_engine.result_bytes[331]",
  "g_engine[1].u_trial_engine.result_bytes[333]",
  "g_engine[1].u_trial_engine.result_bytes[334]",
  "g_engine[1].u_trial_engine.result_bytes[335]",
  "g_engine[1].u_trial_engine.result_bytes[344]",
  "g_engine[1].u_trial_engine.result_bytes[345]",
  "g_engine[1].u_trial_engine.result_bytes[347]",
  "g_engine[1].u_trial_engine.result_bytes[348]",
  "g_engine[1].u_trial_engine.result_bytes[349]",
  "g_engine[1].u_trial_engine.result_bytes[350]",
  "g_engine[1].u_trial_engine.result_bytes[351]",
  "g_engine[1].u_trial_engine.result_bytes[359]",
  "g_engine[1].u_trial_engine.result_bytes[374]",
]
reason = "one flip-flop under two names: the RTL names these bits by the trial engine's result_bytes port, the netlist by the Chien-Forney list register that drives it"
