name,figure,value
d2d_module,bench_cycles,3492
d2d_module,bench_fabric_to_phy_cycles,4
d2d_module,bench_fifo_to_fabric_cycles,5
d2d_module,bench_replay_cycles,5
d2d_module,bench_rx_gbps,2048
d2d_module,bench_stall_rx_gbps,2048
d2d_module,bench_tx_gbps,2048
d2d_module,bench_window_flits,64
d2d_module,cell_area_um2,3915.88
d2d_module,core_area_um2,9603.29
d2d_module,die_area_um2,9821.35
d2d_module,excepted_endpoints,1062
d2d_module,exceptions,20
d2d_module,hold_slack_ns,0.006633
d2d_module,max_delays_ns,11
d2d_module,period_ns,1
d2d_module,power_mw,35.4151
d2d_module,setup_slack_ns,0.090895
d2d_module,synth_cells,17891
d2d_module,timed_endpoints,27322
d2d_module,wire_length_um,170522
d2d_module_1g2,bench_cycles,3492
d2d_module_1g2,bench_fabric_to_phy_cycles,4
d2d_module_1g2,bench_fifo_to_fabric_cycles,5
d2d_module_1g2,bench_replay_cycles,5
d2d_module_1g2,bench_rx_gbps,2459
d2d_module_1g2,bench_stall_rx_gbps,2459
d2d_module_1g2,bench_tx_gbps,2459
d2d_module_1g2,bench_window_flits,64
d2d_module_1g2,cell_area_um2,4100.03
d2d_module_1g2,core_area_um2,9603.29
d2d_module_1g2,die_area_um2,9821.35
d2d_module_1g2,excepted_endpoints,1062
d2d_module_1g2,exceptions,20
d2d_module_1g2,hold_slack_ns,0.009229
d2d_module_1g2,max_delays_ns,10.833
d2d_module_1g2,period_ns,0.833
d2d_module_1g2,power_mw,43.012
d2d_module_1g2,setup_slack_ns,0.036675
d2d_module_1g2,synth_cells,18045
d2d_module_1g2,timed_endpoints,27322
d2d_module_1g2,wire_length_um,172862
pibgorn_d2d,bench_cycles,3492
pibgorn_d2d,bench_fabric_to_phy_cycles,4
pibgorn_d2d,bench_fifo_to_fabric_cycles,5
pibgorn_d2d,bench_replay_cycles,5
pibgorn_d2d,bench_rx_gbps,2048
pibgorn_d2d,bench_stall_rx_gbps,2048
pibgorn_d2d,bench_tx_gbps,2048
pibgorn_d2d,bench_window_flits,64
pibgorn_d2d,cell_area_um2,5999.73
pibgorn_d2d,core_area_um2,94085
pibgorn_d2d,die_area_um2,94977.5
pibgorn_d2d,excepted_endpoints,1258
pibgorn_d2d,exceptions,8
pibgorn_d2d,hold_slack_ns,0.010096
pibgorn_d2d,max_delays_ns,11
pibgorn_d2d,period_ns,1
pibgorn_d2d,power_mw,310.399
pibgorn_d2d,setup_slack_ns,0.044766
pibgorn_d2d,synth_cells,22851
pibgorn_d2d,timed_endpoints,58004
pibgorn_d2d,wire_length_um,397572
pibgorn_d2d_1g2,bench_cycles,3492
pibgorn_d2d_1g2,bench_fabric_to_phy_cycles,4
pibgorn_d2d_1g2,bench_fifo_to_fabric_cycles,5
pibgorn_d2d_1g2,bench_replay_cycles,5
pibgorn_d2d_1g2,bench_rx_gbps,2459
pibgorn_d2d_1g2,bench_stall_rx_gbps,2459
pibgorn_d2d_1g2,bench_tx_gbps,2459
pibgorn_d2d_1g2,bench_window_flits,64
pibgorn_d2d_1g2,cell_area_um2,6040.81
pibgorn_d2d_1g2,core_area_um2,94085
pibgorn_d2d_1g2,die_area_um2,94977.5
pibgorn_d2d_1g2,excepted_endpoints,1256
pibgorn_d2d_1g2,exceptions,8
pibgorn_d2d_1g2,hold_slack_ns,0.008131
pibgorn_d2d_1g2,max_delays_ns,10.833
pibgorn_d2d_1g2,period_ns,0.833
pibgorn_d2d_1g2,power_mw,375.661
pibgorn_d2d_1g2,setup_slack_ns,0.012127
pibgorn_d2d_1g2,synth_cells,23055
pibgorn_d2d_1g2,timed_endpoints,58003
pibgorn_d2d_1g2,wire_length_um,402951
