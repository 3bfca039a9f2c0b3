name,figure,value
llb_bridge,bench_rx_payload_mbps,33761
llb_bridge,bench_tx_payload_mbps,34075
llb_bridge,cell_area_um2,5410.71
llb_bridge,core_area_um2,17008.9
llb_bridge,die_area_um2,18229.4
llb_bridge,excepted_endpoints,2098
llb_bridge,exceptions,55
llb_bridge,hold_slack_ns,0.007402
llb_bridge,max_delays_ns,0.909
llb_bridge,period_ns,0.909
llb_bridge,power_mw,190.933
llb_bridge,setup_slack_ns,0.039213
llb_bridge,synth_cells,25591
llb_bridge,timed_endpoints,40786
llb_bridge,wire_length_um,251291
llb_bridge_compact,bench_rx_payload_mbps,33761
llb_bridge_compact,bench_tx_payload_mbps,34075
llb_bridge_compact,cell_area_um2,5473.05
llb_bridge_compact,core_area_um2,14229.1
llb_bridge_compact,die_area_um2,15341.4
llb_bridge_compact,excepted_endpoints,2098
llb_bridge_compact,exceptions,55
llb_bridge_compact,hold_slack_ns,0.008366
llb_bridge_compact,max_delays_ns,0.909
llb_bridge_compact,period_ns,0.909
llb_bridge_compact,power_mw,92.336
llb_bridge_compact,setup_slack_ns,0.020945
llb_bridge_compact,synth_cells,27041
llb_bridge_compact,timed_endpoints,41102
llb_bridge_compact,wire_length_um,246984
llb_bridge_eco,bench_rx_payload_mbps,33761
llb_bridge_eco,bench_tx_payload_mbps,34075
llb_bridge_eco,cell_area_um2,5699.88
llb_bridge_eco,core_area_um2,17008.9
llb_bridge_eco,die_area_um2,18229.4
llb_bridge_eco,excepted_endpoints,2098
llb_bridge_eco,exceptions,55
llb_bridge_eco,hold_slack_ns,0.007464
llb_bridge_eco,max_delays_ns,0.909
llb_bridge_eco,period_ns,0.909
llb_bridge_eco,power_mw,191.188
llb_bridge_eco,setup_slack_ns,0.029233
llb_bridge_eco,synth_cells,25591
llb_bridge_eco,timed_endpoints,40786
llb_bridge_eco,wire_length_um,256444
llb_bridge_fast,bench_rx_payload_mbps,33504
llb_bridge_fast,bench_tx_payload_mbps,34075
llb_bridge_fast,cell_area_um2,5509.83
llb_bridge_fast,core_area_um2,14229.1
llb_bridge_fast,die_area_um2,15341.4
llb_bridge_fast,excepted_endpoints,2098
llb_bridge_fast,exceptions,55
llb_bridge_fast,hold_slack_ns,0.004503
llb_bridge_fast,max_delays_ns,0.8
llb_bridge_fast,period_ns,0.8
llb_bridge_fast,power_mw,94.6389
llb_bridge_fast,setup_slack_ns,0.021995
llb_bridge_fast,synth_cells,27195
llb_bridge_fast,timed_endpoints,41118
llb_bridge_fast,wire_length_um,246570
llb_bridge_gated,bench_rx_payload_mbps,33761
llb_bridge_gated,bench_tx_payload_mbps,34075
llb_bridge_gated,cell_area_um2,5701.42
llb_bridge_gated,core_area_um2,17008.9
llb_bridge_gated,die_area_um2,18229.4
llb_bridge_gated,excepted_endpoints,2098
llb_bridge_gated,exceptions,55
llb_bridge_gated,hold_slack_ns,0.007464
llb_bridge_gated,max_delays_ns,0.909
llb_bridge_gated,period_ns,0.909
llb_bridge_gated,power_mw,92.0431
llb_bridge_gated,setup_slack_ns,0.031581
llb_bridge_gated,synth_cells,25754
llb_bridge_gated,timed_endpoints,40858
llb_bridge_gated,wire_length_um,257264
llb_bridge_metal,bench_rx_payload_mbps,33761
llb_bridge_metal,bench_tx_payload_mbps,34075
llb_bridge_metal,cell_area_um2,5473.05
llb_bridge_metal,core_area_um2,14229.1
llb_bridge_metal,die_area_um2,15341.4
llb_bridge_metal,excepted_endpoints,2098
llb_bridge_metal,exceptions,55
llb_bridge_metal,hold_slack_ns,0.00858
llb_bridge_metal,max_delays_ns,0.909
llb_bridge_metal,period_ns,0.909
llb_bridge_metal,power_mw,92.3365
llb_bridge_metal,setup_slack_ns,0.020941
llb_bridge_metal,synth_cells,26873
llb_bridge_metal,timed_endpoints,41102
llb_bridge_metal,wire_length_um,247227
