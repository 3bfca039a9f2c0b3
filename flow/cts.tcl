source [file join [file dirname [info script]] common.tcl]

load_corner_stage 7_detail_place
read_sdc $::env(SDC_FILE)
set_wire_values
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]

# INSTANCE NAMES
# A bracket in an instance name that is not escaped reads as a bus index in
# SPEF, so parasitics written for the layout miss the pins of that
# instance. Such names (the scan output drivers) take underscores instead.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {(^|[^\\])[][]} $name]} {
    $inst rename [regsub -all {(^|[^\\])\]} [regsub -all {(^|[^\\])\[} $name {\1_}] {\1}]
    incr renamed
  }
}
puts "CLOCK $renamed instances renamed"

# PORT BUFFERS
# Constant ports and clock inputs get none.
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# MACRO CLOCK PINS
# Left on the clock net, the register files would get a tree of their own,
# clocked well apart from their registers. Their clock pins leave that net
# for a buffer of their own beside them, which the tree builder then
# balances against the registers like a clock gate.
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal] && [get_property $pin is_clock]} {
      lappend loads [get_full_name $pin]
      lassign [$iterm getAvgXY] found x y
    }
  }
  if {$loads eq {}} {
    continue
  }
  incr count
  insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) -load_pins $loads \
    -location [list [um $x] [um $y]] -buffer_name macro_clock_$count -net_name macro_clock_$count
}
puts "CLOCK $count macro clock buffers"
detailed_placement

# TREES
# The skew and slew bounds (CTS_MAX_SKEW, CTS_MAX_SLEW) reach the tree
# builder in the options that the tool settings give.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -apply_ndr none {*}$::env(CTS_TOOL_OPTIONS)

# A clock of few registers can be left without a buffer, so each port net
# that still drives a register gets one.
foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  set net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [$net getName] \
        -buffer_name [get_name $clock]_root -net_name [get_name $clock]_root
      puts "CLOCK root buffer added on [get_name $clock]"
      break
    }
  }
}

# TRUNK RULE
# Trunks take double spacing. The kit's width tables hold no double width
# (M4 goes from 24 to 120 nm), so trunks keep the least width. Leaf nets keep
# the default rule, as they reach the pins of the registers.
create_ndr -name CLOCK_TRUNK -spacing *2
lassign [clock_nets] trunks leaves
foreach net $trunks {
  assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
}

detailed_placement
check_placement

# TIMING REPAIR
# Port budgets now count from the mean arrival of the tree.
read_tree_constraints
estimate_parasitics -placement
report_clock_tree tree
report_corner_slack tree

source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_hold

detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_clock_tree cts
report_corner_slack cts
report_cells cts
report_design_area

global_connect
check_supplies
save_stage 8_cts
