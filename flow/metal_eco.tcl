source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $::env(METAL_START)
set block [ord::get_db_block]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# One instance whose name, without escapes, matches the pattern.
proc find_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern, not one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[plain_name $inst]/$pin is not connected"
  }
  return [$iterm getNet]
}

# Scan flops of this kit have an inverted output only, and the cone reads
# the registers through it.
proc register_output_n {pattern} {
  set inst [find_instance $pattern]
  if {![string match SDFH* [[$inst getMaster] getName]] && ![string match DFFHQN* [[$inst getMaster] getName]]} {
    error "[plain_name $inst] is a [[$inst getMaster] getName], not a flop with QN alone"
  }
  return [pin_net $inst QN]
}

# REGISTER AND CONE INPUTS
set node u_regs.u_ring_node
set register [find_instance "$node.out_data\\\[0\\\]\$*"]
set register_box [$register getBBox]
set register_x [um [expr {([$register_box xMin] + [$register_box xMax]) / 2}]]
set register_y [um [expr {([$register_box yMin] + [$register_box yMax]) / 2}]]
puts [format "METAL register %s (%s) at %.2f %.2f um" [plain_name $register] [[$register getMaster] getName] \
  $register_x $register_y]

set inputs [dict create]
for {set bit 0} {$bit < 8} {incr bit} {
  dict set inputs "address_n\[$bit\]" [register_output_n "$node.reg_address\\\[$bit\\\]\$*"]
}
dict set inputs data_next_n    [register_output_n "$node.data_next\$*"]
dict set inputs target_n       [register_output_n "$node.target\$*"]
dict set inputs target_write_n [register_output_n "$node.target_write\$*"]
dict set inputs reset          [register_output_n "u_ring_rst.output_stage\\\[1\\\]\$*"]
dict set inputs data_base      [pin_net $register D]

# The node's in_valid is the port itself. The cone taps the net behind the
# port's input buffers, as the node's own logic does.
set port [$block findBTerm ring_in_valid]
set valid_net [$port getNet]
while {1} {
  set sinks {}
  foreach iterm [$valid_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] != 1} {
    break
  }
  set buffer [[lindex $sinks 0] getInst]
  if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
    break
  }
  set valid_net [pin_net $buffer Y]
}
dict set inputs in_valid $valid_net
dict for {name net} $inputs {
  puts "METAL input $name [plain_name $net]"
}

# CONE
# Cells in the order of the cone netlist, each as name, master and its
# pin connections.
set channel [open $::env(METAL_CONE)]
set text [read $channel]
close $channel
set cone {}
foreach {all master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_L)\s+(\w+)\s*\(([^;]*)\);} $text] {
  lappend cone [list $name $master [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins]]
}
if {$cone eq {}} {
  error "no cell in $::env(METAL_CONE)"
}
regexp {output\s+(\w+)\s*;} $text -> cone_output
puts "METAL cone of [llength $cone] cells from $::env(METAL_CONE), output $cone_output"

# SPARE CELLS
# The list gives each spare's cluster. A cluster's place is the mean of its
# cells' centres in the layout.
set spares [dict create]
set clusters [dict create]
set channel [open $::env(METAL_SPARES)]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
    continue
  }
  lassign $line name master cluster
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "spare $name ($master) is not in the layout as listed"
  }
  dict set spares $name [list $master $cluster]
  dict lappend clusters $cluster $inst
}
close $channel

set ranked {}
dict for {cluster cells} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
  set centre_x [expr {$sum_x / [llength $cells]}]
  set centre_y [expr {$sum_y / [llength $cells]}]
  lappend ranked [list $cluster [expr {hypot($centre_x - $register_x, $centre_y - $register_y)}] $centre_x $centre_y]
}
set ranked [lsort -real -index 1 $ranked]

proc cluster_tie {cluster master pin} {
  foreach inst [dict get $::clusters $cluster] {
    if {[string match $master* [[$inst getMaster] getName]]} {
      return [pin_net $inst $pin]
    }
  }
  error "cluster $cluster has no $master cell"
}

# Each cone cell takes a free spare of its master from the nearest cluster
# that still has one.
set used {}
set chosen [dict create]
foreach cell $cone {
  lassign $cell name master
  set found {}
  foreach rank $ranked {
    set cluster [lindex $rank 0]
    foreach inst [dict get $clusters $cluster] {
      if {[[$inst getMaster] getName] eq $master && [plain_name $inst] ni $used} {
        set found $inst
        break
      }
    }
    if {$found ne {}} {
      break
    }
  }
  if {$found eq {}} {
    error "no free spare $master for $name"
  }
  lappend used [plain_name $found]
  dict set chosen $name [list $found $cluster [lindex $rank 1]]
}

# NETLIST CHANGE
# Spares and their tie nets are dont_touch so that repair leaves them
# alone, which also bars their pins from being connected. The mark is
# lifted for each change and put back.
set changed [dict create]
set connections {}
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  set marks {}
  foreach touched [list $old $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      lappend marks $touched
      $touched setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  foreach touched $marks {
    $touched setDoNotTouch 1
  }
  dict set ::changed [$net getName] $net
  set from [expr {$old eq "NULL" ? "open" : [plain_name $old]}]
  lappend ::connections [list [plain_name $inst] $pin $from [plain_name $net]]
}

set new_nets [dict create]
proc cone_net {wire cluster} {
  if {$wire eq "1'b1"} {
    return [cluster_tie $cluster TIEHI H]
  }
  if {$wire eq "1'b0"} {
    return [cluster_tie $cluster TIELO L]
  }
  if {[dict exists $::inputs $wire]} {
    return [dict get $::inputs $wire]
  }
  if {![dict exists $::new_nets $wire]} {
    set name metal_$wire
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
      error "net $name is already in the layout"
    }
    dict set ::new_nets $wire [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [dict get $::new_nets $wire]
}

foreach cell $cone {
  lassign $cell name master pins
  lassign [dict get $chosen $name] inst cluster
  set output [$inst findITerm Y]
  if {[$output getNet] ne "NULL"} {
    error "spare [plain_name $inst] drives [plain_name [$output getNet]], not open"
  }
  $inst setDoNotTouch 0
  foreach {all pin wire} $pins {
    reconnect $inst $pin [cone_net [string trim $wire] $cluster]
  }
  $inst setDoNotTouch 1
}
set register_touch [$register isDoNotTouch]
$register setDoNotTouch 0
reconnect $register D [dict get $new_nets $cone_output]
$register setDoNotTouch $register_touch

# CHANGES
dict for {name choice} $chosen {
  lassign $choice inst cluster distance
  puts [format "METAL spare used %s %s cluster %s %.1f um as %s" [plain_name $inst] [[$inst getMaster] getName] \
    $cluster $distance $name]
}
foreach connection $connections {
  puts "METAL connection [join [lrange $connection 0 1] /] [lindex $connection 2] -> [lindex $connection 3]"
}

# CHANGED NETS
# Every net that gained or lost a pin loses its wiring and is routed anew.
set names [open [stage_file eco_nets.txt] w]
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  if {[$net isSpecial]} {
    error "changed net $name is special"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $names $name
}
close $names
puts "METAL [llength $cone] spares used, [llength $connections] connections changed, [dict size $changed] nets to route"

write_def [stage_file 1_metal_eco.def]
