name,figure,value
ifd_slice,bench_cycles_per_packet,4
ifd_slice,bench_latency_cycles,16
ifd_slice,cell_area_um2,4074.72
ifd_slice,core_area_um2,15409.6
ifd_slice,die_area_um2,16200
ifd_slice,excepted_endpoints,0
ifd_slice,exceptions,2
ifd_slice,hold_slack_ns,0.003103
ifd_slice,period_ns,0.8398
ifd_slice,power_mw,54.1622
ifd_slice,setup_slack_ns,0.012041
ifd_slice,synth_cells,26407
ifd_slice,timed_endpoints,17996
ifd_slice,wire_length_um,307797
ifd_top,bench_cycles_per_packet,4
ifd_top,bench_latency_cycles,16
ifd_top,cell_area_um2,4526.8
ifd_top,core_area_um2,171427
ifd_top,die_area_um2,173768
ifd_top,excepted_endpoints,136
ifd_top,exceptions,9
ifd_top,hold_slack_ns,-0.00408
ifd_top,max_delays_ns,0.8398
ifd_top,period_ns,0.8398
ifd_top,power_mw,463.322
ifd_top,setup_slack_ns,-0.06096
ifd_top,synth_cells,18282
ifd_top,timed_endpoints,42969
ifd_top,wire_length_um,967884
