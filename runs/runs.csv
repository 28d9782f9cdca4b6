run,commit,flow changes uncommitted,stage reached,WNS setup slow (ns),TNS setup slow (ns),WNS hold fast (ns),overflow,DRC count,area (um2),record
place-2,230638d,no,placement,-0.369,-4.763,,,,,sizing.rst
cts-stock,197a79a,yes,clock tree,-0.227,-1.589,-0.305,,,2700287,cts-1.rst
cts-1,8a9c103,yes,clock tree,0.109,0.000,0.051,,,2649950,cts-1.rst
route-1 global,7d4f2b4,yes,global route,-0.547,-21.138,-0.055,0,,2650165,route-1.rst
route-1 final,7d4f2b4,yes,GDS (extracted),0.378,0.000,-0.035,0,0,2650355,route-1.rst
signoff-1,7d4f2b4,yes,GDS (sign-off extraction),-0.031,-0.031,-0.057,0,0 (router); KLayout see signoff-1,2650355,signoff-1.rst
place-3,8a9c103,no,placement,0.184,0.000,,,,,route-1.rst
signoff-rest,7d4f2b4,yes,GDS (gatesim IR rtl),,,,,,,signoff-1.rst
drc-1,7d4f2b4,yes,GDS (DRC only),,,,0,0 (KLayout),2650355,drc-1.rst
cts-2,92a83f8,no,clock tree,0.361,0.000,0.148,,,2672119,route-2.rst
route-2 global,92a83f8,no,global route,-0.659,-19.944,-0.002,0,,,route-2.rst
route-2 final,92a83f8,no,GDS (extracted),0.446,0.000,0.027,0,0,2672926,route-2.rst
signoff-2,92a83f8,no,GDS (sign-off extraction),0.058,0.000,-0.000447,0,0,2672926,signoff-2.rst
eco-2,92a83f8,yes,ECO on route-2 (partial sign-off),-0.211,-0.563,0.029,,0 (router),2673351,eco-2.rst
placement-fences,06681e6,no,placement (scratch),-2.000,-73.831,,,,,placement-fences-1.rst
eco-3,06681e6,no,ECO on route-2 (stopped in antenna round),0.058,0.000,-0.000,,,,eco-3.rst
route-3 tree,f6bbaf4,no,clock tree,0.319,0.000,0.150,,,2689348,route-3.rst
route-3 global,f6bbaf4,no,global route,-0.797,-37.541,0.035,0,,,route-3.rst
route-3 eco,dc9319f,no,ECO on route-3 (route failed),0.252,0.000,-0.008,,5611 (router),,route-3.rst
route-3 final,43ae330,no,GDS (extracted),0.252,0.000,-0.008,0,0,2690606,route-3.rst
signoff-3,01538a0,no,GDS (sign-off extraction),0.252,0.000,-0.008355,0,0,2690606,signoff-3.rst
eco-4,after 5fd82aa,yes,ECO on route-3 (scratch; flow's final stage),0.251,0.000,0.097,,0 (router),,eco-4.rst
route-4 tree,d9882d7,no,clock tree,0.320,0.000,0.150,,,,route-4.rst
route-4 global,d9882d7,no,global route,-0.780,-38.694,0.033,0,,,route-4.rst
route-4 routed,d9882d7,no,routed (extracted; before ECO),0.210,0.000,-0.005,,0 (router),,route-4.rst
route-4 final,d9882d7,no,GDS (extracted; after ECO),0.212,0.000,0.101,0,0 (router),2691446,route-4.rst
signoff-4,4c5fb39,no,GDS (sign-off extraction),0.212,0.000,0.038,0,0,2691446,signoff-4.rst
signoff-5 (release),1c43bfe,no,GDS (sign-off extraction; release bars),0.212,0.000,0.038,0,0,2691446,signoff-5.rst
nlc_coder_l3 place-1 (T3),76c073a,no,placement,-1.363,-97.133,,,,3290366,placement-l3-1.rst
nlc_coder_l3 place (no regions; T8),76c073a,yes,placement,-0.493,-8.378,,,,,placement-l3-1.rst
nlc_coder_l3 cts-1 (C3),76c073a,no,clock tree,0.211,0.000,0.146,,,3416565,cts-l3-1.rst
nlc_coder_l3 cts (nlc_coder's tree; C2),76c073a,yes,clock tree,0.130,0.000,0.134,,,3426973,cts-l3-1.rst
nlc_coder_l3 route-1 global,76c073a,no,global route,-0.645,-47.022,-0.160,0,,,route-l3-1.rst
nlc_coder_l3 route-1 routed,7318e21,no,routed (extracted; before ECO),0.179,0.000,-0.115,0,0 (router),,route-l3-1.rst
nlc_coder_l3 eco-1,7318e21,yes,ECO routed (clk_core trunk cut open; not used),,,,,0 (router),,route-l3-1.rst
nlc_coder_l3 eco-2 final,c4079d5,no,GDS (extracted; after ECO),0.197,0.000,0.094,0,0 (router),,route-l3-1.rst
nlc_coder_l3 signoff-l3-0 (ECO=0; stopped before DRC),c4079d5,no,GDS (sign-off extraction; no ECO),0.179,0.000,-0.115,0,,,signoff-l3-1.rst
nlc_coder_l3 signoff-l3-1,c4079d5,no,GDS (sign-off extraction; after ECO),0.197,0.000,0.094,0,0,3418611,signoff-l3-1.rst
route-5 place,d0c7d0a,no,placement,-0.303,-1.433,,,,2575184,signoff-6.rst
route-5 tree,d0c7d0a,no,clock tree,0.320,0.000,0.150,,,2689314,signoff-6.rst
route-5 routed,d0c7d0a,no,routed (extracted; before ECO),0.210,0.000,-0.005,,0 (router),,signoff-6.rst
route-5 final,d0c7d0a,no,GDS (extracted; after ECO),0.212,0.000,0.101,0,0 (router),2691446,signoff-6.rst
signoff-6,ebcc1e0,no,GDS (sign-off extraction),0.212,0.000,0.038,0,0,2691446,signoff-6.rst
signoff-7 (release),ebcc1e0,no,GDS (sign-off extraction; release bars),0.212,0.000,0.038,0,0,2691446,signoff-7.rst
nlc_coder_l3 signoff-l3-2,ebcc1e0,no,GDS (sign-off extraction; after ECO),0.197,0.000,0.041,0,0,3418611,signoff-l3-2.rst
nlc_coder_l3 signoff-l3-3 (release),ebcc1e0,no,GDS (sign-off extraction; release bars),0.197,0.000,0.041,0,0,3418611,signoff-l3-3.rst
nlc_coder_l3 route-l3-2 (first),eb80b1d,no,GDS (extracted; after ECO),0.313,0.000,0.099,0,0 (router),3438592,route-l3-2.rst
nlc_coder_l3 route-l3-2 pre-record,eb80b1d,no,sign-off slack (hold shift -0.084),0.313,0.000,-0.084,0,,3438592,route-l3-2.rst
nlc_coder_l3 route-l3-2 (ECO again),9c43121,no,GDS (extracted; after ECO),0.301,0.000,0.090,0,0 (router),3438799,route-l3-2.rst
nlc_coder_l3 signoff-l3-5 (release),c3e1664,no,GDS (sign-off extraction; release bars; FAIL parasitics),0.301,0.000,0.090,0,0,3438799,signoff-l3-5.rst
nlc_coder_l3_eco1 eco1-1,c3e1664,no,GDS (extracted; metal-only change),0.299,0.000,0.082,0,0 (router),3438799,eco1-1.rst
nlc_coder_l3 signoff-l3-4 (stopped),c3e1664,no,GDS (sign-off extraction; stopped in extra-rule DRC; FAIL parasitics),0.301,0.000,0.090,0,,3438799,signoff-l3-4.rst
nlc_coder_l3_eco1 signoff-eco1-2 (release; stopped by OOM),05596d8,no,GDS (sign-off extraction; FAIL electrical fanout; no DRC or LVS),0.299,0.000,0.082,0,,3438799,signoff-eco1-2.rst
nlc_coder_l3_eco1 signoff-eco1-1 (stopped),05596d8,no,GDS (sign-off extraction; FAIL electrical fanout; stopped before DRC and LVS),0.299,0.000,0.082,0,,3438799,signoff-eco1-1.rst
route-6 place,781c443,no,placement,-0.130,-0.327,,,,,route-6.rst
route-6 tree,781c443,no,clock tree,0.289,0.000,0.117,,,,route-6.rst
route-6 global,781c443,no,global route,-0.783,-33.940,0.006,0,,,route-6.rst
route-6 routed,781c443,no,routed (extracted; before ECO),0.351,0.000,-0.035,,0 (router),,route-6.rst
route-6 final (first ECO),781c443,no,GDS (extracted; after ECO; shift hold -0.046 at a chain head in sign-off),0.315,0.000,0.102,0,0 (router),,route-6.rst
signoff-8 (first; stopped),0bfc91f,no,GDS (sign-off extraction; FAIL hold shift -0.046 at a chain head),0.315,0.000,-0.046,0,,,route-6.rst
route-6 final (chain-head ECO),9fda08e,no,GDS (extracted; after ECO),0.325,0.000,0.102,0,0 (router),,route-6.rst
nlc_coder_l3 route-l3-3 place,781c443,no,placement,-2.357,-102.903,,,,,route-l3-3.rst
nlc_coder_l3 route-l3-3 tree,781c443,no,clock tree,0.232,0.000,0.147,,,,route-l3-3.rst
nlc_coder_l3 route-l3-3 global,781c443,no,global route,-0.785,-38.731,-0.002,0,,,route-l3-3.rst
nlc_coder_l3 route-l3-3 routed,781c443,no,routed (extracted; before ECO),0.322,0.000,-0.074,,0 (router),,route-l3-3.rst
nlc_coder_l3 route-l3-3 final,781c443,no,GDS (extracted; after ECO),0.315,0.000,0.080,0,0 (router),,route-l3-3.rst
nlc_coder_l3 signoff-l3-6,b03234d,no,GDS (sign-off extraction; after ECO),0.315,0.000,0.080,0,0,1061001,signoff-l3-6.rst
nlc_coder_l3_eco1 eco1-2,04670d9,no,GDS (extracted; metal-only change on route-l3-3),0.315,0.000,0.079,0,0 (router),,eco1-2.rst
signoff-8,9fda08e,no,GDS (sign-off extraction; after ECO),0.325,0.000,0.102,0,0,842154,signoff-8.rst
nlc_coder_l3_eco1 signoff-eco1-3,0b1fa31,no,GDS (sign-off extraction; metal-only change),0.315,0.000,0.072,0,0,,signoff-eco1-3.rst
signoff-9 (release),8643939,no,GDS (sign-off extraction; release bars; rebuilt from synthesis),0.325,0.000,0.102,0,0,842154,signoff-9.rst
nlc_coder_l3 signoff-l3-7 (release),8643939,no,GDS (sign-off extraction; release bars; rebuilt from synthesis),0.315,0.000,0.080,0,0,1061001,signoff-l3-7.rst
nlc_coder_l3_eco1 signoff-eco1-4 (release),8643939,no,GDS (sign-off extraction; release bars; metal-only change made again),0.315,0.000,0.072,0,0,1061001,signoff-eco1-4.rst
route-7 global,0deb424,no,global route,-0.781,-39.119,0.014,0,,,route-7.rst
route-7 routed,0deb424,no,routed (extracted; before ECO),0.316,0.000,-0.063,,0 (router),,route-7.rst
route-7 final (first ECO),0deb424,no,GDS (extracted; after ECO; GDS antenna check 0 places),0.240,0.000,0.101,0,0 (router),,route-7.rst
signoff-10,ce344db,no,GDS (sign-off extraction; FAIL electrical: 396.9 fF at one pin and slew at four),0.240,0.000,0.101,0,0,855023,signoff-10.rst
route-7 final (mended ECO),1f76d3f,no,GDS (extracted; after ECO),0.317,0.000,0.101,0,0 (router),,route-7.rst
nlc_coder_l3 antenna-l3-1,0deb424,no,GDS antenna check on route-l3-3 rebuilt from synthesis (0 places over the ratio),0.315,0.000,0.080,0,0 (router),,antenna-l3-1.rst
nlc_coder_l3_eco1 antenna-l3-1,ce344db,no,GDS antenna check on eco1-2 rebuilt (0 places over the ratio),0.315,0.000,0.079,0,0 (router),,antenna-l3-1.rst
signoff-11,1f76d3f,no,GDS (sign-off extraction; after the mended ECO),0.317,0.000,0.101,0,0,855112,signoff-11.rst
signoff-12 (release),543ac2d,no,GDS (sign-off extraction; release bars),0.317,0.000,0.101,0,0,855112,signoff-12.rst
