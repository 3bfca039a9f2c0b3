source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] model_common.tcl]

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
set reports $::env(VIEW_REPORTS)
file mkdir $reports

# ROUTED TIMING
# SDC_FILE and SHIFT_SDC_FILE name run-time copies of the SDCs that make
# writes without their set_driving_cell lines. OpenROAD's write_timing_model
# counts the port cell's delay into every arc of a port, and the clock
# ports' into every latency. The extraction rules hold one process model, so
# both corners' parasitics are the same, each written in its own session.
read_tree_constraints
set core_period [get_property [get_clocks core_clk] period]
if {$::env(VIEW_PARASITICS)} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef [file join $views ${design}_$corner.spef]
  read_spef [file join $views ${design}_$corner.spef]
}
report_corner_slack views

# TOP CONSTRAINTS
# A top cannot name the block's register clock pins, so each port delay
# that counts from a reference pin is moved onto the block's clock pin by
# that pin's arrival at this corner: the late arrival for input max and the
# early one for input min, as the block times them, and the reverse for
# outputs. Only the block's internal exceptions and the macro's derates are
# left out. The common clock path of a reference pin and a launching
# register is not credited at the top, so output slack there is at most
# that credit worse than the block's.
proc reference_arrivals {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $pin"
  }
  return [list $early $late]
}

proc write_top_constraints {block_sdc scene file} {
  set spread 0.0
  set in [open $block_sdc]
  set text [read $in]
  close $in
  regsub -all {\\\n\s*} $text " " text
  set out [open $file w]
  foreach line [split $text "\n"] {
    set command [lindex [split $line] 0]
    if {$command in {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_load}} {
      puts $out $line
    } elseif {$command eq "set_timing_derate" && ![string match *get_lib_cells* $line]} {
      puts $out $line
    } elseif {$command in {set_false_path set_max_delay set_min_delay} \
                && ![regexp {get_(cells|pins)} $line]} {
      puts $out $line
    } elseif {$command in {set_input_delay set_output_delay}} {
      if {![regexp {^(\S+) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
              $line -> command delay clock options pin ports]} {
        error "port delay without a reference pin: $line"
      }
      lassign [reference_arrivals $pin $clock $scene] early late
      set spread [expr {max($spread, $late - $early)}]
      set max [string match *-max* $options]
      if {$command eq "set_input_delay"} {
        set shift [expr {$max ? $late : $early}]
      } else {
        set shift [expr {$max ? -$early : -$late}]
      }
      puts $out [format "%s %.2f -clock \[get_clocks {%s}\] %s %s" \
        $command [expr {$delay + $shift}] $clock $options $ports]
    }
  }
  close $out
  return $spread
}

# TOLERANCES
# Model slack less block slack, per group. Inputs are moved exactly, within
# the rounding of the top's delays. An output may lose at most its common
# clock credit, which the early and late arrivals at the reference pins
# bound. The functional reset bound at the top also takes the model's own
# setup figure at the pin, at most the block's path from the pin inward.
proc write_bounds {block_slack spread file} {
  set in [open $block_slack]
  set out [open $file w]
  foreach line [split [string trim [read $in]] "\n"] {
    lassign $line group check slack
    set direction [get_property [lindex [dict get [port_groups] $group] 0] direction]
    if {$group eq "reset" && $::mode eq "func"} {
      set low [expr {$slack eq "none" ? 0.0 : $slack - $::core_period}]
    } elseif {$direction eq "output"} {
      set low [expr {-$spread}]
    } else {
      set low -0.5
    }
    puts $out [format "%s %s %.2f 0.50" $group $check $low]
  }
  close $in
  close $out
}

# RESET BUDGETS
# The writer leaves out the functional SDC's bound from each reset pin to
# its release chains. The chip gets it as a bound on its own path to the
# block's pin, shortened by the block's worst path from that pin inward.
proc write_reset_budgets {scene file} {
  set out [open $file w]
  puts $out "# RESET BUDGETS"
  puts $out "# Set block_instance to the hierarchical name of the block before this file is read."
  foreach port {core_rst_n phy_rst_n ring_rst_n} {
    set inside 0.0
    foreach path [find_timing_paths -from [get_ports $port] -to [get_cells *release_chain*] \
                    -path_delay max -scenes $scene -group_path_count 1000 -endpoint_path_count 1] {
      set inside [expr {max($inside, $::core_period - [get_property $path slack])}]
    }
    if {$inside == 0.0} {
      error "no bounded path from $port to a release chain"
    }
    puts $out [format "set_max_delay %.2f -ignore_clock_latency -to \[get_pins \$block_instance/%s\]" \
      [expr {$::core_period - $inside}] $port]
    puts $out "set_false_path -hold -to \[get_pins \$block_instance/$port\]"
  }
  close $out
}

# FUNCTIONAL MODE
set mode func
write_group_slack [file join $reports block_func_$corner.txt] $corner
write_timing_model -corner $corner -library_name ${design}_$corner \
  [file join $views ${design}_$corner.lib]
write_sdc [file join $reports block_func_$corner.sdc]
set spread [write_top_constraints [file join $reports block_func_$corner.sdc] $corner \
  [file join $views ${design}_func_${corner}_top.sdc]]
write_bounds [file join $reports block_func_$corner.txt] $spread [file join $reports bounds_func_$corner.txt]
write_reset_budgets $corner [file join $views ${design}_resets_$corner.sdc]

# SHIFT MODE
# With scan_en and test_mode set the shift paths and the reset bypass open
# arcs that the functional model has not, so shift gets a model of its own.
set mode shift
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_$corner -mode shift -liberty $libraries
write_group_slack [file join $reports block_shift_$corner.txt] shift_$corner
write_timing_model -scene shift_$corner -library_name ${design}_shift_$corner \
  [file join $views ${design}_shift_$corner.lib]
write_sdc -mode shift [file join $reports block_shift_$corner.sdc]
set spread [write_top_constraints [file join $reports block_shift_$corner.sdc] shift_$corner \
  [file join $views ${design}_shift_${corner}_top.sdc]]
write_bounds [file join $reports block_shift_$corner.txt] $spread [file join $reports bounds_shift_$corner.txt]

# ABSTRACT AND CONSTRAINTS
# Written once, with the slow view. Every layer that the block uses is
# blocked over the whole die, and the supply pins are the M9 straps. The
# SDCs keep the propagated clocks and leave the ports' drive to the top.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
  write_sdc [file join $views ${design}_func.sdc]
  write_sdc -mode shift [file join $views ${design}_shift.sdc]
}
