source [file join [file dirname [info script]] common.tcl]

set corner $::env(GATE_CORNER)
set limit $::env(GATE_SLEW_LIMIT)

# ONE CORNER
set libraries $::env([dict get {slow LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $corner])
define_corners $corner
foreach lib $libraries {
  read_liberty -corner $corner $lib
}
read_db $::env(GATE_SLEW_ODB)
set_mode func
read_tree_constraints
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift -mode shift -liberty $libraries
read_spef $::env(GATE_SLEW_SPEF)
set block [ord::get_db_block]

# SLEW AT THE MACRO CLOCK PINS AND THEIR GATES
# The sign-off's clock slew figure counts register clock pins only, so the
# macro clock pins and the gates' clock inputs are read here against the
# same limit, the worst of both modes.
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin {wclk rclk} {
      lappend pins [$inst getName]/$pin
      set driver [[$inst findITerm $pin] getNet]
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend pins [[$iterm getInst] getName]/CLK
        }
      }
    }
  }
}
if {[llength $pins] != 72} {
  error "[llength $pins] macro clock and gate pins found, 72 expected"
}

set worst 0.0
set worst_pin {}
set over 0
foreach name $pins {
  set slew [get_property [get_pins $name] slew_max]
  if {$slew eq ""} {
    error "no slew at $name"
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    puts [format "SLEW over %s %.1f ps" $name $slew]
    incr over
  }
}
puts [format "SLEW %s: %d pins in two modes, worst %.1f ps at %s, limit %.1f ps, %d over" \
  $corner [llength $pins] $worst $worst_pin $limit $over]
if {$over > 0} {
  exit 1
}
