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

# Without the sequencer's mend, a request behind two responses waits in the
# input register, and the early-ABORT run must fail.
[[fault]]
name  = "late_request"
build = "sed -i -e 's/beat_valid_q <= s_axis_tvalid & tready_q;/beat_valid_q <= (s_axis_tvalid \\& tready_q) | (beat_valid_q \\& (|queue_count_q));/' -e 's/assign parse  = beat_valid_q;/assign parse  = beat_valid_q \\& ~(|queue_count_q);/' build/revb/src/rtl/acq_seq.sv"
fails = "bench"
needs = ["build/revb/src/rtl/acq_seq.sv"]

# Without the arming mend, a capture arms into a front end still in reset,
# and the early-ABORT run must fail.
[[fault]]
name  = "arming_in_reset"
build = "sed -i -e 's/assign fe_run_n = write_rst_n;/assign fe_run_n = fe_rst_n_q \\& write_rst_n;/' -e 's/ & fifo_empty & write_ready;/ \\& fifo_empty;/' -e 's/assign flushed        = flushed_q & read_run_q;/assign flushed        = flushed_q;/' build/revb/src/rtl/acq_capture.sv"
fails = "bench"
needs = ["build/revb/src/rtl/acq_capture.sv"]

# Without the registered read-side reset, the capture's end and its error
# take the reset's fall in two registers. Held one edge late in error_q, the
# fall must hang the split-reset top.
[[fault]]
name    = "split_reset"
build   = "sed -i 's/assign fifo_lost  = capture_q & ~read_run_q;/assign fifo_lost  = capture_q \\& ~read_rst_n;/' build/revb/src/rtl/acq_capture.sv"
command = "python3 scripts/fe_reset_split.py --design build/revb/src/design.json --held error_q --platform $FLOW_HOME/platforms/asap7 --simulate tools/simulate.sh --out build/revb/checks/fault_split"
says    = "capture error: no response within"
needs   = ["build/revb/src/rtl/acq_capture.sv"]
