source [file join [file dirname [info script]] common.tcl]

load_corner_stage $::env(TREE_STAGE)
read_tree_constraints
set_wire_values
estimate_parasitics -placement

set block [ord::get_db_block]

# LEAVES
# A leaf net drives register clock pins. Its extent is the half perimeter
# of the box round its driver and sinks.
lassign [clock_nets [get_clocks core_clk]] trunks leaves gated
set sizes {}
set extents {}
set drivers {}
set rows {}
foreach net $leaves {
  set sinks 0
  set slew 0.0
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
        && ![string match ICG* [$master getName]]} {
      incr sinks
      set slew [expr {max($slew, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
    }
    if {[$iterm isOutputSignal]} {
      set driver [$master getName]
    }
  }
  if {$sinks == 0} {
    continue
  }
  dict incr drivers $driver
  set extent [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  lappend sizes $sinks
  lappend extents $extent
  lappend rows [format "%s %s %d %.1f %.1f" [$net getName] $driver $sinks $extent $slew]
}
if {[info exists ::env(TREE_LEAF_FILE)]} {
  set channel [open $::env(TREE_LEAF_FILE) w]
  puts $channel [join $rows \n]
  close $channel
}
if {![llength $sizes]} {
  error "no leaf nets of core_clk"
}
set sorted [lsort -integer $sizes]
set count [llength $sorted]
puts [format "TREE leaves %d, registers %d, per leaf median %d, 90%% %d, largest %d" $count \
  [tcl::mathop::+ {*}$sizes] [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {$count * 9 / 10}]] \
  [lindex $sorted end]]
set sorted [lsort -real $extents]
puts [format "TREE leaf extent median %.1f um, 90%% %.1f um, largest %.1f um" [lindex $sorted [expr {$count / 2}]] \
  [lindex $sorted [expr {$count * 9 / 10}]] [lindex $sorted end]]
puts "TREE leaf drivers: [lsort -stride 2 -index 0 $drivers]"
puts "TREE trunk nets [llength $trunks], gated nets [llength $gated]"

# LATENCY, SKEW AND SLEW
foreach corner {slow fast} {
  set latencies [register_latencies [get_clocks core_clk] $corner]
  puts [format "TREE %s core_clk register latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $corner \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
    [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
    [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
}
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set master [[$block findInst [get_full_name [get_property $pin instance]]] getMaster]
  if {![$master isBlock]} {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
}
puts [format "TREE slow register clock pin slew %.1f ps" $worst]
