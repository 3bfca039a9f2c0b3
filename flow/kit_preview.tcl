source [file join [file dirname [info script]] common.tcl]

set corner $::env(KIT_CORNER)
set label [dict get {slow SS fast FF} $corner]
set folder $::env(KIT_PREVIEW_DIR)
set report [open [file join $folder $corner.rpt] w]

# ONE CORNER
# The frozen routed database is only read. One corner per session, because
# with both loaded the fast corner takes the slow delays.
set libraries $::env([dict get {slow LIB_FILES fast FAST_LIB_FILES} $corner])
define_corners $corner
foreach lib $libraries {
  read_liberty -corner $corner $lib
}
read_db $::env(KIT_FINISH_ODB)
set_mode func
read_tree_constraints
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift -mode shift -liberty $libraries
set scenes [list func $corner shift shift]

# CUT RESISTANCE
# Per cut, in ohms, as the sign-off extraction sets them: the platform's
# setRC.tcl values, with V9 taking V8's, since that file has none for it.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
foreach rules {old new} {
  extract_parasitics -ext_model_file $::env(KIT_[string toupper $rules]_RULES)
  write_spef [file join $folder ${corner}_$rules.spef]
}

# ROUTED LENGTH BY LAYER
# Wire shapes only, each counted along its centre line. Patches and vias
# add no length.
set block [ord::get_db_block]
set lengths {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $shapes begin [$net getWire]
  set layers {}
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [$shapes isPatch]} {
      continue
    }
    set dx [$shape getDX]
    set dy [$shape getDY]
    dict incr layers [[$shape getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
  }
  dict set lengths [$net getName] $layers
}

proc net_layers {name} {
  if {![dict exists $::lengths $name]} {
    return "unrouted"
  }
  set text {}
  foreach layer [lsort [dict keys [dict get $::lengths $name]]] {
    lappend text [format "%s %.1f" $layer [um [dict get $::lengths $name $layer]]]
  }
  return [join $text ", "]
}

proc capacitance {name scene} {
  with_output_to_variable text [list report_net -scene $scene -digits 4 $name]
  if {![regexp {Wire capacitance: ([-0-9.e]+)} $text -> wire]
      || ![regexp {Total capacitance: (?:[-0-9.e]+-)?([-0-9.e]+)} $text -> total]} {
    error "no capacitance for $name in: $text"
  }
  return [list $wire $total]
}

# Worst slack, total negative slack, failing endpoints and those within
# 20 ps, over every path group (clocks, asynchronous checks and bounds).
proc scene_slack {scene delay} {
  set worst {}
  set total 0.0
  set failing 0
  set near 0
  foreach path [find_timing_paths -path_delay $delay -scenes $scene \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    if {$slack < 20} {
      incr near
    }
  }
  return [list $worst $total $failing $near]
}

# The worst endpoints, each with its worst path's start, slack and drivers,
# and the layers and lengths of the nets that they drive.
proc worst_endpoints {scene delay count} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count $count \
               -endpoint_path_count 1 -sort_by_slack]
  set ranked [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]]
  set seen {}
  set kept {}
  foreach path [lmap item $ranked {lindex $item 1}] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$endpoint in $seen} {
      continue
    }
    lappend seen $endpoint
    set stages {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set port [get_property $pin is_port]
      set direction [get_property $pin direction]
      if {$port && $direction ne "input" || !$port && $direction ne "output"} {
        continue
      }
      set net [get_full_name [get_nets -of_objects $pin]]
      set cell port
      if {!$port} {
        set cell [get_property [get_property $pin instance] ref_name]
      }
      lappend stages [list $cell [get_full_name $pin] [net_layers $net]]
    }
    lappend kept [list $endpoint [get_full_name [get_property $path startpoint]] \
                    [get_property $path slack] [get_property $path endpoint] $stages]
    if {[llength $kept] == $count} {
      break
    }
  }
  return $kept
}

# LONG NETS
# Ten of the longest nets with nine tenths or more of their wire on each
# pair of layers.
set chosen {}
foreach pair {{M2 M3} {M4 M5}} {
  set candidates {}
  dict for {name layers} $lengths {
    set all [tcl::mathop::+ 0 {*}[dict values $layers]]
    set on_pair 0
    foreach layer $pair {
      if {[dict exists $layers $layer]} {
        incr on_pair [dict get $layers $layer]
      }
    }
    if {$all > 0 && $on_pair >= 0.9 * $all} {
      lappend candidates [list $name $all]
    }
  }
  foreach item [lrange [lsort -integer -decreasing -index 1 $candidates] 0 9] {
    lappend chosen [list [join $pair /] [lindex $item 0] [lindex $item 1]]
  }
}

