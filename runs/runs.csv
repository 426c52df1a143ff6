run,date,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,area_um2
flow-trial-1,2026-12-23,uncommitted,place,-403.9,-403.9,-2.9,0.097,,46680,14600
flow-trial-2,2026-12-23,uncommitted,place,27.0,0.0,-2.9,0.097,,46255,14611
flow-trial-3,2026-12-23,uncommitted,place,23.5,0.0,2.2,0.098,,46521,14573
place-1,2026-12-23,uncommitted,place,35.4,0.0,0.3,0.097,,47336,14604
ci-f2440f3,2026-12-23,f2440f3,place,35.4,0.0,0.3,0.097,,47336,14604
route-0,2026-12-23,uncommitted,cts,12.4,0.0,5.3,,,48877,14804
route-0,2026-12-23,uncommitted,groute,,,,42141,,48877,14804
route-trial-A,2026-12-23,uncommitted,cts,10.8,0.0,5.2,12077,,48787,14812
route-trial-B,2026-12-23,uncommitted,cts,14.2,0.0,5.8,1635,,47172,14673
route-trial-C,2026-12-23,uncommitted,cts,20.2,0.0,5.2,1505,,47865,14807
route-trial-D,2026-12-23,uncommitted,cts,10.4,0.0,5.1,91,,47975,14726
route-trial-E,2026-12-23,uncommitted,cts,12.9,0.0,5.0,3,,47916,14704
route-1,2026-12-23,uncommitted,cts,11.7,0.0,5.2,,,47987,14728
route-1,2026-12-23,uncommitted,groute,22.1,0.0,6.4,2,,,
route-1,2026-12-23,uncommitted,route,28.3,0.0,4.2,,262,,
route-1,2026-12-23,uncommitted,eco,28.3,0.0,4.2,,262,,
route-2,2026-12-23,uncommitted,cts,12.6,0.0,6.0,,,47961,14728
route-2,2026-12-23,uncommitted,groute,14.2,0.0,6.8,7,,,
route-2,2026-12-23,uncommitted,route,19.6,0.0,2.7,,262,48839,14794
route-2,2026-12-23,uncommitted,eco,19.6,0.0,2.7,,262,48839,14794
route-3,2026-12-23,uncommitted,eco,19.6,0.0,7.1,,262,48962,14803
ci-fb4eaf9,2026-12-23,fb4eaf9,place,28.4,0.0,,,,46090,14615
signoff-1,2026-12-23,fb4eaf9,signoff,31.4,0.0,7.0,,0,48962,7461
signoff-2a,2026-12-23,31e2836,signoff,36.0,0.0,5.7,0,0,49148,7476
signoff-2,2026-12-23,b42b81e,signoff,36.0,0.0,5.7,0,0,49148,7476
coef-1,2026-12-23,617baf8,eco,17.6,0.0,10.1,0,0,51788,7921
signoff-3,2026-12-23,ec4e8d8,signoff,41.9,0.0,12.3,0,0,54268,8137
power-1,2026-12-23,ca678cb,eco,29.1,0.0,12.5,0,,54268,8137
gates-1,2026-12-23,uncommitted,cts,,,,,,,
gates-2,2026-12-23,uncommitted,signoff-partial,31.3,0.0,12.4,2,,53921,8090
signoff-4,2026-12-23,899f3b1,signoff,26.2,0.0,9.9,1,0,52752,8012
eco-noise-1-A,2026-12-24,uncommitted,eco-groute,16.3,0.0,10.2,13,,,
eco-noise-1-B,2026-12-24,uncommitted,eco-groute,12.0,0.0,10.1,49,,,
eco-noise-1-C,2026-12-24,uncommitted,eco,-205.3,,10.6,65,0,,
eco-noise-1-D,2026-12-24,uncommitted,eco,13.2,0.0,10.6,36,0,,
eco-noise-1,2026-12-24,ce16282,eco,13.3,0.0,10.2,18,0,53885,8152
signoff-5-chest,2026-12-24,ce16282,signoff,26.2,0.0,9.9,1,0,52752,8012
signoff-5-chest_noise,2026-12-24,ce16282,signoff,23.7,0.0,9.9,18,0,53885,8152
fast-trial-1-A,2026-12-24,uncommitted,place,21.0,0.0,-2.6,,,51533,7924
fast-trial-1-B,2026-12-24,uncommitted,place,24.7,0.0,-5.3,,,51160,7879
fast-trial-1-C,2026-12-24,uncommitted,place,26.1,0.0,-8.7,,,49779,7780
fast-trial-1-D,2026-12-24,52fbaa9,place,24.4,0.0,-3.4,,,48941,7742
signoff-6-chest,2026-12-24,547f884,signoff,26.2,0.0,9.9,1,0,52752,8012
signoff-6-chest_noise,2026-12-24,547f884,signoff,23.7,0.0,9.9,18,0,53885,8152
signoff-6-chest_fast,2026-12-24,547f884,signoff,24.3,0.0,12.1,1,0,52667,8134
signoff-7-chest,2026-12-24,e0309d9,signoff,26.2,0.0,9.9,1,0,52752,8012
signoff-7-chest_noise,2026-12-24,e0309d9,signoff,23.7,0.0,9.9,18,0,53885,8152
signoff-7-chest_fast,2026-12-24,e0309d9,signoff,23.5,0.0,9.7,1,0,52104,8107
signoff-7-chest_error_irq,2026-12-24,e0309d9,signoff,23.5,0.0,9.7,1,0,52104,8107
compact-1-A,2026-12-24,uncommitted,signoff,50.2,0.0,12.0,6,0,53579,8273
compact-1-B,2026-12-24,uncommitted,route,22.7,0.0,11.7,46,0,,
compact-1-C,2026-12-24,uncommitted,place,20.4,0.0,-3.1,,,,
compact-1-D,2026-12-24,ee03297,signoff,47.4,0.0,12.0,2,0,53043,8226
signoff-8-chest,2026-12-25,e22da89,signoff,26.2,0.0,9.9,1,0,52752,8012
signoff-8-chest_noise,2026-12-25,e22da89,signoff,23.7,0.0,9.9,18,0,53885,8152
signoff-8-chest_fast,2026-12-25,e22da89,signoff,23.5,0.0,9.7,1,0,52104,8107
signoff-8-chest_error_irq,2026-12-25,e22da89,signoff,23.5,0.0,9.7,1,0,52104,8107
signoff-8-chest_compact,2026-12-25,e22da89,signoff,47.4,0.0,12.0,0,0,53043,8226
mbist-1-A,2026-12-25,0515c7e,route,16.8,0.0,12.5,0,0,55627,8560
mbist-1-B,2026-12-25,4f5ad25,signoff,23.2,0.0,12.0,0,0,55647,8520
signoff-9-chest,2026-12-25,22ff575,signoff,26.2,0.0,9.9,1,0,52752,8012
signoff-9-chest_noise,2026-12-25,22ff575,signoff,23.7,0.0,9.9,18,0,53885,8152
signoff-9-chest_fast,2026-12-25,22ff575,signoff,23.5,0.0,9.7,1,0,52104,8107
signoff-9-chest_error_irq,2026-12-25,22ff575,signoff,23.5,0.0,9.7,1,0,52104,8107
signoff-9-chest_compact,2026-12-25,22ff575,signoff,47.4,0.0,12.0,0,0,53043,8226
signoff-9-chest_mbist,2026-12-25,22ff575,signoff,23.2,0.0,12.0,0,0,55647,8520
signoff-10-chest,2026-12-25,e7aa8d6,signoff,26.7,0.0,9.3,2,0,52375,7988
signoff-10-chest_noise,2026-12-25,e7aa8d6,signoff,26.6,0.0,9.0,,0,53359,8117
signoff-10-chest_fast,2026-12-25,e7aa8d6,signoff,16.8,0.0,9.5,2,0,51798,8024
signoff-10-chest_error_irq,2026-12-25,e7aa8d6,signoff,16.8,0.0,9.5,,0,51798,8024
signoff-10-chest_compact,2026-12-25,e7aa8d6,signoff,18.6,0.0,12.2,5,0,52867,8131
signoff-10-chest_mbist,2026-12-25,e7aa8d6,signoff,18.2,0.0,11.2,3,0,55836,8517
pins-1-A-chest_mbist,2026-12-25,23c4948,place,24.5,0.0,,,,52224,8159
pins-1-B-chest_mbist,2026-12-25,c308717,place,25.3,0.0,,,,52105,8127
signoff-11-chest,2026-12-25,d54cfcb,signoff,21.3,0.0,12.6,,0,53261,8061
signoff-11-chest_noise,2026-12-25,d54cfcb,signoff,21.3,0.0,12.6,,0,54173,8184
signoff-11-chest_fast,2026-12-25,d54cfcb,signoff,20.8,0.0,12.0,,0,52956,8125
signoff-11-chest_error_irq,2026-12-25,d54cfcb,signoff,20.8,0.0,12.0,,0,52956,8125
signoff-11-chest_compact,2026-12-25,d54cfcb,signoff,20.3,0.0,12.0,,0,52725,8124
signoff-11-chest_mbist,2026-12-25,d54cfcb,signoff,24.9,0.0,12.0,,0,55444,8482
