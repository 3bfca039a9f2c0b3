source [file join [file dirname [info script]] common.tcl]

source $::env(ROUTER_HOOKS)

# A fresh session on the spliced DEF.
read_corner_libraries
read_physical
read_def [stage_file 3_metal_splice.def]
set_dont_use $::env(DONT_USE_CELLS)
set_mode func
read_tree_constraints
set_wire_values

check_placement
check_supplies
puts "ROUTE final violations [route_violations [stage_file final_drc.rpt]]"
puts "ROUTE final wiring faults [wiring_faults]"
puts "ROUTE final antenna violations [check_antennas -report_file [stage_file antenna_final.rpt]]"

# OUTPUTS
save_stage 4_metal_finish
write_def [stage_file $::env(DESIGN_NAME).def]
set physical_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)]
write_verilog -remove_cells $physical_cells [stage_file $::env(DESIGN_NAME).v]
write_verilog -include_pwr_gnd [stage_file $::env(DESIGN_NAME).physical.v]

# ROUTED TIMING UNDER THE UPDATED RULES
# No hold cell can be added in the metal layers, so hold at the fast corner
# is read here on the result.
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

# The changed register's data input at both corners.
set register [get_cells -quiet {u_regs.u_ring_node.out_data[0]*}]
if {[llength $register] != 1} {
  error "[llength $register] cells match the changed register"
}
set data_pin {}
foreach pin [get_pins -of_objects $register] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    set data_pin $pin
  }
}
foreach corner {slow fast} {
  report_checks -to $data_pin -path_delay min_max -scenes $corner -fields {slew cap fanout} -digits 1 \
    > [stage_file register_${corner}.rpt]
}
