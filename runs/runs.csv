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
