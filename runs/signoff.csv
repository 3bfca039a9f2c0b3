name,figure,value
llb_bridge,bench_rx_payload_mbps,33761
llb_bridge,bench_tx_payload_mbps,34075
llb_bridge,cell_area_um2,5955.64
llb_bridge,core_area_um2,17008.9
llb_bridge,die_area_um2,18229.4
llb_bridge,excepted_endpoints,2098
llb_bridge,exceptions,55
llb_bridge,hold_slack_ns,0.005695
llb_bridge,max_delays_ns,0.909
llb_bridge,period_ns,0.909
llb_bridge,power_mw,191.165
llb_bridge,setup_slack_ns,0.048364
llb_bridge,synth_cells,25591
llb_bridge,timed_endpoints,40786
llb_bridge,wire_length_um,269685
