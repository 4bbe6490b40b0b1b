name,figure,value
dmvd,bench_ctu_cycles,5596
dmvd,bench_cu16_cycles,344
dmvd,cell_area_um2,12901.8
dmvd,core_area_um2,40510.7
dmvd,die_area_um2,42305.8
dmvd,excepted_endpoints,556
dmvd,exceptions,12
dmvd,hold_slack_ns,0.008702
dmvd,max_delays_ns,11.25
dmvd,period_ns,1.25
dmvd,power_mw,106.435
dmvd,setup_slack_ns,0.207127
dmvd,synth_cells,77820
dmvd,timed_endpoints,73415
dmvd,wire_length_um,554626
