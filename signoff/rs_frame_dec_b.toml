# rs_frame_dec, revision B: the hold and transition ECO on revision A's
# routed database, signed off with revision A's limits, revision B's
# constraints and its own targets.
name = "rs_frame_dec-b"
include = [
  "signoff/rs_frame_dec.limits.toml",
  "signoff/rs_frame_dec.power.toml",
  "signoff/rs_frame_dec.common.toml",
]
design = "design.json"

# Revision A's flow folder; revision B's stages lie in its revision_b folder.
[vars]
build = "build/flow"

[files]
synth = "$build/synth/synth.v"
def = "$build/revision_b/6_5_eco.def"
gds = "$build/revision_b/rs_frame_dec.gds"

# Logic, clock tree, macros, pins and outline stay as revision A routed them.
[frozen]
start = "$build/5_4_eco.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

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

# At most 2% of revision A's 196,357 placed cells (fill excluded) added, and 5% moved.
[[goal]]
figure = "cells_added"
max = 3927

[[goal]]
figure = "cells_moved"
max = 9817
