proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin traces back to,
# through buffers, inverters and clock gates, and its clock edge.
set ::clock_memo [dict create]
proc clock_port {net} {
  set key [$net getName]
  if {[dict exists $::clock_memo $key]} {
    return [dict get $::clock_memo $key]
  }
  set bterms [$net getBTerms]
  if {$bterms ne {}} {
    set port [[lindex $bterms 0] getName]
  } else {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock net $key has no driver"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [llength [$inst getITerms]] > 6} {
      error "clock net $key is driven by [[$inst getMaster] getName] [plain_name $inst]"
    }
    set port [clock_port [$input getNet]]
  }
  dict set ::clock_memo $key $port
  return $port
}

proc flop_domain {inst} {
  set edge [string index [[$inst getMaster] getName] 3]
  return "[clock_port [[$inst findITerm CLK] getNet]] $edge"
}

# WRAPPER INSTANCES
proc read_sync_prefixes {} {
  set prefixes {}
  set file [open [stage_file wrappers.txt]]
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "llb_sync"} {
      lappend prefixes "[lindex $line 1]."
    }
  }
  close $file
  return $prefixes
}

proc sync_prefix {prefixes name} {
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      return $prefix
    }
  }
  return {}
}

# A synchronizer's first stage takes its data from outside its wrapper, or
# straight from a flop of another domain. Buffers and inverters on the way
# count as wire, since the flops have only QN.
proc data_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Returns the names of the synchronizer first stages among the scan flops,
# given a dict from each flop's name to its domain.
proc first_stage_flops {flop_domains} {
  set block [ord::get_db_block]
  set prefixes [read_sync_prefixes]
  set first_stages [dict create]
  set used_prefixes [dict create]
  dict for {inst_name domain} $flop_domains {
    set inst [$block findInst $inst_name]
    set name [plain_name $inst]
    set prefix [sync_prefix $prefixes $name]
    if {$prefix ne {}} {
      dict set used_prefixes $prefix 1
    }
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
      continue
    }
    set source [data_source $data]
    set source_name [expr {$source eq "NULL" ? "" : [plain_name $source]}]
    if {$prefix ne {} && [string first $prefix $source_name] != 0} {
      dict set first_stages $inst_name 1
    } elseif {$source ne "NULL" && [dict exists $flop_domains [$source getName]]
              && [dict get $flop_domains [$source getName]] ne $domain} {
      dict set first_stages $inst_name 1
    }
  }
  foreach prefix $prefixes {
    if {![dict exists $used_prefixes $prefix]} {
      error "synchronizer [string trimright $prefix .] has no scan flop in the netlist"
    }
  }
  return $first_stages
}

# Cuts an ordered list of flops into chains of nearly equal length. A chain
# never ends on a synchronizer's first stage: the last other flop moves to
# its end.
proc cut_chains {order count first_stages domain} {
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set stop [expr {int(round(([llength $order] * ($chain + 1.0)) / $count))}]
    set flops [lrange $order $start [expr {$stop - 1}]]
    set last [expr {[llength $flops] - 1}]
    set end $last
    while {$end >= 0 && [dict exists $first_stages [[lindex $flops $end] getName]]} {
      incr end -1
    }
    if {$end < 0} {
      error "chain of domain $domain holds only synchronizer first stages"
    }
    if {$end != $last} {
      set moved [lindex $flops $end]
      set flops [concat [lreplace $flops $end $end] [list $moved]]
    }
    lappend chains $flops
    set start $stop
  }
  return $chains
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc chain_length {flops} {
  set length 0.0
  set last_xy {}
  foreach inst $flops {
    set xy [centre $inst]
    if {$last_xy ne {}} {
      set length [expr {$length + abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
    }
    set last_xy $xy
  }
  return $length
}

proc write_chain_list {chains script name} {
  set file [open [stage_file $name] w]
  puts $file "# written by $script: chain, clock, length, scan input, scan output, then the"
  puts $file "# flops from scan input to scan output. Every SDFH flop shifts out QN, so each stage inverts."
  foreach chain $chains {
    lassign $chain index clock flops
    puts [format "SCAN chain %2d %-9s %4d flops %8.1f um" $index $clock [llength $flops] [chain_length $flops]]
    puts $file "chain $index $clock [llength $flops] scan_in\[$index\] scan_out\[$index\]"
    foreach inst $flops {
      puts $file "  [plain_name $inst]"
    }
  }
  close $file
}
