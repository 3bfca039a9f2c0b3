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
puts "ROUTE detailed violations [close_route]"
puts "ROUTE wiring faults [wiring_faults]"

global_connect
check_supplies
save_stage 10_detail_route
