source [file join [file dirname [info script]] common.tcl]

read_physical
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]

# DIE SIZE
# The die is 2:1 wide and its core holds the synthesized cells and the
# macros at the starting utilization. The core height is rounded to whole
# steps of the row and M4 track grid, and the width then sets the
# utilization, rounded up to whole steps of the site and M5 track grid.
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

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set margin      $::env(CORE_MARGIN)
set aspect      $::env(CORE_ASPECT_RATIO)
set die_height  [expr {(2 * $margin * (1 + $aspect) + sqrt(pow(2 * $margin * (1 - $aspect), 2) + 4 * $aspect * $core_target)) / 2}]
set core_height [expr {round(($die_height - 2 * $margin) / $::env(CORE_STEP_Y)) * $::env(CORE_STEP_Y)}]
set core_width  [expr {ceil($core_target / $core_height / $::env(CORE_STEP_X)) * $::env(CORE_STEP_X)}]

# The outline is fixed from the RTL freeze on. The sizing above is still
# printed, so that a later netlist shows how far it has moved from 54%.
puts [format "FLOORPLAN sized at %.0f %%: core %.3f x %.3f um" $::env(CORE_UTILIZATION) $core_width $core_height]
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
}
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

puts [format "FLOORPLAN cells %.1f um2, macros %.1f um2 (%d)" $cell_area $macro_area [llength $macros]]
puts [format "FLOORPLAN die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f %%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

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
# Receive buffers sit under u_rx_path and replay banks under u_tx_path. The
# class of a bank is the part of its name above the bank level, found as the
# shortest cut of the name that gives two classes.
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

# Each pin is one M4 track square at the macro's edge, with supply stripes
# one spacing inside it. An M5 track over a pin lets the router drop a via on
# it whose M4 overhang reaches the stripes, so a pair's west edge is moved
# west onto a grid that keeps every M5 track off the pins of both macros.
proc pin_grid {x} {
  set grid $::env(MACRO_X_GRID)
  set offset $::env(MACRO_X_OFFSET)
  return [expr {$offset + floor(($x - $offset) / $grid + 1e-6) * $grid}]
}

# The same grid, rounded east, for a pair placed east of a channel: the
# channel then never shrinks below its width.
proc pin_grid_east {x} {
  set grid $::env(MACRO_X_GRID)
  set offset $::env(MACRO_X_OFFSET)
  return [expr {$offset + ceil(($x - $offset) / $grid - 1e-6) * $grid}]
}

# The pins of a macro lie on its west edge in R0 and on its east edge in MY.
# A back-to-back pair is an R0 macro with an MY macro to its east.
proc place_bank {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  puts [format "MACRO %-50s %-3s at %8.3f %8.3f" $name $orientation $x $y]
}

# RECEIVE BUFFERS
# Along the north edge of the west half, two pairs per class. The pins of
# the inner macros of both classes face the channel that holds the ISP
# output stage, under the isp_* pins.
set y [expr {$core_top - $macro_height}]
set x [expr {$core_left + $::env(MACRO_EDGE_CHANNEL)}]
lassign [split_classes $receive] receive_0 receive_1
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
set isp_left  [expr {$core_left + $::env(MACRO_EDGE_CHANNEL) + 4 * $macro_width + $channel}]
set isp_right [expr {$isp_left + $::env(ISP_CHANNEL)}]
if {$receive_east > $middle} {
  puts [format "FLOORPLAN receive buffers reach %.1f um, past the middle at %.1f um" $receive_east $middle]
}

# REPLAY BANKS
# Two tiers in the northeast corner, class 0 above class 1, with the read
# mux in the channel between them. In each tier two pairs and a single bank,
# whose back is flush with the east core edge.
# The block starts two grid steps west of its width, which the rounding of
# its two pairs can take up without narrowing the channel to the single bank.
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
  # Flush with the core edge, so no sliver is left behind it; its pins face
  # the pair channel, off the M5 pin grid.
  place_bank [lindex $class 4] [expr {$core_right - $macro_width}] $y R0
}
if {$block_left < $receive_east + 20.0} {
  error [format "replay banks at %.1f um leave no room east of the receive buffers at %.1f um" $block_left $receive_east]
}

# READ MUX REACH
set mux_box [list $block_left [expr {$tier_bottom + $macro_height}] $core_right $tier_top]
set reach 0.0
foreach name $replay {
  foreach iterm [[$block findInst $name] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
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
# Rows stop short of every macro by the halo. Channels between pairs keep no
# row, so they carry only the pin wiring, while the ISP channel is wide
# enough for rows with taps.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(ROW_MIN_WIDTH)

# PINS
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {$names eq {}} {
    error "no port matches $patterns"
  }
  return [lsort -dictionary $names]
}

proc pin_region {patterns edge from to} {
  set_io_pin_constraint -pin_names [ports_matching $patterns] \
    -region [format "%s:%.3f-%.3f" $edge $from $to]
}

# Clocks enter near the middle of their edge, each reset beside its clock.
# The west edge stops short of the receive buffers' edge channel, and the
# ring sits in the middle of what is left, between scan inputs and outputs.
set west_bottom [expr {$core_bottom + 2.0}]
set west_top    [expr {$core_top - $macro_height - 4.0}]
set west_span   [expr {$west_top - $west_bottom}]
set ring_low    [expr {$west_bottom + 0.40 * $west_span}]
set ring_high   [expr {$west_bottom + 0.65 * $west_span}]
set ring_middle [expr {($ring_low + $ring_high) / 2.0}]

proc clock_pin {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}
set horizontal $::env(IO_PLACER_H)
set vertical   $::env(IO_PLACER_V)
clock_pin core_clk   $vertical [expr {$middle - 4.0}] $die_height
clock_pin core_rst_n $vertical [expr {$middle - 6.0}] $die_height
clock_pin phy_clk    $vertical [expr {$middle - 4.0}] 0
clock_pin phy_rst_n  $vertical [expr {$middle - 6.0}] 0
clock_pin ring_clk   $horizontal 0 [expr {$ring_middle + 1.0}]
clock_pin ring_rst_n $horizontal 0 [expr {$ring_middle - 1.0}]

pin_region {isp_*} top [expr {$isp_left - 10.0}] [expr {$isp_right + 10.0}]
pin_region {cam_*} top [expr {$receive_east + 4.0}] [expr {$block_left - 2.0}]
pin_region {phy_rx_*} bottom [expr {$core_left + 4.0}] [expr {$middle - 10.0}]
pin_region {phy_tx_*} bottom [expr {$middle + 4.0}] [expr {$core_right - 4.0}]
pin_region {scan_en test_mode scan_in*} left $west_bottom [expr {$ring_low - 1.0}]
pin_region {ring_in_* ring_out_*} left $ring_low $ring_high
pin_region {scan_out*} left [expr {$ring_high + 1.0}] $west_top

place_pins -hor_layers $horizontal -ver_layers $vertical

save_stage 1_floorplan
write_def [stage_file 1_floorplan.def]
