run,level,stage,rtl_commit,flow_commit,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,util_pct,slvt_pct,record
syn-1,beam_group,synthesis,f117f38,,,,,,,15753,7835,,0.0,001-first-synthesis
syn-1,bif_top,synthesis,ced8df7,,,,,,,14246,,,0.0,001-first-synthesis
syn-2,beam_group,synthesis,65ea3d4,3ede8b3,-3.8,,,,,15405,7948,,2.2,001-first-synthesis
syn-2,bif_top,synthesis,65ea3d4,3ede8b3,64.6,,,,,13378,13307,,2.9,001-first-synthesis
pl-1,beam_group,placement,f117f38,080104e,52.8,0,,,,15633,2804.7,54.1,2.8,002-partition-placement
pl-2,beam_group,placement,65ea3d4,080104e,41.9,0,,,,15763,2832.2,54.6,2.6,002-partition-placement
pl-3,bif_top,placement,65ea3d4,080104e,57.1,0,,,,17004,,13.0,1.5,003-top-placement
pl-4,bif_top,placement,65ea3d4,048f535+,64.1,0,,,,16788,2959.4,12.9,2.2,003-top-placement
rt-1,beam_group,final,65ea3d4,a7b8f46,54.2,0,4.5,0,0,18946,,59.6,1.3,004-partition-route
rt-2,beam_group,final,65ea3d4,f95a6fd,51.8,0,18.9,0,0,19000,3092.3,59.6,1.8,005-partition-ir
so-1,beam_group,signoff,f9afa18,f9afa18,58.9,0,6.9,0,0,,3076,59.3,,006-partition-signoff
rt-3,bif_top,global route,65ea3d4,23f59bc+,58.7,0,6.5,1,,18948,3173.3,13.8,1.6,007-top-route
rt-4,bif_top,final,65ea3d4,23f59bc+,64.8,0,2.7,0,0,18920,3185.1,13.9,2.4,007-top-route
rt-5,bif_top,final,65ea3d4,1843561,38.3,0,16.7,0,0,18674,,13.8,2.3,008-top-signoff-first
so-2,bif_top,signoff,65ea3d4,1843561,35.2,0,3.8,0,770,18674,3167.2,13.8,2.3,009-top-signoff-second
so-3,beam_group,signoff,65ea3d4,1843561,58.9,0,6.9,0,0,18685,3076,59.3,4.6,009-top-signoff-second
rt-6,bif_top,global route,981c5ac,1e91e14,,,,49,,,,,,010-top-drc-and-congestion
rt-7,bif_top,global route,981c5ac,3538c8d,,,,15,,,,,,010-top-drc-and-congestion
rt-8,bif_top,global route,c1ee517,3538c8d,,,,2,,,,,,010-top-drc-and-congestion
rt-9,beam_group,final,c1ee517,9f98f2f,47.9,0,4.4,0,0,18478,3064.4,59.1,3.2,011-partition-repeatability
rt-10,bif_top,final,c1ee517,30384f5,29.8,0,5.7,4,759,17620,2941.2,12.8,2.7,012-signoff-both-levels
so-4,beam_group,signoff,c1ee517,9f98f2f,54.2,0,5.0,0,0,18478,3064.4,59.1,3.2,012-signoff-both-levels
so-5,bif_top,signoff,c1ee517,30384f5,17.6,0,1.3,4,759,17620,2941.2,12.8,2.7,012-signoff-both-levels
rel-1,beam_group,signoff,c1ee517,e0449a0,54.2,0,5.0,0,0,18478,3064.4,59.1,3.2,release
rel-1,bif_top,signoff,c1ee517,e0449a0,33.6,0,2.7,1,759,17320,2918.2,12.8,0.5,release
rt-11,bif_top,route,c1ee517,a8be14d,,,,0,0,,,,,013-bar-pads-and-top-route
val-1,beam_group,signoff,c1ee517,ded2542,50.3,0,5.8,0,0,18492,3056.5,58.9,3.0,013-bar-pads-and-top-route
val-1,bif_top,signoff,c1ee517,ded2542,41.5,0,6.0,0,0,17650,2921.3,12.7,1.6,013-bar-pads-and-top-route
rel-2,beam_group,signoff,c1ee517,4889b46,50.3,0,5.8,0,0,18492,3056.5,58.9,3.0,release
rel-2,bif_top,signoff,c1ee517,4889b46,41.5,0,6.0,0,0,17650,2921.3,12.7,1.6,release
eco-1,bif_top_eco,edit,318daf2,318daf2,19.6,0,5.9,0,,17965,2960.2,12.9,1.8,015-full-scale-eco
eco-1,bif_top_eco,route,318daf2,318daf2,47.5,0,5.9,0,0,17965,2960.2,12.9,1.8,015-full-scale-eco
eco-1,bif_top_eco,signoff,318daf2,318daf2,40.1,0,6.0,0,0,17965,2960.2,12.9,1.8,015-full-scale-eco
rel-3,beam_group,signoff,c1ee517,49a2193,50.3,0,5.8,0,0,18492,3056.5,58.9,3.0,release
rel-3,bif_top,signoff,c1ee517,49a2193,41.5,0,6.0,0,0,17650,2921.3,12.7,1.6,release
rel-3,bif_top_eco,signoff,e5567bb,49a2193,40.1,0,6.0,0,0,17965,2960.2,12.9,1.8,release
spr-1,beam_group,signoff,f029df1,a6705cc,66.6,0,6.2,0,0,18785,3092.8,59.6,2.3,016-revision-2.0
spr-1,bif_top,signoff,f029df1,a6705cc,49.3,0,4.4,0,0,17797,2967.9,12.9,5.0,016-revision-2.0
spr-1,bif_top_trial,signoff,f029df1,a6705cc,48.0,0,4.4,0,0,17797,2967.9,12.9,5.0,016-revision-2.0
rel-4,beam_group,signoff,f029df1,2ed315f,66.6,0,6.2,0,0,18785,3092.8,59.6,2.3,release
rel-4,bif_top,signoff,f029df1,2ed315f,49.3,0,4.4,0,0,17797,2967.9,12.9,5.0,release
grd-1,flat,flat timing 870 ps,f029df1,2ed315f,-33.3,,11.7,,,,,,,017-release-2.0-at-870ps
grd-2,flat,flat timing 870 ps,f029df1,8fdc5ec,-3.5,,0.8,,,,,,,018-speed-grade-1150
grd-3,flat,flat timing 870 ps,f029df1,b9bb653,18.0,0,0.8,,,,,,,018-speed-grade-1150
grd-3,bif_top_1150,signoff,f029df1,b9bb653,35.8,0,0.7,,0,18532,3045.7,13.3,4.1,018-speed-grade-1150
grd-3,beam_group_1150,signoff,f029df1,b9bb653,36.2,0,6.0,0,0,19044,3116.1,60.1,5.2,018-speed-grade-1150
grd-4,beam_group,signoff,f029df1,1f01ee1,90.3,0,5.7,0,0,19101,3118.9,60.1,3.8,018-speed-grade-1150
grd-4,beam_group_1150,signoff,f029df1,1f01ee1,19.3,0,5.7,0,0,19101,3118.9,60.1,3.8,018-speed-grade-1150
grd-4,bif_top_1150,signoff,f029df1,1f01ee1,36.6,0,2.2,1,0,18380,3015.9,13.2,6.0,018-speed-grade-1150
grd-4,flat,flat timing 870 ps,f029df1,1f01ee1,14.7,0,5.8,,,,,,,018-speed-grade-1150
grd-4,flat,flat timing 941 ps,f029df1,1f01ee1,85.7,0,5.8,,,,,,,018-speed-grade-1150
rel-5,beam_group,signoff,f029df1,625414d,90.3,0,5.7,0,0,19101,3118.9,60.1,3.8,release
rel-5,beam_group_1150,signoff,f029df1,625414d,19.3,0,5.7,0,0,19101,3118.9,60.1,3.8,release
rel-5,bif_top,signoff,f029df1,625414d,107.6,0,2.2,1,0,18380,3015.9,13.2,6.0,release
rel-5,bif_top_1150,signoff,f029df1,625414d,36.6,0,2.2,1,0,18380,3015.9,13.2,6.0,release
egr-1,bif_top,global route trace 3.0,f029df1,625414d,,,,1,,,,,,019-egress-band-and-ingress-hold
egr-1,bif_top,global route trace 2.0,f029df1,2ed315f,,,,0,,,,,,019-egress-band-and-ingress-hold
egr-2,bif_top,route (east pin registers in the band),f029df1,b463512,-1.8,-9.0,2.0,0,0,18299,3053.9,13.3,5.3,019-egress-band-and-ingress-hold
ing-a,bif_top ingress 870 ps,ECO on the layout tool's extraction,f029df1,,39.2,,-15.8,,,,,,,019-egress-band-and-ingress-hold
ing-b,bif_top ingress 870 ps,ECO hold cell under 10 ps,f029df1,,10.5,,9.9,,,,,,,019-egress-band-and-ingress-hold
ing-b,flat,flat timing 870 ps ingress,f029df1,,-3.1,,,,,,,,,019-egress-band-and-ingress-hold
ing-c,bif_top ingress 870 ps,ECO ladder margin 19 ps,f029df1,,19.8,,4.5,,,,,,,019-egress-band-and-ingress-hold
ing-c,flat,flat timing 870 ps ingress,f029df1,,7.7,,,,,,,,,019-egress-band-and-ingress-hold
ing-d,bif_top ingress 870 ps,ECO ladder margin 18 ps,f029df1,,17.6,,7.0,,,,,,,019-egress-band-and-ingress-hold
ing-d,flat,flat timing 870 ps ingress,f029df1,,5.5,,,,,,,,,019-egress-band-and-ingress-hold
ing-e,bif_top ingress 870 ps,ECO best step margin 16 ps,f029df1,,16.1,,7.7,,,,,,,019-egress-band-and-ingress-hold
ing-e,flat,flat timing 870 ps ingress,f029df1,,3.9,,,,,,,,,019-egress-band-and-ingress-hold
ing-f,bif_top ingress 870 ps,ECO best step margin 15 ps,f029df1,,14.4,,8.3,,,,,,,019-egress-band-and-ingress-hold
ing-f,flat,flat timing 870 ps ingress,f029df1,,0.3,,,,,,,,,019-egress-band-and-ingress-hold
ing-g,bif_top ingress 870 ps,ECO best step margin 15.5 ps,f029df1,,15.0,,8.3,,,,,,,019-egress-band-and-ingress-hold
ing-g,flat,flat timing 870 ps ingress,f029df1,,0.7,,,,,,,,,019-egress-band-and-ingress-hold
ing-g,bif_top,signoff,f029df1,,87.1,0,3.6,0,0,18301,3054.2,13.3,5.8,019-egress-band-and-ingress-hold
ing-g,bif_top_1150,signoff,f029df1,,16.1,0,3.6,0,0,18301,3054.2,13.3,5.8,019-egress-band-and-ingress-hold
ing-h,bif_top ingress 870 ps,ECO with scan exit cells,f029df1,6a12b0c,15.0,,8.3,0,,18309,3054.7,,5.8,019-egress-band-and-ingress-hold
ing-h,flat,flat timing 870 ps ingress,f029df1,6a12b0c,2.6,,,,,,,,,019-egress-band-and-ingress-hold
rel-6,beam_group,signoff,f029df1,7c88403,90.3,0,5.7,0,0,19101,3118.9,60.1,3.8,release
rel-6,beam_group_1150,signoff,f029df1,7c88403,19.3,0,5.7,0,0,19101,3118.9,60.1,3.8,release
rel-6,bif_top,signoff,f029df1,7c88403,87.1,0,3.6,0,0,18309,3054.7,13.3,5.8,release
rel-6,bif_top_1150,signoff,f029df1,7c88403,16.1,0,3.6,0,0,18309,3054.7,13.3,5.8,release
rel-6,flat,flat timing 941 ps,f029df1,7c88403,73.6,0,5.0,,,,,,,release
rel-6,flat,flat timing 870 ps,f029df1,7c88403,2.6,0,5.0,,,,,,,release
clk-0,beam_group and bif_top,register clocks on the 3.1 shift constraints (465 and 392 registers with a rising edge in shift),f029df1,704fcdc,,,,,,,,,,020-shift-clocks
sft-a,bif_top_1150,sign-off timing (flop enables held; gate enables timed),f029df1,,-4155.2,-8308.0,3.6,,,,,,,020-shift-clocks
sft-b,bif_top_1150,sign-off timing (a with a false path from scan_en to pclk; constrained fails),f029df1,,16.1,0,3.6,,,,,,,020-shift-clocks
sft-c,beam_group_1150,sign-off timing (false path to every gate enable; constrained fails),f029df1,,19.3,0,5.7,,,,,,,020-shift-clocks
sft-d,bif_top_1150,sign-off timing (pclk gates' enable check left out),f029df1,1a21726,16.1,0,3.6,,,,,,,020-shift-clocks
sft-d,beam_group_1150,sign-off timing (shift input budget 5 ns),f029df1,1a21726,19.3,0,5.7,,,,,,,020-shift-clocks
rel-7,beam_group,signoff,f029df1,8469f87,90.3,0,5.7,0,0,19101,3118.9,60.1,3.8,release
rel-7,beam_group_1150,signoff,f029df1,8469f87,19.3,0,5.7,0,0,19101,3118.9,60.1,3.8,release
rel-7,bif_top,signoff,f029df1,8469f87,87.1,0,3.6,0,0,18309,3054.7,13.3,5.8,release
rel-7,bif_top_1150,signoff,f029df1,8469f87,16.1,0,3.6,0,0,18309,3054.7,13.3,5.8,release
rel-7,flat,flat timing 941 ps,f029df1,8469f87,73.6,0,5.0,,,,,,,release
rel-7,flat,flat timing 870 ps,f029df1,8469f87,2.6,0,5.0,,,,,,,release
rr-1,bif_top,register-reset bench on the RTL: four states at 941 and 870 ps and the sign-off function checks with it,f029df1,dc633d9,,,,,,,,,,021-register-reset
rr-2,bif_top,register-reset bench on a copy without the SEAM reset: every check that runs it fails,f029df1,dc633d9,,,,,,,,,,021-register-reset
rr-3,all,make signoff of dc633d9 from a clean clone: every step passed in 113 min,f029df1,dc633d9,,,,,,,,,,021-register-reset
