source [file join [file dirname [info script]] common.tcl]

# A scratch session on the patched DEF. Reading the database here instead
# crashes the detailed router.
read_physical
read_def [stage_file 1_metal_eco.def]
set block [ord::get_db_block]

set channel [open [stage_file eco_nets.txt]]
set changed [lsearch -all -inline -not -exact [split [read $channel] "\n"] ""]
close $channel
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the patched DEF"
  }
  if {[$net getWire] ne "NULL"} {
    error "changed net $name still has wiring"
  }
}

# UNCHANGED NETS AS SPECIAL WIRING
# The incremental route also moves wires of neighbouring nets and clock
# trunks. Every other net is made special, with its wires and vias as
# special shapes, so the router takes them for blockages and routes the
# changed nets alone. Shapes are ROUTED, because FIXED ones stall the
# router.
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
}
puts "METAL $held nets held as special wiring with $shapes shapes, [llength $changed] nets to route"

# ROUTE OF THE CHANGED NETS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
global_route -congestion_report_file [stage_file eco_congestion.rpt] -verbose

# The technology LEF gives no antenna rules, so any count means a changed
# LEF. Bridges only, since no diode may be added.
set antennas [check_antennas -report_file [stage_file eco_antenna_groute.rpt]]
puts "METAL global antenna violations $antennas"
if {$antennas > 0} {
  repair_antennas {} -jumper_only
}

detailed_route -output_drc [stage_file eco_route_drc.rpt] -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
puts "METAL detailed violations [drt::detailed_route_num_drvs]"

set antennas [check_antennas -report_file [stage_file eco_antenna_droute.rpt]]
puts "METAL detailed antenna violations $antennas"

set unrouted {}
foreach name $changed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {$unrouted ne {}} {
  error "[llength $unrouted] changed nets left unrouted: $unrouted"
}

write_def [stage_file 2_metal_route.def]
