run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,instances
r01_scan_replace,08b3e8b+,scan,,,,,,,
r02_sram_max_cap,08b3e8b+,global placement,,,,,,,
r03_repair_after_ties,08b3e8b+,global placement,,,,,,,
r04_setup_after_placement,08b3e8b+,detailed placement,-0.595,-142.562,-0.644,,,,
r05_capture_mode,08b3e8b+,detailed placement,-0.694,-12.244,-0.546,,,1335386,81697
r07_landing_checks,c1b9d2f+,detailed placement,-0.248,-0.992,-0.462,,,1366655,85612
r08_modes_in_placement,c1b9d2f+,detailed placement,-0.158,-0.293,-0.587,,,1371657,86544
r09_placement,c1b9d2f+,detailed placement,-0.158,-0.293,-0.587,,,1357944,84655
b02_first_pass_global_route,c1b9d2f,clock tree,-0.371,-0.544,-0.576,,,1452861,88142
b02_first_pass_global_route,c1b9d2f,hold repair,-0.370,-0.536,0.050,,,1478201,89694
b02_first_pass_global_route,c1b9d2f,global route,-0.037,-0.037,-0.156,0,,1492001,90564
b04_clock_eco_trial,27fb86e+,clock ECO,-1.23,,,,0,,
b05_first_full_pass,27fb86e,clock tree,-0.371,-0.544,-0.576,,,1452861,88142
b05_first_full_pass,27fb86e,global route,-0.016,-0.016,-0.116,0,,1510421,93691
b05_first_full_pass,27fb86e,detailed route,-0.647,-67.794,-0.271,,0,1520306,94565
b05_first_full_pass,27fb86e,final extracted,-1.924,-53.739,-0.101,,0,1520306,94565
b06_signoff_first_pass,a054366,sign-off slow and fast,-2.793,-184.2,-0.068,,1832,1520306,94565
b07_second_pass,576fc03,detailed placement,-0.002,-0.004,,,,1346760,83067
b07_second_pass,576fc03,global route,-0.002,-0.007,-0.094,0,,1497228,91316
b07_second_pass,576fc03,detailed route,-0.491,-1.369,-0.125,,0,1511003,92306
b07_second_pass,576fc03,final extracted after clock ECO,-1.922,-35.537,-0.616,,0,1511003,92306
b07_second_pass,a5232ad,timing ECO and final extracted,-0.282,-1.699,0.046,,0,1512132,92394
b08_third_pass,c2a5cf2,detailed placement,0.016,0.000,,,,1356696,83895
b08_third_pass,c2a5cf2,global route,-0.404,-0.404,-0.383,0,,1515222,92826
b08_third_pass,c2a5cf2,detailed route,-0.273,-0.279,-0.195,,0,1525571,93651
b08_third_pass,a5232ad,routed extracted,-2.521,-29.874,0.011,,0,1525571,93651
b08_third_pass,a5232ad,timing ECO and final extracted,-0.231,-0.634,-0.087,,0,1526411,93709
b09_fourth_pass,b3c2453,detailed placement,0.016,0.000,,,,1356696,83895
b09_fourth_pass,b3c2453,global route,-0.404,-0.404,-0.383,0,,1515222,92826
b09_fourth_pass,b3c2453,detailed route,-0.273,-0.279,-0.195,,0,1525571,93651
b09_fourth_pass,96187fd,routed extracted at the sign-off's RC corners,-3.562,-71.414,0.016,,0,1525571,93651
b09_fourth_pass,96187fd,timing ECO and final extracted,-0.559,-1.772,0.052,,0,1527652,93819
b10_fifth_pass,4a122e6,ECO round 1 and extracted,-1.986,-47.359,-0.127,,0,1531640,94005
b10_fifth_pass,4a122e6,ECO round 2 and final extracted,-1.404,-45.745,-0.063,,0,1534289,94140
b12_sixth_pass,e09a64a,ECO round 1 and extracted,-2.045,-41.293,0.022,,0,1529681,93953
b12_sixth_pass,e09a64a,ECO round 2 and final extracted,-0.696,-1.144,0.053,,0,1530544,94026
b12_sixth_pass,533a5c2,whole sign-off,-0.660,-1.022,0.045,,0,1530544,94026
b13_seventh_pass,b864826,ECO round 3 and final extracted,0.016,0.000,0.055,,0,1530706,94041
b13_seventh_pass,6fd6f52,whole sign-off,0.002,0.000,0.046,,0,1530706,94041
b14_eighth_pass,4f83c46,ECO round 4 and final extracted,0.028,0.000,0.054,,0,1530737,94043
b14_eighth_pass,4ee49b5,whole sign-off,0.011,0.000,0.046,,0,1530737,94043
b16_ninth_pass,c363314,drive repair and final extracted,0.028,0.000,0.053,,0,1530784,94045
b16_ninth_pass,c363314,whole sign-off,0.011,0.000,0.045,,0,1530784,94045
b17_clock_tree_global_routes,90a694d,global route,0.002,0.000,-0.246,0,,1487873,91743
b17_clock_tree_global_routes,90a694d,detailed route (failed DRT-0222),,,,,,,
b19_routed,cad51fe,repair on global routes,-0.413,-2.679,-0.051,0,,1496615,92470
b19_routed,cad51fe,detailed route (extracted),-3.260,-35.978,-0.021,,0,1496953,92532
b19_routed,cad51fe,first ECO round (extracted),-0.328,-3.375,0.010,,0,1506239,93144
b19_routed,cad51fe,second ECO round (capture slow only),-0.580,-4.680,,,0,1506921,93205
b20_clock_trim,cad51fe,fourth ECO round (extracted; read by the trim),-0.019,-0.019,0.051,,0,1507159,93226
b20_clock_trim,58c5a3a,clock trim (extracted; read by the drive repair; clk skew 0.537 ns),-0.028,-0.051,0.048,,0,1507712,93256
b20_clock_trim,58c5a3a,drive repair,,,,,0,1507982,93270
b20_clock_trim,58c5a3a,final report (extracted),0.031,0.000,0.050,,0,1707813,116760
b20_clock_trim,58c5a3a,sign-off (SIGNOFF FAIL on a stale pending row),0.027,,0.043,,0,1507982,93270
b21_rebuild,6950f86,detailed placement,-0.031,-0.031,,,,1366376,84307
b21_rebuild,6950f86,repair on global routes (estimates at 1.11),-0.027,-0.130,-0.002,0,,1544802,94509
b21_rebuild,6950f86,detailed route (extracted; read by the trim),0.357,0.000,-0.197,,0,1544905,94528
b21_rebuild,a031236,clock trim (extracted; read by ECO round 1; clk skew 0.596 ns),0.081,0.000,0.009,,0,1559404,95509
b21_rebuild,a031236,ECO round 1 (extracted; read by round 2),0.085,0.000,0.008,,0,1560384,95588
b21_rebuild,a031236,ECO round 2,,,,,0,1560618,95607
b21_rebuild,a031236,final report (extracted; clk skew 0.603 ns),0.088,0.000,0.050,,0,1764586,119574
b21_rebuild,a031236,stream-out (no sign-off ran),,,,,,1560618,95607
b22_clean_signoff,ad83f53,detailed placement,-0.031,-0.031,,,,1366376,84307
b22_clean_signoff,ad83f53,repair on global routes (estimates at 1.11),-0.027,-0.130,-0.002,0,,1544802,94509
b22_clean_signoff,ad83f53,detailed route (extracted; read by the trim; no antenna repair),0.357,0.000,-0.187,,0,1544802,94509
b22_clean_signoff,ad83f53,clock trim (extracted; read by ECO round 1),-0.099,-0.682,0.019,,0,1560910,95595
b22_clean_signoff,ad83f53,ECO round 1 (extracted; read by round 2),0.128,0.000,0.009,,0,1561718,95654
b22_clean_signoff,ad83f53,ECO round 2 with antenna repair,,,,,0,1562042,95699
b22_clean_signoff,ad83f53,final report (extracted; clk skew 0.514 ns),0.170,0.000,0.047,,0,1766024,119671
b22_clean_signoff,ad83f53,sign-off (SIGNOFF OPEN: routing top layer only),0.173,0.000,0.047,,0,1562042,95699
release_1.0,5e5e53f,release run on b22's database (SIGNOFF FAIL: routing top layer only),0.173,0.000,0.047,,0,1562042,95699
b23_release_rebuild,5e5e53f,sign-off (SIGNOFF OPEN: routing top layer only; database equal to b22's),0.173,0.000,0.047,,0,1562042,95699
r10_mapping_trials,5e5e53f,detailed placement (release10: release 1.0 repeated),-0.031,-0.031,,,,1366376,84307
r10_mapping_trials,6e41525,detailed placement (area),-1.231,-264.845,,,,1287115,78589
r10_mapping_trials,6e41525,detailed placement (area_bk),-1.764,-830.929,,,,1273076,75579
r10_mapping_trials,90ac419,detailed placement (area_bk_sized),-2.012,-960.509,,,,1272642,75913
r10_mapping_trials,90ac419,detailed placement (area_ks_sized),-0.034,-0.034,,,,1289240,78978
r10_mapping_trials,8f3cf5c+,detailed placement (area_ks_sized; scorer widths; 78-step core),-0.479,-12.822,,,,1285535,78615
r10_mapping_trials,8f3cf5c+,detailed placement (area_ks_sized; scorer widths and template statistics read),-0.488,-41.740,,,,1270189,77210
b24_outline_trial,95872b7+,detailed placement (78-step core),-0.015,-0.015,,,,1288269,78815
b24_outline_trial,95872b7+,repair on global routes (estimates at 1.11),-0.268,-2.289,-0.031,0,,1469646,89028
b24_outline_trial,95872b7+,detailed route (extracted; read by the trim),-0.417,-5.270,-0.215,,0,1469646,89028
b24_outline_trial,95872b7+,clock trim (extracted; read by ECO round 1),-0.747,-13.381,0.008,,0,1476377,89391
b24_outline_trial,95872b7+,ECO round 1 (extracted; read by round 2),-0.675,-3.783,0.049,,0,1477090,89445
b24_outline_trial,95872b7+,ECO round 2 with antenna repair,,,,,0,1477649,89526
b24_outline_trial,95872b7+,final report (extracted; clk skew 0.435 ns),-0.470,-1.713,0.049,,0,1668727,112011
b25_rebuild,fdcbca7,detailed placement,-0.162,-4.688,,,,1355315,84066
b25_rebuild,fdcbca7,repair on global routes (estimates at 1.11; jtag_tdo the only failing endpoint from here on),-0.706,-0.706,-0.088,0,,1547133,95115
b25_rebuild,fdcbca7,detailed route (extracted; read by the trim; no antenna repair),-0.211,-0.211,-0.136,,0,1547133,95115
b25_rebuild,fdcbca7,clock trim (extracted; read by ECO round 1),-0.211,-0.320,0.016,,0,1565150,96327
b25_rebuild,fdcbca7,ECO round 1 (extracted; read by round 2),-0.211,-0.211,0.051,,0,1565793,96380
b25_rebuild,fdcbca7,ECO round 2 with antenna repair,,,,,0,1566201,96445
b25_rebuild,2ca2bce,SRAM output stage (two SRAM outputs buffered),,,,,0,1566230,96447
b25_rebuild,2ca2bce,final report (extracted; clk skew 0.446 ns; register paths +0.336),-0.211,-0.211,0.051,,0,1769109,120240
b25_rebuild,2ca2bce,sign-off (SIGNOFF OPEN: routing top layer and jtag_tdo output_setup; register paths +0.318),-1.260,-1.260,0.050,,0,1566230,96447
b26_ring_spacing,e271d68,final report (extracted; clk skew 0.450 ns),-0.211,-0.211,0.050,,0,1768888,120220
b26_ring_spacing,e271d68,sign-off (SIGNOFF OPEN: routing top layer and jtag_tdo output_setup; register paths +0.305),-1.260,-1.260,0.044,,0,1565987,96424
