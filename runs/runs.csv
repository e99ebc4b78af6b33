run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells
r01_pair_outline,2026-12-20,7c0793f,opn_pair,synth,-6,,,,,2125.7,15633
r02_pair_grid,2026-12-20,7c0793f,opn_pair,floorplan,,,,,,,
r03_pair_before,2026-12-20,7c0793f,opn_pair,place,35.4,0.0,-28.0,0.0998,,2464.2,17631
r03_top_before,2026-12-20,7c0793f,opn_top,place,-258.5,-714.8,-8.6,,,2398.3,18627
r03_top_after,2026-12-20,7c0793f,opn_top,place,-63.0,-177.5,18.4,,,2323.3,17493
r04_top_after,2026-12-20,7c0793f,opn_top,place,-46.1,-46.1,18.2,,,2255.8,16958
r07_pair,2026-12-20,3db53e6,opn_pair,place,45.1,0.0,-2.1,0.0970,,2550.0,17877
r07_top,2026-12-20,3db53e6,opn_top,place,96.3,0.0,4.5,0.1993,,2166.9,14001
r08_pair,2026-12-20,a861a20,opn_pair,place,36.5,0.0,-2.3,,,2646.6,18212
r08_top,2026-12-20,a861a20,opn_top,place,93.4,0.0,4.0,,,2191.0,13673
r09_pair_cts,2026-12-20,e9d7001,opn_pair,cts,-1.1,-1.7,2.7,,,2873.2,20820
r11_pair_adjust_0.25,2026-12-20,e9d7001,opn_pair,grt,-11.7,-82.0,0.5,42,,2833.9,20468
r11_pair_grt,2026-12-20,e9d7001,opn_pair,grt,-2.2,-8.1,7.9,0,,2918.3,21366
r11_pair_route,2026-12-20,e9d7001,opn_pair,route,0.7,0.0,2.7,0,0,2918.3,21366
r11_pair_final,2026-12-20,e9d7001,opn_pair,final,0.1,0.0,3.0,0,0,2918.3,21366
r13_pair_signoff_first,2026-12-20,e9d7001,opn_pair,signoff,8.1,,5.0,,0,2918.3,21366
r13_pair_cts,2026-12-20,4ff31bd,opn_pair,cts,8.6,0.0,4.3,,,2870.3,20644
r13_pair_grt,2026-12-20,4ff31bd,opn_pair,grt,-0.9,-0.9,8.0,0,,2904.4,21173
r13_pair_route,2026-12-20,4ff31bd,opn_pair,route,1.7,0.0,7.1,0,0,2904.4,21173
r13_pair_final,2026-12-20,4ff31bd,opn_pair,final,1.7,0.0,7.1,0,0,2904.4,21173
r13_pair_signoff,2026-12-20,4ff31bd,opn_pair,signoff,11.9,,7.7,,0,2904.4,21173
r20_top_stock_tree,2026-12-20,e9d7001,opn_top,cts,,,,,,,
r20_top_window_middle,2026-12-20,e9d7001,opn_top,cts,46.1,0.0,-8.1,,,2326.3,15122
r20_top_port_wires,2026-12-20,e9d7001,opn_top,cts,45.8,0.0,8.1,,,2325.8,15122
r21_top_adjust_0.25,2026-12-20,e9d7001,opn_top,grt,,,,43,,,
r21_top_grt_repair,2026-12-20,e9d7001,opn_top,grt,,,,25,,,
r21_top_route,2026-12-20,2c9a971,opn_top,route,42.5,0.0,6.3,0,0,2287.9,14565
r22_top_route_first,2026-12-20,2c9a971,opn_top,route,68.8,0.0,4.4,0,0,2259.3,14377
r22_top_signoff_first,2026-12-20,2c9a971,opn_top,signoff,72.0,,5.4,,191,2259.3,14377
r22_top_cts,2026-12-20,9166056,opn_top,cts,64.7,0.0,5.5,,,2247.1,14168
r22_top_grt,2026-12-20,9166056,opn_top,grt,66.8,0.0,3.4,0,,2261.5,14414
r22_top_route,2026-12-20,9166056,opn_top,route,68.4,0.0,3.5,0,0,2261.5,14414
r22_top_final,2026-12-20,9166056,opn_top,final,68.4,0.0,3.5,0,0,2261.5,14414
r22_top_signoff,2026-12-20,9166056,opn_top,signoff,70.1,,7.3,,0,2261.5,14414
r23_flat_timing,2026-12-20,71926f3,both,final,46.2,0.0,-0.6,0,0,,
r24_pair_signoff,2026-12-20,3dae8c7,opn_pair,signoff,11.9,,7.7,0,0,2904.4,21173
r25_top_signoff,2026-12-20,17a0807,opn_top,signoff,70.1,,7.3,0,0,2261.5,14414
r26_pair_final,2026-12-20,e291e38,opn_pair,final,19.9,0.0,3.5,0,0,2869.7,20989
r26_top_final,2026-12-20,033b74c,opn_top,final,85.9,0.0,7.2,0,0,2259.9,14433
r27_pair_signoff,2026-12-20,41dd2e6,opn_pair,signoff,19.1,,4.5,0,0,2869.7,20989
r27_top_signoff,2026-12-20,41dd2e6,opn_top,signoff,87.3,,7.0,0,0,2259.9,14433
r27_flat_timing,2026-12-20,41dd2e6,both,final,63.8,0.0,3.4,0,0,,
r28_pair_signoff,2026-12-20,f3423d2,opn_pair,signoff,19.1,,4.5,0,0,2869.7,20989
r28_top_signoff,2026-12-20,f3423d2,opn_top,signoff,87.2,,7.0,0,0,2287.8,14623
r28_flat_timing,2026-12-20,f3423d2,both,final,63.8,0.0,3.4,0,0,,
r29_eco_stage,2026-12-21,3a6c6c8,opn_top_eco,eco,37.9,0.0,7.2,0,0,2291.4,14646
r29_eco_signoff,2026-12-21,3a6c6c8,opn_top_eco,signoff,50.5,,7.1,0,0,2291.4,14646
r29_flat_timing,2026-12-21,3a6c6c8,both,final,50.5,0.0,3.7,0,0,,
r30_pair_signoff,2026-12-21,7dfcf9d,opn_pair,signoff,19.1,,4.5,0,0,2869.7,20989
r30_eco_signoff,2026-12-21,7dfcf9d,opn_top_eco,signoff,50.5,,7.1,0,0,2291.4,14646
r30_flat_timing,2026-12-21,7dfcf9d,both,final,50.5,0.0,3.7,0,0,,
r31_pair_1200_t1,2026-12-21,pre-5387fca,opn_pair_1200,route,-2.1,-3.5,4.8,0,0,2913.6,21303
r31_pair_1200_t2,2026-12-21,pre-5387fca,opn_pair_1200,grt,,,,1,,,
r31_pair_1200_t3,2026-12-21,5387fca,opn_pair_1200,route,5.0,0.0,4.3,0,0,2900.8,21222
r31_pair_1200_t3_signoff_timing,2026-12-21,5387fca,opn_pair_1200,signoff,7.5,,4.2,0,0,2900.8,21222
r31_top_1200_t1,2026-12-21,pre-5387fca,opn_top_1200,grt,,,,4,,,
r31_top_1200_t2,2026-12-21,pre-5387fca,opn_top_1200,grt,,,,4,,,
r31_top_1200_t3,2026-12-21,5387fca,opn_top_1200,route,44.5,0.0,8.4,0,0,2399.7,15511
r32_pair_signoff,2026-12-21,403a6b1,opn_pair,signoff,19.1,,4.5,0,0,2869.7,20989
r32_eco_signoff,2026-12-21,403a6b1,opn_top_eco,signoff,50.5,,7.1,0,0,2291.4,14646
r32_flat_timing_1120,2026-12-21,403a6b1,both,final,50.5,0.0,3.7,0,0,,
r32_pair_1200_signoff,2026-12-21,403a6b1,opn_pair_1200,signoff,7.5,,4.2,0,0,2900.8,21222
r32_top_1200_signoff,2026-12-21,403a6b1,opn_top_1200,signoff,42.9,,7.8,0,0,2399.7,15511
r32_flat_timing_1200,2026-12-21,403a6b1,both,final,35.2,0.0,4.2,0,0,,
r33_pair_1200_grt_legalized,2026-12-21,bc31a26,opn_pair_1200,grt,-17.0,,,2,,,
r33_top_1200_grt_spread,2026-12-21,bc31a26,opn_top_1200,grt,,,,1,,,
r33_pair_1200_signoff,2026-12-21,65a2b5f,opn_pair_1200,signoff,20.6,,4.8,0,0,2949.2,21912
r34_pair_signoff,2026-12-21,dbd9a01,opn_pair,signoff,19.1,,4.5,0,0,2869.7,20989
r34_eco_signoff,2026-12-21,dbd9a01,opn_top_eco,signoff,50.5,,7.1,0,0,2291.4,14646
r34_pair_1200_signoff,2026-12-21,dbd9a01,opn_pair_1200,signoff,20.6,,4.8,0,0,2949.2,21912
r34_top_1200_signoff,2026-12-21,dbd9a01,opn_top_1200,signoff,36.0,,3.9,0,0,2439.3,15602
r34_eco_1200_signoff,2026-12-21,dbd9a01,opn_top_1200_eco,signoff,38.0,,3.9,0,0,2439.3,15602
r34_flat_timing_1200,2026-12-21,dbd9a01,both,final,40.6,0.0,3.9,0,0,,
r34_flat_timing_1120,2026-12-21,dbd9a01,both,final,50.5,0.0,3.7,0,0,,
r36_pair_1200_lp_grt_reserve10,2026-12-21,b329601,opn_pair_1200_lp,grt,,,,1,,,
r36_pair_1200_lp_signoff_320,2026-12-21,05a1323,opn_pair_1200_lp,signoff,15.8,,6.4,0,0,2980.2,22046
r36_top_1200_lp_signoff_320,2026-12-21,05a1323,opn_top_1200_lp,signoff,42.7,,7.0,0,0,2314.0,14966
r36_pair_1200_lp_lane_gates,2026-12-21,05a1323,opn_pair_1200_lp,final,-3.4,-3.4,3.6,0,0,3006.8,22168
r37_pair_signoff,2026-12-21,895da78,opn_pair,signoff,19.1,,4.5,0,0,2869.7,20989
r37_eco_signoff,2026-12-21,895da78,opn_top_eco,signoff,50.5,,7.1,0,0,2291.4,14646
r37_pair_1200_signoff,2026-12-21,895da78,opn_pair_1200,signoff,20.6,,4.8,0,0,2949.2,21912
r37_top_1200_signoff,2026-12-21,895da78,opn_top_1200,signoff,36.0,,3.9,0,0,2439.3,15602
r37_eco_1200_signoff,2026-12-21,895da78,opn_top_1200_eco,signoff,38.0,,3.9,0,0,2439.3,15602
r37_pair_1200_lp_signoff,2026-12-21,895da78,opn_pair_1200_lp,signoff,4.5,,6.8,0,0,2999.0,22191
r37_top_1200_lp_signoff,2026-12-21,895da78,opn_top_1200_lp,signoff,33.9,,6.0,0,0,2476.7,15670
r37_flat_timing_1200_lp,2026-12-21,895da78,both,final,37.4,0.0,5.4,0,0,,
r37_flat_timing_1200,2026-12-21,895da78,both,final,40.6,0.0,3.9,0,0,,
r37_flat_timing_1120,2026-12-21,895da78,both,final,50.5,0.0,3.7,0,0,,
r38_pair_wide_band_grt,2026-12-22,1550a61,opn_pair_wide,grt,,,,9,,,
r38_pair_wide_staggered_grt,2026-12-22,1550a61,opn_pair_wide,grt,,,,82,,,
r38_pair_wide_split_route,2026-12-22,1550a61,opn_pair_wide,route,3.6,0.0,1.2,0,0,2981.3,21926
r38_top_wide_scan_south_cts,2026-12-22,1550a61,opn_top_wide,cts,-48.1,-1028.5,-0.5,1,,2299.5,14702
r38_pair_wide_hold8_signoff,2026-12-22,1550a61,opn_pair_wide,signoff,20.5,,3.5,0,0,2997.5,22382
r38_top_wide_hold8_signoff,2026-12-22,1550a61,opn_top_wide,signoff,47.0,,6.3,0,0,2445.1,15144
r38_flat_timing_wide_hold8,2026-12-22,1550a61,both,final,35.3,0.0,4.2,0,0,,
r39_pair_signoff,2026-12-22,ccd06dd,opn_pair,signoff,19.1,,4.5,0,0,2869.7,20989
r39_eco_signoff,2026-12-22,ccd06dd,opn_top_eco,signoff,50.5,,7.1,0,0,2291.4,14646
r39_pair_1200_signoff,2026-12-22,ccd06dd,opn_pair_1200,signoff,20.6,,4.8,0,0,2949.2,21912
r39_top_1200_signoff,2026-12-22,ccd06dd,opn_top_1200,signoff,36.0,,3.9,0,0,2439.3,15602
r39_eco_1200_signoff,2026-12-22,ccd06dd,opn_top_1200_eco,signoff,38.0,,3.9,0,0,2439.3,15602
r39_pair_1200_lp_signoff,2026-12-22,ccd06dd,opn_pair_1200_lp,signoff,4.5,,6.8,0,0,2999.0,22191
r39_top_1200_lp_signoff,2026-12-22,ccd06dd,opn_top_1200_lp,signoff,33.9,,6.0,0,0,2476.7,15670
r39_pair_wide_signoff,2026-12-22,ccd06dd,opn_pair_wide,signoff,10.7,,5.0,0,0,3016.1,22617
r39_top_wide_signoff,2026-12-22,ccd06dd,opn_top_wide,signoff,41.5,,6.6,0,0,2432.6,15037
r39_flat_timing_wide,2026-12-22,ccd06dd,both,final,39.6,0.0,5.0,0,0,,
r40_pair_rf128_split_grt,2026-12-22,39ae0a1,opn_pair_rf128,grt,-1.5,-6.5,11.0,0,,3036.8,22824
r40_pair_rf128_split_route,2026-12-22,39ae0a1,opn_pair_rf128,route,-4.6,-27.2,1.1,0,0,3036.8,22824
r40_pair_rf128_band_cts,2026-12-22,39ae0a1,opn_pair_rf128,cts,2.5,,9.7,,,2712.1,18967
r40_pair_rf128_band_grt,2026-12-22,39ae0a1,opn_pair_rf128,grt,,,,15,,,
r41_pair_rf128_trial_signoff,2026-12-22,f1dd4ad,opn_pair_rf128,signoff,2.9,,8.0,0,0,3036.8,22824
r41_top_rf128_trial_route,2026-12-22,cd1db23,opn_top_rf128,route,43.2,0.0,7.0,0,0,2446.7,15634
r41_top_rf128_trial_signoff,2026-12-22,cd1db23,opn_top_rf128,signoff,50.5,,6.7,0,0,2475.1,15826
r41_flat_timing_rf128_trial,2026-12-22,ee4114b,both,final,39.7,0.0,6.7,0,0,,
r41_top_rf128_ndr_final,2026-12-22,8b9c6dc,opn_top_rf128,final,35.1,0.0,5.5,0,0,,15732
r41_flat_timing_rf128_ndr,2026-12-22,8b9c6dc,both,final,38.8,0.0,6.0,0,0,,
r41_pair_rf128_signoff,2026-12-22,8b9c6dc,opn_pair_rf128,signoff,2.9,,8.0,0,0,3036.8,22824
r41_top_rf128_signoff,2026-12-22,8b9c6dc,opn_top_rf128,signoff,38.5,,6.0,0,0,2420.3,15732
r41_flat_timing_rf128,2026-12-22,8b9c6dc,both,final,38.8,0.0,6.0,0,0,,
r41_pair_wide_signoff,2026-12-22,8b9c6dc,opn_pair_wide,signoff,10.7,,5.0,0,0,3016.1,22617
r41_top_wide_signoff,2026-12-22,8b9c6dc,opn_top_wide,signoff,41.5,,6.6,0,0,2432.6,15037
r41_pair_1200_lp_signoff,2026-12-22,8b9c6dc,opn_pair_1200_lp,signoff,4.5,,6.8,0,0,2999.0,22191
r41_top_1200_lp_signoff,2026-12-22,8b9c6dc,opn_top_1200_lp,signoff,33.9,,6.0,0,0,2476.7,15670
r41_pair_signoff,2026-12-22,8b9c6dc,opn_pair,signoff,19.1,,4.5,0,0,2869.7,20989
r41_eco_signoff,2026-12-22,8b9c6dc,opn_top_eco,signoff,50.5,,7.1,0,0,2291.4,14646
r41_pair_1200_signoff,2026-12-22,8b9c6dc,opn_pair_1200,signoff,20.6,,4.8,0,0,2949.2,21912
r41_top_1200_signoff,2026-12-22,8b9c6dc,opn_top_1200,signoff,36.0,,3.9,0,0,2439.3,15602
r41_eco_1200_signoff,2026-12-22,8b9c6dc,opn_top_1200_eco,signoff,38.0,,3.9,0,0,2439.3,15602
r42_pair_signoff,2026-12-23,92a4321,opn_pair,signoff,1.8,,5.7,0,0,2895.0,21417
r42_eco_signoff,2026-12-23,92a4321,opn_top_eco,signoff,28.6,,7.7,0,0,2322.0,15079
r42_pair_rf128_signoff,2026-12-23,92a4321,opn_pair_rf128,signoff,10.8,,6.7,0,0,3066.6,23014
r42_top_rf128_signoff,2026-12-23,92a4321,opn_top_rf128,signoff,46.1,,7.2,0,0,2425.0,15459
r43_pair_signoff,2026-12-23,4d2be4e,opn_pair,signoff,1.8,,5.7,0,0,2895.0,21417
r43_eco_signoff,2026-12-23,4d2be4e,opn_top_eco,signoff,38.4,,5.6,0,0,2313.8,14890
r43_pair_rf128_signoff,2026-12-23,4d2be4e,opn_pair_rf128,signoff,10.8,,6.7,0,0,3066.6,23014
r43_top_rf128_signoff,2026-12-23,4d2be4e,opn_top_rf128,signoff,52.1,,7.1,0,0,2404.4,15644
