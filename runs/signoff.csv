name,figure,value
quagga_abw_eco,bench_triples_per_kcycle,500
quagga_abw_eco,cell_area_um2,6514.5
quagga_abw_eco,core_area_um2,88119.2
quagga_abw_eco,die_area_um2,148142
quagga_abw_eco,excepted_endpoints,870
quagga_abw_eco,exceptions,5
quagga_abw_eco,hold_slack_ns,0.005274
quagga_abw_eco,max_delays_ns,11.111
quagga_abw_eco,period_ns,1.111
quagga_abw_eco,power_mw,132.65
quagga_abw_eco,setup_slack_ns,0.010252
quagga_abw_eco,synth_cells,23608
quagga_abw_eco,timed_endpoints,28756
quagga_abw_eco,wire_length_um,1.20089e+06
quagga_abw_lp,bench_triples_per_kcycle,500
quagga_abw_lp,cell_area_um2,5512.74
quagga_abw_lp,core_area_um2,88119.2
quagga_abw_lp,die_area_um2,148142
quagga_abw_lp,excepted_endpoints,970
quagga_abw_lp,exceptions,7
quagga_abw_lp,hold_slack_ns,0.007771
quagga_abw_lp,max_delays_ns,11.111
quagga_abw_lp,multicycles,3
quagga_abw_lp,period_ns,1.111
quagga_abw_lp,power_mw,120.811
quagga_abw_lp,setup_slack_ns,0.016904
quagga_abw_lp,synth_cells,23774
quagga_abw_lp,timed_endpoints,28999
quagga_abw_lp,wire_length_um,1.18015e+06
quagga_abw_window,bench_triples_per_kcycle,500
quagga_abw_window,cell_area_um2,6554.41
quagga_abw_window,core_area_um2,88119.2
quagga_abw_window,die_area_um2,148142
quagga_abw_window,excepted_endpoints,970
quagga_abw_window,exceptions,7
quagga_abw_window,hold_slack_ns,0.000483
quagga_abw_window,max_delays_ns,11.111
quagga_abw_window,multicycles,3
quagga_abw_window,period_ns,1.111
quagga_abw_window,power_mw,132.545
quagga_abw_window,setup_slack_ns,0.010788
quagga_abw_window,synth_cells,23774
quagga_abw_window,timed_endpoints,28999
quagga_abw_window,wire_length_um,1.20316e+06
quagga_tile,bench_triples_per_kcycle,500
quagga_tile,cell_area_um2,3953.7
quagga_tile,core_area_um2,11384.1
quagga_tile,die_area_um2,12345.2
quagga_tile,excepted_endpoints,0
quagga_tile,exceptions,1
quagga_tile,hold_slack_ns,0.010587
quagga_tile,period_ns,1.111
quagga_tile,power_mw,14.3519
quagga_tile,setup_slack_ns,0.040601
quagga_tile,synth_cells,24423
quagga_tile,timed_endpoints,20325
quagga_tile,wire_length_um,199269
quagga_tile_lp,bench_triples_per_kcycle,500
quagga_tile_lp,cell_area_um2,3954.01
quagga_tile_lp,core_area_um2,11384.1
quagga_tile_lp,die_area_um2,12345.2
quagga_tile_lp,excepted_endpoints,0
quagga_tile_lp,exceptions,1
quagga_tile_lp,hold_slack_ns,0.010688
quagga_tile_lp,period_ns,1.111
quagga_tile_lp,power_mw,13.0882
quagga_tile_lp,setup_slack_ns,0.01665
quagga_tile_lp,synth_cells,24261
quagga_tile_lp,timed_endpoints,20328
quagga_tile_lp,wire_length_um,199294
