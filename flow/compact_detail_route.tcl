source [file join [file dirname [info script]] detail_route.tcl]

# PIN COLUMN REPAIR
# The blockages beside the macro pin columns steer the route, and finish
# removes them. With them gone, the router's check can still find a pair of
# vias on one M5 track at neighbouring macro pins. The nets of each
# violation are routed again without the blockages, up to
# DRT_REPAIR_ROUNDS times.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
set count [route_violations [stage_file route_drc_repair0.rpt]]
puts "ROUTE repair: $count violations without the blockages"
for {set round 1} {$round <= $::env(DRT_REPAIR_ROUNDS) && $count > 0} {incr round} {
  set file [open [stage_file route_drc_repair[expr {$round - 1}].rpt]]
  set nets {}
  foreach line [split [read $file] "\n"] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni $nets} {
        lappend nets $name
      }
    }
  }
  close $file
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc [stage_file route_drc.rpt] {*}$route_options
  set count [route_violations [stage_file route_drc_repair$round.rpt]]
  puts "ROUTE repair round $round: [llength $nets] nets routed again, $count violations"
}
# LIMITS ON EXTRACTED PARASITICS
# The last hold repair on global routes can leave a weak hold buffer on a
# long net, such as write data shared by a bank group of register files,
# that breaks the slew and load limits once routed. Where extraction shows
# such a pin, the routed design is repaired on extracted parasitics in both
# modes, with the hold margin of the flow, and the changed nets are routed
# again. The clock nets and their drivers stay as they are.
source $::env(ECO_HOOKS)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [stage_file routed.spef]
read_spef [stage_file routed.spef]
set limit_pins [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ROUTE limits: $limit_pins slew and load violations on extracted parasitics"
if {$limit_pins > 0} {
  read_shift_mode
  lassign [clock_nets] trunks leaves gated
  foreach net [concat $trunks $leaves $gated] {
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set_dont_touch [get_cells [[$iterm getInst] getName]]
      }
    }
  }
  unset_dont_use $::env(HOLD_CELLS)
  repair_extracted $::env(RCX_RULES) 0 $::env(HOLD_MARGIN_FUNC)
  set_dont_use $::env(HOLD_CELLS)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef [stage_file limits.spef]
  read_spef [stage_file limits.spef]
  set limit_pins [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "ROUTE limits: $limit_pins slew and load violations after the repair"
  report_corner_slack limits
}

puts "ROUTE detailed violations [close_route]"
puts "ROUTE wiring faults [wiring_faults]"

global_connect
check_supplies
save_stage 10_detail_route
