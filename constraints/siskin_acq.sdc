# ============================================================================
# siskin_acq.sdc : siskin_acq timing constraints, all modes
# ============================================================================

# timing_mode is func or shift at sign-off. The flow leaves it unset, which
# times the function clocks with scan_en and test_mode free, so that shift
# paths get hold repair together with the function paths.
if {![info exists timing_mode]} {
    set timing_mode flow
}

set_units -time ps -capacitance fF

# ============================================================================
# Clocks
# ============================================================================
if {$timing_mode eq "shift"} {
    set clk_period     10000
    set fe_clk_period  10000
} else {
    set clk_period       943
    set fe_clk_period  15258
}

create_clock -name clk    -period $clk_period    [get_ports clk]
create_clock -name fe_clk -period $fe_clk_period [get_ports fe_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ============================================================================
# Mode
# ============================================================================
if {$timing_mode eq "func"} {
    # Function mode: every flip-flop takes D and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
    # Function mode: the reset synchronizers drive the resets.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$timing_mode eq "shift"} {
    # Shift mode: every flip-flop takes SI and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: the reset synchronizers are bypassed, so the tester drives every reset.
    set_case_analysis 1 [get_ports test_mode]
}

# ============================================================================
# Drivers, loads and derates
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

set core_outside  [at_mean_arrival clk]
set front_outside [at_mean_arrival fe_clk]

# ============================================================================
# clk: request and response streams
# ============================================================================
if {$timing_mode eq "shift"} {
    set stream_delay 3000
} else {
    set stream_delay  425
}

set stream_inputs  [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]

set_input_delay  {*}$core_outside -max $stream_delay $stream_inputs
set_input_delay  {*}$core_outside -min 0             $stream_inputs
set_output_delay {*}$core_outside -max $stream_delay $stream_outputs
set_output_delay {*}$core_outside -min 0             $stream_outputs

# ============================================================================
# fe_clk: sample bus
# ============================================================================
if {$timing_mode eq "shift"} {
    set sample_delay 3000
} else {
    set sample_delay 6100
}

set sample_inputs [get_ports {fe_data* fe_valid}]

set_input_delay {*}$front_outside -max $sample_delay $sample_inputs
set_input_delay {*}$front_outside -min 0             $sample_inputs

# ============================================================================
# Test ports
# ============================================================================
# Chains 0 to 14 hold clk registers and chain 15 the fe_clk registers.
if {$timing_mode eq "shift"} {
    set core_test_delay  3000
    set front_test_delay 3000
} else {
    set core_test_delay  [expr {0.30 * $clk_period}]
    set front_test_delay [expr {0.30 * $fe_clk_period}]
}

set front_scan_in   [get_ports {scan_in[15]}]
set front_scan_out  [get_ports {scan_out[15]}]
set core_test_in    [concat [get_ports {scan_en test_mode}] \
                            [delete_from_list [get_ports scan_in*] $front_scan_in]]
set core_scan_out   [delete_from_list [get_ports scan_out*] $front_scan_out]

set_input_delay  {*}$core_outside  -max $core_test_delay  $core_test_in
set_input_delay  {*}$core_outside  -min 0                 $core_test_in
set_output_delay {*}$core_outside  -max $core_test_delay  $core_scan_out
set_output_delay {*}$core_outside  -min 0                 $core_scan_out
set_input_delay  {*}$front_outside -max $front_test_delay $front_scan_in
set_input_delay  {*}$front_outside -min 0                 $front_scan_in
set_output_delay {*}$front_outside -max $front_test_delay $front_scan_out
set_output_delay {*}$front_outside -min 0                 $front_scan_out

# flow only: static test inputs on both clocks
if {$timing_mode eq "flow"} {
    set static_inputs [get_ports {scan_en test_mode}]
    set_input_delay {*}$front_outside -max $front_test_delay -add_delay $static_inputs
    set_input_delay {*}$front_outside -min 0                 -add_delay $static_inputs

    # scan_en and test_mode are static in function mode and timed at the
    # shift period in shift mode. The flow times each against the clock of
    # the registers it reaches, so the pairing with the other clock is cut.
    set_false_path -from [get_clocks clk]    -through $static_inputs -to [get_clocks fe_clk]
    set_false_path -from [get_clocks fe_clk] -through $static_inputs -to [get_clocks clk]

    # Both sign-off modes hold scan_en and test_mode by case analysis, so no
    # mode has a setup path from them. The flow keeps their hold paths, and
    # leaves their setup untimed rather than close a 16,000-pin enable tree
    # and the reset bypass at the function period.
    set_false_path -setup -from $static_inputs
}

# ============================================================================
# Resets
# ============================================================================
if {$timing_mode eq "shift"} {
    set_input_delay {*}$core_outside  -max 3000 [get_ports rst_n]
    set_input_delay {*}$core_outside  -min 0    [get_ports rst_n]
    set_input_delay {*}$front_outside -max 3000 [get_ports fe_rst_n]
    set_input_delay {*}$front_outside -min 0    [get_ports fe_rst_n]
} else {
    set raw_resets [get_ports {rst_n fe_rst_n}]

    # rst_n and fe_rst_n are asynchronous. They clear the reset synchronizers
    # of both domains, and through that clear force s_axis_tready and
    # m_axis_tvalid low. Their release is retimed by the synchronizers, so
    # each path is bounded by one core period and has no hold check.
    set_max_delay 943 -ignore_clock_latency -from $raw_resets
    if {$timing_mode eq "func"} {
        set_false_path -hold -from $raw_resets
    } else {
        # flow only: the removal checks of mode shift, where test_mode
        # bypasses the synchronizers and fe_rst_n, timed on the short fe_clk
        # tree, reaches registers of the long clk tree
        set_input_delay {*}$core_outside  -min 0 [get_ports rst_n]
        set_input_delay {*}$front_outside -min 0 [get_ports fe_rst_n]
    }
}

# ============================================================================
# Crossings between clk and fe_clk
# ============================================================================
# D pins of the capture unit's synchronizer first stages on one clock
proc first_stages {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[string match u_capture.*stage1_q*/D [get_full_name $pin]]} {
            lappend found $pin
        }
    }
    return $found
}

set core_first_stages  [first_stages clk]
set front_first_stages [first_stages fe_clk]

# The write pointer, the write side's FIFO reset, the arm acknowledgement
# and the overflow flag reach clk only through two-flop synchronizers. Each
# path is bounded by one core period and has no hold check. The bound starts
# at registers, so that the raw resets keep their own budget in mode shift.
set front_registers [all_registers -clock fe_clk]
set_max_delay 943 -ignore_clock_latency -from $front_registers -to $core_first_stages
set_false_path -hold -from $front_registers -to $core_first_stages

# The read pointer and the arm level reach fe_clk only through two-flop
# synchronizers. Each path is bounded by one core period and has no hold check.
set core_registers [all_registers -clock clk]
set_max_delay 943 -ignore_clock_latency -from $core_registers -to $front_first_stages
set_false_path -hold -from $core_registers -to $front_first_stages

set fifo_words [get_cells u_capture.fifo_q*]

# A FIFO byte is read only after the synchronized write pointer shows it
# written, so it has been stable for two core cycles. The path is bounded by
# one core period and has no hold check.
set_max_delay 943 -ignore_clock_latency -from $fifo_words -to [get_clocks clk]
set_false_path -hold -from $fifo_words -to [get_clocks clk]
