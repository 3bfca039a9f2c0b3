source [file join [file dirname [info script]] common.tcl]

set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)

# ONE CORNER
# Each timing view is written in a session with its own corner alone. With
# both corners loaded, the fast view would take the slow clock-to-output.
set libraries $::env([dict get {slow LIB_FILES fast FAST_LIB_FILES} $corner])
define_corners $corner
foreach lib $libraries {
  read_liberty -corner $corner $lib
}
read_db $::env(VIEW_DATABASE)
set_mode func
set views $::env(VIEW_DIR)

# ROUTED TIMING
# SDC_FILE and SHIFT_SDC_FILE name run-time copies of the SDCs that make
# writes without their set_driving_cell lines. OpenROAD's write_timing_model
# counts the port cell's delay into every arc of a port, and the clock
# ports' into every latency. The extraction rules hold one process model, so
# both corners' parasitics are the same, each written in its own session.
read_tree_constraints
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $views ${design}_$corner.spef]
read_spef [file join $views ${design}_$corner.spef]
report_corner_slack views

# TIMING MODEL
write_timing_model -corner $corner -library_name ${design}_$corner \
  [file join $views ${design}_$corner.lib]

# ABSTRACT AND CONSTRAINTS
# Written once, with the slow view. Every layer that the block uses is
# blocked over the whole die, and the supply pins are the M9 straps. The
# SDCs keep the propagated clocks and leave the ports' drive to the top.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
  write_sdc [file join $views ${design}_func.sdc]
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  write_sdc -mode shift [file join $views ${design}_shift.sdc]
}
