# Parasitic extraction of a routed database

source flow/setup.tcl
load_design $::env(EXTRACT_DB)
set start [clock seconds]

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF) after [expr {[clock seconds] - $start}] s"
