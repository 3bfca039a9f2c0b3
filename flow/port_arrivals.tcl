set corner $::env(PORT_ARRIVALS_CORNER)
set folder $::env(PORT_ARRIVALS_DIR)
set clock_name core_clk
set interfaces {isp_in {input isp_*} isp_out {output isp_*} cam_in {input cam_*} cam_out {output cam_*}}

proc fail {message} {
  puts "PORTS ERROR $message"
  exit 1
}

# INPUTS
# The reference comes from the sign-off's constraints as it wrote them for
# this corner, when they are given, and otherwise from the sign-off's rule
# below. Files are checked before anything is loaded.
set reference_sdc {}
if {[info exists ::env(PORT_ARRIVALS_REFERENCE_SDC)] && $::env(PORT_ARRIVALS_REFERENCE_SDC) ne ""} {
  set reference_sdc $::env(PORT_ARRIVALS_REFERENCE_SDC)
  if {![file isfile $reference_sdc]} {
    fail "no reference found: $reference_sdc does not exist"
  }
  set named {}
  set reference_pattern [string map [list CLOCK $clock_name] \
    {^set_input_delay .*-clock \[get_clocks \{CLOCK\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{(?:isp|cam)_}]
  set stream [open $reference_sdc]
  while {[gets $stream line] >= 0} {
    if {[regexp $reference_pattern $line -> pin]} {
      dict set named $pin 1
    }
  }
  close $stream
  if {[dict size $named] == 0} {
    fail "no reference found: $reference_sdc gives no ISP or fabric input delay on $clock_name a reference pin"
  }
  if {[dict size $named] > 1} {
    fail "no single reference: $reference_sdc names [dict keys $named]"
  }
  set reference_name [lindex [dict keys $named] 0]
}

set spef $::env(PORT_ARRIVALS_SPEF)
if {![file isfile $spef]} {
  fail "no parasitics: $spef does not exist"
}
if {[file size $spef] == 0} {
  fail "empty parasitics: $spef"
}
set database $::env(PORT_ARRIVALS_ODB)
if {![file isfile $database]} {
  fail "no database: $database does not exist"
}

# ONE CORNER
# One corner per session, as the sign-off times them. With several loaded,
# the latencies of the corners mix.
define_corners $corner
foreach lib $::env(PORT_ARRIVALS_LIBS) {
  read_liberty -corner $corner $lib
}
if {[sta::unit_scale time] != 1e-12} {
  fail "the libraries set a time unit of [sta::unit_scale time] s, and the report is in ps"
}
read_db $database
set block [ord::get_db_block]
set_mode func
set ::clock_tree_built 1
read_sdc $::env(PORT_ARRIVALS_SDC)
set_propagated_clock [all_clocks]
if {[catch {read_spef $spef} message]} {
  fail "unreadable parasitics: $message"
}

# ANNOTATION
# Every driver whose net has a load must be annotated. Drivers of unused
# adder outputs have no net load and no parasitics.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "unparsed annotation report: $text"
}
set missing {}
set listed 0
foreach line [lrange [split $text \n] 1 end] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  incr listed
  set split [string last / $name]
  if {$split < 0} {
    set term [$block findBTerm $name]
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  } else {
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]}]
    set term $inst
  }
  if {$term eq "NULL"} {
    fail "unparsed annotation report line: $line"
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend missing $name
  }
}
if {$listed != $unannotated + $partial} {
  fail "annotation report lists $listed drivers for $unannotated unannotated and $partial partly annotated"
}
if {$partial > 0 || [llength $missing] > 0} {
  fail "parasitics incomplete for this database: $partial partly annotated drivers, [llength $missing] loaded drivers unannotated ([lrange $missing 0 4])"
}

# CLOCK ARRIVALS
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -scene $::corner -digits 6 $pin]
  if {![regexp "\\($::clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "unparsed arrival at [get_full_name $pin]: [string trim $text]"
  }
  return [list $early $late]
}

proc middle {edges} {
  return [expr {([lindex $edges 0] + [lindex $edges 1]) / 2.0}]
}

# SINKS
# The sign-off's rule: rising-edge registers of the clock, macros and cells
# that drive a clock (clock gates) left out, each at the middle of its
# early and late arrival.
proc sinks {} {
  set found {}
  foreach pin [all_registers -rise_clock $::clock_name -edge_triggered -clock_pins] {
    set inst [get_property $pin instance]
    if {[[[$::block findInst [get_full_name $inst]] getMaster] isBlock]} {
      continue
    }
    set gate 0
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {!$gate} {
      dict set found [get_full_name $pin] $pin
    }
  }
  if {[dict size $found] == 0} {
    fail "no register is clocked by $::clock_name"
  }
  return $found
}

