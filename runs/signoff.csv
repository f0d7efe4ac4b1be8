name,figure,value
mcs_frontend,bench_bist_cycles,5126
mcs_frontend,bench_reads_per_kcycle,1000
mcs_frontend,bench_steady_from_ns,1555
mcs_frontend,bench_steady_to_ns,2666
mcs_frontend,cell_area_um2,3676.07
mcs_frontend,core_area_um2,8922.09
mcs_frontend,die_area_um2,9340.7
mcs_frontend,excepted_endpoints,0
mcs_frontend,exceptions,8
mcs_frontend,hold_slack_ns,0.006519
mcs_frontend,period_ns,1.111
mcs_frontend,power_mw,14.1799
mcs_frontend,setup_slack_ns,0.164561
mcs_frontend,synth_cells,18554
mcs_frontend,timed_endpoints,33596
mcs_frontend,wire_length_um,116730
mcs_qsched,bench_bist_cycles,5126
mcs_qsched,bench_reads_per_kcycle,1000
mcs_qsched,bench_steady_from_ns,1555
mcs_qsched,bench_steady_to_ns,2666
mcs_qsched,cell_area_um2,5495.44
mcs_qsched,core_area_um2,14172.3
mcs_qsched,die_area_um2,14702.6
mcs_qsched,excepted_endpoints,0
mcs_qsched,exceptions,8
mcs_qsched,hold_slack_ns,0.007275
mcs_qsched,period_ns,1.111
mcs_qsched,power_mw,19.5013
mcs_qsched,setup_slack_ns,0.007664
mcs_qsched,synth_cells,34230
mcs_qsched,timed_endpoints,38322
mcs_qsched,wire_length_um,353686
mcs_top,bench_bist_cycles,5126
mcs_top,bench_reads_per_kcycle,1000
mcs_top,bench_steady_from_ns,1555
mcs_top,bench_steady_to_ns,2666
mcs_top,cell_area_um2,1951.62
mcs_top,core_area_um2,92991.7
mcs_top,die_area_um2,94952.5
mcs_top,excepted_endpoints,1670
mcs_top,exceptions,24
mcs_top,hold_slack_ns,0.010012
mcs_top,max_delays_ns,1.111
mcs_top,multicycles,17
mcs_top,period_ns,1.111
mcs_top,power_mw,98.9446
mcs_top,setup_slack_ns,0.152681
mcs_top,synth_cells,5690
mcs_top,timed_endpoints,23252
mcs_top,wire_length_um,445895
