source [file join [file dirname [info script]] common.tcl]

read_physical
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]

# DIE SIZE
# The die is the compact slot's, fixed since its first release, because the
# chip places four bridges in slots of that size with the pins where they
# are. The core is the die less the margin, and the outline check holds the
# utilization that the netlist gives at 65% or above.
set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

lassign $::env(DIE_SIZE) die_width die_height
set margin      $::env(CORE_MARGIN)
set core_width  [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

puts [format "FLOORPLAN cells %.1f um2, macros %.1f um2 (%d)" $cell_area $macro_area [llength $macros]]
puts [format "FLOORPLAN die %.3f x %.3f um (%.1f um2, aspect %.2f), core %.3f x %.3f um, utilization %.2f %%" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] \
  $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

set core_left   $margin
set core_right  [expr {$margin + $core_width}]
set core_bottom $margin
set core_top    [expr {$margin + $core_height}]
set middle      [expr {$die_width / 2.0}]

# MACRO GROUPS
proc split_classes {names} {
  set depth [llength [split [lindex $names 0] .]]
  for {set cut 1} {$cut < $depth} {incr cut} {
    set classes [dict create]
    foreach name $names {
      dict lappend classes [join [lrange [split $name .] 0 end-$cut] .] $name
    }
    if {[dict size $classes] == 2} {
      set result {}
      foreach key [lsort -dictionary [dict keys $classes]] {
        lappend result [lsort -dictionary [dict get $classes $key]]
      }
      return $result
    }
  }
  error "macro names $names do not fall into two classes"
}

set receive {}
set replay {}
foreach inst $macros {
  set name [$inst getName]
  if {[string match u_rx_path.* $name]} {
    lappend receive $name
  } elseif {[string match u_tx_path.* $name]} {
    lappend replay $name
  } else {
    error "macro $name belongs to neither the receive nor the transmit path"
  }
}
if {[llength $receive] != 8 || [llength $replay] != 10} {
  error "expected 8 receive-buffer and 10 replay macros, found [llength $receive] and [llength $replay]"
}

set macro_master [[lindex $macros 0] getMaster]
set macro_width  [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set channel      $::env(MACRO_CHANNEL)

# An M5 track over a pin lets the router drop a via whose M4 overhang
# reaches the macro's supply stripes, so pairs sit on a grid that keeps
# every M5 track off their pins.
proc pin_grid {x} {
  set grid $::env(MACRO_X_GRID)
  set offset $::env(MACRO_X_OFFSET)
  return [expr {$offset + floor(($x - $offset) / $grid + 1e-6) * $grid}]
}

proc pin_grid_east {x} {
  set grid $::env(MACRO_X_GRID)
  set offset $::env(MACRO_X_OFFSET)
  return [expr {$offset + ceil(($x - $offset) / $grid - 1e-6) * $grid}]
}

proc place_bank {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  puts [format "MACRO %-50s %-3s at %8.3f %8.3f" $name $orientation $x $y]
}

# RECEIVE BUFFERS
# One row: along the north edge of the west half, two pairs per class, with
# the ISP channel between the classes. Two tiers: class 0 above class 1,
# one pair of each tier either side of the ISP channel, which runs through
# both tiers.
lassign [split_classes $receive] receive_0 receive_1
set receive_left [expr {$core_left + $::env(MACRO_EDGE_CHANNEL)}]
set y [expr {$core_top - $macro_height}]
set x $receive_left
if {$::env(RECEIVE_TIERS) == 1} {
  foreach class [list $receive_0 $receive_1] gap [list $::env(ISP_CHANNEL) 0] {
    foreach {west east} $class {
      set x [pin_grid_east $x]
      place_bank $west $x $y R0
      place_bank $east [expr {$x + $macro_width}] $y MY
      set x [expr {$x + 2 * $macro_width + $channel}]
    }
    set x [expr {$x - $channel + $gap}]
  }
  set receive_east $x
  set receive_bottom $y
  set isp_left [expr {$receive_left + 4 * $macro_width + $channel}]
} elseif {$::env(RECEIVE_TIERS) == 2} {
  foreach class [list $receive_0 $receive_1] {
    set x $receive_left
    foreach {west east} $class gap [list $::env(ISP_CHANNEL) 0] {
      set x [pin_grid_east $x]
      place_bank $west $x $y R0
      place_bank $east [expr {$x + $macro_width}] $y MY
      set x [expr {$x + 2 * $macro_width + $gap}]
    }
    set receive_bottom $y
    set y [expr {$y - $::env(RECEIVE_TIER_CHANNEL) - $macro_height}]
  }
  set receive_east $x
  set isp_left [expr {$receive_left + 2 * $macro_width}]
} else {
  error "RECEIVE_TIERS is $::env(RECEIVE_TIERS), not 1 or 2"
}
set isp_right [expr {$isp_left + $::env(ISP_CHANNEL)}]
puts [format "FLOORPLAN receive buffers in %d tier(s), %.2f to %.2f um wide, down to %.2f um" \
  $::env(RECEIVE_TIERS) $receive_left $receive_east $receive_bottom]

# REPLAY BANKS
# Two tiers in the northeast corner, class 0 above class 1, with the read
# mux in the channel between them. In each tier two pairs and a single bank,
# whose back is flush with the east core edge.
set block_width [expr {5 * $macro_width + 2 * $channel + 2 * $::env(MACRO_X_GRID)}]
set block_left  [pin_grid [expr {$core_right - $block_width}]]
set tier_top    [expr {$core_top - $macro_height}]
set tier_bottom [expr {$tier_top - $::env(MUX_CHANNEL) - $macro_height}]
lassign [split_classes $replay] replay_0 replay_1
foreach class [list $replay_0 $replay_1] y [list $tier_top $tier_bottom] {
  set x $block_left
  foreach {west east} [lrange $class 0 3] {
    set x [pin_grid_east $x]
    place_bank $west $x $y R0
    place_bank $east [expr {$x + $macro_width}] $y MY
    set x [expr {$x + 2 * $macro_width + $channel}]
  }
  place_bank [lindex $class 4] [expr {$core_right - $macro_width}] $y R0
}
set gap [expr {$block_left - $receive_east}]
puts [format "FLOORPLAN %.1f um between the receive buffers and the replay banks" $gap]
if {$gap < $::env(RECEIVE_REPLAY_GAP)} {
  error [format "replay banks at %.1f um leave less than %.1f um east of the receive buffers at %.1f um" \
    $block_left $::env(RECEIVE_REPLAY_GAP) $receive_east]
}

# READ MUX REACH
set mux_box [list $block_left [expr {$tier_bottom + $macro_height}] $core_right $tier_top]
set reach 0.0
foreach name $replay {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set x [um $x]
    set y [um $y]
    lassign $mux_box left bottom right top
    set dx [expr {max(0.0, max($left - $x, $x - $right))}]
    set dy [expr {max(0.0, max($bottom - $y, $y - $top))}]
    set reach [expr {max($reach, $dx + $dy)}]
  }
}
puts [format "FLOORPLAN read mux region %.2f %.2f %.2f %.2f, farthest replay pin %.1f um" {*}$mux_box $reach]
if {$reach > $::env(MUX_REACH)} {
  error "a replay macro pin lies $reach um from the read mux region"
}

# KEEP-OUTS
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(ROW_MIN_WIDTH)

# ROW BUDGET
# Rows under the replay block, rows in the east half, and for each macro
# clock pin the distance to the nearest row, where its clock gate goes.
proc row_area {left bottom right top} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set x0 [expr {max($left, [um [$box xMin]])}]
    set x1 [expr {min($right, [um [$box xMax]])}]
    set y0 [expr {max($bottom, [um [$box yMin]])}]
    set y1 [expr {min($top, [um [$box yMax]])}]
    if {$x1 > $x0 && $y1 > $y0} {
      set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  return $area
}
puts [format "FLOORPLAN rows under the replay block %.1f um2 (%.2f um tall), east half %.1f um2, whole core %.1f um2" \
  [row_area $block_left $core_bottom $core_right $tier_bottom] [expr {$tier_bottom - $core_bottom}] \
  [row_area $middle $core_bottom $core_right $core_top] \
  [row_area $core_left $core_bottom $core_right $core_top]]

set farthest 0.0
foreach inst $macros {
  foreach pin {wclk rclk} {
    lassign [[$inst findITerm $pin] getAvgXY] found px py
    set px [um $px]
    set py [um $py]
    set nearest {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      set dx [expr {max(0.0, max([um [$box xMin]] - $px, $px - [um [$box xMax]]))}]
      set dy [expr {max(0.0, max([um [$box yMin]] - $py, $py - [um [$box yMax]]))}]
      if {$nearest eq {} || $dx + $dy < $nearest} {
        set nearest [expr {$dx + $dy}]
      }
    }
    puts [format "FLOORPLAN clock pin %-50s %s nearest row %5.1f um" [$inst getName] $pin $nearest]
    set farthest [expr {max($farthest, $nearest)}]
  }
}
puts [format "FLOORPLAN farthest macro clock pin from a row %.1f um" $farthest]

# PINS
# Each edge keeps the order of the released layout. A run of pins of one
# interface keeps its released spacing and is shifted, by whole steps of
# the pin grid, to the middle of its place on this outline. Clocks and
# resets keep their distance from the middle of the edge.
set file [open $::env(PIN_ORDER_DEF)]
set text [read $file]
close $file
if {![regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> def_units]
    || ![regexp {DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $text -> dx0 dy0 dx1 dy1]
    || ![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pin_text]} {
  error "$::env(PIN_ORDER_DEF) has no units, die area or pins"
}
set released [dict create south {} north {} west {} east {}]
set name {}
foreach line [split $pin_text "\n"] {
  if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
    set name [string map {\\ ""} $name]
    continue
  }
  regexp {\+ LAYER (\S+)} $line -> layer
  if {![regexp {\+ (?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> x y]} {
    continue
  }
  set near [expr {0.2 * $def_units}]
  if {abs($y - $dy0) < $near} {
    dict lappend released south [list [expr {double($x) / $def_units}] $name $layer]
  } elseif {abs($y - $dy1) < $near} {
    dict lappend released north [list [expr {double($x) / $def_units}] $name $layer]
  } elseif {abs($x - $dx0) < $near} {
    dict lappend released west [list [expr {double($y) / $def_units}] $name $layer]
  } elseif {abs($x - $dx1) < $near} {
    dict lappend released east [list [expr {double($y) / $def_units}] $name $layer]
  } else {
    error "released pin $name lies on no edge"
  }
}
set released_count [tcl::mathop::+ {*}[lmap edge {south north west east} {llength [dict get $released $edge]}]]
if {$released_count != [llength [$block getBTerms]]} {
  error "$::env(PIN_ORDER_DEF) places $released_count pins, the design has [llength [$block getBTerms]]"
}

# Middle of each interface's place on this outline, with the camera pins
# east of the core clock. The west edge keeps the released positions.
set runs [dict create \
  south [list {phy_rx_*} [expr {($core_left + $middle) / 2.0}] {phy_tx_*} [expr {($middle + $core_right) / 2.0}]] \
  north [list {isp_*} [expr {($isp_left + $isp_right) / 2.0}] {cam_*} [expr {(max($receive_east, $middle + 4.0) + $block_left) / 2.0}]] \
  west  [list {scan_en test_mode scan_in*} {} {ring_*} {} {scan_out*} {}] \
  east  {}]
set pin_step $::env(PIN_STEP)

proc run_of {name patterns} {
  foreach {group place} $patterns {
    foreach pattern $group {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return clocks
}

set released_middle [expr {($dx0 + $dx1) / 2.0 / $def_units}]
set placed 0
foreach edge {south north west east} {
  set pins [lsort -real -index 0 [dict get $released $edge]]
  set patterns [dict get $runs $edge]

  set groups {}
  set current {}
  set members {}
  foreach pin $pins {
    set group [run_of [lindex $pin 1] $patterns]
    if {$group ne $current && $members ne {}} {
      lappend groups [list $current $members]
      set members {}
    }
    set current $group
    lappend members $pin
  }
  if {$members ne {}} {
    lappend groups [list $current $members]
  }

  set last {}
  set edge_first {}
  foreach entry $groups {
    lassign $entry group members
    set first [lindex $members 0 0]
    set final [lindex $members end 0]
    set target {}
    foreach {name place} $patterns {
      if {$name eq $group} {
        set target $place
      }
    }
    if {$edge in {west east}} {
      set shift 0.0
    } elseif {$group eq "clocks"} {
      set shift [expr {round(($middle - $released_middle) / $pin_step) * $pin_step}]
    } else {
      set shift [expr {round(($target - ($first + $final) / 2.0) / $pin_step) * $pin_step}]
    }
    if {$last ne {} && $first + $shift <= $last} {
      error [format "%s pins of run %s start at %.3f um, behind the last pin at %.3f um" $edge $group [expr {$first + $shift}] $last]
    }
    if {$edge_first eq {}} {
      set edge_first [expr {$first + $shift}]
    }
    foreach pin $members {
      lassign $pin position name layer
      set position [expr {$position + $shift}]
      switch $edge {
        south { set location [list $position 0] }
        north { set location [list $position $die_height] }
        west  { set location [list 0 $position] }
        east  { set location [list $die_width $position] }
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      incr placed
    }
    set last [expr {$final + $shift}]
    puts [format "FLOORPLAN pins %-6s %-28s %3d from %8.3f to %8.3f um" $edge [join $group ,] \
      [llength $members] [expr {$first + $shift}] $last]
  }
  set limit [expr {$edge in {south north} ? $die_width : $die_height}]
  if {$last ne {} && ($edge_first < $margin || $last > $limit - $margin)} {
    error [format "%s pins run from %.3f to %.3f um, past the core's span" $edge $edge_first $last]
  }
}
puts "FLOORPLAN $placed pins placed in the released order"

save_stage 1_floorplan
write_def [stage_file 1_floorplan.def]
