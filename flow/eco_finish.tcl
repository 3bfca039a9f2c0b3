source [file join [file dirname [info script]] common.tcl]

source $::env(ROUTER_HOOKS)

load_corner_stage 2_eco_repair
read_tree_constraints
set_wire_values

# ROUTING BLOCKAGES
# The macro pin columns' blockages only steered the router.
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
  incr removed
}
puts "ROUTE $removed routing blockages removed"

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_supplies

puts "ROUTE final violations [route_violations [stage_file final_drc.rpt]]"
puts "ROUTE final wiring faults [wiring_faults]"

# OUTPUTS
save_stage 3_eco_finish
write_def [stage_file $::env(DESIGN_NAME).def]
set physical_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)]
write_verilog -remove_cells $physical_cells [stage_file $::env(DESIGN_NAME).v]
write_verilog -include_pwr_gnd [stage_file $::env(DESIGN_NAME).physical.v]

# ROUTED TIMING UNDER THE UPDATED RULES
read_shift_mode
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [stage_file $::env(DESIGN_NAME).spef]
read_spef [stage_file $::env(DESIGN_NAME).spef]
report_clock_tree routed
report_corner_slack routed
report_cells routed
report_design_area
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end \
    > [stage_file paths_${corner}_setup.rpt]
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end \
    > [stage_file paths_${corner}_hold.rpt]
}
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 \
  > [stage_file worst_setup.rpt]
