source [file join [file dirname [info script]] common.tcl]

load_corner_stage 8_cts
read_tree_constraints
set_wire_values
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

set block [ord::get_db_block]
set sizes $::env(CTS_BUFFERS)

# LEAF SIZES
# With the spare cells in the rows, the tree builder forms heavier leaves
# than on the released layout (up to 53 registers on a BUFx8, against 39),
# and their register slew passes 60 ps at TT once routed. A leaf buffer
# whose registers see more than the tree's slew limit at the slow corner
# takes the next larger tree buffer, until none does or none is larger.
proc leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
        && ![string match ICG* [$master getName]]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

lassign [clock_nets] trunks leaves gated
set resized 0
set left {}
for {set round 0} {$round < [llength $sizes]} {incr round} {
  set left {}
  set changed 0
  foreach net $leaves {
    if {[leaf_slew $net] <= $::env(CTS_MAX_SLEW)} {
      continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set next [expr {$driver eq {} ? -1 : [lsearch -exact $sizes [[$driver getMaster] getName]] + 1}]
    if {$next <= 0 || $next >= [llength $sizes]} {
      lappend left [$net getName]
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster [lindex $sizes $next]]
    incr changed
    incr resized
  }
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement
}

# A leaf still over the limit on the largest buffer is split in two by
# location, the second half on a copy of its buffer.
set split 0
foreach name $left {
  set net [$block findNet $name]
  set driver {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sinks [lsort -integer -index [expr {$wide ? 0 : 1}] $sinks]
  set moved [lrange $sinks [expr {[llength $sinks] / 2}] end]

  set copy_net [odb::dbNet_create $block "${name}_split"]
  $copy_net setSigType CLOCK
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach sink $moved {
    lassign $sink x y iterm
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $copy setPlacementStatus PLACED
  incr split
}
puts "CLOCK $resized leaf buffer sizes raised, $split leaves split"

detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_clock_tree leaves
report_corner_slack leaves

global_connect
check_supplies
save_stage 8_cts
