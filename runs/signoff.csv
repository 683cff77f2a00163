name,figure,value
quagga_tile,bench_triples_per_kcycle,250
quagga_tile,cell_area_um2,3351.08
quagga_tile,core_area_um2,10337.1
quagga_tile,die_area_um2,11253.4
quagga_tile,excepted_endpoints,0
quagga_tile,exceptions,1
quagga_tile,hold_slack_ns,0.009129
quagga_tile,period_ns,1.111
quagga_tile,power_mw,12.8279
quagga_tile,setup_slack_ns,0.036188
quagga_tile,synth_cells,20275
quagga_tile,timed_endpoints,17732
quagga_tile,wire_length_um,171344
