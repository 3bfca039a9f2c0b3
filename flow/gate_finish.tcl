source [file join [file dirname [info script]] common.tcl]

source $::env(ROUTER_HOOKS)

load_corner_stage 2_gate_repair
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
save_stage 3_gate_finish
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

# GATES
# Each gate's cell, its distance from the site of the buffer that it
# replaced and from its macro pin, and the extracted capacitance of its
# gated net, with the pin's latency at both corners and its worst slew.
source [file join [file dirname [info script]] gate_common.tcl]
set block [ord::get_db_block]
set file [open [stage_file gates.txt]]
set report [open [stage_file gate_report.txt] w]
puts $report [format "%-34s %-18s %6s %6s %6s %6s | %6s %6s %6s" gate cell site_um pin_um net_fF wire_fF \
  slow_ps fast_ps slew_ps]
while {[gets $file line] >= 0} {
  lassign $line name cell site_x site_y
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "gate $name is missing"
  }
  if {[[$gate getMaster] getName] ne $cell} {
    error "gate $name is [[$gate getMaster] getName], not $cell"
  }
  set net [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    error "gate $name does not drive exactly one macro pin"
  }
  set pin [lindex $loads 0]
  lassign [$gate getLocation] x y
  lassign [$pin getAvgXY] found pin_x pin_y
  set pin_name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  with_output_to_variable text [list report_net -scene slow -digits 4 [$net getName]]
  if {![regexp {Total capacitance: (?:[-0-9.e]+-)?([-0-9.e]+)} $text -> total]} {
    error "no capacitance for [$net getName]"
  }
  set pin_object [get_pins $pin_name]
  set corners [list [format %6.1f [pin_latency $pin_object slow]] [format %6.1f [pin_latency $pin_object fast]] \
    [format %6.1f [get_property $pin_object slew_max]]]
  puts $report [format "%-34s %-18s %6.2f %6.2f %6.2f %6.2f | %s %s %s" $name $cell \
    [expr {abs([um $x] - $site_x) + abs([um $y] - $site_y)}] \
    [expr {abs([um $x] - [um $pin_x]) + abs([um $y] - [um $pin_y])}] \
    $total [net_wire $net slow] {*}$corners]
}
close $file
close $report
puts "GATES [exec wc -l < [stage_file gate_report.txt]] lines in [stage_file gate_report.txt]"
