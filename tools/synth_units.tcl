# gatesyn tools/synth_units.tcl OUT_DIR FILE_LIST SDC [NAME=VALUE ..]
set out_dir [lindex $argv 0]
set sdc [lindex $argv 2]
file mkdir $out_dir

# HIERARCHY
# Logic is optimised over the module borders as in the flat run, and the
# cells are then grouped back into the modules of the RTL. Purely
# combinational modules (the CRC) merge into the module around them.
set_keep_hierarchy -all -across

# CONSTRAINTS
# Inside a kept module a name goes on after a slash, not a dot. The SDC is
# read from a copy whose patterns take a slash after each instance name, and
# the reset synchronizer flops are looked up one level down.
set channel [open $sdc]
set text [read $channel]
close $channel
regsub -all {(u_\w+)\.} $text {\1/} text
regsub -all {\*release_chain\*} $text {*/release_chain*} text
set unit_sdc $out_dir/func_units.sdc
set channel [open $unit_sdc w]
puts -nonewline $channel $text
close $channel
lset argv 2 $unit_sdc

# SYNTHESIS
# The flat run's libraries, cell choice, registers, constraints and reports.
# Its dont_touch on the instantiated clock gates finds none by the flat
# pattern (SDC-002 at synth.tcl), and synthesis keeps all 140 gates anyway.
source [file join [file dirname [info script]] synth.tcl]

# COUNTS BY INSTANCE
# A cell belongs to the instance named before the last slash of its name.
# Macros are counted apart from the standard cells.
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set slash [string last / $name]
    set instance [expr {$slash < 0 ? "-" : [string range $name 0 [expr {$slash - 1}]]}]
    set master [get_property $cell ref_name]
    if {![info exists unit_cells($instance)]} {
        foreach field {unit_cells unit_flops unit_area unit_macros unit_macro_area} {
            set ${field}($instance) 0
        }
    }
    if {[string match fakeregfile* $master]} {
        incr unit_macros($instance)
        set unit_macro_area($instance) [expr {$unit_macro_area($instance) + [get_property $cell area]}]
        continue
    }
    incr unit_cells($instance)
    set unit_area($instance) [expr {$unit_area($instance) + [get_property $cell area]}]
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        incr unit_flops($instance)
    }
}

set report [open $out_dir/unit_counts.tsv w]
puts $report "# instance\tcells\tflops\tarea\tmacros\tmacro_area"
foreach instance [lsort [array names unit_cells]] {
    puts $report [format "%s\t%d\t%d\t%.4f\t%d\t%.4f" $instance $unit_cells($instance) $unit_flops($instance) \
        $unit_area($instance) $unit_macros($instance) $unit_macro_area($instance)]
}
close $report
