name,figure,value
psc_cluster,bench_fine_steps_per_kcycle,2103
psc_cluster,bench_issue_interval,3
psc_cluster,cell_area_um2,10387.4
psc_cluster,core_area_um2,319410
psc_cluster,die_area_um2,324319
psc_cluster,excepted_endpoints,4
psc_cluster,exceptions,8
psc_cluster,hold_slack_ns,0.009656
psc_cluster,issue_efficiency,0.985781
psc_cluster,max_delays_ns,1
psc_cluster,period_ns,1
psc_cluster,power_mw,485.422
psc_cluster,setup_slack_ns,0.013708
psc_cluster,synth_cells,47702
psc_cluster,timed_endpoints,49570
psc_cluster,wire_length_um,567268
psc_cluster_eco,bench_fine_steps_per_kcycle,2103
psc_cluster_eco,bench_issue_interval,3
psc_cluster_eco,cell_area_um2,10364.2
psc_cluster_eco,core_area_um2,319410
psc_cluster_eco,die_area_um2,324319
psc_cluster_eco,excepted_endpoints,4
psc_cluster_eco,exceptions,8
psc_cluster_eco,hold_slack_ns,0.009851
psc_cluster_eco,issue_efficiency,0.985781
psc_cluster_eco,max_delays_ns,1
psc_cluster_eco,period_ns,1
psc_cluster_eco,power_mw,485.424
psc_cluster_eco,setup_slack_ns,0.010487
psc_cluster_eco,synth_cells,47702
psc_cluster_eco,timed_endpoints,49570
psc_cluster_eco,wire_length_um,538763
psc_tile,bench_fine_steps_per_kcycle,2103
psc_tile,bench_issue_interval,3
psc_tile,cell_area_um2,8444.02
psc_tile,core_area_um2,22170.9
psc_tile,die_area_um2,23671.4
psc_tile,excepted_endpoints,0
psc_tile,exceptions,4
psc_tile,hold_slack_ns,0.013086
psc_tile,period_ns,1
psc_tile,power_mw,59.1852
psc_tile,setup_slack_ns,0.010996
psc_tile,synth_cells,56667
psc_tile,timed_endpoints,30080
psc_tile,wire_length_um,295801
