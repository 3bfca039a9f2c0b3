tb/llb_ref_pkg.sv
tb/llb_deskew_pkg.sv
tb/llb_link_pkg.sv
tb/llb_scoreboard_pkg.sv
tb/llb_partner.sv
tb/llb_cam_driver.sv
tb/llb_isp_monitor.sv
tb/llb_ring_master.sv
tb/llb_tb.sv