proc mean_arrival {sinks} {
  set total 0.0
  dict for {name pin} $sinks {
    set total [expr {$total + [middle [arrival $pin]]}]
  }
  return [expr {$total / [dict size $sinks]}]
}

set sinks [sinks]
set mean [mean_arrival $sinks]
set clock_pins {}
dict for {name pin} $sinks {
  dict set clock_pins [get_full_name [get_property $pin instance]] $name
}

# REFERENCE BY RULE
# The register nearest the mean, ties broken by name as the sign-off does.
set ranked {}
dict for {name pin} $sinks {
  lappend ranked [list [expr {abs([middle [arrival $pin]] - $mean)}] $name]
}
set ranked [lsort -real -index 0 [lsort -index 1 $ranked]]
set rule_name [lindex $ranked 0 1]
if {$reference_sdc eq ""} {
  set reference_name $rule_name
}
if {![dict exists $sinks $reference_name]} {
  fail "no reference found: $reference_name is no register of $clock_name in this database"
}
set reference [dict get $sinks $reference_name]
set rule_pin [dict get $sinks $rule_name]

# DERATES
# Without derates the reference stays the one picked with them.
set derated 1
if {[info exists ::env(PORT_ARRIVALS_DERATES)] && !$::env(PORT_ARRIVALS_DERATES)} {
  unset_timing_derate
  set derated 0
  set mean [mean_arrival $sinks]
}

# PORT-PATH REGISTERS
# Inputs end at the registers that capture them and outputs start at the
# registers that launch them, on the paths that the sign-off times. Other
# ends (clock gate enables, macro pins, ports) are listed apart.
proc owner {pin} {
  set inst [get_full_name [get_property $pin instance]]
  if {[dict exists $::clock_pins $inst]} {
    return [dict get $::clock_pins $inst]
  }
  return {}
}

set members {}
set others {}
foreach {interface selection} $interfaces {
  lassign $selection direction pattern
  set ports [get_ports -quiet -filter "direction == $direction" $pattern]
  if {[llength $ports] == 0} {
    fail "no $direction ports match $pattern"
  }
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    set ends [lmap path $paths {get_property $path endpoint}]
  } else {
    set paths [find_timing_paths -to $ports -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count 1000000 -unique_paths_to_endpoint]
    set ends [lmap path $paths {get_property $path startpoint}]
  }
  dict set members $interface {}
  dict set others $interface {}
  foreach pin $ends {
    set name [expr {[get_property $pin is_port] ? "" : [owner $pin]}]
    if {$name eq ""} {
      dict set others $interface [get_full_name $pin] 1
    } else {
      dict set members $interface $name 1
    }
  }
  if {[dict size [dict get $members $interface]] == 0} {
    fail "no port registers found for $interface ([llength $ports] ports, [llength $paths] paths)"
  }
}

# CLOCK PATHS
# Each register's clock path as the list of clock cells from the port down,
# for the part that it shares with the reference's.
proc clock_path {name} {
  set cells {}
  set split [string last / $name]
  set iterm [[$::block findInst [string range $name 0 [expr {$split - 1}]]] findITerm [string range $name [expr {$split + 1}] end]]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "clock pin $name is not connected"
    }
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      fail "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set cells [linsert $cells 0 "[$inst getName]/[[$driver getMTerm] getName]"]
    set iterm {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [sta::is_clock [get_pins [$inst getName]/[[$candidate getMTerm] getName]]]} {
        set iterm $candidate
      }
    }
    if {$iterm eq ""} {
      fail "no clock input on [$inst getName]"
    }
  }
  return $cells
}

set reference_path [clock_path $reference_name]
set reference_edges [arrival $reference]
lassign $reference_edges reference_early reference_late
set reference_middle [middle $reference_edges]

# REGISTER TABLE
# Times in ps. The edges are the register's minus the reference's as the
# checks pair them: an input register captures on its early edge against
# the reference's late one for setup and on its late edge against the
# early one for hold, an output register launches on its late edge for
# setup and on its early edge for hold.
set rows {}
foreach {interface selection} $interfaces {
  foreach name [dict keys [dict get $members $interface]] {
    lassign [arrival [dict get $sinks $name]] early late
    if {[lindex $selection 0] eq "input"} {
      set setup [expr {$early - $reference_late}]
      set hold [expr {$late - $reference_early}]
    } else {
      set setup [expr {$late - $reference_early}]
      set hold [expr {$early - $reference_late}]
    }
    set path [clock_path $name]
    set shared 0
    foreach cell $path other $reference_path {
      if {$cell ne $other} {
        break
      }
      incr shared
    }
    if {$shared == 0} {
      set common [get_ports $clock_name]
    } else {
      set common [get_pins [lindex $path [expr {$shared - 1}]]]
    }
    lassign [arrival $common] common_early common_late
    lappend rows [list $interface $name $early $late [expr {[middle [list $early $late]] - $reference_middle}] \
                    $setup $hold [llength $path] $shared [expr {$common_late - $common_early}]]
  }
}

