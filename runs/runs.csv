date,run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit
2026-12-20,synthesis-first,fce_cluster,synthesis,0.214,0.000,,,,666913,19184,ccc1ec9
2026-12-20,synthesis-first,fce,synthesis,1.151,0.000,,,,462527,15555,ccc1ec9
2026-12-20,hot-entries-6,fce_cluster,synthesis,0.281,0.000,,,,642708,17348,ccc1ec9
2026-12-20,hot-entries-7,fce_cluster,synthesis,0.015,0.000,,,,653492,18116,ccc1ec9
2026-12-20,hot-entries-9,fce_cluster,synthesis,0.328,0.000,,,,679125,20212,ccc1ec9
2026-12-20,hot-entries-10,fce_cluster,synthesis,0.216,0.000,,,,692373,21374,ccc1ec9
2026-12-20,hot-entries-11,fce_cluster,synthesis,0.124,0.000,,,,704651,22388,ccc1ec9
2026-12-20,hot-entries-12,fce_cluster,synthesis,0.196,0.000,,,,718009,23257,ccc1ec9
2026-12-20,place-1,fce_cluster,3_place,0.505,0.000,-0.434,0,0,720337,22028,e7a3ddd
2026-12-20,place-1,fce,3_place,0.596,0.000,-0.646,553,0,602116,23125,e7a3ddd
2026-12-20,place-1b,fce,3_place,0.702,0.000,-0.667,0,0,582478,21935,e7a3ddd
2026-12-20,place-2,fce_cluster,3_place,-0.419,-4.147,-0.322,7,0,739904,23747,e7a3ddd
2026-12-20,place-2,fce,3_place,-0.348,-0.478,-0.671,0,0,540912,19412,e7a3ddd
2026-12-20,place-3,fce_cluster,3_place,0.750,0.000,-0.324,0,0,744151,23497,e7a3ddd
2026-12-20,place-3,fce,3_place,0.478,0.000,-0.670,0,0,539965,19292,e7a3ddd
2026-12-20,place-4,fce_cluster,3_place,0.585,0.000,-0.198,0,0,745605,23953,f5acae5
2026-12-20,place-4,fce,3_place,0.675,0.000,-0.661,0,0,539361,19247,f5acae5
2026-12-20,checks-first,flat,final,-0.148,-0.606,0.025,,,,,3056a15
2026-12-20,route-1,fce_cluster,4_cts,0.453,0.000,0.141,,,753847,24595,3056a15
2026-12-20,route-1,fce_cluster,5_grt,-0.346,-6.646,0.084,0,,768998,25601,3056a15
2026-12-20,route-1,fce_cluster,6_final,0.092,0.000,0.057,,0,769143,25614,3056a15
2026-12-20,route-1,fce_cluster,signoff-timing,0.092,0.000,0.058,,,,,3056a15
2026-12-20,route-trial-no-adjustment,fce_cluster,5_grt,-0.644,-16.343,0.063,0,,768900,25528,3056a15
2026-12-20,route-trial-no-adjustment,fce_cluster,5_route,0.233,0.000,-0.001,,0,768900,25528,3056a15
2026-12-20,route-2,fce_cluster,4_cts,0.385,0.000,0.141,,,758380,24752,3056a15
2026-12-20,route-2,fce_cluster,5_grt,-0.258,-0.640,0.006,0,,765478,25400,3056a15
2026-12-20,route-2,fce_cluster,6_final,0.449,0.000,0.054,,0,765492,25404,3056a15
2026-12-20,route-2,fce_cluster,signoff-timing,0.426,0.000,0.051,,,,,3056a15
2026-12-20,route-2,fce,4_cts,-0.039,-0.039,0.126,,,553361,20450,3056a15
2026-12-20,route-2,fce,5_grt,-0.043,-0.102,0.120,0,,565399,21712,3056a15
2026-12-20,route-2,fce,6_final,0.170,0.000,0.066,,0,565585,21736,3056a15
2026-12-20,route-2,fce,signoff-timing,0.284,0.000,0.049,,,,,3056a15
2026-12-20,route-3,fce,4_cts,-0.077,-0.173,0.150,,,556730,20702,3056a15
2026-12-20,route-3,fce,5_grt,-0.111,-0.788,0.119,0,,567780,22039,3056a15
2026-12-20,route-3,fce,6_final,0.009,0.000,0.057,,0,567834,22046,3056a15
2026-12-20,route-3,fce,signoff-timing,0.089,0.000,0.021,,,,,3056a15
2026-12-20,route-4,fce_cluster,6_final,0.449,0.000,0.054,,0,765492,25404,3056a15
2026-12-20,route-4,fce_cluster,signoff-timing,0.426,0.000,0.051,,,,,3056a15
2026-12-20,route-4,fce,4_cts,-0.077,-0.173,0.150,,,556730,20702,3056a15
2026-12-20,route-4,fce,5_grt,-0.111,-0.788,0.119,0,,567780,22039,3056a15
2026-12-20,route-4,fce,6_final,0.009,0.000,0.107,,0,568003,22059,3056a15
2026-12-20,route-4,fce,signoff-timing,0.089,0.000,0.086,,,,,3056a15
2026-12-20,route-5,fce,6_final,0.034,0.000,0.107,,0,568003,22059,3056a15
2026-12-20,route-5,fce,signoff-timing,0.112,0.000,0.086,,,,,3056a15
2026-12-20,route-6a,fce_cluster,5_grt,-0.268,-1.029,0.112,12593,,749034,24827,de080d6
2026-12-20,route-6b,fce_cluster,5_grt,0.120,0.000,0.079,0,,758824,24983,de080d6
2026-12-20,route-6b,fce_cluster,6_final,0.264,0.000,0.037,,0,759032,24995,de080d6
2026-12-20,route-6b,fce,5_grt,-0.009,-0.009,0.040,0,,571626,22356,de080d6
2026-12-20,route-6b,fce,6_final,0.035,0.000,0.110,,0,571672,22362,de080d6
2026-12-20,route-7,fce_cluster,5_grt,0.180,0.000,0.150,0,,757086,24932,de080d6
2026-12-20,route-7,fce_cluster,6_final,0.401,0.000,0.087,,0,757096,24934,de080d6
2026-12-20,route-7,fce,5_grt,-0.304,-1.665,0.116,0,,569547,22062,de080d6
2026-12-20,route-7,fce,6_final,0.118,0.000,0.105,,0,569587,22071,de080d6
2026-12-20,route-8,fce,4_cts,-0.057,-0.132,0.150,,,556093,20683,8c58d96
2026-12-20,route-8,fce,5_grt,-0.082,-0.380,0.130,0,,571456,22076,8c58d96
2026-12-20,route-8,fce,6_final,0.080,0.000,0.104,,0,571766,22102,8c58d96
2026-12-20,route-9,fce,5_grt,-0.060,-0.060,0.103,0,,569132,22062,de080d6
2026-12-20,route-9,fce,6_final,0.127,0.000,0.103,,0,569153,22067,de080d6
2026-12-20,route-10,fce_cluster,4_cts,0.102,0.000,0.150,,,754674,24758,ae6488d
2026-12-20,route-10,fce_cluster,5_grt,0.154,0.000,0.091,0,,756440,25225,ae6488d
2026-12-20,route-10,fce_cluster,6_final,0.439,0.000,0.085,,0,756446,25226,ae6488d
2026-12-20,route-10,fce,4_cts,0.002,0.000,0.150,,,555545,20472,ae6488d
2026-12-20,route-10,fce,5_grt,-0.063,-0.119,0.119,0,,567034,21884,ae6488d
2026-12-20,route-10,fce,6_final,0.041,0.000,0.109,,0,567058,21888,ae6488d
2026-12-20,route-11,fce,6_final,0.033,0.000,0.111,,0,566005,21871,4a2962b
2026-12-20,route-12,fce,4_cts,0.072,0.000,0.150,,,554852,20431,bed8885
2026-12-20,route-12,fce,5_grt,-0.052,-0.105,0.127,0,,565144,21830,bed8885
2026-12-20,route-12,fce,6_final,0.059,0.000,0.110,,0,565156,21832,bed8885
2026-12-20,signoff-3,fce_cluster,signoff-timing,0.359,0.000,0.083,,0,756447,25226,ae6488d
2026-12-20,signoff-3,fce,signoff-timing,0.132,0.000,0.079,,0,567058,21888,ae6488d
2026-12-20,signoff-4,fce,signoff-timing,0.155,0.000,0.084,,0,565156,21832,bed8885
2026-12-21,signoff-5,fce_cluster,signoff-timing,0.359,0.000,0.083,,0,756447,25226,66b721e
2026-12-21,route-13,fce,4_cts,0.218,0.000,0.150,,,559536,20688,8b514c1
2026-12-21,route-13,fce,5_grt,0.160,0.000,0.091,0,,568609,22012,8b514c1
2026-12-21,route-13,fce,6_final,0.260,0.000,0.114,,0,568631,22016,8b514c1
2026-12-21,signoff-6,fce,signoff-timing,0.326,0.000,0.107,,0,568631,22016,8b514c1
2026-12-21,checks-3,flat,final,0.290,0.000,0.052,,,,,8b514c1
2026-12-21,signoff-7,fce_cluster,signoff-timing,0.359,0.000,0.083,,0,756447,25226,ea37938
2026-12-21,signoff-8,fce,signoff-timing,0.326,0.000,0.107,,0,568631,22016,ea37938
2026-12-21,checks-4,flat,final,0.290,0.000,0.052,,,,,ea37938
2026-12-21,view-accuracy,fce,signoff-timing,0.326,0.000,0.107,,,,,cdb4988
2026-12-21,checks-5,flat,final,0.290,0.000,0.052,,,,,f4cfd83
2026-12-21,eco-2,fce_drained,7_eco,0.203,0.000,0.095,,0,568774,22029,9a88d9d
2026-12-21,signoff-9,fce_drained,signoff-timing,0.326,0.000,0.107,,0,568774,22029,b65219d
2026-12-21,signoff-10,fce_cluster,signoff-timing,0.359,0.000,0.083,,0,756447,25226,60c8da0
2026-12-21,signoff-11,fce,signoff-timing,0.326,0.000,0.107,,0,568631,22016,60c8da0
2026-12-21,signoff-12,fce_drained,signoff-timing,0.326,0.000,0.107,,0,568774,22029,60c8da0
2026-12-21,signoff-13,fce,signoff-timing,0.326,0.000,0.107,,0,568631,22016,60c8da0
2026-12-21,checks-6,flat,final,0.290,0.000,0.052,,,,,60c8da0
2026-12-21,checks-6,flat_drained,final,0.289,0.000,0.052,,,,,60c8da0
2026-12-21,route-14,fce_cluster,4_cts,0.361,0.000,0.148,,,379473,25202,e7d2ede
2026-12-21,route-14,fce_cluster,5_grt,0.251,0.000,0.139,0,,377754,25610,e7d2ede
2026-12-21,route-14,fce_cluster,6_final,0.384,0.000,0.110,,0,377776,25614,e7d2ede
2026-12-21,route-14,fce,4_cts,0.294,0.000,0.150,,,367815,20951,e7d2ede
2026-12-21,route-14,fce,5_grt,0.455,0.000,0.148,0,,382788,22254,e7d2ede
2026-12-21,route-14,fce,6_final,0.527,0.000,0.115,,0,382826,22261,e7d2ede
2026-12-21,signoff-14,fce_cluster,signoff-timing,0.400,0.000,0.107,,0,377776,25614,077270c
2026-12-21,route-15,fce,4_cts,0.012,0.000,0.150,,,371468,21213,eecd78a
2026-12-21,route-15,fce,5_grt,0.327,0.000,0.144,0,,386231,22593,eecd78a
2026-12-21,route-15,fce,6_final,0.384,0.000,0.119,,0,386288,22603,eecd78a
2026-12-21,signoff-15,fce,signoff-timing,0.368,0.000,0.098,,0,386288,22603,eecd78a
2026-12-21,checks-7,flat,final,0.385,0.000,0.005,,,,,eecd78a
2026-12-21,signoff-16,fce_cluster,signoff-timing,0.400,0.000,0.107,,0,377776,25614,df9666d
2026-12-21,signoff-17,fce,signoff-timing,0.368,0.000,0.098,,0,386288,22603,df9666d
2026-12-21,checks-8,flat,final,0.385,0.000,0.005,,,,,df9666d
2026-12-21,route-16,fce,4_cts,0.010,0.000,0.150,,,371397,21026,07322bd
2026-12-21,route-16,fce,5_grt,0.328,0.000,0.120,0,,387338,22456,07322bd
2026-12-21,route-16,fce,6_final,0.438,0.000,0.116,,0,387382,22464,07322bd
2026-12-21,signoff-18,fce,signoff-timing,0.512,0.000,0.115,,0,387382,22464,07322bd
2026-12-21,checks-9,flat,final,0.502,0.000,0.052,,,,,07322bd
2026-12-21,signoff-19,fce_cluster,signoff-timing,0.400,0.000,0.107,,0,377776,25614,26d4ebd
2026-12-21,signoff-20,fce,signoff-timing,0.512,0.000,0.115,,0,387382,22464,26d4ebd
2026-12-21,checks-10,flat,final,0.502,0.000,0.052,,,,,26d4ebd
2026-12-21,init-1,fce_init,7_eco,-0.082,-0.082,0.099,,0,387382,22464,1752546
2026-12-21,init-2,fce_init,7_eco,0.388,0.000,0.099,,0,387382,22464,fe9bc3c
2026-12-21,signoff-21,fce_init,signoff-timing,0.511,0.000,0.115,,0,387382,22464,519da03
2026-12-21,checks-11,flat,final,0.502,0.000,0.052,,,,,519da03
2026-12-21,signoff-22,fce_cluster,signoff-timing,0.400,0.000,0.107,,0,377776,25614,cbabeaa
2026-12-21,signoff-23,fce_init,signoff-timing,0.511,0.000,0.115,,0,387382,22464,cbabeaa
2026-12-21,checks-12,flat,final,0.502,0.000,0.052,,,,,cbabeaa
2026-12-22,trial-3.0,fce_cluster,3_place,0.091,0.000,,,,,,b765dc9
2026-12-22,trial-3.0,fce_cluster,5_grt,-0.031,,,67,,,,b765dc9
2026-12-22,trial-3.0,fce,3_place,-0.064,,,,,,,b765dc9
2026-12-22,trial-3.0,fce,6_final,-0.159,,,0,0,,,5806787
2026-12-22,route-17,fce_cluster,4_cts,0.150,0.000,0.123,,,382599,25984,06a1243
2026-12-22,route-17,fce_cluster,5_grt,-0.005,-0.005,0.114,0,,383473,25941,06a1243
2026-12-22,route-17,fce_cluster,6_final,0.191,0.000,0.083,,0,383479,25942,06a1243
2026-12-22,signoff-24,fce_cluster,signoff-timing,0.174,0.000,0.071,,0,383479,25942,06a1243
2026-12-22,route-18,fce,4_cts,-0.030,-0.147,0.150,,,374347,21292,1662f1c
2026-12-22,route-18,fce,5_grt,0.063,0.000,0.145,0,,385074,22754,1662f1c
2026-12-22,route-18,fce,6_final,0.127,0.000,0.102,,0,385108,22760,1662f1c
2026-12-22,signoff-25,fce,signoff-timing,0.206,0.000,0.086,,0,385108,22760,1662f1c
2026-12-23,place-5,fce_cluster,5_grt,-0.319,,,6364,,,,d08f8eb
2026-12-23,place-6,fce_cluster,5_grt,-0.267,-0.682,0.088,4478,,389570,26844,592dd4e
2026-12-23,place-7,fce_cluster,5_grt,-0.085,,,4597,,,,592dd4e
2026-12-23,route-19,fce_cluster,6_final,0.022,0.000,0.050,,0,389387,26430,592dd4e
2026-12-23,route-20,fce_cluster,4_cts,0.310,0.000,0.136,,,387133,26247,aa919d0
2026-12-23,route-20,fce_cluster,5_grt,-0.256,-0.373,0.062,4039,,389356,26426,aa919d0
2026-12-23,route-20,fce_cluster,6_final,0.097,0.000,0.050,,0,389503,26432,aa919d0
2026-12-23,signoff-26,fce_cluster,signoff-timing,0.085,0.000,0.074,,0,389503,26432,aa919d0
2026-12-23,route-22,fce,4_cts,-0.118,-0.365,0.150,,,378522,21506,aa919d0
2026-12-23,route-22,fce,5_grt,-0.025,-0.025,0.119,379,,388586,22867,aa919d0
2026-12-23,route-22,fce,6_final,0.023,0.000,0.114,,0,388637,22876,aa919d0
2026-12-23,signoff-27,fce,signoff-timing,0.112,0.000,0.098,,0,388637,22876,aa919d0
2026-12-23,route-23,fce_cluster,6_final,0.211,0.000,0.045,,0,,,dad9061
2026-12-23,signoff-28,fce_cluster,signoff-timing,0.190,0.000,0.072,,0,,,dad9061
2026-12-23,route-24,fce,6_final,0.081,0.000,0.107,,0,,,dad9061
2026-12-23,signoff-29,fce,signoff-timing,0.171,0.000,0.075,,0,,,dad9061
2026-12-23,route-25,fce_cluster,6_final,0.172,0.000,0.050,3500,0,,,9846730
2026-12-23,route-27,fce,6_final,0.115,0.000,,,0,,,9846730
2026-12-23,route-28,fce,6_final,0.063,0.000,,,0,,,9846730
2026-12-23,route-30,fce,6_final,0.035,0.000,,,0,,,9846730
2026-12-23,route-33,fce,6_final,0.106,0.000,0.057,,0,388447,23038,9846730
2026-12-23,signoff-30,fce_cluster,signoff-timing,0.172,0.000,0.059,,0,,,9846730
2026-12-23,signoff-31,fce,signoff-timing,0.168,0.000,0.113,,0,388447,,9846730
2026-12-23,release-3.1,fce_cluster,signoff-timing,0.172,0.000,0.059,,0,,,27195cb
2026-12-23,release-3.1,fce,signoff-timing,0.168,0.000,0.113,,0,388447,23038,27195cb
