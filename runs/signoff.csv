name,figure,value
ifd_slice,bench_cycles_per_packet,4
ifd_slice,bench_latency_cycles,16
ifd_slice,cell_area_um2,4166.16
ifd_slice,core_area_um2,15409.6
ifd_slice,die_area_um2,16200
ifd_slice,excepted_endpoints,0
ifd_slice,exceptions,2
ifd_slice,hold_slack_ns,0.006757
ifd_slice,period_ns,0.8398
ifd_slice,power_mw,54.6251
ifd_slice,setup_slack_ns,0.001008
ifd_slice,synth_cells,28323
ifd_slice,timed_endpoints,17880
ifd_slice,wire_length_um,299663
