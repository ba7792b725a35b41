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
09_tile_routed_and_signed_off,placement,compute_tile,37172,,7219,4.6,0.0,21.3,0,0,
09_tile_routed_and_signed_off,clock_tree,compute_tile,37790,,7219,10.0,0.0,1.6,,0,
09_tile_routed_and_signed_off,global_route,compute_tile,,,7219,3.8,0.0,0.4,0,0,
09_tile_routed_and_signed_off,route,compute_tile,38158,,7219,2.5,0.0,1.8,0,0,
10_stream_unit_routed,placement,stream_unit,39644,,10524,37.6,0.0,-28.0,0,0,6676.6
10_stream_unit_routed,clock_tree,stream_unit,41270,,10524,-5.1,-7.0,3.2,,0,6708.0
10_stream_unit_routed,global_route,stream_unit,41943,,10524,-0.3,-0.3,5.3,0,0,6757.5
10_stream_unit_routed,route,stream_unit,41943,,10524,3.7,0.0,5.1,0,0,6757.6
11_top_routed_and_flat_timing,placement,shuffle_engine,2687,,903,-4.4,-8.7,-2.6,0,0,753.2
11_top_routed_and_flat_timing,clock_tree,shuffle_engine,2846,,903,-1.1,-1.1,-23.0,,0,464.2
11_top_routed_and_flat_timing,global_route,shuffle_engine,3305,,903,19.7,0.0,-36.4,0,0,493.8
11_top_routed_and_flat_timing,route,shuffle_engine,3306,,903,30.4,0.0,-35.5,0,0,493.5
11_top_routed_and_flat_timing,clock_tree,compute_tile,37840,,7219,10.0,0.0,1.6,,0,5775.6
11_top_routed_and_flat_timing,global_route,compute_tile,38033,,7219,12.5,0.0,5.3,0,0,5817.9
11_top_routed_and_flat_timing,route,compute_tile,38033,,7219,5.8,0.0,3.0,0,0,5817.8
13_hold_into_the_tile,clock_tree,compute_tile,37584,,7219,9.3,0.0,0.9,,,5744.7
13_hold_into_the_tile,global_route,compute_tile,37906,,7219,6.5,0.0,5.2,,0,5796.8
13_hold_into_the_tile,route,compute_tile,37906,,7219,8.4,0.0,3.6,,0,5796.9
13_hold_into_the_tile,clock_tree,shuffle_engine,2823,,903,-8.9,-17.3,-27.1,,,464.8
13_hold_into_the_tile,global_route,shuffle_engine,3452,,903,16.6,0.0,-26.7,,0,503.9
13_hold_into_the_tile,route,shuffle_engine,3453,,903,24.7,0.0,-30.0,,0,504.8
14_top_hold_cells_and_drop,clock_tree,shuffle_engine,2795,,903,-8.9,-17.3,-27.1,,,463.2
14_top_hold_cells_and_drop,global_route,shuffle_engine,2796,,903,20.2,0.0,-29.9,,0,463.2
14_top_hold_cells_and_drop,route,shuffle_engine,2797,,903,18.3,0.0,-27.7,,0,464.5
14_top_hold_cells_and_drop,global_route,stream_unit,,,,-83.2,,-1.0,,,
14_top_hold_cells_and_drop,global_route,stream_unit,,,,-45.2,-245.4,-3.5,,,
14_top_hold_cells_and_drop,global_route,stream_unit,,,,-92.9,,0.8,,,
14_top_hold_cells_and_drop,global_route,stream_unit,42081,,,-59.6,-403.6,4.3,,,6760.6
14_top_hold_cells_and_drop,global_route,stream_unit,42778,,,-47.9,-2796.5,0.3,,,6847.3
15_input_station_and_stream_closure,global_route,stream_unit,,,,-17.6,,,,,
15_input_station_and_stream_closure,global_route,stream_unit,,,,-32.3,-1659.5,3.3,,,
15_input_station_and_stream_closure,placement,stream_unit,40749,,,-1.0,,,,,6842.4
15_input_station_and_stream_closure,clock_tree,stream_unit,41791,,,6.9,0.0,3.1,,,6822.7
15_input_station_and_stream_closure,global_route,stream_unit,42508,,,-17.3,-66.4,1.2,,,6868.6
15_input_station_and_stream_closure,route,stream_unit,42508,,,-2.8,-2.8,1.2,,0,6868.6
15_input_station_and_stream_closure,eco,stream_unit,42521,,,-2.8,-2.8,1.3,,0,6869.5
15_input_station_and_stream_closure,route,compute_tile,37907,,,7.9,0.0,5.2,,0,5796.9
15_input_station_and_stream_closure,route,shuffle_engine,4588,,,-12.2,-109.5,-16.3,,0,
15_input_station_and_stream_closure,route,shuffle_engine,4479,,,0.0,0.0,-13.7,,0,
15_input_station_and_stream_closure,route,shuffle_engine,4447,,,-13.4,,-17.6,,0,
15_input_station_and_stream_closure,route,shuffle_engine,,,,-6.8,,-11.8,,0,
15_input_station_and_stream_closure,clock_tree,shuffle_engine,4127,,,5.0,0.0,-21.7,,,636.8
15_input_station_and_stream_closure,global_route,shuffle_engine,4228,,,20.4,0.0,-22.5,,0,646.3
15_input_station_and_stream_closure,route,shuffle_engine,4230,,,14.5,0.0,-23.7,,0,646.8
15_input_station_and_stream_closure,eco,shuffle_engine,4232,,,14.6,0.0,-23.7,,0,646.9
16_output_station,global_route,shuffle_engine,,,,,,,11744,,
16_output_station,global_route,shuffle_engine,,,,,,,12663,,
16_output_station,global_route,shuffle_engine,,,,,,,6530,,
16_output_station,global_route,shuffle_engine,,,,,,,7890,,
16_output_station,global_route,stream_unit,,,,-36.3,-158.1,-2.1,,,
16_output_station,placement,stream_unit,40840,,,33.1,0.0,-42.9,,,6838.6
16_output_station,clock_tree,stream_unit,41952,,,-5.5,-5.5,0.6,,,6824.4
16_output_station,global_route,stream_unit,42760,,,-13.9,-92.8,2.0,,,6892.5
16_output_station,route,stream_unit,42760,,,-2.2,-3.8,-1.7,,0,6892.6
16_output_station,eco,stream_unit,42769,,,-2.4,-3.9,2.2,,0,6893.4
16_output_station,placement,shuffle_engine,5724,,,42.1,0.0,10.0,,,1220.9
16_output_station,clock_tree,shuffle_engine,6286,,,2.1,0.0,5.9,,,967.2
16_output_station,global_route,shuffle_engine,6325,,,5.9,0.0,5.6,0,,980.6
16_output_station,route,shuffle_engine,6326,,,13.6,0.0,8.7,,0,980.4
16_output_station,eco,shuffle_engine,6328,,,13.7,0.0,7.3,,0,980.6
17_extraction_and_port_clocks,route,compute_tile,37907,,,7.0,0.0,4.0,,0,5797.1
17_extraction_and_port_clocks,route,stream_unit,42760,,,-5.9,-10.8,0.7,,0,6892.7
17_extraction_and_port_clocks,eco,stream_unit,42763,,,0.9,0.0,2.6,,0,6893.0
17_extraction_and_port_clocks,placement,shuffle_engine,5739,,,35.5,0.0,9.3,,,1221.8
17_extraction_and_port_clocks,clock_tree,shuffle_engine,6389,,,2.3,0.0,5.1,,,973.5
17_extraction_and_port_clocks,global_route,shuffle_engine,6396,,,1.8,0.0,5.6,1,,974.3
17_extraction_and_port_clocks,route,shuffle_engine,6403,,,15.5,0.0,3.2,,0,974.5
17_extraction_and_port_clocks,eco,shuffle_engine,6405,,,15.5,0.0,3.3,,0,975.0
18_stream_reset_budget_and_four_state_bench,route,shuffle_engine,6404,,,15.5,0.0,3.2,,0,974.6
18_stream_reset_budget_and_four_state_bench,eco,shuffle_engine,6406,,,15.5,0.0,3.3,,0,975.1
19_supply_pin_pieces_and_top_drop,route,shuffle_engine,6404,,,15.5,0.0,3.2,,0,974.6
19_supply_pin_pieces_and_top_drop,eco,shuffle_engine,6406,,,15.5,0.0,3.3,,0,975.1
20_clean_signoff_release,route,compute_tile,37907,,,7.0,0.0,4.0,,0,5797.1
20_clean_signoff_release,route,stream_unit,42760,,,-5.9,-10.8,0.7,,0,6892.7
20_clean_signoff_release,eco,stream_unit,42763,,,0.9,0.0,2.6,,0,6893.0
20_clean_signoff_release,route,shuffle_engine,6404,,,15.5,0.0,3.2,,0,974.6
20_clean_signoff_release,eco,shuffle_engine,6406,,,15.5,0.0,3.3,,0,975.1
21_load_done_release,global_route,shuffle_engine,,,,-25.3,-171.0,5.3,,,
21_load_done_release,clock_tree,shuffle_engine,6347,,,3.2,0.0,5.3,,,975.1
21_load_done_release,global_route,shuffle_engine,7036,,,19.4,0.0,5.3,,,1031.2
21_load_done_release,route,compute_tile,37907,,,7.0,0.0,4.0,,0,5797.1
21_load_done_release,route,stream_unit,42760,,,-5.9,-10.8,0.7,,0,6892.7
21_load_done_release,eco,stream_unit,42763,,,0.9,0.0,2.6,,0,6893.0
21_load_done_release,route,shuffle_engine,7041,,,24.0,0.0,4.7,,0,1031.2
21_load_done_release,eco,shuffle_engine,7041,,,24.0,0.0,4.7,,0,1031.2
22_make_signoff_clean,route,compute_tile,37907,,,7.0,0.0,4.0,,0,5797.1
22_make_signoff_clean,route,stream_unit,42760,,,-5.9,-10.8,0.7,,0,6892.7
22_make_signoff_clean,eco,stream_unit,42763,,,0.9,0.0,2.6,,0,6893.0
22_make_signoff_clean,route,shuffle_engine,7041,,,24.0,0.0,4.7,,0,1031.2
22_make_signoff_clean,eco,shuffle_engine,7041,,,24.0,0.0,4.7,,0,1031.2
