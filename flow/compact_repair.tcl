source [file join [file dirname [info script]] repair.tcl]

# SCAN PATHS THROUGH INVERTERS
# With the spare flops in the chains, repair can hang a scan input, or the
# path to a scan-out port, on a net two inverters behind the flop that it
# shifts from. The chain check and the scan order after the tree follow
# buffers only, so such a pin goes back onto the flop's own output net, and
# inverters and buffers that are left without a load are removed.
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)} {
  source [file join [file dirname [info script]] scan_common.tcl]

  # The flop's output net behind a net, and the cells passed on the way, or
  # nothing where the way leaves buffers and inverters.
  proc scan_source {net} {
    set passed {}
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        return {}
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        return [list $net $passed]
      }
      if {![regexp {^(BUF|HB|INV)} $master]} {
        return {}
      }
      lappend passed $inst
      set net [[$inst findITerm A] getNet]
    }
    return {}
  }

  set block [ord::get_db_block]
  set sinks {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend sinks [$inst findITerm SI]
    }
  }
  for {set index 0} {$index < $::env(SCAN_CHAIN_PORTS)} {incr index} {
    set pin {}
    set net [port_net "scan_out\[$index\]"]
    while {[set driver [driver_of $net]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set pin [[$driver getInst] findITerm A]
      set net [$pin getNet]
    }
    if {$pin ne {}} {
      lappend sinks $pin
    }
  }

  set moved 0
  set removed 0
  foreach pin $sinks {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    set found [scan_source $net]
    if {$found eq {}} {
      continue
    }
    lassign $found flop_net passed
    set inverters [llength [lsearch -all -glob [lmap inst $passed {[$inst getMaster] getName}] INV*]]
    if {$inverters == 0} {
      continue
    }
    if {$inverters % 2} {
      error "[[$pin getInst] getName]/[[$pin getMTerm] getName] is an odd number of inverters from its flop"
    }
    $pin disconnect
    $pin connect $flop_net
    incr moved
    foreach inst $passed {
      set out [[$inst findITerm Y] getNet]
      if {[llength [$out getITerms]] == 1 && [$out getBTerms] eq {}} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr removed
      }
    }
  }
  puts "SCAN $moved scan paths taken off inverters, $removed cells left without a load removed"

  global_connect
  estimate_parasitics -placement
  report_clock_slack repaired
  check_supplies
  save_stage 6_repair
}
