source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] gate_common.tcl]

set corner $::env(GATE_CORNER)
set folder $::env(GATE_PREVIEW_DIR)
set report [open [file join $folder $corner.rpt] w]

# ONE CORNER
# The kit-update ECO database is read and never written. One corner per
# session, because with both loaded the fast corner takes the slow delays.
set libraries $::env([dict get {slow LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $corner])
define_corners $corner
foreach lib $libraries {
  read_liberty -corner $corner $lib
}
read_db $::env(GATE_START_ODB)
set_mode func
read_tree_constraints
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift -mode shift -liberty $libraries
read_spef $::env(GATE_SPEF)
set block [ord::get_db_block]

proc out {text} {
  puts $::report $text
  puts "GATE $text"
}

proc wire_capacitance {net} {
  return [net_wire $net $::corner]
}

proc worst_slack {delay scene args} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene {*}$args \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    return "-"
  }
  return [format %.1f $worst]
}

# Hold at the data inputs, setup of the read data launched at rclk, and the
# latency and slew at both clock pins, for each macro and scene.
proc macro_figures {macro} {
  set name [$macro getName]
  set inputs {}
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {wclk rclk} && [$iterm getNet] ne "NULL"} {
      lappend inputs [get_pins $name/$pin]
    }
  }
  set figures {}
  foreach pin {wclk rclk} {
    lappend figures [format %.1f [pin_latency [get_pins $name/$pin] $::corner]]
    lappend figures [format %.1f [get_property [get_pins $name/$pin] slew_max]]
  }
  lappend figures [worst_slack min $::corner -to $inputs]
  lappend figures [worst_slack max $::corner -to $inputs]
  lappend figures [worst_slack max $::corner -from [get_pins $name/rclk]]
  lappend figures [worst_slack min shift -to $inputs]
  return $figures
}

set stages [macro_clock_stages]
if {[llength $stages] != 36} {
  error "[llength $stages] macro clock stages found, 36 expected"
}

# New branches are estimated from the Manhattan distance between the gate
# and the nearest pin already on the tapped net, at the wire capacitance per
# micrometre of the macro clock nets on this database.
proc branch_length {net buffer skipped} {
  lassign [$buffer getLocation] x y
  set best {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] in $skipped} {
      continue
    }
    lassign [$iterm getAvgXY] found px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
    }
  }
  return [um $best]
}

# BEFORE
set before {}
set wires {}
set branches {}
set old_wires {}
foreach stage $stages {
  lassign $stage macro pin buffer input
  if {![dict exists $before [$macro getName]]} {
    dict set before [$macro getName] [macro_figures $macro]
  }
  dict set wires [$macro getName] $pin [list [wire_capacitance [[$buffer findITerm Y] getNet]] \
    [wire_capacitance $input] [$input getName]]
  lassign [advance_stage $input $stages] upper ahead
  dict set old_wires [$input getName] [wire_capacitance $input]
  dict set old_wires [$upper getName] [wire_capacitance $upper]
  dict set branches [$buffer getName] [branch_length $upper $buffer [list $ahead]]
}

# GATES
# Each gate drives its pin over the wire of the buffer that it replaces,
# and the tapped net keeps its wire.

# With GATE_ADVANCE at 1 each gate taps the input of the stage ahead, and
# that stage is removed where it drove only macro clock buffers. Macros in
# GATE_KEEP_TAP keep the buffer's input net. The tapped
# net takes a branch to the gate.
set wire_per_um $::env(GATE_WIRE_FF_PER_UM)
set decodes [dict create]
set gated [dict create]
set added [dict create]
set removed {}
foreach stage $stages {
  lassign $stage macro pin buffer input
  lassign [dict get $wires [$macro getName] $pin] output_wire input_wire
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
    dict lappend added [$tap getName] [expr {$wire_per_um * [dict get $branches [$buffer getName]]}]
  }
  set cell [gate_cell $output_wire]
  set gate [gate_pin $macro $pin $buffer $tap $cell $enable]
  set_load -wire_load $output_wire [get_nets [[[$gate findITerm GCLK] getNet] getName]]
  dict lappend gated [$macro getName] $gate $cell $output_wire
}
foreach buffer $removed {
  remove_buffer $buffer
}

# Every tapped net lost its parasitics with the edit, so it gets its old
# wire back as a load, with the new branches.
set tapped [lsort -unique [concat [dict keys $added] [lmap stage $stages {
  lindex [dict get $wires [[lindex $stage 0] getName] [lindex $stage 1]] 2}]]]
foreach name $tapped {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [dict get $old_wires $name]
  if {[dict exists $added $name]} {
    set wire [expr {$wire + [tcl::mathop::+ {*}[dict get $added $name]]}]
  }
  set_load -wire_load $wire [get_nets $name]
}
out "stages ahead removed: [llength $removed], nets tapped: [llength $tapped]"

# AFTER
out [format "%-16s %-6s %5s | %-27s | %-27s | %-23s | %-15s | %-15s | %s" macro cell wire \
  "latency/slew before" "after" "hold func/shift" "setup in" "read setup" "enable setup/hold"]
foreach stage $stages {
  lassign $stage macro pin
  if {$pin ne "wclk"} {
    continue
  }
  set name [$macro getName]
  lassign [dict get $gated $name] write_gate cell wire read_gate read_cell read_wire
  lassign [dict get $before $name] w_lat w_slew r_lat r_slew hold setup read hold_shift
  lassign [macro_figures $macro] w_lat2 w_slew2 r_lat2 r_slew2 hold2 setup2 read2 hold_shift2
  set enable_setup {}
  set enable_hold {}
  foreach gate [list $write_gate $read_gate] {
    lappend enable_setup [worst_slack max $::corner -to [get_pins [$gate getName]/ENA]]
    lappend enable_hold [worst_slack min $::corner -to [get_pins [$gate getName]/ENA]]
  }
  out [format "%-16s %-6s %5.2f | w %6s/%5s r %6s/%5s | w %6s/%5s r %6s/%5s | %5s/%5s > %5s/%5s | %6s > %6s | %6s > %6s | %s / %s" \
    [macro_tag $macro] [regsub {_ASAP7.*} $cell ""] $wire \
    $w_lat $w_slew $r_lat $r_slew $w_lat2 $w_slew2 $r_lat2 $r_slew2 \
    $hold $hold_shift $hold2 $hold_shift2 $setup $setup2 $read $read2 \
    [join $enable_setup ,] [join $enable_hold ,]]
}
close $report
