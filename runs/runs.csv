run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,record
tile_place_ii2,psc_tile,3_place,0.098,0.000,,,,11472,46,runs/tile_place.rst
tile_place_ii3,psc_tile,3_place,0.082,0.000,,,,11315,48,runs/tile_place.rst
cluster_place_1,psc_cluster,3_place,-0.429,-34.666,,,,212517,63,runs/cluster_place.rst
cluster_place_2,psc_cluster,3_place,-0.341,-47.890,,,,203362,63,runs/cluster_place.rst
