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