# OLD RULES
read_spef [file join $folder ${corner}_old.spef]
report_corner_slack old
foreach {mode scene} $scenes {
  foreach delay {max min} {
    dict set slack old $mode $delay [scene_slack $scene $delay]
  }
}
foreach item $chosen {
  dict set net_capacitance old [lindex $item 1] [capacitance [lindex $item 1] $corner]
}

# NEW RULES
read_spef [file join $folder ${corner}_new.spef]
report_corner_slack new
foreach {mode scene} $scenes {
  foreach delay {max min} {
    dict set slack new $mode $delay [scene_slack $scene $delay]
  }
}
foreach item $chosen {
  dict set net_capacitance new [lindex $item 1] [capacitance [lindex $item 1] $corner]
}

# WORST ENDPOINTS
# The 30 worst setup and the 10 worst hold endpoints of each mode under the
# new rules, then their slack under the old rules for the change.
set worst {}
foreach {mode scene} $scenes {
  dict set worst $mode max [worst_endpoints $scene max 30]
  dict set worst $mode min [worst_endpoints $scene min 10]
}

read_spef [file join $folder ${corner}_old.spef]
foreach {mode scene} $scenes {
  foreach delay {max min} {
    set updated {}
    foreach item [dict get $worst $mode $delay] {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -to [lindex $item 3]] 0]
      lappend updated [linsert $item 3 [get_property $path slack]]
    }
    dict set worst $mode $delay $updated
  }
}

# REPORT
puts $report "Kit update timing preview: [file tail $::env(KIT_FINISH_ODB)] at $label, parasitics by the kit's rules (old) and the updated rules (new)"
puts $report ""
puts $report [format "%-6s %-6s %-6s %10s %10s %12s %12s %8s %8s %8s %8s" mode corner check \
  "WNS old" "WNS new" "TNS old" "TNS new" "fail old" "fail new" "<20 old" "<20 new"]
foreach {mode scene} $scenes {
  foreach delay {max min} check {setup hold} {
    lassign [dict get $slack old $mode $delay] wns_old tns_old failing_old near_old
    lassign [dict get $slack new $mode $delay] wns_new tns_new failing_new near_new
    set line [format "%-6s %-6s %-6s %10.1f %10.1f %12.1f %12.1f %8d %8d %8d %8d" $mode $label $check \
      $wns_old $wns_new $tns_old $tns_new $failing_old $failing_new $near_old $near_new]
    puts $report $line
    puts "KIT $line"
  }
}

foreach {mode scene} $scenes {
  foreach delay {max min} check {setup hold} {
    set items [dict get $worst $mode $delay]
    puts $report ""
    puts $report "Worst [llength $items] $check endpoints, $mode at $label, slack in ps (new, old, change)"
    set rank 0
    foreach item $items {
      lassign $item endpoint startpoint after before object stages
      puts $report [format "%2d %8.1f %8.1f %7.1f  %s  from %s" [incr rank] $after $before \
        [expr {$after - $before}] $endpoint $startpoint]
      foreach stage $stages {
        lassign $stage cell pin layers
        puts $report [format "      %-26s %-40s %s" $cell $pin $layers]
      }
    }
  }
}

puts $report ""
puts $report "Long nets, capacitance in fF under the old and new rules"
puts $report [format "%-6s %-44s %9s %9s %9s %6s %9s %9s" layers net "length um" \
  "wire old" "wire new" ratio "total old" "total new"]
foreach item $chosen {
  lassign $item pair name length
  lassign [dict get $net_capacitance old $name] wire_old total_old
  lassign [dict get $net_capacitance new $name] wire_new total_new
  set line [format "%-6s %-44s %9.1f %9.3f %9.3f %6.3f %9.3f %9.3f" $pair $name [um $length] \
    $wire_old $wire_new [expr {$wire_new / $wire_old}] $total_old $total_new]
  puts $report $line
  puts "KIT NET $line"
}
close $report
