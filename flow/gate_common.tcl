# MACRO CLOCK GATES
# Shared by the timing preview and the ECO stage. Every object is found from
# the macros' clock pins, enable pins and instance names.

proc net_wire {net scene} {
  with_output_to_variable text [list report_net -scene $scene -digits 4 [$net getName]]
  if {![regexp {Wire capacitance: ([-0-9.e]+)} $text -> wire]} {
    error "no wire capacitance for [$net getName] in: $text"
  }
  return $wire
}

# Gate drive by the extracted wire of the buffer's output net, from
# GATE_CELLS: the first cell whose bound in fF the wire is under.
proc gate_cell {wire} {
  set rules [dict create]
  foreach rule $::env(GATE_CELLS) {
    lassign [split $rule =] limit cell
    dict set rules $limit $cell
  }
  foreach limit [lsort -real [dict keys $rules]] {
    if {$wire <= $limit} {
      return [dict get $rules $limit]
    }
  }
  error "no gate cell for a wire of $wire fF"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The last tree stage of each macro clock pin: a buffer that drives that
# pin alone.
proc macro_clock_stages {} {
  set block [ord::get_db_block]
  set stages {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin {wclk rclk} {
      set net [[$inst findITerm $pin] getNet]
      set driver [net_driver $net]
      if {$driver eq "" || [llength [$net getITerms]] != 2} {
        error "[$inst getName]/$pin: clock net [$net getName] is not one buffer driving the pin"
      }
      set buffer [$driver getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "[$inst getName]/$pin is driven by [[$buffer getMaster] getName]"
      }
      lappend stages [list $inst $pin $buffer [[$buffer findITerm A] getNet]]
    }
  }
  return $stages
}

# The class prefix of a receive-buffer macro, or "" for a replay macro.
proc receive_buffer_of {macro} {
  if {[regexp {^(u_rx_path\.g_buffer\\\[[0-9]+\\\]\.u_buffer)\.g_bank\\\[([0-9]+)\\\]\.u_sram\.u_macro$} \
         [$macro getName] -> prefix bank]} {
    return [list $prefix $bank]
  }
  if {![string match {u_tx_path.g_replay*.u_replay.g_bank*.u_sram.u_macro} [$macro getName]]} {
    error "[$macro getName] is neither a receive-buffer nor a replay macro"
  }
  return {}
}

# Net of the read-pointer flop's QN output for one bit of a receive buffer.
proc read_pointer_bar {prefix bit} {
  set block [ord::get_db_block]
  set start "[string map {\\ ""} $prefix].read_pointer\[$bit\]"
  set found {}
  foreach inst [$block getInsts] {
    if {[string first $start [string map {\\ ""} [$inst getName]]] == 0
        && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "read pointer bit $bit of $prefix: [llength $found] flops"
  }
  return [[[lindex $found 0] findITerm QN] getNet]
}

proc new_cell {master name x y} {
  set block [ord::get_db_block]
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Bank decode of the read pointer's bits 8 and 7, one AND2 a bank, beside
# the flops. Returns the four enable nets.
proc build_bank_decode {prefix cell inverter} {
  set p7_bar [read_pointer_bar $prefix 7]
  set p8_bar [read_pointer_bar $prefix 8]
  set driver [[net_driver $p8_bar] getInst]
  lassign [$driver getLocation] x y
  set x [um $x]
  set y [um $y]
  set tag [regsub -all {[^a-z0-9]+} [string map {u_rx_path. "" .u_buffer ""} $prefix] _]
  set p7 [new_net "read_bank_${tag}_p7"]
  set p8 [new_net "read_bank_${tag}_p8"]
  foreach {bar true bit} [list $p7_bar $p7 7 $p8_bar $p8 8] {
    set inst [new_cell $inverter "read_bank_${tag}_inv$bit" $x $y]
    [$inst findITerm A] connect $bar
    [$inst findITerm Y] connect $true
  }
  set nets {}
  foreach bank {0 1 2 3} in7 [list $p7_bar $p7 $p7_bar $p7] in8 [list $p8_bar $p8_bar $p8 $p8] {
    set net [new_net "read_bank_${tag}_$bank"]
    set inst [new_cell $cell "read_bank_${tag}_and$bank" $x $y]
    [$inst findITerm A] connect $in7
    [$inst findITerm B] connect $in8
    [$inst findITerm Y] connect $net
    lappend nets $net
  }
  return $nets
}

# The scan-enable net of the scan flop nearest to a point.
proc nearest_scan_enable {x y} {
  set best ""
  set best_distance {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs([um $ix] - $x) + abs([um $iy] - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best_distance $distance
      set best [[$inst findITerm SE] getNet]
    }
  }
  return $best
}

# A short name for a macro: rx_buffer0_bank2, replay1_bank4.
proc macro_tag {macro} {
  set name [string map {\\ ""} [$macro getName]]
  if {[regexp {g_buffer\[([0-9]+)\]\.u_buffer\.g_bank\[([0-9]+)\]} $name -> class bank]} {
    return "rx_buffer${class}_bank$bank"
  }
  if {[regexp {g_replay\[([0-9]+)\]\.u_replay\.g_bank\[([0-9]+)\]} $name -> class bank]} {
    return "replay${class}_bank$bank"
  }
  error "no tag for $name"
}

# The stage ahead of a macro clock buffer is advanced by tapping its input
# net instead. Where that stage drives only macro clock buffers it is
# removed. Returns the net to tap.
proc advance_stage {input stages} {
  set driver [net_driver $input]
  if {$driver eq ""} {
    error "[$input getName] has no driver"
  }
  set ahead [$driver getInst]
  if {![string match BUF* [[$ahead getMaster] getName]]} {
    error "stage ahead on [$input getName] is [[$ahead getMaster] getName]"
  }
  set upper [[$ahead findITerm A] getNet]
  set buffers [lmap stage $stages {lindex $stage 2}]
  set dedicated 1
  foreach iterm [$input getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $buffers} {
      set dedicated 0
    }
  }
  if {!$dedicated} {
    return [list $upper ""]
  }
  return [list $upper $ahead]
}

proc remove_buffer {buffer} {
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      error "[$buffer getName] still drives [[$iterm getInst] getName]"
    }
  }
  set input [[$buffer findITerm A] getNet]
  set held [$input isDoNotTouch]
  foreach object [list $input $output $buffer] {
    $object setDoNotTouch 0
  }
  [$buffer findITerm A] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $input setDoNotTouch $held
}

