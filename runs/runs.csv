run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
tile-place-repair,place (no setup repair),-56.9,-1498.1,7.3,,,6996
tile-place-repair,place (repair before legalization),-47.8,-902.9,7.3,,,6998
tile-place-repair,place (repair after legalization),-2.9,-4.3,7.3,,,7000
tile-cts-stitch,cts (chains by location),0.0,0.0,8.6,,,7497
tile-cts-stitch,cts (chains by clock net),0.0,0.0,9.4,,,5815
tile-route-congestion,global route (incremental placement),,,,69788,,5815
tile-route-congestion,place (full placement around slices),0.0,0.0,10.7,,,5505
tile-route-congestion,cts (full placement around slices),0.0,0.0,9.0,,,5905
tile-route-congestion,global route (full placement around slices),,,,236,,5905
tile-signoff-first,signoff (first routed tile),-8.7,-83.2,-36.8,,13783,5897
top-place,place (provisional three-lane tile outline),-254.3,-17557.1,-6.3,,,
top-place,place (two-lane tile abstract),-87.3,-559.2,-3.9,,,
top-place-units,place (scan outputs below tile 7),34.7,0,-2.9,,,
