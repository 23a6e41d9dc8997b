run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,record
tile_place_ii2,psc_tile,3_place,0.098,0.000,,,,11472,46,runs/tile_place.rst
tile_place_ii3,psc_tile,3_place,0.082,0.000,,,,11315,48,runs/tile_place.rst
cluster_place_1,psc_cluster,3_place,-0.429,-34.666,,,,212517,63,runs/cluster_place.rst
cluster_place_2,psc_cluster,3_place,-0.341,-47.890,,,,203362,63,runs/cluster_place.rst
cluster_place_3,psc_cluster,3_place,-0.551,-60.577,,,,201772,62,runs/cluster_place.rst
cluster_place_4,psc_cluster,3_place,-0.136,-0.911,,,,203361,63,runs/cluster_place.rst
cluster_place_5,psc_cluster,3_place,-0.243,-3.835,,,,203234,63,runs/cluster_place.rst
cluster_place_6,psc_cluster,3_place,-0.070,-1.661,,,,201689,62,runs/cluster_place.rst
cluster_place_7,psc_cluster,3_place,-0.272,-8.923,,,,201748,62,runs/cluster_place.rst
cluster_place_8,psc_cluster,3_place,-0.093,-0.981,,,,201647,62,runs/cluster_place.rst
cluster_place_9,psc_cluster,3_place,-0.042,-0.044,,,,201747,62,runs/cluster_place.rst
cluster_place_10,psc_cluster,3_place,-0.168,-4.012,,,,201792,62,runs/cluster_place.rst
tile_route,psc_tile,6_final,0.015,0.000,0.015,0,0,8476,52,runs/tile_route.rst
cluster_cts,psc_cluster,4_cts,-0.249,-54.075,-0.301,,,,,runs/cluster_route.rst
cluster_grt_1,psc_cluster,5_1_grt,,,,,,,,runs/cluster_route.rst
cluster_place_11,psc_cluster,3_place,-0.346,-19.299,,,,201850,62,runs/cluster_route.rst
cluster_grt_2,psc_cluster,5_1_grt,,,,137728,,,,runs/cluster_route.rst
cluster_place_12,psc_cluster,3_place,-0.143,-3.807,,,,201721,62,runs/cluster_route.rst
cluster_grt_3b,psc_cluster,5_1_grt,,,,22503,,,,runs/cluster_route.rst
cluster_cts_3,psc_cluster,4_cts,-0.140,-0.149,-0.104,,,,,runs/cluster_route.rst
cluster_grt_5a,psc_cluster,5_1_grt,,,,415,,,,runs/cluster_route.rst
cluster_route_1,psc_cluster,5_2_route,,,,368,19820,,,runs/cluster_route.rst
cluster_place_13,psc_cluster,3_place,-0.182,-7.061,,,,201700,62,runs/cluster_route.rst
cluster_cts_4,psc_cluster,4_cts,-0.169,-0.330,-0.071,,,,,runs/cluster_route.rst
cluster_route_2,psc_cluster,5_2_route,,,,331,2347,,,runs/cluster_route.rst
tile_eco,psc_tile,6_final,0.015,0.000,0.015,0,0,8476,52,runs/tile_route.rst
cluster_route_3,psc_cluster,5_2_route,,,,331,122,,,runs/cluster_route.rst
cluster_hold_1,psc_cluster,4_cts,,,-0.154,,,,,runs/cluster_route.rst
tile_names_base,psc_tile,1_synth,,,,,,10297,,runs/tile_names.rst
tile_names_hook,psc_tile,1_synth,,,,,,10260,,runs/tile_names.rst
tile_names_keep,psc_tile,1_synth,,,,,,10321,,runs/tile_names.rst
tile_names_reset,psc_tile,1_synth,,,,,,10269,,runs/tile_names.rst
cluster_names_base,psc_cluster,1_synth,,,,,,99748,,runs/cluster_names.rst
cluster_names_arrays,psc_cluster,1_synth,,,,,,99691,,runs/cluster_names.rst
cluster_names_hook,psc_cluster,1_synth,,,,,,99717,,runs/cluster_names.rst
views_tile,psc_tile,6_final,0.015,0.000,0.015,,,,,runs/views.rst
views_cluster,psc_cluster,6_final,-1.618,-207.669,-0.800,,,,,runs/views.rst
cluster_scan_place,psc_cluster,3_place,-0.183,-5.692,,,,201774,62,runs/cluster_scan.rst
cluster_ir_1,psc_cluster,6_final,,,,,,,,runs/cluster_ir.rst
tile_rebuild_fix1,psc_tile,6_final,,,,,0,8444,52.8,runs/tile_rebuild.rst
tile_rebuild_fix2,psc_tile,6_final,0.011,0.000,0.013,,0,8444,52.8,runs/tile_rebuild.rst
cluster_eco_trial_1,psc_cluster,eco_trial,,,,897,331,,,runs/cluster_eco.rst
cluster_eco_trial_2,psc_cluster,eco_trial,,,,790,319,,,runs/cluster_eco.rst
cluster_eco_trial_3,psc_cluster,eco_trial,,,,,2,,,runs/cluster_eco.rst
cluster_eco_trial_cts,psc_cluster,eco_trial,,,,,103,,,runs/cluster_eco.rst
cluster_place_14,psc_cluster,3_place,-0.163,-5.536,,,,198012,62,runs/cluster_grt.rst
cluster_place_15,psc_cluster,3_place,-0.107,-0.617,,,,,62,runs/cluster_grt.rst
cluster_place_16,psc_cluster,3_place,-0.106,-0.554,,,,198112,62,runs/cluster_grt.rst
cluster_cts_5,psc_cluster,4_cts,-0.180,,-0.040,,,,,runs/cluster_grt.rst
cluster_cts_6,psc_cluster,4_cts,,,0.018,,,,,runs/cluster_grt.rst
cluster_cts_7,psc_cluster,4_cts,-0.154,,-0.043,,,,,runs/cluster_grt.rst
cluster_grt_6,psc_cluster,5_1_grt,-2.993,-564.947,,1341,,,,runs/cluster_grt.rst
cluster_grt_7,psc_cluster,5_1_grt,-2.287,-522.950,,1369,,,,runs/cluster_grt.rst
cluster_grt_8,psc_cluster,5_1_grt,-2.810,-526.443,,1615,,,,runs/cluster_grt.rst
cluster_grt_12,psc_cluster,5_1_grt,-3.440,-219.274,,1508,,,,runs/cluster_grt.rst
cluster_grt_13,psc_cluster,5_1_grt,-4.391,-213.780,,1617,,,,runs/cluster_grt.rst
cluster_place_17,psc_cluster,3_place,-0.228,-16.903,,,,,,runs/cluster_grt.rst
cluster_cts_8,psc_cluster,4_cts,-0.259,,0.019,,,,,runs/cluster_grt.rst
cluster_grt_14,psc_cluster,5_1_grt,-0.716,-12.830,,680,,,,runs/cluster_grt.rst
cluster_place_18,psc_cluster,3_place,-0.588,-56.447,,,,,,runs/cluster_grt.rst
cluster_place_19,psc_cluster,3_place,-0.636,-39.488,,,,,,runs/cluster_grt.rst
cluster_cts_9,psc_cluster,4_cts,-0.389,,0.017,,,,,runs/cluster_grt.rst
cluster_grt_15,psc_cluster,5_1_grt,-0.704,-10.574,,317,,,,runs/cluster_grt.rst
cluster_place_20,psc_cluster,3_place,-0.543,-40.678,,,,,,runs/cluster_grt.rst
cluster_place_21,psc_cluster,3_place,-0.135,-3.143,,,,,,runs/cluster_grt.rst
cluster_cts_10,psc_cluster,4_cts,-0.096,,-0.023,,,,,runs/cluster_grt.rst
cluster_grt_16,psc_cluster,5_1_grt,-0.125,-9.453,,2,,,,runs/cluster_grt.rst
cluster_route_4,psc_cluster,5_route,,,,,0,,,runs/cluster_route.rst
cluster_fix_3,psc_cluster,6_final,-0.055,,0.020,,0,,,runs/cluster_route.rst
cluster_fix_4,psc_cluster,6_0_hold,-0.176,,0.009,,,,,runs/cluster_fix.rst
cluster_fix_5,psc_cluster,6_0_recover,-0.050,,0.022,,,,,runs/cluster_fix.rst
cluster_fixb,psc_cluster,6_0_recover2,-0.091,,-0.056,,,,,runs/cluster_fix.rst
cluster_fixc,psc_cluster,6_final,-0.050,,0.022,,0,,,runs/cluster_fix.rst
cluster_fix2,psc_cluster,6_final,-0.100,,0.022,,0,,,runs/cluster_fix.rst
cluster_fix3,psc_cluster,6_final,-0.013,,,,0,,,runs/cluster_fix.rst
cluster_eco_21,psc_cluster,6_final,-0.107,,0.005,,144,,,runs/cluster_eco.rst
cluster_cts_11,psc_cluster,4_1_cts,-0.096,,,,,,,runs/cluster_clock.rst
cluster_cts_lift,psc_cluster,4_1_cts,-0.103,,,,,,,runs/cluster_clock.rst
cluster_fix3_1224,psc_cluster,6_final,0.006,,0.006,,0,,,runs/cluster_fix.rst
cluster_eco_22,psc_cluster,6_0_detailed_route,,,,,98,,,runs/cluster_eco.rst
cluster_eco_23,psc_cluster,6_final,,,,,213,,,runs/cluster_eco.rst
cluster_eco_24,psc_cluster,6_0_detailed_route,,,,,67,,,runs/cluster_eco.rst
cluster_eco_25,psc_cluster,6_0_detailed_route,,,,,91,,,runs/cluster_eco.rst
cluster_eco_26,psc_cluster,6_final,,,,,61,,,runs/cluster_eco.rst
cluster_cts_trunk,psc_cluster,4_1_cts,-0.095,,,,,,,runs/cluster_clock.rst
cluster_cts_trunk_pa,psc_cluster,4_1_cts,-0.087,,,,,,,runs/cluster_clock.rst
held_trim,psc_cluster,6_final,0.0137,,0.0097,,0,,,runs/held_write.rst
held_eco,psc_cluster,6_final,,,,,60,,,runs/held_write.rst
held_eco_fix,psc_cluster,6_final,-0.0344,,0.0099,,226,,,runs/held_write.rst
held_eco_fix_round1,psc_cluster,6_0_routed,,,,,10,,,runs/held_write.rst
held_eco_fix_round2,psc_cluster,6_0_routed,,,,,8,,,runs/held_write.rst
held_eco_swap,psc_cluster,6_final,0.0105,,0.0099,,8,,,runs/held_write.rst
held_eco_clear,psc_cluster,6_final,0.0105,,0.0099,,0,,,runs/held_write.rst
