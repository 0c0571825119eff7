# rs_frame_dec, revision A: sign-off configuration
# The supply feed points are generated from the layout by flow/power_sources.py.
include = [
  "signoff/rs_frame_dec.limits.toml",
  "signoff/rs_frame_dec.power.toml",
  "signoff/rs_frame_dec.common.toml",
]
design = "design.json"

# The flow's output folder; -D build=FOLDER judges another run.
[vars]
build = "build/flow"

[files]
synth = "$build/synth/synth.v"
def = "$build/5_4_eco.def"
gds = "$build/rs_frame_dec.gds"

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
