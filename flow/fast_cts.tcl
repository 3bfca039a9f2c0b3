source [file join [file dirname [info script]] common.tcl]

load_corner_stage 7_detail_place
read_sdc $::env(SDC_FILE)
set_wire_values
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]

# INSTANCE NAMES
# A bracket in an instance name that is not escaped reads as a bus index in
# SPEF, so such names (the scan output drivers) take underscores instead.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {(^|[^\\])[][]} $name]} {
    $inst rename [regsub -all {(^|[^\\])\]} [regsub -all {(^|[^\\])\[} $name {\1_}] {\1}]
    incr renamed
  }
}
puts "CLOCK $renamed instances renamed"

# PORT BUFFERS
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# MACRO CLOCK GATES
# Each macro clock pin has a gate of its own from synthesis. It takes the
# drive chosen for the macro clock nets, moves to the row end nearest its
# pin and leaves the clock net, so that the tree is built for the registers
# alone. The gates are tapped onto the tree afterwards.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set gate_master [[ord::get_db] findMaster [get_name [lindex [get_lib_cells */$::env(GATE_CELL)] 0]]]
if {$gate_master eq "NULL"} {
  error "no library cell $::env(GATE_CELL)"
}
set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {wclk rclk} {
    set net [[$inst findITerm $pin] getNet]
    set driver [net_driver $net]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]
        || [llength [$net getITerms]] != 2} {
      error "[$inst getName]/$pin is not driven by a clock gate of its own"
    }
    set gate [$driver getInst]
    $gate swapMaster $gate_master
    lassign [[$inst findITerm $pin] getAvgXY] found x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] disconnect
    lappend gates [list $gate $inst $pin]
  }
}
puts "GATES [llength $gates] macro clock gates as $::env(GATE_CELL)"
detailed_placement

# TREES
# Leaves take at most CTS_LEAF_SIZE registers within CTS_LEAF_SPAN, driven
# by CTS_LEAF_BUFFER, so that the builder's own clustering and sizing do not
# follow small changes of placement.
set leaf_options {}
if {[info exists ::env(CTS_LEAF_SIZE)] && $::env(CTS_LEAF_SIZE) ne ""} {
  set leaf_options [list -sink_clustering_size $::env(CTS_LEAF_SIZE) -sink_clustering_max_diameter $::env(CTS_LEAF_SPAN) \
    -sink_clustering_buffer $::env(CTS_LEAF_BUFFER)]
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -apply_ndr none {*}$leaf_options {*}$::env(CTS_TOOL_OPTIONS)

foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  set net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [$net getName] \
        -buffer_name [get_name $clock]_root -net_name [get_name $clock]_root
      puts "CLOCK root buffer added on [get_name $clock]"
      break
    }
  }
}

# MACRO CLOCK TAPS
# A gate on the net of the leaf buffer nearest to it would put its pin one
# gate delay after the registers. Each gate instead taps the input of that
# leaf buffer (level 1). Higher levels are the nets further up that
# buffer's path to the root. From level 2 on the gate is driven by a
# buffer of its own (CTS_MACRO_BUFFER), which stands beside the driver of
# the net that it taps, so that the long wire to the gate hangs on a branch
# of its own and not on the trunk that also clocks the registers. On the
# compact derivative the tap buffers stood beside their gates, and their
# wires on the trunks raised the register latency from about 200 to 284 ps
# at SS.
#
# A gate moves a level earlier where its inputs miss hold at FF and the
# setup at SS would keep GATE_SETUP_KEEP after one more stage, and where
# the slew at its clock input passes GATE_CLOCK_SLEW on an unbuffered tap.
# It moves a level later where the setup keeps less, or where the slew
# passes the limit behind its own buffer. A gate moved later for setup
# never moves earlier again, and a buffer left without a level of its own
# is removed.
lassign [clock_nets [get_clocks core_clk]] trunks leaves gated
set leaf_buffers {}
foreach net $leaves {
  if {$net in $gated} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend leaf_buffers [$driver getInst]
  }
}
if {$leaf_buffers eq {}} {
  error "the core clock tree has no leaf buffer"
}

proc gate_tap_chain {gate} {
  lassign [$gate getLocation] gx gy
  set best {}
  foreach buffer $::leaf_buffers {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $gx) + abs($by - $gy)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set chain [list [[$best findITerm Y] getNet]]
  set inst $best
  while 1 {
    set net [[$inst findITerm A] getNet]
    lappend chain $net
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
  }
  return $chain
}

proc gate_inputs {macro pin} {
  set patterns [dict get {wclk {wen_in waddr_in* wdata_in* wmask_in*} rclk {ren_in raddr_in*}} $pin]
  return [get_pins [lmap pattern $patterns {string cat [$macro getName] / $pattern}]]
}

