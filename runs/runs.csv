run,stage,level,cells,logic_cells,flops,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
01_first_synthesis,synthesis,compute_tile,37173,37032,6559,2,,,,,15364.6
01_first_synthesis,synthesis,stream_unit,36238,36235,9932,-7,,,,,16357.3
01_first_synthesis,synthesis,shuffle_engine,1967,1962,898,23,,,,,317.9
01_first_synthesis,resynthesis,compute_tile,35339,35336,7219,0,,,,,15260.7
01_first_synthesis,resynthesis,stream_unit,34298,34183,10524,-56,,,,,16583.4
01_first_synthesis,resynthesis,shuffle_engine,1984,1979,903,22,,,,,320.4
