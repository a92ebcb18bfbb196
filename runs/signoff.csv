name,figure,value
ltj_engine,bench_cycles,31676
ltj_engine,bench_job_end_ns,39743
ltj_engine,bench_job_start_ns,136
ltj_engine,bench_probes_per_kcycle_per_context,166.3
ltj_engine,cell_area_um2,7173.7
ltj_engine,core_area_um2,25547
ltj_engine,die_area_um2,26252.2
ltj_engine,excepted_endpoints,0
ltj_engine,exceptions,2
ltj_engine,hold_slack_ns,0.005841
ltj_engine,period_ns,1.25
ltj_engine,power_mw,55.1982
ltj_engine,setup_slack_ns,0.058595
ltj_engine,synth_cells,43563
ltj_engine,timed_endpoints,34330
ltj_engine,wire_length_um,380856
