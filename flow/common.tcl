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
