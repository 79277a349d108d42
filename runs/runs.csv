run,commit,stage,wns_func_a_ps,tns_func_a_ps,wns_func_b_ps,tns_func_b_ps,wns_scan_shift_ps,hold_ps,overflow,drc,area_um2,utilization_pct,cells
001_first_placement,uncommitted,detail_place,30.2,0.0,312.1,0.0,754.1,9.2,0,not run,9720,57.1,43644
002_endpoint_check,uncommitted,place (failed),,,,,,,,not run,,,
003_endpoint_check_fixed,uncommitted,detail_place,30.2,0.0,312.1,0.0,754.1,9.2,0,not run,9720,57.1,43644
004_mux_cells_held,uncommitted,detail_place,41.9,0.0,251.6,0.0,765.8,9.2,0,not run,,,
005_chain_ends_north,uncommitted,detail_place,42.2,0.0,341.2,0.0,765.8,11.0,0,not run,9712,57.1,43700
006_clock_tree,uncommitted,cts,65.1,0.0,,,,9.9,,not run,10145,60,
007_macro_pins_off_tracks,uncommitted,route (failed),28.5,0.0,,,,10.0,0,not run,,,
008_first_routed_layout,uncommitted,final,52.2,0.0,338.4,0.0,762.0,-44.0,0,0,10268,60,
009_routed_repairs,uncommitted,final,41.4,0.0,340.4,0.0,781.3,11.8,0,0,10392,61,55521
010_structure_drc,88d61c6,signoff layout groups (VSS drop 3.38%),48.5,0.0,347.5,0.0,781.2,12.8,0,0,10256,61,
011_grid_pitch,095c921,signoff PASS,45.8,0.0,340.5,0.0,781.6,11.3,0,0,10280,61.1,55631
012_release,f804d92,make signoff from clean: SIGNOFF PASS,45.8,0.0,340.5,0.0,781.6,11.3,0,0,10280,61.1,55631
013_hold_cells_trial,19d64e0 + trial,final (not kept),20.0,0.0,,,,12.2,0,not run,10150,60,
014_hold_buffer_count,9db0a04,final (measurement),39.9,0.0,338.9,0.0,781.0,12.0,0,0,10411,61.1,55631
015_hold_causes,uncommitted,final (not signed off),6.7,0.0,202.5,0.0,781.6,7.9,0,not run,10142,59.5,
016_closure_layout,ec4a763,signoff --record: SIGNOFF PASS,83.0,0.0,310.9,0.0,753.9,6.1,0,0,9644,56.6,54601
017_release,b9539e1,make signoff from clean: SIGNOFF PASS,83.0,0.0,310.9,0.0,753.9,6.1,0,0,9644,56.6,54601
018_eco1_patch,uncommitted,ECO patch trials (not signed off),31.5,0.0,,,,7.8,,0,,,
019_release_1_1,19f94e1,make signoff from clean: SIGNOFF PASS rtb and rtb-eco1,34.5,0.0,333.5,0.0,753.6,5.9,0,0,9684,56.8,54923
020_grade_baseline,uncommitted,release 1.1 layout timed at 800 ps (baseline),-131.6,-91373.8,308.4,0.0,608.5,6.8,,,,,
021_grade_attempt_1,c31363f,signoff --record: SIGNOFF PASS rtb-fast,33.6,0.0,335.2,0.0,639.8,5.9,0,0,9648,56.6,55210
022_release_1_2,44605d3,make signoff from clean: SIGNOFF PASS rtb rtb-eco1 rtb-fast,33.6,0.0,335.2,0.0,639.8,5.9,0,0,9648,56.6,55210
023_spare_layout,942e2fb,signoff --record: SIGNOFF PASS rtb-spare,38.8,0.0,345.2,0.0,640.7,3.5,0,0,9767,57.3,56052
024_release_1_3,7f1fe6e,make signoff from clean: SIGNOFF PASS rtb rtb-eco1 rtb-fast rtb-spare,38.8,0.0,345.2,0.0,640.7,3.5,0,0,9767,57.3,56052
025_eco2_patch,46905e8,signoff --record: SIGNOFF OPEN rtb-eco2 (equiv on a tool row),38.8,0.0,345.1,0.0,640.7,3.4,0,0,9767,57.3,56052
026_release_1_4,7cd5d5a,make signoff from clean: SIGNOFF PASS rtb rtb-eco1 rtb-fast rtb-spare; OPEN rtb-eco2 (equiv on a tool row),38.8,0.0,345.1,0.0,640.7,3.4,0,0,9767,57.3,56052
027_derivative_layout,fca8758,signoff --record: SIGNOFF PASS rtb64,107.2,0.0,312.2,0.0,780.3,7.3,0,0,8240,55.7,47098
028_release_1_5,5bb80fe,make signoff from clean: SIGNOFF PASS rtb rtb-eco1 rtb-fast rtb64; OPEN rtb-eco2 (tool row); rtb-spare stopped unfinished,107.2,0.0,312.2,0.0,780.3,7.3,0,0,8240,55.7,47098
