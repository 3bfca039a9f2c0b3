source [file join [file dirname [info script]] common.tcl]

load_stage 5_scan_stitch
read_sdc $::env(SDC_FILE)
set_wire_values
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

estimate_parasitics -placement
report_clock_slack before

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

report_clock_slack repaired
report_cells repaired

global_connect
check_supplies
save_stage 6_repair