# A gate in place of the buffer that drives one macro clock pin, at its
# site and on its input net.
proc gate_pin {macro pin buffer input cell enable} {
  lassign [$buffer getLocation] x y
  set x [um $x]
  set y [um $y]
  set scan_enable [nearest_scan_enable $x $y]
  set old_net [[$buffer findITerm Y] getNet]
  set name "macro_gate_[macro_tag $macro]_[dict get {wclk write rclk read} $pin]"

  # The routed clock nets are held from repair; the hold is lifted for the
  # edit and put back on the new clock net and gate.
  set held [$input isDoNotTouch]
  set buffer_input [[$buffer findITerm A] getNet]
  set buffer_input_held [$buffer_input isDoNotTouch]
  foreach object [list $input $buffer_input $old_net $buffer] {
    $object setDoNotTouch 0
  }

  set gate [new_cell $cell $name $x $y]
  set net [new_net "${name}_clock"]
  [$gate findITerm CLK] connect $input
  [$gate findITerm ENA] connect $enable
  [$gate findITerm SE] connect $scan_enable
  [$gate findITerm GCLK] connect $net
  [$macro findITerm $pin] disconnect
  [$macro findITerm $pin] connect $net

  [$buffer findITerm A] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $old_net
  foreach object [list $input $net $gate] {
    $object setDoNotTouch $held
  }
  $buffer_input setDoNotTouch $buffer_input_held
  return $gate
}