proc worst_slack {pins delay scene} {
  set worst {}
  foreach path [find_timing_paths -to $pins -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc read_slack {macro scene} {
  set worst {}
  foreach path [find_timing_paths -from [get_pins [$macro getName]/rdata_out*] -path_delay max -scenes $scene \
                  -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc macro_figures {gate macro pin} {
  set inputs [gate_inputs $macro $pin]
  set clock_pin [get_pins [$macro getName]/$pin]
  return [dict create \
    latency_slow [pin_latency $clock_pin slow] latency_fast [pin_latency $clock_pin fast] \
    setup_slow [worst_slack $inputs max slow] setup_fast [worst_slack $inputs max fast] \
    hold_slow [worst_slack $inputs min slow] hold_fast [worst_slack $inputs min fast] \
    shift_hold_fast [worst_slack $inputs min shift_fast] \
    slew [get_property $clock_pin slew_max] \
    gate_slew [get_property [get_pins [$gate getName]/CLK] slew_max]]
}

proc report_macro_clocks {stage} {
  foreach entry $::gates {
    lassign $entry gate macro pin
    set figures [macro_figures $gate $macro $pin]
    set line [format "GATES %s %-50s %s level %d latency SS %6.1f FF %6.1f ps, inputs setup SS %6.1f FF %6.1f, hold SS %6.1f FF %6.1f shift FF %6.1f ps, slew SS gate %5.1f pin %5.1f ps" \
      $stage [$macro getName] $pin [dict get $::tap_level [$gate getName]] \
      [dict get $figures latency_slow] [dict get $figures latency_fast] \
      [dict get $figures setup_slow] [dict get $figures setup_fast] \
      [dict get $figures hold_slow] [dict get $figures hold_fast] [dict get $figures shift_hold_fast] \
      [dict get $figures gate_slew] [dict get $figures slew]]
    if {$pin eq "rclk"} {
      append line [format ", read data SS %6.1f FF %6.1f ps" [read_slack $macro slow] [read_slack $macro fast]]
    }
    puts $line
  }
}

proc net_source {net} {
  set driver [net_driver $net]
  if {$driver ne ""} {
    return [[$driver getInst] getLocation]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  error "clock net [$net getName] has no driver"
}

proc tap_buffer_remove {gate} {
  set buffer [dict get $::tap_buffer [$gate getName]]
  if {$buffer eq {}} {
    return
  }
  set net [[$buffer findITerm Y] getNet]
  [$gate findITerm CLK] disconnect
  foreach pin {A Y} {
    [$buffer findITerm $pin] disconnect
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  dict set ::tap_buffer [$gate getName] {}
}

proc tap_gate {gate level} {
  set chain [dict get $::tap_chain [$gate getName]]
  set level [expr {min($level, [llength $chain] - 1)}]
  set clock_pin [$gate findITerm CLK]
  if {$level <= 1} {
    tap_buffer_remove $gate
    if {[$clock_pin getNet] ne "NULL"} {
      $clock_pin disconnect
    }
    $clock_pin connect [lindex $chain $level]
  } else {
    set buffer [dict get $::tap_buffer [$gate getName]]
    if {$buffer eq {}} {
      set name "macro_tap_[dict get $::gate_index [$gate getName]]"
      set buffer [odb::dbInst_create [ord::get_db_block] $::tap_master $name]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create [ord::get_db_block] "${name}_clock"]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      if {[$clock_pin getNet] ne "NULL"} {
        $clock_pin disconnect
      }
      $clock_pin connect $net
      dict set ::tap_buffer [$gate getName] $buffer
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    set net [lindex $chain $level]
    $input connect $net
    lassign [net_source $net] x y
    $buffer setLocation $x $y
  }
  dict set ::tap_level [$gate getName] $level
}

set tap_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set tap_buffer [dict create]
set gate_index [dict create]
set index 0
foreach entry $gates {
  dict set tap_buffer [[lindex $entry 0] getName] {}
  dict set gate_index [[lindex $entry 0] getName] [incr index]
}

set tap_chain [dict create]
set tap_level [dict create]
set tap_ceiling [dict create]
foreach entry $gates {
  set gate [lindex $entry 0]
  dict set tap_chain [$gate getName] [gate_tap_chain $gate]
  dict set tap_ceiling [$gate getName] [expr {[llength [dict get $tap_chain [$gate getName]]] - 1}]
  tap_gate $gate $::env(GATE_TAP_LEVEL)
}

read_tree_constraints
read_shift_mode
estimate_parasitics -placement

puts "GATES levels on the path to the root: [lsort -integer [lmap chain [dict values $tap_chain] {expr {[llength $chain] - 1}}]]"

for {set round 1} {$round <= $::env(GATE_TAP_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  report_macro_clocks tap$round
  set moves {}
  foreach entry $gates {
    lassign $entry gate macro pin
    set figures [macro_figures $gate $macro $pin]
    set level [dict get $tap_level [$gate getName]]
    set setup [dict get $figures setup_slow]
    set hold [expr {min([dict get $figures hold_fast], [dict get $figures shift_hold_fast])}]
    set ceiling [dict get $tap_ceiling [$gate getName]]
    set slow_edge [expr {[dict get $figures gate_slew] > $::env(GATE_CLOCK_SLEW)}]
    set earlier_ok [expr {$setup - $::env(GATE_STAGE_PS) >= $::env(GATE_SETUP_KEEP) && $level + 1 <= $ceiling}]
    if {$setup < $::env(GATE_SETUP_KEEP) && $level > 0} {
      lappend moves [list $gate [expr {$level - 1}]]
      dict set tap_ceiling [$gate getName] [expr {$level - 1}]
    } elseif {$slow_edge && $level <= 1 && $earlier_ok} {
      lappend moves [list $gate [expr {$level + 1}]]
    } elseif {$slow_edge && $level > 0} {
      lappend moves [list $gate [expr {$level - 1}]]
      dict set tap_ceiling [$gate getName] [expr {$level - 1}]
    } elseif {$hold < 0 && $earlier_ok} {
      lappend moves [list $gate [expr {$level + 1}]]
    }
  }
  puts "GATES round $round: [llength $moves] gates moved"
  if {$moves eq {}} {
    break
  }
  foreach move $moves {
    tap_gate {*}$move
  }
}
set levels [dict create]
foreach level [dict values $tap_level] {
  dict incr levels $level
}
puts "GATES tap levels (level count): [lsort -integer -stride 2 -index 0 $levels]"

# TRUNK RULE
# Trunks take double spacing. Leaf nets keep the default rule, as they reach
# the pins of the registers.
create_ndr -name CLOCK_TRUNK -spacing *2
lassign [clock_nets] trunks leaves
foreach net $trunks {
  assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
}

detailed_placement
check_placement

# TIMING REPAIR
estimate_parasitics -placement
report_clock_tree tree
report_corner_slack tree

# SCAN-OUT PATHS
# The scan order reconnects the input of each chain's buffer path to
# scan_out. Where repair has put a buffer on that path that also drives
# logic, the path is joined to that buffer's input instead, so that the
# logic stays on the flop it reads.
#
# Repair can also put a pair of inverters on the path. The pair is taken
# out, since the scan order follows buffers alone, and the repair after the
# scan order times the path again.
source [file join [file dirname [info script]] scan_common.tcl]
proc is_inverter {inst} {
  return [regexp {^(CK)?INV} [[$inst getMaster] getName]]
}

set bypassed 0
set inverter_pairs 0
for {set index 0} {$index < $::env(SCAN_CHAIN_PORTS)} {incr index} {
  set net [port_net "scan_out\[$index\]"]
  set pin {}
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "scan_out\[$index\] has no driver"
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      break
    }
    if {[is_inverter $inst]} {
      set inner [[$inst findITerm A] getNet]
      set first [driver_of $inner]
      if {$first eq "NULL" || ![is_inverter [$first getInst]] || [llength [$inner getITerms]] != 2
          || [llength [$net getBTerms]] != 0} {
        error "scan_out\[$index\] passes [$inst getName], which is not the second of a pair of inverters"
      }
      set outer [[[$first getInst] findITerm A] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $outer
        }
      }
      foreach victim [list $inst [$first getInst]] {
        foreach iterm [$victim getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            $iterm disconnect
          }
        }
        odb::dbInst_destroy $victim
      }
      odb::dbNet_destroy $net
      odb::dbNet_destroy $inner
      incr inverter_pairs
      set net $outer
      continue
    }
    set shared 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $pin} {
        set shared 1
      }
    }
    if {$pin ne {} && $shared} {
      set net [[$inst findITerm A] getNet]
      $pin disconnect
      $pin connect $net
      incr bypassed
      continue
    }
    set pin [$inst findITerm A]
    set net [$pin getNet]
  }
}
puts "SCAN $bypassed scan-out paths taken off buffers that also drive logic, $inverter_pairs inverter pairs taken out"

source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_hold

detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_clock_tree cts
report_corner_slack cts
report_macro_clocks cts
report_cells cts
report_design_area

global_connect
check_supplies
save_stage 8_cts
