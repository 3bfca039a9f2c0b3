# SCAN ORDER BY CLOCK LEAF
# Sourced by the tree stage once the tree stands and the clocks are
# propagated. A scan link between two flops on one leaf net meets hold at
# the fast corner without a buffer. A link between leaves also carries the
# leaves' latency difference and the derates below their common buffer, and
# mostly needs a hold buffer. Each domain's flops are therefore ordered leaf
# by leaf, and cut into the domain's chains again.
source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    }
  }
  return $found
}

# Early and late clock arrival at a pin, in the fast scene.
proc pin_arrivals {pin} {
  with_output_to_variable text [list report_arrival -scene fast $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# CHAIN ENDS
# Each chain keeps its ports. Its head is the net that reaches the first
# scan input from scan_in, through the port buffer. Its tail is the input
# pin, on the last flop's output net, of the path to scan_out.
set heads [dict create]
set tails [dict create]
set port_domains [dict create]
for {set index 0} {$index < $::env(SCAN_CHAIN_PORTS)} {incr index} {
  set net [port_net "scan_in\[$index\]"]
  while {[scan_loads $net] eq {}} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq {}} {
      error "scan_in\[$index\] reaches no scan input"
    }
    set net $next
  }
  set first [[lindex [scan_loads $net] 0] getInst]
  dict set heads $index $net
  dict set port_domains $index [flop_domain $first]

  set net [port_net "scan_out\[$index\]"]
  set sink {}
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "scan_out\[$index\] has no driver"
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      break
    }
    if {![is_buffer $inst]} {
      error "scan_out\[$index\] is driven by [[$inst getMaster] getName]"
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
  if {$sink eq {}} {
    error "scan_out\[$index\] has no buffer"
  }
  dict set tails $index $sink
}

# SCAN FLOPS BY DOMAIN AND LEAF
set domains [dict create]
set flop_domains [dict create]
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [flop_domain $inst]
  dict lappend domains $domain $inst
  dict set flop_domains [$inst getName] $domain
  dict lappend leaves [[$inst findITerm CLK] getNet] $inst
}
set first_stages [first_stage_flops $flop_domains]

set leaf_latency [dict create]
dict for {net insts} $leaves {
  set pin [get_pins "[get_full_name [get_cells [[lindex $insts 0] getName]]]/CLK"]
  lassign [pin_arrivals $pin] early late
  dict set leaf_latency $net [expr {($early + $late) / 2.0}]
}

# LEAF ORDER
# From the leaf nearest the domain's lower left corner, the next leaf is the
# nearest one whose latency at the fast corner exceeds the present leaf's
# by at most SCAN_LEAF_SKEW; a later leaf is taken only where none is left.
# Within a leaf each next flop is the nearest one.
proc nearest_first {insts x y} {
  set order {}
  while {$insts ne {}} {
    set best 0
    set best_distance 1e12
    set position 0
    foreach inst $insts {
      lassign [centre $inst] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set inst [lindex $insts $best]
    lappend order $inst
    lassign [centre $inst] x y
    set insts [lreplace $insts $best $best]
  }
  return $order
}

proc leaf_order {insts leaves_of_domain} {
  set centres [dict create]
  dict for {net members} $leaves_of_domain {
    set sx 0.0
    set sy 0.0
    foreach inst $members {
      lassign [centre $inst] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    dict set centres $net [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
  }
  set left [dict keys $leaves_of_domain]
  set x 0.0
  set y 0.0
  set latency {}
  set order {}
  set jumps 0
  while {$left ne {}} {
    set best {}
    set best_cost 1e12
    foreach net $left {
      lassign [dict get $centres $net] cx cy
      set cost [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$latency ne {} && [dict get $::leaf_latency $net] - $latency > $::env(SCAN_LEAF_SKEW)} {
        set cost [expr {$cost + 1e6}]
      }
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best_cost >= 1e6} {
      incr jumps
    }
    set members [nearest_first [dict get $leaves_of_domain $best] $x $y]
    set order [concat $order $members]
    lassign [centre [lindex $members end]] x y
    set latency [dict get $::leaf_latency $best]
    set left [lsearch -all -inline -not -exact $left $best]
  }
  return [list $order $jumps]
}

# RESTITCHING
foreach iterm [$block getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
    $iterm disconnect
  }
}
dict for {index sink} $tails {
  $sink disconnect
}

set chains {}
foreach domain [lsort [dict keys $domains]] {
  set ports [lsort -integer [dict keys [dict filter $port_domains value $domain]]]
  if {$ports eq {}} {
    error "domain $domain has no chain"
  }
  set leaves_of_domain [dict create]
  foreach inst [dict get $domains $domain] {
    dict lappend leaves_of_domain [[$inst findITerm CLK] getNet] $inst
  }
  lassign [leaf_order [dict get $domains $domain] $leaves_of_domain] order jumps
  set count [llength $ports]
  if {[llength $order] > $count * $::env(SCAN_MAX_LENGTH)} {
    error "domain $domain needs more than $count chains"
  }
  puts [format "SCAN %-11s %5d flops on %4d leaves, %d chains, %d leaf steps over the skew limit" \
    $domain [llength $order] [dict size $leaves_of_domain] $count $jumps]
  foreach index $ports flops [cut_chains $order $count $first_stages $domain] {
    set previous [dict get $heads $index]
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }
    [dict get $tails $index] connect $previous
    lappend chains [list $index [lindex $domain 0] $flops]
  }
}

# Buffers left without a load, on the former scan branches, are removed.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [llength [$out getITerms]] == 1 && [$out getBTerms] eq {}} {
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set again 1
    }
  }
}
puts "SCAN $removed buffers without load removed"

write_chain_list [lsort -integer -index 0 $chains] flow/scan_reorder.tcl scan_chains_final.txt
