proc stage_file {name} {
  return [file join $::env(FLOW_BUILD_DIR) $name]
}

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

proc load_stage {name} {
  read_libraries
  read_db [stage_file $name.odb]
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {name} {
  write_db [stage_file $name.odb]
}

# The platform gives M8 and M9 no resistance, which stops any drop
# analysis on the mesh, so they get the extraction rules' values.
proc set_wire_values {} {
  source $::env(SET_RC_TCL)
  set_layer_rc -layer M8 -resistance 8.4e-03
  set_layer_rc -layer M9 -resistance 8.9e-03
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc report_clock_slack {stage} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst {}
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $name -path_delay max \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq {}} {
      puts [format "TIMING %s %-9s no constrained endpoint" $stage $name]
      continue
    }
    puts [format "TIMING %s %-9s WNS %8.1f ps  TNS %10.1f ps  failing %d" \
      $stage $name $worst $total $failing]
  }
}

proc report_cells {stage} {
  set cells 0
  set slvt 0
  set taps 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "CELLS %s %d placed cells (and %d taps), SLVT %.1f %%" \
    $stage $cells $taps [expr {100.0 * $slvt / $cells}]]
}

# Every supply pin of every instance must be on a supply net.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$open ne {}} {
    error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
}

# SLOW AND FAST CORNERS
# From the clock tree on, setup is repaired at the slow corner and hold at
# both.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach slow $::env(LIB_FILES) fast $::env(FAST_LIB_FILES) {
    read_liberty -corner slow $slow
    read_liberty -corner fast $fast
  }
}

# The first mode that is named takes the place of the default one and drops
# its constraints, so the functional mode is named before any are read.
proc load_corner_stage {name} {
  read_corner_libraries
  read_db [stage_file $name.odb]
  set_dont_use $::env(DONT_USE_CELLS)
  set_mode func
}

# Once the tree stands, the SDC takes its port budgets from the mean clock
# arrival at the registers, so it is read again with that flag set.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# The shift mode is timed at both corners too, for hold only, so that paths
# that only test mode opens (the reset bypass) get hold repair. Its scenes
# come after those of the functional mode, which stays the mode of commands.
proc read_shift_mode {} {
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  set_scene slow
}

# Hold repair, functional mode first with its own margin, then the shift
# mode. The second repair pads every end to the shift margin, so the
# functional margin must not be the smaller one.
proc repair_hold {} {
  if {$::env(HOLD_MARGIN_SHIFT) > $::env(HOLD_MARGIN_FUNC)} {
    error "HOLD_MARGIN_SHIFT is above HOLD_MARGIN_FUNC"
  }
  set options {}
  if {[info exists ::env(HOLD_TOOL_OPTIONS)]} {
    set options $::env(HOLD_TOOL_OPTIONS)
  }
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_FUNC) {*}$options
  if {[lsearch [lmap scene [sta::scenes] {$scene name}] shift_fast] < 0} {
    read_shift_mode
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_SHIFT) {*}$options
  set_dont_use $::env(HOLD_CELLS)
}

proc report_corner_slack {stage} {
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach {check delay} {setup max hold min} {
      foreach clock [all_clocks] {
        set name [get_name $clock]
        set worst {}
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_group $name -path_delay $delay -scenes $corner \
                        -group_path_count 1000000 -endpoint_path_count 1] {
          set slack [get_property $path slack]
          if {$worst eq {} || $slack < $worst} {
            set worst $slack
          }
          if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
          }
        }
        if {$worst eq {}} {
          continue
        }
        puts [format "TIMING %s %-10s %-5s %-9s WNS %8.1f ps  TNS %10.1f ps  failing %d" \
          $stage $corner $check $name $worst $total $failing]
      }
    }
  }
}

# CLOCK NETWORK
# Walks each clock from its port through buffers, inverters and clock gates.
# A net that reaches a register or macro clock pin is a leaf, the rest are
# trunks. Nets behind a clock gate are listed as gated too.
proc clock_nets {{clocks {}}} {
  set block [ord::get_db_block]
  set trunks {}
  set leaves {}
  set gated {}
  if {$clocks eq {}} {
    set clocks [all_clocks]
  }
  foreach clock $clocks {
    set queue {}
    foreach port [get_property $clock sources] {
      lappend queue [list [[$block findBTerm [get_full_name $port]] getNet] 0]
    }
    while {$queue ne {}} {
      set queue [lassign $queue item]
      lassign $item net behind_gate
      set leaf 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set gate [string match ICG* [$master getName]]
        if {[$master isBlock] || [$master isSequential] && !$gate} {
          set leaf 1
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] [expr {$behind_gate || $gate}]]
          }
        }
      }
      if {$leaf} {
        lappend leaves $net
      } else {
        lappend trunks $net
      }
      if {$behind_gate} {
        lappend gated $net
      }
    }
  }
  return [list $trunks $leaves $gated]
}

proc pin_latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner $pin]
  regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2.0}]
}

# Latency at each register's clock pin, midway between early and late, with
# macros and clock gates left out.
proc register_latencies {clock corner} {
  set block [ord::get_db_block]
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [[$block findInst [get_full_name [get_property $pin instance]]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lappend found [pin_latency $pin $corner]
  }
  return $found
}

proc report_clock_tree {stage} {
  set block [ord::get_db_block]
  foreach corner {slow fast} {
    foreach clock [all_clocks] {
      set latencies [register_latencies $clock $corner]
      set low [tcl::mathfunc::min {*}$latencies]
      set high [tcl::mathfunc::max {*}$latencies]
      set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      puts [format "CLOCK %s %-4s %-9s registers %6.1f to %6.1f ps, mean %6.1f ps, skew %5.1f ps" \
        $stage $corner [get_name $clock] $low $high $mean [expr {$high - $low}]]
    }
    set macro_latency {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        foreach pin {rclk wclk} {
          lappend macro_latency [pin_latency [get_pins [$inst getName]/$pin] $corner]
        }
      }
    }
    puts [format "CLOCK %s %-4s macros    latency   %6.1f to %6.1f ps" $stage $corner \
      [tcl::mathfunc::min {*}$macro_latency] [tcl::mathfunc::max {*}$macro_latency]]
  }
  set worst 0.0
  set worst_macro 0.0
  foreach pin [all_registers -clock_pins] {
    set master [[$block findInst [get_full_name [get_property $pin instance]]] getMaster]
    if {[$master isBlock]} {
      set worst_macro [expr {max($worst_macro, [get_property $pin slew_max])}]
    } else {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  lassign [clock_nets] trunks leaves gated
  puts [format "CLOCK %s slow clock pin slew %.1f ps at registers, %.1f ps at macros, %d trunk and %d leaf nets" \
    $stage $worst $worst_macro [llength $trunks] [llength $leaves]]
}
