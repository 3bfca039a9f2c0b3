source [file join [file dirname [info script]] global_route.tcl]

# HOLD PADDING ON PORT INPUTS
# Hold cells on the ISP and fabric input paths were sized on placement
# estimates, and every picosecond of them costs setup at SS, where these
# paths bind. On global routes each is made smaller, a size at a time, and
# taken out from the smallest size, as long as hold keeps HOLD_MARGIN_FUNC
# in every scene. Setup and hold are then timed again.
estimate_parasitics -global_routing
global_route -start_incremental

set block [ord::get_db_block]
set hold_sizes $::env(HOLD_CELLS)

# Hold cells in the forward cones of the ports, up to the registers.
set cells {}
set seen {}
set queue {}
foreach pattern $::env(PORT_TRIM_INPUTS) {
  foreach port [get_ports -filter "direction == input" $pattern] {
    lappend queue [[$block findBTerm [get_full_name $port]] getNet]
  }
}
while {$queue ne {}} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[dict exists $seen [$inst getName]] || [$master isSequential] || [$master isBlock]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[$master getName] in $hold_sizes} {
      lappend cells $inst
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
}
puts "HOLD [llength $cells] hold cells on the port input paths"

proc hold_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

set margin $::env(HOLD_MARGIN_FUNC)
set smaller 0
set removed 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
  set name [$inst getName]
  set output [get_pins $name/Y]
  set index [lsearch $hold_sizes [[$inst getMaster] getName]]

  # A size at a time
  set first [[$inst getMaster] getName]
  set before [hold_slack [list $output]]
  while {$index > 0} {
    set was [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster [lindex $hold_sizes [expr {$index - 1}]]]
    if {[hold_slack [list $output]] < $margin} {
      $inst swapMaster $was
      break
    }
    incr index -1
    incr smaller
  }
  puts [format "HOLD %s %s to %s, hold slack %.1f to %.1f ps" $name $first [[$inst getMaster] getName] $before \
    [hold_slack [list $output]]]
  if {$index > 0} {
    continue
  }

  # Out, where the smallest size is still surplus
  set loads {}
  set load_names {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend load_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set input_net [[[$inst findITerm A] getNet] getName]
  set master [[$inst getMaster] getName]
  remove_buffers $name
  set pins [lmap load $load_names {get_pins $load}]
  if {[hold_slack $pins] < $margin} {
    insert_buffer -buffer_cell $master -net $input_net -load_pins $pins -buffer_name $name
    continue
  }
  puts "HOLD $name taken out"
  incr removed
}
puts "HOLD $smaller size steps down and $removed hold cells taken out on the port input paths"

repair_hold
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file [stage_file congestion_trimmed.rpt]

estimate_parasitics -global_routing
report_corner_slack trimmed
report_cells trimmed

global_connect
check_supplies
save_stage 9_global_route
