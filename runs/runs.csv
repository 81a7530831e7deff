run,date,commit,level,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,cell area um2,cells
corr_synth_c16,2026-12-23,1df47fe+,potoo_corr,synthesis,-0.38,-1.53,,,,309260,18922
corr_synth_c14,2026-12-23,1df47fe+,potoo_corr,synthesis,-0.37,-0.94,,,,300407,18420
corr_synth_c12,2026-12-23,1df47fe+,potoo_corr,synthesis,-0.75,-4.80,,,,289699,17717
corr_place_01,2026-12-23,1df47fe+,potoo_corr,detailed placement,0.54,0.00,-0.69,0,,373499,21274
top_synth_01,2026-12-23,1df47fe+,potoo_rng,synthesis,-0.07,-0.51,,,,161325,9224
top_place_01,2026-12-23,1df47fe+,potoo_rng,detailed placement,0.33,0.00,-0.54,228,,209697,11981
top_place_02,2026-12-23,1df47fe+,potoo_rng,detailed placement,0.87,0.00,-0.62,3,,208944,11798
corr_place_02,2026-12-23,1df47fe+,potoo_corr,detailed placement,0.80,0.00,-0.68,0,,350816,20027
top_synth_02,2026-12-23,1df47fe+,potoo_rng,synthesis,-0.16,-1.48,,,,161758,9311
top_place_03,2026-12-23,1df47fe+,potoo_rng,detailed placement,-0.31,-0.31,-0.55,1,,211625,12206
corr_route_00,2026-12-23,9ac2b58+,potoo_corr,detailed route,1.00,0.00,,0,58,,
corr_route_01,2026-12-23,9ac2b58+,potoo_corr,sign-off,1.15,0.00,0.066,0,0,364985,21158
top_route_01,2026-12-23,5bbb881+,potoo_rng,detailed route,0.50,0.00,0.060,35,0,,
top_route_02,2026-12-23,765adc6+,potoo_rng,sign-off (to LVS),0.36,0.00,0.061,60,0,,
top_route_03,2026-12-23,765adc6+,potoo_rng,sign-off (to LVS),0.44,0.00,0.051,1,0,,
top_route_04,2026-12-23,765adc6+,potoo_rng,sign-off (to LVS),1.26,0.00,0.213,15,0,,15148
gatesim_01,2026-12-23,ee7601d,both,gate simulation,,,,,,,
signoff_02_corr,2026-12-23,acc2d7e+,potoo_corr,whole sign-off (PASS),1.15,0.00,0.066,,0,364985,
signoff_02_top,2026-12-23,acc2d7e+,potoo_rng,whole sign-off (PASS),1.26,0.00,0.213,,0,262362,
release_01_corr,2026-12-23,7bf1243,potoo_corr,release sign-off (PASS),1.15,0.00,0.066,,0,364985,
release_01_top,2026-12-23,7bf1243,potoo_rng,release sign-off (PASS),1.26,0.00,0.213,,0,262362,
top_pins_01,2026-12-23,27bd089,potoo_rng,global route,0.06,0.00,-0.66,13,,,
top_views_01,2026-12-23,5856861,potoo_rng,timing (views at corner parasitics),0.93,0.00,0.157,,,,
corr_route_02,2026-12-23,86c89ae,potoo_corr,timing (views at corner parasitics),1.31,0.00,0.075,0,0,,
corr_route_03,2026-12-23,1f5761e,potoo_corr,detailed route (decap fill),1.03,0.00,,0,0,,
top_route_07,2026-12-23,15b643e,potoo_rng,detailed route (ports by interface),0.93,0.00,,0,0,,
top_route_08,2026-12-23,361aef9,potoo_rng,detailed route (review RTL),0.76,0.00,0.30,0,0,,
signoff_03_corr,2026-12-23,51fa1ec,potoo_corr,whole sign-off (PASS),1.31,0.00,0.075,,0,367363,21126
signoff_03_top,2026-12-23,0554503,potoo_rng,whole sign-off (FAIL crossings; OPEN sdc),0.63,0.00,0.209,,0,258178,16255
release_1_0_corr,2026-12-23,d1b8e65,potoo_corr,release sign-off (PASS),1.31,0.00,0.075,,0,367363,20963
release_1_0_top,2026-12-23,d1b8e65,potoo_rng,release sign-off (PASS),1.14,0.00,0.183,,0,257574,15049
rebuild_01_corr,2026-12-23,84a38df,potoo_corr,whole sign-off on a replaced machine (PASS),1.31,0.00,0.075,,0,367363,21126
rebuild_01_top,2026-12-23,84a38df,potoo_rng,whole sign-off on a replaced machine (PASS),1.14,0.00,0.183,,0,257574,16109
drc_extras_top_03,2026-12-23,84a38df,potoo_rng,DRC with the extra rules (PASS),,,,,0,,
fill_01_corr,2026-12-24,d4ba067,potoo_corr,metal fill trial: DRC with density and LVS (PASS),,,,,0,,
fill_01_top,2026-12-24,d4ba067,potoo_rng,metal fill trial: DRC with density and LVS (PASS),,,,,0,,
spares_fill_01_corr,2026-12-24,935c6ef,potoo_corr,whole sign-off with spares and fill (PASS),1.10,0.00,0.060,,0,373275,21376
spares_fill_01_top,2026-12-24,935c6ef,potoo_rng,whole sign-off with spares and fill (PASS),0.56,0.00,0.218,,0,269237,15878
release_1_1_corr,2026-12-24,0771400,potoo_corr,release sign-off with density and frozen (PASS),1.10,0.00,0.060,,0,373275,21376
release_1_1_top,2026-12-24,0771400,potoo_rng,release sign-off with density and frozen (PASS),0.56,0.00,0.218,,0,269237,15878
drc_extras_top_04,2026-12-24,935c6ef,potoo_rng,DRC with the extra rules and density (PASS),,,,,0,,
release_1_2_corr,2026-12-24,f34bbab,potoo_corr,release sign-off with density (PASS),1.10,0.00,0.060,,0,373275,21376
release_1_2_eco,2026-12-24,f34bbab,potoo_rng,ECO of release 1.1's top: release sign-off with density and frozen (PASS),0.56,0.00,0.219,,0,269237,15878
drc_extras_eco_1_2,2026-12-24,f34bbab,potoo_rng,DRC with the extra rules and density on release 1.2's ECO (PASS),,,,,0,,
grade_130_dev_05,2026-12-24,f103d7e,potoo_rng,routed; sign-off timing (frozen PASS),0.515,0.00,0.180,,,267450,16787
release_2_0_corr,2026-12-24,6b5e4cd,potoo_corr,release sign-off with density and frozen (PASS),0.813,0.00,0.013,,0,372006,21412
release_2_0_top,2026-12-24,6b5e4cd,potoo_rng,release sign-off with density and frozen (PASS),0.515,0.00,0.180,,0,267450,16787
drc_extras_top_130,2026-12-24,6b5e4cd,potoo_rng,DRC with the extra rules and density on release 2.0's top (PASS),,,,,0,,
release_2_1_corr,2026-12-24,e186181,potoo_corr,release sign-off with density and frozen (PASS),0.813,0.00,0.013,,0,372006,21412
release_2_1_top,2026-12-24,e186181,potoo_rng,release sign-off with density and frozen (PASS),0.515,0.00,0.180,,0,267450,16787
grade_130_lp_top_a,2026-12-25,c3497f2,potoo_rng,routed; top with release 2.1's tree scripts (slack PASS),0.067,0.00,0.254,,,272158,16690
grade_130_lp_top_f,2026-12-25,f98a01c,potoo_rng,routed; top with the partition's tree scripts (slack FAIL),-0.315,-0.33,,,,,
release_2_2_corr,2026-12-25,a47d73f,potoo_corr,release sign-off with density and frozen (PASS),0.717,0.00,0.074,,0,367568,20869
release_2_2_top,2026-12-25,a47d73f,potoo_rng,release sign-off with density and frozen (PASS),0.067,0.00,0.254,,0,272158,16690
drc_extras_top_130lp,2026-12-25,a47d73f,potoo_rng,DRC with the extra rules and density on release 2.2's top (PASS),,,,,0,,
grade_130_23_top_1,2026-12-25,ec3a81b,potoo_rng,routed; tree with gate copies; BIST pins on the lead branch; partitions balanced by 1.69 ns (timing run PASS),0.326,0.00,0.136,,,,
grade_130_23_top_2,2026-12-25,ec3a81b+,potoo_rng,routed; partitions balanced by 1.58 ns; long nets repaired to 0.8 ns slew (timing run PASS; spare reach 221.4 um FAIL),0.779,0.00,0.170,,,,
grade_130_23_top_3,2026-12-25,eb4559e,potoo_rng,routed; spare groups also cover the long nets (timing run PASS),0.852,0.00,0.193,,,299396,18343
release_2_3_corr,2026-12-25,49e47ad,potoo_corr,release sign-off with density (FAIL: frozen refused by the command; whole run OPEN),0.717,0.00,0.074,,0,367568,20869
drc_extras_top_130lp_23,2026-12-25,bf6576e,potoo_rng,DRC with the extra rules and density on release 2.3's top (PASS),,,,,0,,
release_2_3_top,2026-12-25,49e47ad,potoo_rng,release sign-off with density and frozen (FAIL: levels carries the partition's verdict; whole run OPEN),0.852,0.00,0.193,,0,299396,18343
