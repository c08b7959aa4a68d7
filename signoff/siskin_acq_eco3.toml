# ============================================================================
# siskin_acq_eco3.toml : sign-off configuration of the mended ECO build
# ============================================================================

include = ["signoff/siskin_acq.limits.toml", "signoff/siskin_acq.shared.toml"]
design  = "build/eco3/src/design.json"

# The build folders; -D eco3=FOLDER judges another run of it.
[vars]
eco3 = "build/eco3"
flow = "build/flow"
kit  = "build/kit11"

# The mended RTL and bench are patched copies, and the synthesized netlist
# is the mended RTL's, so equivalence and the RTL check judge the new function.
[files]
synth = "$eco3/synth/synth.v"
def   = "$eco3/6_eco3.def"
gds   = "$eco3/6_eco3.gds"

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
# The start is the frozen build's routed layout, so the figures count the
# kit release 1.1 ECO's cells and this build's together. Logic changes, and
# cells are added in free sites, so the netlist and the base layers are left
# out. The register of the read side's FIFO reset is the one new sink of the
# clock tree.
[frozen]
start  = "$flow/6_final.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_capture.read_run_q$_DFF_P_"]
reason = "functional ECO with added cells on the kit release 1.1 layouts of the frozen routed database"

# ============================================================================
# ECO budget
# ============================================================================
# At most 4% of the frozen layout's 112,518 logic instances are added,
# removed or moved by the two ECOs together: 4,500.
[[goal]]
figure = "eco3_cells_changed"
value  = "cells_added + cells_removed + cells_moved"
max    = 4500

# ============================================================================
# Faults
# ============================================================================
# Without the capture unit's clear, the early-ABORT run must fail.
[[fault]]
name  = "overflow_clear_dropped"
build = "sed -i 's/if (start | clear) begin/if (start) begin/' build/eco3/src/rtl/acq_capture.sv"
fails = "bench"
needs = ["build/eco3/src/rtl/acq_capture.sv"]

# A planted SLVT flip-flop in a copy of the ECO's DEF must fail the count.
[[fault]]
name    = "banned_slvt_flop"
build   = "sed -i '0,/ SDFHx1_ASAP7_75t_R /s// SDFHx1_ASAP7_75t_SL /' build/eco3/6_eco3.def"
command = "python3 scripts/banned_cells.py build/eco3/6_eco3.def"
says    = "banned           1"
needs   = ["build/eco3/6_eco3.def"]

# Without the sequencer's mend, a request behind two responses waits in the
# input register, and the early-ABORT run must fail.
[[fault]]
name  = "late_request"
build = "sed -i -e 's/beat_valid_q <= s_axis_tvalid & tready_q;/beat_valid_q <= (s_axis_tvalid \\& tready_q) | (beat_valid_q \\& (|queue_count_q));/' -e 's/assign parse  = beat_valid_q;/assign parse  = beat_valid_q \\& ~(|queue_count_q);/' build/eco3/src/rtl/acq_seq.sv"
fails = "bench"
needs = ["build/eco3/src/rtl/acq_seq.sv"]

# Without the arming mend, a capture arms into a front end still in reset,
# and the early-ABORT run must fail.
[[fault]]
name  = "arming_in_reset"
build = "sed -i -e 's/assign fe_run_n = write_rst_n;/assign fe_run_n = fe_rst_n_q \\& write_rst_n;/' -e 's/ & fifo_empty & write_ready;/ \\& fifo_empty;/' -e 's/assign flushed        = flushed_q & read_run_q;/assign flushed        = flushed_q;/' build/eco3/src/rtl/acq_capture.sv"
fails = "bench"
needs = ["build/eco3/src/rtl/acq_capture.sv"]

# Without the registered read-side reset, the capture's end and its error
# take the reset's fall in two registers. Held one edge late in error_q, the
# fall must hang the split-reset top.
[[fault]]
name    = "split_reset"
build   = "sed -i 's/assign fifo_lost  = capture_q & ~read_run_q;/assign fifo_lost  = capture_q \\& ~read_rst_n;/' build/eco3/src/rtl/acq_capture.sv"
command = "python3 scripts/fe_reset_split.py --design build/eco3/src/design.json --held error_q --platform $FLOW_HOME/platforms/asap7 --simulate tools/simulate.sh --out build/eco3/checks/fault_split"
says    = "capture error: no response within"
needs   = ["build/eco3/src/rtl/acq_capture.sv"]
