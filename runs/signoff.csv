name,figure,value
vlu,bench_hit_groups_per_cycle,1
vlu,bench_steady_end_ns,672.2
vlu,bench_steady_start_ns,297.2
vlu,cell_area_um2,12382
vlu,core_area_um2,22993.9
vlu,die_area_um2,24359.1
vlu,excepted_endpoints,928
vlu,exceptions,9
vlu,hold_slack_ns,0.007609
vlu,max_delays_ns,11.25
vlu,period_ns,1.25
vlu,power_mw,103.554
vlu,setup_slack_ns,-0.074643
vlu,synth_cells,64173
vlu,timed_endpoints,60358
vlu,wire_length_um,941997
