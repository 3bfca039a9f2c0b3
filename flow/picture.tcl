source [file join [file dirname [info script]] common.tcl]

read_physical
read_def $::env(PICTURE_DEF)

save_image -resolution 0.08 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