# REPORT
set label [expr {$derated ? "with the 5% derates" : "without derates"}]
set report [open [file join $folder $corner.rpt] w]
puts $report "Port-register clock arrivals of $clock_name at $corner, $label"
puts $report "Database [file normalize $database]"
puts $report "Parasitics [file normalize $spef]"
puts $report "Constraints [file normalize $::env(PORT_ARRIVALS_SDC)]"
puts $report ""
puts $report [format "Mean register arrival %.1f ps over %d registers (middle of early and late)" $mean [dict size $sinks]]
if {$reference_sdc ne ""} {
  puts $report "Reference $reference_name, as the sign-off's constraints name it ([file normalize $reference_sdc])"
} else {
  puts $report "Reference $reference_name, by the sign-off's rule"
}
puts $report [format "  early %.1f, late %.1f, middle %.1f ps, %+.1f ps from the mean, %d clock cells" \
  $reference_early $reference_late $reference_middle [expr {$reference_middle - $mean}] [llength $reference_path]]
lassign [at_mean_arrival $clock_name] -> -> -> router_pin
set router_name [get_full_name $router_pin]
if {$router_name ne $reference_name} {
  set router_edges [arrival $router_pin]
  puts $report [format "The router's own reading of the constraints takes %s: early %.1f, late %.1f, middle %+.2f ps from the reference" \
    $router_name {*}$router_edges [expr {[middle $router_edges] - $reference_middle}]]
}
if {$rule_name ne $reference_name} {
  set rule_edges [arrival $rule_pin]
  puts $report [format "By the rule this session would take %s: early %.1f, late %.1f, middle %+.2f ps from the reference" \
    $rule_name {*}$rule_edges [expr {[middle $rule_edges] - $reference_middle}]]
}
puts $report ""
puts $report "Columns, in ps, each the register's minus the reference's:"
puts $report "  middle  middle of early and late arrival"
puts $report "  setup   input: capture early minus reference late; output: launch late minus reference early"
puts $report "  hold    input: capture late minus reference early; output: launch early minus reference late"
puts $report "  A negative setup edge on an input or a positive one on an output costs setup, a positive hold edge on"
puts $report "  an input or a negative one on an output costs hold. Setup binds at SS and hold at FF."
puts $report "  cells   clock cells from the port to the register, shared: those shared with the reference,"
puts $report "  common  late minus early arrival where the two clock paths part (the clock port when none is shared)"

proc statistics {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%7.1f %7.1f %7.1f" $low $high $average]
}

puts $report ""
puts $report "Summary by interface: minimum, maximum and mean of each column"
puts $report [format "%-8s %5s  %-23s  %-23s  %-23s  %-23s" interface count middle setup hold common]
foreach {interface selection} $interfaces {
  set chosen [lsearch -all -inline -index 0 $rows $interface]
  set line [format "%-8s %5d  %s  %s  %s  %s" $interface [llength $chosen] \
    [statistics [lmap row $chosen {lindex $row 4}]] [statistics [lmap row $chosen {lindex $row 5}]] \
    [statistics [lmap row $chosen {lindex $row 6}]] [statistics [lmap row $chosen {lindex $row 9}]]]
  puts $report $line
  puts "PORTS $corner $line"
}
foreach {interface selection} $interfaces {
  if {[dict size [dict get $others $interface]] > 0} {
    puts $report "Other ends of $interface, not in the table: [lsort [dict keys [dict get $others $interface]]]"
  }
}

puts $report ""
puts $report [format "%-8s %-64s %7s %7s %7s %7s %7s %5s %6s %7s" interface register early late middle setup hold cells shared common]
foreach {interface selection} $interfaces {
  set chosen [lsearch -all -inline -index 0 $rows $interface]
  foreach row [lsort -real -decreasing -index 4 $chosen] {
    puts $report [format "%-8s %-64s %7.1f %7.1f %+7.1f %+7.1f %+7.1f %5d %6d %7.1f" {*}$row]
  }
}
close $report

set table [open [file join $folder $corner.tsv] w]
puts $table [join {interface register early_ps late_ps middle_ps setup_ps hold_ps cells shared common_ps} \t]
foreach row $rows {
  puts $table [join $row \t]
}
close $table
puts "PORTS $corner reference $reference_name, [format %.1f $reference_middle] ps, mean [format %.1f $mean] ps, $label"
