run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
trial-1,14fa985,final,94.8,0,-24.8,0,0,4391.7,28096
layout-1,a0fb9f2,place,94.5,0,-7.9,,,4204.9,26083
layout-1,a0fb9f2,cts,83.2,0,9.5,,,4338.2,27457
layout-1,a0fb9f2,grt,79.9,0,10.0,0,,4396.4,28118
layout-1,a0fb9f2,route,85.0,0,9.0,0,0,4396.4,28118
layout-1,a0fb9f2,final,85.0,0,9.0,0,0,4396.4,28118
signoff-1,2e408a0,signoff,91.3,0,8.5,0,0,4396.4,28118
signoff-2,a35bf28,signoff,91.3,0,8.5,0,0,4396.4,28118
signoff-3,120958d,signoff,91.3,0,8.5,0,0,4396.4,28118
signoff-4,ee20901,signoff,91.3,0,8.5,0,0,4396.4,28118
release-1.0,ec0916a,signoff,91.3,0,8.5,0,0,4396.4,28118
eco-1,d756da8,eco-grt,54.6,0,8.2,0,,4439.8,28472
eco-1,d756da8,eco-final,64.9,0,8.7,0,0,4439.8,28472
eco-1,d756da8,signoff,86.9,0,8.2,0,0,4439.8,28472
release-1.1,25484f9,signoff,86.9,0,8.2,0,0,4439.8,28472
release-1.1-repeat,63a1fe2,signoff,86.9,0,8.2,0,0,4439.8,28472
trial-v1,8d91a0b,final,28.7,0,9.6,0,0,4331.1,27475
trial-v3,8d91a0b,final,25.1,0,5.5,0,0,4307.1,27187
trial-v5,8d91a0b,final,18.4,0,5.7,0,0,4307.9,27200
trial-v7,8d91a0b,final,18.4,0,10.5,0,0,4308.6,27213
trial-v8,7ae93c2,final,35.2,0,10.5,0,0,4309.6,27179
trial-v9,4772c64,final,30.3,0,10.3,0,0,4311.3,27213
trial-v11,675e5ff,final,30.3,0,13.4,0,0,4312.1,27227
signoff-2.0,675e5ff,signoff,36.6,0,12.0,0,0,4312.1,27227
release-2.0,9489651,signoff,36.6,0,12.0,0,0,4312.1,27227
eco-trial-1,uncommitted,eco_final,-31.9,-31.9,12.7,0,0,4312.1,27227
eco-trial-2,uncommitted,eco_final,-1.0,-1.0,13.1,0,0,4312.1,27227
eco-trial-3,uncommitted,eco_final,30.3,0,13.2,0,0,4312.1,27227
eco-trial-4,uncommitted,eco_final,30.3,0,12.7,0,0,4312.1,27227
eco-trial-5,uncommitted,eco_final,30.3,0,12.5,0,0,4312.1,27227
eco-2.1,1275713,eco_final,30.3,0,12.5,0,0,4312.1,27227
signoff-eco-2.1,1275713,signoff,36.7,0,10.9,0,0,4312.1,27227
release-2.1-steps,5e6929a,signoff,36.7,0,10.9,0,0,4312.1,27227
release-2.1,6aa6aa7,signoff,36.7,0,10.9,0,0,4312.1,27227
bench-clk-1.0,1c417f6,bench,,,,,,,
bench-clk-0.909,1c417f6,bench,,,,,,,
bench-clk-0.8,1c417f6,bench,,,,,,,
rel21-at-0.909,6aa6aa7,eco_final,-60.7,,12.5,0,0,4312.1,27227
speed-t1,uncommitted,cts,17.0,0,10.0,,,4395.5,27917
speed-t2,uncommitted,cts,19.0,0,10.0,,,4392.6,27832
speed-t3,da61862,final,10.9,0,13.3,0,0,4398.8,28018
speed-t4,uncommitted,cts,6.9,0,10.0,,,4383.3,27758
signoff-speed-t3,4db3d67,signoff,19.2,0,11.3,0,0,4398.8,28018
bench-clk-1.0-3.0,517d279,bench,,,,,,,
bench-clk-0.8-3.0,517d279,bench,,,,,,,
record-3.0,d2253d5,signoff,19.2,0,11.3,0,0,4398.8,28018
release-3.0,5925c6e,signoff,19.2,0,11.3,0,0,4398.8,28018
rel4-t1,uncommitted,place,17.7,0,,,,,
rel4-t2,uncommitted,grt,11.9,0,10.1,0,,4450.6,28382
rel4-t4,uncommitted,cts,18.2,0,10.0,,,4441.6,28574
rel4-t5,20e1330,cts,16.8,0,9.7,,,4430.4,28485
rel4-t5,20e1330,grt,14.0,0,10.1,0,,4433.5,28518
rel4-t5,20e1330,final,10.5,0,13.1,0,0,4438.6,28605
signoff-rel4-t5,20e1330,signoff,19.6,0,10.9,0,0,4438.6,28605
rel4-t6,a1258a9,place,13.9,0,,,,,
rel4-t6,a1258a9,cts,25.2,0,10.0,,,4442.7,28608
rel4-t6,a1258a9,grt,10.6,0,10.1,0,,4441.3,28641
rel4-t6,a1258a9,final,13.9,0,13.0,0,0,4446.1,28725
rel4-p1,uncommitted,cts,27.7,0,10.0,,,4443.9,28605
rel4-p1,uncommitted,grt,12.3,0,10.0,0,,4443.7,28650
record-4.0,aaf6255,signoff,21.2,0,11.2,0,0,4446.1,28725
release-4.0,1929a5b,signoff,21.2,0,11.2,0,0,4446.1,28725
rel41-t1,6c130b3,final,10.8,0,13.2,0,0,4482.4,29095
rel41-t1,6c130b3,signoff,9.2,0,12.2,0,0,4482.4,29095
rel41-t2,338692f,final,10.8,0,13.2,0,0,4471.7,28960
record-4.1,338692f,signoff,8.9,0,11.4,0,0,4471.7,28960
release-4.1,3fe2575,signoff,8.9,0,11.4,0,0,4471.7,28960
