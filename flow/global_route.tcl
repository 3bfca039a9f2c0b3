source [file join [file dirname [info script]] common.tcl]

load_corner_stage 8_cts
read_tree_constraints
set_wire_values
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYERS)

source [file join [file dirname [info script]] macro_pins.tcl]

global_route -congestion_report_file [stage_file congestion_route.rpt] -verbose

estimate_parasitics -global_routing
report_clock_tree groute
report_corner_slack groute

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
repair_hold

# Hold buffers can land on a long net, such as write data shared by a bank
# group of register files, and drive it at 0.42 ns of slew. Slew and load
# are repaired again, and hold after that.
repair_design
repair_hold
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file [stage_file congestion_repaired.rpt]

estimate_parasitics -global_routing
report_clock_tree repaired
report_corner_slack repaired
report_cells repaired

# ANTENNAS
# The kit's technology LEF gives no antenna rules, so a count above zero
# means a changed LEF and is repaired by bridges.
set antennas [check_antennas -report_file [stage_file antenna_groute.rpt]]
puts "ROUTE global antenna violations $antennas"
if {$antennas > 0} {
  repair_antennas {} -jumper_only
}

global_connect
check_supplies
save_stage 9_global_route
