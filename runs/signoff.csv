name,figure,value
psc_tile,bench_fine_steps_per_kcycle,2103
psc_tile,bench_issue_interval,3
psc_tile,cell_area_um2,8476.21
psc_tile,core_area_um2,22618.8
psc_tile,die_area_um2,24141.7
psc_tile,excepted_endpoints,0
psc_tile,exceptions,4
psc_tile,hold_slack_ns,0.015393
psc_tile,period_ns,1
psc_tile,power_mw,59.007
psc_tile,setup_slack_ns,0.015254
psc_tile,synth_cells,57446
psc_tile,timed_endpoints,30076
psc_tile,wire_length_um,299317
