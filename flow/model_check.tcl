source [file join [file dirname [info script]] model_common.tcl]

set design $::env(DESIGN_NAME)
set corner $::env(MODEL_CORNER)
set mode $::env(MODEL_MODE)
set work [file dirname $::env(MODEL_REPORT)]
file mkdir $work

# TOP NETLIST
# The block alone under a top of the same ports, each joined to its own pin.
set netlist [open $::env(MODEL_NETLIST)]
set ports {}
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend ports $name
    lappend declarations "  $direction $range$name;"
  } elseif {[regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()} $line] && $ports ne {}} {
    break
  }
}
close $netlist
set top [file join $work top_${mode}_$corner.v]
set out [open $top w]
puts $out "module ${design}_top ([join $ports {, }]);"
puts $out [join $declarations "\n"]
puts $out "  $design u_bridge ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $out "endmodule"
close $out

# TIMING
define_corners $corner
read_liberty -corner $corner $::env(MODEL_LIB)
read_verilog $top
link_design ${design}_top
read_sdc $::env(MODEL_TOP_SDC)
if {$mode eq "func"} {
  set block_instance u_bridge
  source $::env(MODEL_RESETS)
}
write_group_slack $::env(MODEL_REPORT) $corner

# CLOCK TO OUTPUT
foreach {delay} {min max} {
  report_checks -path_delay $delay -to [get_ports isp_valid] -format full_clock
}
