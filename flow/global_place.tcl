source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan_swap
read_sdc $::env(SDC_FILE)
set_wire_values
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement {*}$options

estimate_parasitics -placement
report_clock_slack global
report_cells global

save_stage 4_global_place
