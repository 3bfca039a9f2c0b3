# PORT GROUPS
# The groups that the model check compares, by name, in the order of its
# table. Scan covers the chains and the two test controls.
proc port_groups {} {
  set in {direction == input}
  set out {direction == output}
  return [list \
    isp_in   [get_ports -filter $in isp_*] \
    isp_out  [get_ports -filter $out isp_*] \
    cam_in   [get_ports -filter $in cam_*] \
    cam_out  [get_ports -filter $out cam_*] \
    phy_rx   [get_ports phy_rx_*] \
    phy_tx   [get_ports phy_tx_*] \
    ring_in  [get_ports ring_in_*] \
    ring_out [get_ports ring_out_*] \
    scan_in  [get_ports {scan_in* scan_en test_mode}] \
    scan_out [get_ports scan_out*] \
    reset    [get_ports {core_rst_n phy_rst_n ring_rst_n}]]
}

# Worst setup and hold slack of every group, one line each, in ps. A group
# with no timed path is written as none.
proc write_group_slack {file scene} {
  set out [open $file w]
  foreach {name ports} [port_groups] {
    set side [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set worst none
      foreach path [find_timing_paths $side $ports -path_delay $delay -scenes $scene \
                      -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      puts $out "$name $check $worst"
    }
  }
  close $out
}
