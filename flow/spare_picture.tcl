source [file join [file dirname [info script]] common.tcl]

read_physical
read_def $::env(PICTURE_DEF)

set resolution 0.08
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}

# SPARE CELLS
# Highlighting needs the viewer, which runs the drawing and closes again.
# Wiring is hidden so that the spares also show on the routed layout.
proc draw_spares {} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Highlight selected" visible true
  select -type Inst -name spare_* -highlight 0
  gui::clear_selections
  gui::fit
  save_image -resolution $::resolution $::env(PICTURE_FILE)
}
gui::show draw_spares false
if {![file exists $::env(PICTURE_FILE)]} {
  error "no picture written to $::env(PICTURE_FILE)"
}
