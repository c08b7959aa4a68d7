# ============================================================================
# siskin_acq.toml : sign-off configuration of siskin_acq
# ============================================================================

include = ["signoff/siskin_acq.limits.toml", "signoff/siskin_acq.shared.toml"]
design  = "design.json"

# The flow's build folder; -D flow=FOLDER judges another build of it.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/synth.v"
def   = "$flow/6_final.def"
gds   = "$flow/6_final.gds"

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "fakeram7_256x256"

# The kit ships only an empty stub for this macro.
[[macro]]
name  = "fakeram7_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["sim/cells/fakeram7_128x64.sv"]
