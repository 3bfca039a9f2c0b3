source [file join [file dirname [info script]] global_place.tcl]

# SPARE CELLS
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)} {
  source [file join [file dirname [info script]] spare_cells.tcl]
  save_stage 4_global_place
}
