# ============================================================================
# siskin_acq_eco2.toml : sign-off configuration of the functional ECO
# ============================================================================

include = ["signoff/siskin_acq.limits.toml", "signoff/siskin_acq.shared.toml"]
design  = "build/eco2/src/design.json"

# The ECO's build folders; -D eco2=FOLDER judges another run of it.
[vars]
eco2 = "build/eco2"
eco  = "build/eco"
kit  = "build/kit11"

# The mended RTL and bench are patched copies, and the synthesized netlist
# is the mended RTL's, so equivalence and the RTL check judge the new function.
[files]
synth = "$eco2/synth/synth.v"
def   = "$eco2/6_eco2.def"
gds   = "$eco2/6_eco2.gds"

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
# Frozen layout
# ============================================================================
# Spare gates are rewired in metal, so the netlist and its logic change and
# are left out. Cells, fill and the layers below stay as the kit release 1.1
# build left them. M7 and V6 change only where the wire of a net whose one
# load moved to the patch is taken out.
[frozen]
start  = "$eco/6_eco.def"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "metal-only functional ECO on spare gates of the kit release 1.1 build"

# ============================================================================
# Metal-only change
# ============================================================================
[[goal]]
figure = "eco2_cells_added"
value  = "cells_added"
max    = 0

[[goal]]
figure = "eco2_cells_removed"
value  = "cells_removed"
max    = 0

[[goal]]
figure = "eco2_cells_moved"
value  = "cells_moved"
max    = 0

# ============================================================================
# Faults
# ============================================================================
# Without the capture unit's clear, the early-ABORT run must fail.
[[fault]]
name  = "overflow_clear_dropped"
build = "sed -i 's/if (start | clear) begin/if (start) begin/' build/eco2/src/rtl/acq_capture.sv"
fails = "bench"
needs = ["build/eco2/src/rtl/acq_capture.sv"]

# A planted SLVT flip-flop in a copy of the ECO's DEF must fail the count.
[[fault]]
name    = "banned_slvt_flop"
build   = "sed -i '0,/ SDFHx1_ASAP7_75t_R /s// SDFHx1_ASAP7_75t_SL /' build/eco2/6_eco2.def"
command = "python3 scripts/banned_cells.py build/eco2/6_eco2.def"
says    = "banned           1"
needs   = ["build/eco2/6_eco2.def"]
