# ============================================================================
# siskin_acq_revb.toml : sign-off configuration of revision B
# ============================================================================

include = ["signoff/siskin_acq.limits.toml", "signoff/siskin_acq.shared.toml"]
design  = "build/revb/src/design.json"

# The build folders of revision B; -D revb=FOLDER judges another run of it.
[vars]
revb = "build/revb/flow"
kit  = "build/kit11"

# A new layout of the mended RTL, from its own synthesis
[files]
synth = "$revb/synth/synth.v"
def   = "$revb/6_final.def"
gds   = "$revb/6_final.gds"

# ============================================================================
# Kit release 1.1 corners
# ============================================================================
[[corner]]
name = "SS"
lib  = ["$kit/lib/asap7sc7p5t_*_SS_nldm_*.lib"]
rcx  = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib  = ["$kit/lib/asap7sc7p5t_*_TT_nldm_*.lib"]
rcx  = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib  = ["$kit/lib/asap7sc7p5t_*_FF_nldm_*.lib"]
rcx  = "$kit/rcx_patterns.rules"

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "fakeram7_256x256"
lib  = { typical = "$kit/lib/fakeram7_256x256.lib" }

# The kit ships only an empty stub for this macro.
[[macro]]
name  = "fakeram7_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib   = { typical = "$kit/lib/fakeram7_128x64.lib" }
model = ["sim/cells/fakeram7_128x64.sv"]

# ============================================================================
# Faults
# ============================================================================
# Without the capture unit's clear, the early-ABORT run must fail.
[[fault]]
name  = "overflow_clear_dropped"
build = "sed -i 's/if (start | clear) begin/if (start) begin/' build/revb/src/rtl/acq_capture.sv"
fails = "bench"
needs = ["build/revb/src/rtl/acq_capture.sv"]

# A planted SLVT flip-flop in a copy of the DEF must fail the count.
[[fault]]
name    = "banned_slvt_flop"
build   = "sed -i '0,/ SDFHx1_ASAP7_75t_R /s// SDFHx1_ASAP7_75t_SL /' build/revb/flow/6_final.def"
command = "python3 scripts/banned_cells.py build/revb/flow/6_final.def"
says    = "banned           1"
needs   = ["build/revb/flow/6_final.def"]

# The three mends of revision B (the request parsed in the cycle after its
# transfer, the flush that waits for the write side's reset, the one
# registered read-side reset) each need a fault of their own: a copy of
# build/revb/src/rtl without that mend, which the bench must fail. Their
# entries are not written yet, so no fault stands here for them.
