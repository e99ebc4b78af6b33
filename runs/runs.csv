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
