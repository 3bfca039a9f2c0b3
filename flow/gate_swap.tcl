source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] gate_common.tcl]

source $::env(ROUTER_HOOKS)

# KIT-UPDATE ECO DATABASE
read_corner_libraries
read_db $::env(GATED_START)
set_dont_use $::env(DONT_USE_CELLS)
set_mode func
read_tree_constraints
read_shift_mode
set_wire_values
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]

# The kit update's banned cells stay out of every repair.
set banned {}
set file [open $::env(BANNED_CELLS)]
if {![string match "cell\t*" [gets $file]]} {
  error "$::env(BANNED_CELLS) does not start with its column names"
}
while {[gets $file line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend banned [lindex [split $line \t] 0]
  }
}
close $file
set_dont_use $banned

set stages [macro_clock_stages]
if {[llength $stages] != 36} {
  error "[llength $stages] macro clock stages found, 36 expected"
}
set start_locations [dict create]
foreach inst [$block getInsts] {
  dict set start_locations [$inst getName] [$inst getLocation]
}

# The gate drive follows the extracted wire of each buffer's net.
read_spef $::env(GATED_SPEF)

remove_fillers
global_route -start_incremental

# GATES
# One gate takes the site of each macro clock pin's buffer. Its enable is
# the net on the macro's access enable pin, or the read pointer's bank
# decode for a receive-buffer read port. The stage ahead is advanced as the
# timing preview decided (GATE_ADVANCE, GATE_KEEP_TAP).
set decodes [dict create]
set gates {}
set sites [dict create]
set removed {}
set tapped [dict create]
foreach stage $stages {
  lassign $stage macro pin buffer input
  set receive [receive_buffer_of $macro]
  if {$pin eq "wclk"} {
    set enable [[$macro findITerm wen_in] getNet]
  } elseif {$receive eq {}} {
    set enable [[$macro findITerm ren_in] getNet]
  } else {
    lassign $receive prefix bank
    if {![dict exists $decodes $prefix]} {
      dict set decodes $prefix [build_bank_decode $prefix $::env(GATE_DECODE_CELL) $::env(GATE_DECODE_INVERTER)]
    }
    set enable [lindex [dict get $decodes $prefix] $bank]
  }
  set tap $input
  if {$::env(GATE_ADVANCE) && [macro_tag $macro] ni $::env(GATE_KEEP_TAP)} {
    lassign [advance_stage $input $stages] tap ahead
    if {$ahead ne "" && $ahead ni $removed} {
      lappend removed $ahead
    }
  }
  dict set tapped [$tap getName] 1
  set site [$buffer getLocation]
  set cell [gate_cell [net_wire [[$buffer findITerm Y] getNet] slow]]
  set gate [gate_pin $macro $pin $buffer $tap $cell $enable]
  dict set sites [$gate getName] $site
  lappend gates $gate
}
set removed_names [lmap buffer $removed {$buffer getName}]
foreach buffer $removed {
  remove_buffer $buffer
}
global_connect
puts "ECO [llength $gates] gates, [dict size $decodes] bank decodes, [llength $removed] stages ahead removed: $removed_names"

# LEGALIZATION
# The gates are wider than the buffers. Only the gates, the decode cells
# and the cells within GATE_NEIGHBOUR_UM of a gate in its row and the rows
# beside it may move; every other cell is locked around the legalizer.
set reach [dbu $::env(GATE_NEIGHBOUR_UM)]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set movable [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_locations [$inst getName]]} {
    dict set movable [$inst getName] 1
  }
}
foreach gate $gates {
  set box [$gate getBBox]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set other [$inst getBBox]
    if {[$other xMax] >= [$box xMin] - $reach && [$other xMin] <= [$box xMax] + $reach
        && [$other yMax] >= [$box yMin] - $row_height && [$other yMin] <= [$box yMax] + $row_height} {
      dict set movable [$inst getName] 1
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $movable [$inst getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_locations $name] && [dict get $start_locations $name] ne [$inst getLocation]} {
    incr moved
  }
}
set worst_shift 0.0
foreach gate $gates {
  lassign [dict get $sites [$gate getName]] x y
  lassign [$gate getLocation] gx gy
  set worst_shift [expr {max($worst_shift, [um [expr {abs($gx - $x) + abs($gy - $y)}]])}]
}
puts [format "ECO legalization: %d existing cells moved, gates at most %.2f um from their buffers' sites" \
  $moved $worst_shift]

# ROUTING OF THE CHANGED NETS
# Every net of a new or moved cell, and every tapped net, loses its wires
# and is routed again.
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_locations $name] && [dict get $start_locations $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] 1
    }
  }
}
foreach name [dict keys $tapped] {
  dict set rerouted $name 1
}
dict for {name flag} $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO [dict size $rerouted] nets to route again"

source [file join [file dirname [info script]] macro_pins.tcl]

global_route -end_incremental -congestion_report_file [stage_file congestion_gate.rpt]
set route_options [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(DRT_END_ITERATION)]
detailed_route -output_drc [stage_file route_drc_gate.rpt] {*}$route_options
for {set call 1} {$call <= $::env(DRT_MORE_CALLS) && [drt::detailed_route_num_drvs] > 0} {incr call} {
  puts "ROUTE call $call from [drt::detailed_route_num_drvs] violations"
  detailed_route -output_drc [stage_file route_drc_gate.rpt] {*}$route_options {*}$::env(DRT_TOOL_OPTIONS)
}
puts "ROUTE detailed violations [close_route]"
puts "ROUTE wiring faults [wiring_faults]"

set file [open [stage_file gates.txt] w]
foreach gate $gates {
  lassign [dict get $sites [$gate getName]] x y
  puts $file [format "%s %s %.3f %.3f" [$gate getName] [[$gate getMaster] getName] [um $x] [um $y]]
}
close $file

global_connect
check_supplies
save_stage 1_gate_swap
