source [file join [file dirname [info script]] common.tcl]

read_physical
read_def $::env(PICTURE_DEF)

# Microns per pixel: 0.08 for the build's pictures, coarser for the
# documents.
set resolution 0.08
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
