# rs_frame_dec, level b1 (release 1.1): revision B's release 1.0 routed
# database with the frame-good metal fix (eco/metal_fix.tcl, the same script
# as level a1), signed off with revision A's limits and revision B's
# constraints and bars. The design description names the patched copies
# that make writes under the build folder (eco/frame_good.mk).
name = "rs_frame_dec-b1"
include = [
  "signoff/rs_frame_dec.limits.toml",
  "signoff/rs_frame_dec.power.toml",
  "signoff/rs_frame_dec.common.toml",
]
design = "eco/design_b1.json"

[vars]
build = "build/flow"

# the netlist synthesised from the patched RTL, and the patched layout
[files]
synth = "$build/frame_good/synth/synth.v"
def = "$build/frame_good/b1/7_1_metal_fix.def"
gds = "$build/frame_good/b1/rs_frame_dec.gds"

# A metal-only change on revision B's release 1.0 database: the same cells
# in the same places (fill and taps included), the same ports, pins,
# outline and clock tree; the masks listed are those the fix must not touch.
[frozen]
start = "$build/revision_b/6_5_eco.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]

# modes, each with revision B's hold uncertainty and transition limit
[[mode]]
name = "func"
sdc = ["eco/constraints/func.sdc"]

[[mode]]
name = "shift_bcast"
sdc = ["eco/constraints/shift_bcast.sdc"]

[[mode]]
name = "shift_serial"
sdc = ["eco/constraints/shift_serial.sdc"]

# revision B's own bars
[[timing.clock]]
name = "core_clk"
modes = ["func"]
uncertainty_ns = [0.06, 0.23]

[[timing.clock]]
name = "demod_clk"
modes = ["func"]
uncertainty_ns = [0.06, 0.35]

[[timing.clock]]
name = "*"
modes = ["shift_bcast", "shift_serial"]
uncertainty_ns = [0.06, 0.35]

# a metal-only change adds and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
