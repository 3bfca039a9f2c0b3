source [file join [file dirname [info script]] common.tcl]

source $::env(ROUTER_HOOKS)
source $::env(ECO_HOOKS)

load_corner_stage 1_gate_swap
read_tree_constraints
read_shift_mode
set_wire_values
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYERS)

set banned {}
set file [open $::env(BANNED_CELLS)]
if {![string match "cell\t*" [gets $file]]} {
  error "$::env(BANNED_CELLS) does not start with its column names"
}
while {[gets $file line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend banned [lindex [split $line \t] 0]
  }
}
close $file
set_dont_use $banned

lassign [clock_nets] trunks leaves gated
foreach net [concat $trunks $leaves] {
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}

# REPAIR ON THE UPDATED EXTRACTION
# Setup, hold, slew and load are repaired on parasitics that the updated
# rules extract from the routed wires, in both modes at both corners. The
# margins cover the gap between this extraction and sign-off's.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [stage_file updated.spef]
read_spef [stage_file updated.spef]
report_corner_slack updated

unset_dont_use $::env(HOLD_CELLS)
repair_extracted $::env(RCX_RULES) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [stage_file repaired.spef]
read_spef [stage_file repaired.spef]
report_corner_slack gated
report_cells gated

puts "ROUTE detailed violations [route_violations [stage_file route_drc_repair.rpt]]"
puts "ROUTE wiring faults [wiring_faults]"

global_connect
check_supplies
save_stage 2_gate_repair
