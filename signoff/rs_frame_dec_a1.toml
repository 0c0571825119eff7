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
