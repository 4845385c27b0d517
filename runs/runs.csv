run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_um2,cells,utilization,rtl,note
1,chu_tile,place,-53.3,-686.7,23.7,,,24323.6,144684,0.6981,rtl,"first placement of the tile RTL, electrical repair only"
2,chu_tile,place,7.4,0.0,23.7,,,24368.5,144990,0.7006,rtl,repair_timing added at placement
3,chu,place,-253.0,-111143.0,26.7,,,18682.6,117896,0.1576,rtl,first placement of the top RTL on the placed tile views
4,chu_tile,place,2.4,0.0,19.7,,,24251.3,144402,0.6986,rtl,rerun on the tile RTL of the next revision
