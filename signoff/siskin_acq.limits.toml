# Siskin-ACQ sign-off limits, from the specification.
# Shared by the frozen build (signoff/siskin_acq.toml) and the kit 1.1 ECO
# (signoff/siskin_acq_eco.toml), which adds its own rules and libraries to
# these corners by name.

kind = "block"
kit = "asap7"
cells = 100000                  # twice the first estimate of 50,000 instances

[[corner]]
name = "SS"                     # 0.63 V, 100 C: setup and hold
role = "slow"

[[corner]]
name = "TT"                     # 0.70 V, 25 C: power, IR drop, clock slew
role = "typical"

[[corner]]
name = "FF"                     # 0.77 V, 0 C: hold
role = "fast"

[timing]
max_delay_ns = 0.943            # crossings and asynchronous inputs: one core period

# Clocks by mode; the first entry that matches binds.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943               # 1.06 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 15.258              # 65.536 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Port budgets by interface and mode, counted from the mean clock arrival.
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["fe_data*", "fe_valid"]
modes = ["func"]
input_ns = [0.0, 6.1]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
mode = "func"
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram7_128x64 = 1.0

# Doppler search: cycles per 250 Hz bin times LANES, from the bench's
# 'FIGURE bin_lane_cycles N' lines.
[[goal]]
figure = "bench_max_bin_lane_cycles"
max = 54000

# Correlator result after the last snapshot read, from the bench's
# 'FIGURE corr_latency_cycles N' lines.
[[goal]]
figure = "bench_max_corr_latency_cycles"
max = 13

# Outline fixed at RTL freeze: die 586.548 x 151.2 um around a core of
# 582.228 x 146.88 um (3.96:1, 50% utilization), for the frozen build and
# the ECO alike.
[[goal]]
figure = "die_area_um2"
min = 88680
max = 88690
