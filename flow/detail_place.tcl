source [file join [file dirname [info script]] common.tcl]

load_stage 6_repair
read_sdc $::env(SDC_FILE)
set_wire_values
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_clock_slack placed
report_cells placed
report_design_area

global_connect
check_supplies
save_stage 7_detail_place
write_def [stage_file $::env(DESIGN_NAME).placed.def]
write_verilog -remove_cells $::env(TAP_CELL_NAME) [stage_file $::env(DESIGN_NAME).placed.v]

# SUPPLY DROP
# An estimate with the default activity, fed at every M9 pin of the grid.
foreach net {VDD VSS} {
  analyze_power_grid -net $net
}

# CONGESTION
# A global route after the database is saved, to judge the placement only.
global_route -allow_congestion -verbose -congestion_report_file [stage_file congestion.rpt]
