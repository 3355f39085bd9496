run,level,rtl,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,utilization_pct,minutes,record
lane_0537,str_lane,05:37,3_place,31.6,0.0,-72.0,,,43264,6398,57.5,19.5,str_lane_place.rst
lane_0610,str_lane,06:10,3_place,7.3,0.0,-71.8,0,,43336,6412,57.7,9.7,str_lane_place.rst
top_modes_free,diopside_str,06:10,3_place,-2360.6,-1240851.9,-212.8,,,,,,3.6,top_abstract_modes.rst
top_first,diopside_str,06:10,3_place,7.2,0.0,-52.4,0,,7653,961,,7.8,top_floorplan.rst
top_lane0_channel,diopside_str,06:10,3_place,-33.5,-33.5,,,,,,,9.1,top_floorplan.rst
top_stripes,diopside_str,06:10,3_place,110.2,0.0,-243.7,,,,,,6.2,scan_chain_ends.rst
lane_core_ends,str_lane,06:10,3_place,11.7,0.0,-71.8,,,43334,6412,57.7,5.5,scan_chain_ends.rst
top_core_ends,diopside_str,06:10,3_place,109.6,0.0,-6.6,,,7612,946,,6.5,scan_chain_ends.rst
lane_0800,str_lane,08:00,3_place,28.2,0.0,-71.9,,,41501,6262,56.3,10.5,str_lane_place.rst
top_0800,diopside_str,08:00,3_place,124.4,0.0,-7.3,,,7051,822,,8.5,top_floorplan.rst
lane_0817_scan_dont_use,str_lane,08:17,3_place,-13.5,-31.4,-71.9,,,,,,9.5,scan_flop_sizing.rst
lane_0817,str_lane,08:17,3_place,-4.9,-5.1,-71.8,,,40863,6114,57.3,11.6,scan_flop_sizing.rst
top_0817,diopside_str,08:17,3_place,109.5,0.0,-6.7,,,6559,709,,7.7,top_floorplan.rst
lane_tree_scan_clk,str_lane,f9ebd43,4_1_cts,,,,,,,,,1,lane_tree_scan_clock.rst
lane_margin15,str_lane,f9ebd43,5_2_route,0.0,0.0,15.0,0,14758,,,,95,lane_hold_margin.rst
lane_margin5,str_lane,f9ebd43,5_2_route,0.0,0.0,5.0,0,14010,,,,117,lane_hold_margin.rst
top_tree_stock,diopside_str,f9ebd43,4_cts,-335.3,-65947.1,-1095.9,,,,,,23,top_tree_rams.rst
top_tree_ram_leaf,diopside_str,f9ebd43,4_cts,-497.1,-36393.8,-886.4,,,,,,15,top_tree_rams.rst
top_tree_own_buffer,diopside_str,f9ebd43,4_cts,-484.3,-32166.8,-747.9,,,,,,12,top_tree_rams.rst
top_grt_repair,diopside_str,caaf1c6,5_1_grt,,,-674.5,0,,,,,42,top_final_pass.rst
lane_final,str_lane,f9ebd43,6_final,20.7,,-69.2,0,0,46137,6688,62.6,150,lane_first_signoff.rst
top_first_route,diopside_str,caaf1c6,5_2_route,,,,0,1621,,,,70,top_final_pass.rst
top_trunk_tree,diopside_str,caaf1c6,4_cts,37.5,0.0,-6.4,,,,,,12,top_clock_trunk.rst
lane_leaf_order_tree,str_lane,caaf1c6,4_cts,,,5.0,,,,,,6,lane_second_pass.rst
lane_second_route,str_lane,caaf1c6,5_2_route,,,,0,0,,,,129,lane_second_pass.rst
lane_second_signoff,str_lane,8a6572a,6_final,39.3,,-10.9,0,0,44351,6557,61.4,30,lane_second_pass.rst
top_second_route,diopside_str,caaf1c6,5_2_route,,,,0,0,,,,106,top_clock_trunk.rst
top_second_signoff,diopside_str,8a6572a,6_final,74.2,,-39.0,0,0,7451,825,,81,top_clock_trunk.rst
lane_content_place,str_lane,8a6572a,3_place,,,,,,,,,12.8,build_by_content.rst
flat_case_analysis,flat,8a6572a,6_final,39.3,,-39.0,,,,,,29,flat_timing_fixes.rst
lane_tree_split_cts,str_lane,8a6572a,4_cts,,,,,,,,,4,lane_tree_split.rst
lane_third_route,str_lane,8a6572a,5_2_route,,,,0,0,,,,59,lane_third_pass.rst
lane_third_signoff,str_lane,8a6572a,6_final,50.7,,-4.5,0,0,43612,6379,59.8,25,lane_third_pass.rst
top_band_cts,diopside_str,8a6572a,4_cts,112.4,0.0,5.0,0,,,,,12,top_band_floorplan.rst
top_band_first_route,diopside_str,8a6572a,5_2_route,,,,0,0,,,,85,top_band_floorplan.rst
top_band_first_signoff,diopside_str,8a6572a,6_final,,,-15.1,0,,,,,20,top_band_floorplan.rst
flat_third_pass,flat,8a6572a,6_final,48.8,,-32.4,,,,,,25,top_band_floorplan.rst
top_band_rebuild_cts,diopside_str,8a6572a,4_cts,247.7,0.0,5.1,0,,,,,24,top_band_floorplan.rst
lane_fourth_pass,str_lane,35ce3fb,6_final,43.0,0.0,1.8,0,0,43930,6402,60.0,66,lane_fourth_pass.rst
top_rebuild_signoff,diopside_str,35ce3fb,6_final,-159.0,,-13.6,0,0,9058,1012,60.8,107,top_rebuild_signoff.rst
top_rebuild_eco,diopside_str,35ce3fb,eco,-159.0,,,,,,,,5,top_rebuild_signoff.rst
flat_rebuild,flat,35ce3fb,6_final,-159.0,,-32.0,,,,,,20,top_rebuild_signoff.rst
top_grt_repair_shift,diopside_str,35ce3fb,5_1_grt,6.4,,,0,,,,,35,top_rebuild_signoff.rst
top_second_build,diopside_str,1789a9e,6_final,-9.4,,-10.0,0,0,,,,120,top_rebuild_signoff.rst
top_second_eco,diopside_str,feece62,eco,,,13.5,,0,,,,100,top_third_build.rst
top_third_tree_wide,diopside_str,21859ab,5_1_grt,,,,2033,,,,,16,top_third_build.rst
top_third_build,diopside_str,57c8e1d,6_final,50.5,,-8.7,0,0,,,,88,top_third_build.rst
top_third_eco,diopside_str,c30714a,eco_vt,50.3,,4.2,0,0,,,,75,top_third_build.rst
flat_third,flat,c30714a,eco_vt,38.1,,1.8,,,,,,25,top_third_build.rst
top_third_signoff,diopside_str,50a26f0,6_final,50.3,,4.2,,0,,,,78,top_third_signoff.rst
lane_fourth_resignoff,str_lane,35ce3fb,6_final,43.0,0.0,1.8,,0,43930,6402,59.6,23,top_third_signoff.rst
clean_build_lane,str_lane,fc16573,6_final,43.0,0.0,1.8,,0,43930,6402,59.6,47,clean_build_signoff.rst
clean_build_top,diopside_str,fc16573,eco_vt,50.3,,4.2,,0,9364,1069,60.8,82,clean_build_signoff.rst
release_lane,str_lane,ac8e4f3,6_final,43.0,0.0,1.8,,0,43930,6402,59.6,45,clean_build_signoff.rst
release_top,diopside_str,ac8e4f3,eco_vt,50.3,,4.2,,0,9364,1069,60.8,290,clean_build_signoff.rst
ramrow_first_top,diopside_str,88222cc,eco_vt,5.7,,8.1,0,0,9289,1059,60.8,131,top_ram_row_trunk.rst
ramrow_release_lane,str_lane,f686f4c,6_final,43.0,0.0,1.8,,0,43930,6402,59.6,103,top_ram_row_trunk.rst
ramrow_release_top,diopside_str,f686f4c,eco_vt,82.6,,8.1,0,0,9289,1059,60.8,103,top_ram_row_trunk.rst
metal_trial_lane,str_lane,5c27a3d,metal_trial,40.2,,0.7,,0,,,,33.4,metal_change_trial.rst
release12_lane,str_lane,6b66d02,6_final,40.2,0.0,0.7,,0,44432,6468,60.6,209,spare_release.rst
release12_top,diopside_str,6b66d02,eco_vt,34.7,,8.4,0,0,9673,1102,60.8,209,spare_release.rst
metal_trial_top,diopside_str,6b66d02,metal_trial,35.2,,8.4,,,9673,1102,,74,metal_change_trial.rst
mend_lane,str_lane,609590d,6_final,62.6,0.0,3.0,,0,45452,6639,59.3,48,alignment_mend.rst
mend_top_grt,diopside_str,d0af79d,5_1_grt,28.7,,,0,,,,,25,alignment_mend.rst
mend_top_eco,diopside_str,d0af79d,eco,,,,,104,,,,40,alignment_mend.rst
margin_lane,str_lane,3b9f63e,6_final,55.3,0.0,0.5,,0,45607,6683,59.7,74,alignment_mend.rst
margin_top_route,diopside_str,5f73453,5_2_route,,,,0,0,,,,95,alignment_mend.rst
margin_top_signoff,diopside_str,acb57ce,6_final,52.4,0.0,8.9,,0,,1095,1.6,,alignment_mend.rst
gate_lane_signoff,str_lane,6d1ae11,6_final,,,-1.2,,,,,,,alignment_mend.rst
gate_lane_eco,str_lane,67b516c,eco,44.7,0.0,7.7,,0,45840,6700,59.8,40,alignment_mend.rst
views_top_route,diopside_str,e25ff84,5_2_route,,,,0,0,,,,57,alignment_mend.rst
views_top_signoff,diopside_str,fee8bc6,6_final,84.5,0.0,8.7,,0,9544,1094,1.6,61,alignment_mend.rst
views_flat,flat,fee8bc6,6_final,69.9,,8.2,,,,,,17,alignment_mend.rst
rtl_lane_eco,str_lane,aef05a7,eco,50.4,0.0,8.0,,0,46095,6727,60.1,74,current_rtl_build.rst
rtl_top_route,diopside_str,5ae6d8a,5_2_route,13.3,,,0,0,,,,29,current_rtl_build.rst
rtl_top_signoff,diopside_str,5ae6d8a,6_final,29.3,0.0,0.5,,0,9540,1095,1.6,44,current_rtl_build.rst
rtl_flat,flat,5ae6d8a,6_final,10.0,,8.2,,,,,,16,current_rtl_build.rst
