run,stage,level,cells,logic_cells,flops,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
01_first_synthesis,synthesis,compute_tile,37173,37032,6559,2,,,,,15364.6
01_first_synthesis,synthesis,stream_unit,36238,36235,9932,-7,,,,,16357.3
01_first_synthesis,synthesis,shuffle_engine,1967,1962,898,23,,,,,317.9
01_first_synthesis,resynthesis,compute_tile,35339,35336,7219,0,,,,,15260.7
01_first_synthesis,resynthesis,stream_unit,34298,34183,10524,-56,,,,,16583.4
01_first_synthesis,resynthesis,shuffle_engine,1984,1979,903,22,,,,,320.4
03_layout_estimate_derate,synthesis,compute_tile,35609,35606,7219,4,,,,,15318.5
03_layout_estimate_derate,synthesis,stream_unit,36758,36681,10524,-110,,,,,16604.2
03_layout_estimate_derate,placement,compute_tile,37567,36667,7219,3.7,0.0,24.1,0,0,16007.5
03_layout_estimate_derate,placement,stream_unit,41859,39019,10524,30.9,0.0,15.0,0,0,18030.6
04_placement_timing_repair,synthesis,compute_tile,35339,35336,7219,0,,,,,15260.7
04_placement_timing_repair,synthesis,stream_unit,34298,34183,10524,-56,,,,,16583.4
04_placement_timing_repair,synthesis,shuffle_engine,1984,1979,903,22,,,,,320.4
04_placement_timing_repair,placement,compute_tile,36941,35972,7219,3.3,0.0,22.7,0,0,15928.7
04_placement_timing_repair,placement,stream_unit,39308,36660,10524,33.3,0.0,17.0,0,0,17723.9
04_placement_timing_repair,placement,shuffle_engine,2808,1979,903,32.4,0.0,-11.5,0,0,457.3
06_placement_after_rtl_fixes,placement,compute_tile,36941,35972,7219,3.3,0.0,22.7,0,0,15928.7
06_placement_after_rtl_fixes,placement,stream_unit,39284,,,29.1,0.0,,0,0,
06_placement_after_rtl_fixes,placement,shuffle_engine,2794,,,24.8,0.0,-11.6,0,0,
07_tile_clock_tree_and_routing,clock_tree,compute_tile,37805,,7219,4.0,0.0,-14.2,,0,16038.6
07_tile_clock_tree_and_routing,global_route,compute_tile,38083,,7219,4.1,0.0,-15.5,0,0,16054.5
07_tile_clock_tree_and_routing,route,compute_tile,38083,,7219,6.4,0.0,-16.5,0,2,16054.7
