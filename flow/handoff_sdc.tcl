# ============================================================================
# handoff_sdc.tcl : constraints of one mode, written out plain
# ============================================================================

source $::env(FLOW_SCRIPTS)/handoff_load.tcl

# The parasitics come first, so that the mean clock arrival behind the port
# budgets is found on the extracted tree.
read_spef $handoff_source/$::env(HANDOFF_STAGE).spef
read_handoff_sdc constraints/$::env(HANDOFF_MODE).sdc

set sdc_path $handoff_dir/${design}_$::env(HANDOFF_MODE).sdc
write_sdc -digits 4 $sdc_path

# The writer leaves out the units, so the constraints' own line is put back
# to stop a reader with other library units from misreading every figure.
set sdc_file [open $sdc_path r]
set sdc_text [read $sdc_file]
close $sdc_file
if {[regsub -line {^current_design .*$} $sdc_text "&\nset_units -time ps -capacitance fF" sdc_text] != 1} {
  error "constraints: no current_design line in $sdc_path"
}
set sdc_file [open $sdc_path w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file
