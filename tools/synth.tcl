# gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC [NAME=VALUE ..]
lassign $argv out_dir file_list sdc
set parameters [lrange $argv 3 end]

set_thread_count 4
file mkdir $out_dir

# LIBRARIES
# Slow corner. Flops and clock gates come from LVT alone, logic from LVT and
# SLVT. RVT is read only for the port driver that the SDC names.
set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach group {INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
}
foreach group {INVBUF_SLVT_SS_nldm_220122 SIMPLE_SLVT_SS_nldm_211120 AO_SLVT_SS_nldm_211120 OA_SLVT_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# The macro's view is in ns, so it goes after the cells, which set the units.
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# CELL CHOICE
# DFFHQx4 has no scan twin, so plain flops map to DFFHQN, which the layout
# swaps for SDFH. Scan flops, latches and negative-edge flops are left out.
set dont_use {*_ASAP7_75t_R DFFHQx4_* DFFLQ* SDF* DHL* DLL* ICGx*DC_*}

# A derivative on the updated kit names its banned cells in a table whose
# first column is the cell.
if {[info exists ::env(SYNTH_BANNED_CELLS)] && $::env(SYNTH_BANNED_CELLS) ne ""} {
    set channel [open $::env(SYNTH_BANNED_CELLS)]
    set rows [lrange [split [string trim [read $channel]] "\n"] 1 end]
    close $channel
    if {[llength $rows] == 0} {
        error "$::env(SYNTH_BANNED_CELLS) lists no cell"
    }
    foreach row $rows {
        lappend dont_use [lindex [split $row "\t"] 0]
    }
    puts "banned cells: [llength $rows] set don't-use"
}
set_dont_use $dont_use

# Port budgets count from the registers' mean clock arrival, not from the
# clock pin, so the estimate takes the tree as having no depth.
set_layout_estimate -figures {latency 0 latency_growth 0}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# SOURCES
set channel [open $file_list]
set files [lsearch -all -inline -not -exact [lmap line [split [read $channel] "\n"] {string trim $line}] ""]
close $channel
foreach parameter $parameters {
    read_rtl -parameter $parameter
}
read_rtl -top llb_bridge -ignore_assertions {*}$files

# REGISTERS
# Every register of the RTL keeps its cell and name, constant and equal ones
# too, so the netlist can be compared with the RTL register by register.
set_reset_inputs {core_rst_n phy_rst_n ring_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# Synthesis aims at a late derate 5% above sign-off's, as room for placement.
set_timing_derate -late 1.10 -cell_delay

# The instantiated clock gates stay as written.
set_dont_touch [get_cells *u_icg]

# SYNTHESIS
synthesize -stages $out_dir/stages

write_netlist $out_dir/llb_bridge.v
file copy -force $sdc $out_dir/llb_bridge.sdc
write_register_record $out_dir/registers.tsv

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_self_check > $out_dir/self_check.txt

foreach clock {core_clk phy_clk ring_clk} {
    report_checks -to [all_registers -clock $clock -data_pins] -path_count 5 > $out_dir/paths_$clock.txt
}
report_checks -to [all_outputs] -path_count 5 > $out_dir/paths_outputs.txt

# CELL COUNT
# Kinds by cell name, threshold by the suffix (_L is LVT, _SL is SLVT).
set counts [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fakeregfile* $master]} {
        set kind macro
    } elseif {[string match ICG* $master]} {
        set kind clock_gate
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        set kind flop
    } elseif {[string match TIE* $master]} {
        set kind tie
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set kind buffer
    } else {
        set kind logic
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        set vt slvt
    } elseif {[string match *_ASAP7_75t_L $master]} {
        set vt lvt
    } else {
        set vt none
    }
    dict incr counts "$kind $vt"
}
set report [open $out_dir/cell_counts.txt w]
dict for {key count} [lsort -stride 2 -index 0 $counts] {
    puts $report "$key $count"
}
close $report

# FLOPS BY CLOCK
# The scan chains are shared out by these counts, since a chain never crosses
# a domain and holds at most 400 flops.
set report [open $out_dir/flops_by_clock.txt w]
foreach clock {core_clk phy_clk ring_clk} {
    set flops 0
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        if {![get_property $cell is_macro]} { incr flops }
    }
    puts $report "$clock $flops"
}
close $report
