source [file join [file dirname [info script]] common.tcl]

source $::env(ROUTER_HOOKS)

# FROZEN DATABASE UNDER THE UPDATED KIT
read_corner_libraries
read_db $::env(ECO_START)
set_dont_use $::env(DONT_USE_CELLS)
set_mode func
read_tree_constraints
read_shift_mode
set_wire_values
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set db [ord::get_db]

# The list's first line names its columns.
set banned [dict create]
set file [open $::env(BANNED_CELLS)]
if {![string match "cell\t*" [gets $file]]} {
  error "$::env(BANNED_CELLS) does not start with its column names"
}
while {[gets $file line] >= 0} {
  if {[string trim $line] ne ""} {
    dict set banned [lindex [split $line \t] 0] 1
  }
}
close $file
set_dont_use [dict keys $banned]
source $::env(REPLACEMENTS)
puts "ECO [dict size $banned] banned cells, [dict size $replacements] with a replacement"

# The tree stays as it was built: its nets and cells are left to no repair.
lassign [clock_nets] trunks leaves gated
set clock_cells 0
foreach net [concat $trunks $leaves] {
  set_dont_touch [get_nets [$net getName]]
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver ne {}} {
    set_dont_touch [get_cells [[$driver getInst] getName]]
    incr clock_cells
  }
}
puts "ECO clock tree held: [llength $trunks] trunk and [llength $leaves] leaf nets, $clock_cells cells"

remove_fillers
global_route -start_incremental

# BANNED INSTANCES
# A cell with a larger variant of its function is resized in place. One
# without is replaced by the kit update's template of allowed cells, placed
# where it stood and legalized below. An SLVT sequential cell takes its LVT
# twin.
set changed [dict create]
set resized 0
set replaced 0
set added 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $banned $master]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $replacements $master]} {
    set twin [regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L}]
    if {$twin eq $master || [$db findMaster $twin] eq "NULL"} {
      error "banned $master of $name has no replacement"
    }
    $inst swapMaster [$db findMaster $twin]
    dict set changed $name 1
    incr resized
    continue
  }
  set entry [dict get $replacements $master]
  if {[lindex $entry 0] eq "resize"} {
    $inst swapMaster [$db findMaster [lindex $entry 1]]
    dict set changed $name 1
    incr resized
    continue
  }

  set template [lindex $entry 1]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      $iterm disconnect
    }
  }
  foreach net [dict get $template nets] {
    dict set nets $net [odb::dbNet_create $block "eco_replace_${name}_$net"]
  }
  odb::dbInst_destroy $inst
  set index 0
  foreach item [dict get $template cells] {
    lassign $item cell pins
    set new [odb::dbInst_create $block [$db findMaster $cell] "eco_replace_${name}_$index"]
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    dict for {pin net} $pins {
      set target [dict get $nets $net]
      if {$target ne "NULL"} {
        [$new findITerm $pin] connect $target
      }
    }
    dict set changed [$new getName] 1
    incr index
    incr added
  }
  incr replaced
}
global_connect
puts "ECO banned instances: $resized resized, $replaced replaced by $added cells"

# LEGALIZATION
# Only the new and resized cells may move. Every other cell is locked
# around the legalizer and then set back to its status.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTING OF THE CHANGED NETS
# Every net of a resized or new cell loses its wires, since the pins of a
# larger variant lie elsewhere, and is routed again.
set rerouted [dict create]
dict for {name flag} $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "ECO [dict size $changed] cells changed, [dict size $rerouted] nets to route again"

# The macro pin columns are blocked on M5 again while the router works, as
# in the frozen flow's global route, and opened in the finish stage.
source [file join [file dirname [info script]] macro_pins.tcl]

global_route -end_incremental -congestion_report_file [stage_file congestion_eco.rpt]
set route_options [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(DRT_END_ITERATION)]
detailed_route -output_drc [stage_file route_drc_swap.rpt] {*}$route_options
for {set call 1} {$call <= $::env(DRT_MORE_CALLS) && [drt::detailed_route_num_drvs] > 0} {incr call} {
  puts "ROUTE call $call from [drt::detailed_route_num_drvs] violations"
  detailed_route -output_drc [stage_file route_drc_swap.rpt] {*}$route_options {*}$::env(DRT_TOOL_OPTIONS)
}
puts "ROUTE detailed violations [close_route]"
puts "ROUTE wiring faults [wiring_faults]"

set file [open [stage_file changed_cells.txt] w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file

global_connect
check_supplies
save_stage 1_eco_swap
