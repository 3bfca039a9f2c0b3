source [file join [file dirname [info script]] common.tcl]

load_stage 4_global_place

set block [ord::get_db_block]
set db    [ord::get_db]

source [file join [file dirname [info script]] scan_common.tcl]

# SCAN FLOPS
set domains [dict create]
set flop_domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [flop_domain $inst]
  dict lappend domains $domain $inst
  dict set flop_domains [$inst getName] $domain
}

set first_stages [first_stage_flops $flop_domains]
puts "SCAN synchronizer first stages: [dict size $first_stages]"

# CHAIN ORDER
# Flops of one domain are ordered in a serpentine over bands of the domain's
# region, and the order is cut into chains of equal length. A chain never
# ends on a synchronizer's first stage.
proc serpentine {insts} {
  set bottom 1e9
  foreach inst $insts {
    set bottom [expr {min($bottom, [lindex [centre $inst] 1])}]
  }
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set band [expr {int(($y - $bottom) / $::env(SCAN_BAND))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

set ranges [dict create]
foreach range $::env(SCAN_CHAIN_RANGES) {
  lassign [split $range :-] clock first last
  dict set ranges $clock [list $first $last]
}

set chains {}
foreach domain [lsort [dict keys $domains]] {
  set clock [lindex $domain 0]
  if {![dict exists $ranges $clock]} {
    error "no scan ports are set aside for $clock"
  }
  lassign [dict get $ranges $clock] port last_port
  set order [serpentine [dict get $domains $domain]]

  # Every port of the clock's range carries a chain, shared out between the
  # clock's domains, so no scan port is left constant or unread.
  set needed [expr {int(ceil([llength $order] / double($::env(SCAN_MAX_LENGTH))))}]
  set domains_left 0
  foreach other [dict keys $domains] {
    if {[lindex $other 0] eq $clock && [lsort [list $other $domain]] eq [list $domain $other]} {
      incr domains_left
    }
  }
  set share [expr {($last_port - $port + 1) / $domains_left}]
  set count [expr {max($needed, min($share, [llength $order]))}]
  if {$port + $count - 1 > $last_port} {
    error "$clock needs $count chains, more than scan ports $port to $last_port"
  }
  foreach flops [cut_chains $order $count $first_stages $domain] {
    lappend chains [list $port $clock $flops]
    incr port
  }
  dict set ranges $clock [list $port $last_port]
}

# STITCHING
# The RTL drives every scan_out low. The chain's last flop takes over the
# port's buffer, or the port directly where a tie cell drove it.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set port [port_net $name]
  set driver [driver_of $port]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      [$inst findITerm A] connect $net
      return
    }
    $driver disconnect
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_BUFFER)] "${name}_driver"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port
  set box [[[$block findBTerm $name] getBPins] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

foreach chain $chains {
  lassign $chain index clock flops
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  drive_port "scan_out\[$index\]" $previous
}

# TIE CELLS
# Ties left without loads are removed. Unused scan outputs stay driven low.
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set out [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$out getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [$net getBTerms] eq {}} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "SCAN tie cells removed: $removed"

# SCAN ENABLE TREE
# Every load of scan_en, the scan flops and the clock gates' test enables,
# hangs on a tree of buffers built by location, leaves first.
proc split_by_location {items size} {
  set count [llength $items]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $items]
  set cut [expr {round($count * double($groups / 2) / $groups)}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $size] \
                 [split_by_location [lrange $sorted $cut end] $size]]
}

set enable [port_net scan_en]
set loads {}
set stale {}
set pending [list $enable]
while {$pending ne {}} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      lappend pending $out
      lappend stale $inst $out
      continue
    }
    lassign [centre $inst] x y
    lappend loads [list $x $y $iterm]
    $iterm disconnect
  }
}
foreach {inst net} $stale {
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm SE]
    lassign [centre $inst] x y
    lappend loads [list $x $y $iterm]
  }
}
set load_count [llength $loads]

set level 0
set fanout $::env(SCAN_LEAF_FANOUT)
set buffer_master [$db findMaster $::env(SCAN_BUFFER)]
set buffers 0
while {[llength $loads] > $::env(SCAN_TREE_FANOUT)} {
  set next {}
  set group_index 0
  foreach group [split_by_location $loads $fanout] {
    set name "scan_en_tree_${level}_$group_index"
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    [$buffer findITerm Y] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
      lassign $item x y iterm
      $iterm connect $net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr group_index
    incr buffers
  }
  set loads $next
  set fanout $::env(SCAN_TREE_FANOUT)
  incr level
}
foreach item $loads {
  [lindex $item 2] connect $enable
}
global_connect
puts "SCAN enable tree: $load_count loads, $buffers buffers in $level levels"

# CHAIN LIST
write_chain_list $chains flow/scan_stitch.tcl scan_chains.txt
puts "SCAN chains: [llength $chains] of $::env(SCAN_CHAIN_PORTS) ports"

# CONSTRAINED ENDPOINTS
# With the chains stitched, every endpoint must be timed.
read_sdc $::env(SDC_FILE)
with_output_to_variable text {check_setup -unconstrained_endpoints}
if {[string trim $text] ne ""} {
  puts $text
  error "unconstrained endpoints after stitching"
}

check_supplies
save_stage 5_scan_stitch
write_verilog -remove_cells $::env(TAP_CELL_NAME) [stage_file $::env(DESIGN_NAME).stitched.v]
