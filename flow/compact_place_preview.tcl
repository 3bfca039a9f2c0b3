source [file join [file dirname [info script]] common.tcl]

# Placed timing with ideal clocks at SS and a trial global route, for the
# choice of floorplan. Nothing is saved.
load_corner_stage 7_detail_place
read_sdc $::env(SDC_FILE)
set_wire_values
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

proc worst_setup {label pins} {
  set worst {}
  set ends 0
  foreach path [find_timing_paths -to $pins -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    incr ends
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  puts [format "PREVIEW %-34s setup SS %7.1f ps over %d ends" $label $worst $ends]
}

proc worst_setup_from {label pins} {
  set worst {}
  foreach path [find_timing_paths -from $pins -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  puts [format "PREVIEW %-34s setup SS %7.1f ps" $label $worst]
}

# MACRO INPUTS
set block [ord::get_db_block]
foreach {label pattern} {
  "receive buffer 0 inputs" u_rx_path.g_buffer?0?.u_buffer.*
  "receive buffer 1 inputs" u_rx_path.g_buffer?1?.u_buffer.*
  "replay 0 inputs" u_tx_path.g_replay?0?.u_replay.*
  "replay 1 inputs" u_tx_path.g_replay?1?.u_replay.*} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
      foreach name {wen_in waddr_in* wdata_in* wmask_in* ren_in raddr_in*} {
        lappend pins {*}[get_pins [$inst getName]/$name]
      }
    }
  }
  worst_setup $label $pins
}

# PORTS
worst_setup_from "isp_in (from isp_* inputs)" [get_ports -filter "direction == input" isp_*]
worst_setup "isp_out (to isp_* outputs)" [get_ports -filter "direction == output" isp_*]
worst_setup_from "cam_in (from cam_* inputs)" [get_ports -filter "direction == input" cam_*]
worst_setup "cam_out (to cam_* outputs)" [get_ports -filter "direction == output" cam_*]
report_corner_slack preview

# PIN SPANS
foreach pattern {isp_* cam_* phy_rx_* phy_tx_*} {
  set low {}
  set high {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$low eq {} || $x < $low} { set low $x }
      if {$high eq {} || $x > $high} { set high $x }
    }
  }
  puts [format "PREVIEW pins %-8s from %7.2f to %7.2f um (%.1f um)" $pattern $low $high [expr {$high - $low}]]
}

# EAST-HALF DENSITY
# Placed cell area over row area in the east half and under the replay
# block, whose lower tier is the lowest macro east of the middle.
set die [$block getDieArea]
set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set replay_bottom {}
set replay_left {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_tx_path.* [$inst getName]]} {
    set box [$inst getBBox]
    if {$replay_bottom eq {} || [um [$box yMin]] < $replay_bottom} { set replay_bottom [um [$box yMin]] }
    if {$replay_left eq {} || [um [$box xMin]] < $replay_left} { set replay_left [um [$box xMin]] }
  }
}
proc region_density {label left bottom right top} {
  set cells 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set rows 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set x0 [expr {max($left, [um [$box xMin]])}]
    set x1 [expr {min($right, [um [$box xMax]])}]
    set y0 [expr {max($bottom, [um [$box yMin]])}]
    set y1 [expr {min($top, [um [$box yMax]])}]
    if {$x1 > $x0 && $y1 > $y0} {
      set rows [expr {$rows + ($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  puts [format "PREVIEW density %-22s cells %7.1f um2 on rows of %7.1f um2, %5.1f %%" $label $cells $rows \
    [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]]
}
set core [$block getCoreArea]
region_density "west half" [um [$core xMin]] [um [$core yMin]] $middle [um [$core yMax]]
region_density "east half" $middle [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]
region_density "under the replay block" $replay_left [um [$core yMin]] [um [$core xMax]] $replay_bottom
region_density "whole core" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]

# TRIAL ROUTE
source [file join [file dirname [info script]] macro_pins.tcl]
global_route -congestion_report_file [stage_file preview_congestion.rpt] -allow_congestion -verbose
