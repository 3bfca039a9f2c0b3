source [file join [file dirname [info script]] common.tcl]

read_physical
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]

# REFERENCE FLOORPLAN
# The speed grade drops into the compact derivative's slot: its die, pins
# and macro sites are read from that floorplan.
set file [open $::env(REFERENCE_FLOORPLAN_DEF)]
set text [read $file]
close $file
if {![regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> def_units]
    || ![regexp {DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \)} $text -> die_x die_y]
    || ![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pin_text]
    || ![regexp {\nCOMPONENTS [0-9]+ ;(.*?)\nEND COMPONENTS} $text -> component_text]} {
  error "$::env(REFERENCE_FLOORPLAN_DEF) has no units, die area, pins or components"
}
set die_width  [expr {double($die_x) / $def_units}]
set die_height [expr {double($die_y) / $def_units}]
set margin     $::env(CORE_MARGIN)

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

puts [format "FLOORPLAN die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um" $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_width - 2 * $margin}] [expr {$die_height - 2 * $margin}]]

# MACROS
# Each bank takes its site and orientation in the reference.
set orientations {N R0 FN MY S R180 FS MX}
set macros 0
foreach line [split $component_text "\n"] {
  if {![regexp {^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $line -> name master x y orientation]} {
    continue
  }
  set name [string map {\\ ""} $name]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "$name is [[$inst getMaster] getName] here and $master in the reference"
  }
  set x [expr {double($x) / $def_units}]
  set y [expr {double($y) / $def_units}]
  place_macro -macro_name $name -location [list $x $y] -orientation [dict get $orientations $orientation]
  $inst setPlacementStatus FIRM
  puts [format "MACRO %-50s %-3s at %8.3f %8.3f" $name [dict get $orientations $orientation] $x $y]
  incr macros
}
set expected [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] isBlock}] 1]]
if {$macros != $expected} {
  error "the reference places $macros macros, the design has $expected"
}
puts "FLOORPLAN $macros macros at their reference sites"

# KEEP-OUTS
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(ROW_MIN_WIDTH)

# PINS
# Every pin on its reference layer and position.
set placed 0
set name {}
foreach line [split $pin_text "\n"] {
  if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
    set name [string map {\\ ""} $name]
    continue
  }
  regexp {\+ LAYER (\S+)} $line -> layer
  if {![regexp {\+ (?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> x y]} {
    continue
  }
  if {[$block findBTerm $name] eq "NULL"} {
    error "reference pin $name is not a port of the design"
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $def_units}] [expr {double($y) / $def_units}]] \
    -force_to_die_boundary
  incr placed
}
if {$placed != [llength [$block getBTerms]]} {
  error "the reference places $placed pins, the design has [llength [$block getBTerms]]"
}
puts "FLOORPLAN $placed pins at their reference positions"

save_stage 1_floorplan
write_def [stage_file 1_floorplan.def]
