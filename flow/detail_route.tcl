source [file join [file dirname [info script]] common.tcl]

source $::env(ROUTER_HOOKS)

load_corner_stage 9_global_route
read_tree_constraints
set_wire_values
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYERS)

# The first call stops once its count no longer falls. Further calls go on
# from the wires that stand, each within a time limit, so that a route that
# does not converge ends with its violations left in the report.
set route_options [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
detailed_route -output_drc [stage_file route_drc.rpt] {*}$route_options
for {set call 1} {$call <= $::env(DRT_MORE_CALLS) && [drt::detailed_route_num_drvs] > 0} {incr call} {
  puts "ROUTE call $call from [drt::detailed_route_num_drvs] violations"
  detailed_route -output_drc [stage_file route_drc.rpt] {*}$route_options {*}$::env(DRT_TOOL_OPTIONS)
}
puts "ROUTE detailed violations [close_route]"
puts "ROUTE wiring faults [wiring_faults]"

set antennas [check_antennas -report_file [stage_file antenna_droute.rpt]]
puts "ROUTE detailed antenna violations $antennas"

global_connect
check_supplies
save_stage 10_detail_route
