name,figure,value
dmvd,bench_ctu_cycles,5607
dmvd,bench_cu16_cycles,348
dmvd,cell_area_um2,12364
dmvd,core_area_um2,40510.7
dmvd,die_area_um2,42305.8
dmvd,excepted_endpoints,816
dmvd,exceptions,12
dmvd,hold_slack_ns,0.005778
dmvd,max_delays_ns,11.25
dmvd,period_ns,1.25
dmvd,power_mw,109.393
dmvd,setup_slack_ns,0.200316
dmvd,synth_cells,74299
dmvd,timed_endpoints,70883
dmvd,wire_length_um,548736
