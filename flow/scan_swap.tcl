source [file join [file dirname [info script]] common.tcl]

load_stage 2_pdn

set block [ord::get_db_block]
set db    [ord::get_db]

# WRAPPER INSTANCES
# Reset synchronizers keep plain flops: their first stages clear
# asynchronously, and their output stages carry the reset itself.
set reset_syncs {}
set file [open [stage_file wrappers.txt]]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "llb_reset_sync"} {
    lappend reset_syncs "[lindex $line 1]."
  }
}
close $file
if {$reset_syncs eq {}} {
  error "no reset synchronizer listed in [stage_file wrappers.txt]"
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc in_reset_sync {name} {
  foreach prefix $::reset_syncs {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# SCAN TWINS
# SDFH and SDFL keep QN, so a plain flop with QN changes master in place.
# Flops with Q (x4) get the twin and an inverter behind it.
proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $master_name -> edge inverted size vt]} {
    return {}
  }
  return [list SDF${edge}x${size}_ASAP7_75t_$::env(SCAN_FLOP_VT) [expr {$inverted eq ""}]]
}

proc connect {inst pin net} {
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
}

set swapped  [dict create]
set kept     [dict create]
set inverted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set master_name [$master getName]
  set twin [scan_twin $master_name]
  if {$twin eq {} || [in_reset_sync [plain_name $inst]]} {
    dict incr kept $master_name
    continue
  }
  lassign $twin twin_name needs_inverter
  set twin_master [$db findMaster $twin_name]
  if {$twin_master eq "NULL"} {
    error "no scan twin $twin_name for $master_name"
  }

  set name  [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data  [[$inst findITerm D] getNet]
  set out_pin [expr {$needs_inverter ? "Q" : "QN"}]
  set out   [[$inst findITerm $out_pin] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin_master $name]
  connect $scan CLK $clock
  connect $scan D $data
  if {$needs_inverter} {
    set inner [odb::dbNet_create $block "${name}_qn"]
    connect $scan QN $inner
    set inverter [odb::dbInst_create $block [$db findMaster INVx3_ASAP7_75t_L] "${name}_q"]
    connect $inverter A $inner
    connect $inverter Y $out
    incr inverted
  } else {
    connect $scan QN $out
  }
  dict incr swapped "$master_name $twin_name"
}
global_connect

# REPORT
dict for {pair count} $swapped {
  puts [format "SCAN swapped %6d %s" $count $pair]
}
dict for {master_name count} $kept {
  puts [format "SCAN kept    %6d %s" $count $master_name]
}
puts "SCAN inverters behind Q flops: $inverted"

save_stage 3_scan_swap
