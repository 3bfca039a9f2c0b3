source [file join [file dirname [info script]] global_place.tcl]

# SPARE CELLS
# The speed grade runs this stage without the setting, so that its
# commands stay those of the plain global placement.
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)} {
  source [file join [file dirname [info script]] spare_cells.tcl]
  save_stage 4_global_place
}
