# ============================================================================
# siskin_acq_eco.toml : sign-off configuration of the kit release 1.1 ECO
# ============================================================================

include = ["signoff/siskin_acq.limits.toml", "signoff/siskin_acq.shared.toml"]
design  = "design.json"

# The ECO's build folder; -D eco=FOLDER judges another run of it.
[vars]
eco  = "build/eco"
kit  = "build/kit11"
flow = "build/flow"

# RTL is unchanged, so the synthesized netlist is the frozen build's.
[files]
synth = "$flow/synth/synth.v"
def   = "$eco/6_eco.def"
gds   = "$eco/6_eco.gds"

# ============================================================================
# Kit release 1.1 corners
# ============================================================================
# Liberty with the banned cells marked dont_use, and extraction rules with
# the raised wire capacitance, both written by 'make kit11'.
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
# Kit release 1.1 leaves the macros' views as installed; the copies beside
# the cell Liberty are read.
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
# Swaps change the netlist's cells and the base layers, so those two are
# left out; every start cell stays where it was.
[frozen]
start  = "$flow/6_final.def"
keep   = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "kit release 1.1 ECO on the routed layout frozen at RTL freeze"

# ============================================================================
# ECO budget
# ============================================================================
# At most 4% of the frozen layout's logic instances are added, removed or
# moved. The frozen build/flow/6_final.def of run r10 holds 337,799 standard
# cells, of which 225,281 are fill, decap and taps, which leaves 112,518
# logic instances: 0.04 x 112,518 = 4,500.7, so 4,500.
[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_removed + cells_moved"
max    = 4500

# ============================================================================
# Banned cells
# ============================================================================
# A planted SLVT flip-flop in a copy of the ECO's DEF must fail the count.
[[fault]]
name    = "banned_slvt_flop"
build   = "sed -i '0,/ SDFHx1_ASAP7_75t_R /s// SDFHx1_ASAP7_75t_SL /' build/eco/6_eco.def"
command = "python3 scripts/banned_cells.py build/eco/6_eco.def"
says    = "banned           1"
needs   = ["build/eco/6_eco.def"]
