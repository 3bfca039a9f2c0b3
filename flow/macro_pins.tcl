# MACRO PIN COLUMNS
# A register file's pins are one-track M4 squares at its edge, with supply
# stripes starting one spacing further in and its M4 obstruction beyond them.
# Reached by a via from the M5 track on the inner side, a pin takes an M4
# overhang or a patch that runs into the stripes. M5 is therefore blocked
# from the pins' inner edge to the obstruction, which leaves the tracks on
# the channel side. The blockage starts half a track inside the pins, clear
# of the cuts on the channel side, and counts as least-width metal, or its
# own width would ask for wide spacing from those vias.
set block [ord::get_db_block]
set pin_layer [[ord::get_db_tech] findLayer $::env(MACRO_PIN_LAYER)]
set via_layer [[$pin_layer getUpperLayer] getUpperLayer]
set blocked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set inner {}
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] eq $pin_layer} {
      lappend inner [$obstruction xMin]
    }
  }
  set pin_edge 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $pin_layer} {
          set pin_edge [expr {max($pin_edge, [$shape xMax])}]
        }
      }
    }
  }
  set left [expr {$pin_edge + [$pin_layer getWidth] / 2}]
  set right [tcl::mathfunc::min {*}$inner]
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  switch [$inst getOrient] {
    R0 {set box [list [expr {$x + $left}] [expr {$x + $right}]]}
    MY {set box [list [expr {$x + $width - $right}] [expr {$x + $width - $left}]]}
    default {error "macro [$inst getName] is in [$inst getOrient], not R0 or MY"}
  }
  set obstruction [odb::dbObstruction_create $block $via_layer [lindex $box 0] $y \
    [lindex $box 1] [expr {$y + [$master getHeight]}]]
  $obstruction setEffectiveWidth [$via_layer getWidth]
  incr blocked
}
puts "ROUTE $blocked macro pin columns blocked on [$via_layer getName]"
