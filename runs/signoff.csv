name,figure,value
casement_sre,bench_flush_to_response_cycles,9
casement_sre,bench_flushes_per_kcycle,1000
casement_sre,bench_placement_to_sack_cycles,7
casement_sre,bench_placements_per_kcycle,1000
casement_sre,cell_area_um2,12305.4
casement_sre,core_area_um2,43677
casement_sre,die_area_um2,45538.6
casement_sre,excepted_endpoints,300
casement_sre,exceptions,18
casement_sre,hold_slack_ns,0.012242
casement_sre,max_delays_ns,15.952
casement_sre,period_ns,0.952
casement_sre,power_mw,136.455
casement_sre,setup_slack_ns,0.071279
casement_sre,synth_cells,71654
casement_sre,timed_endpoints,66784
casement_sre,wire_length_um,929452
