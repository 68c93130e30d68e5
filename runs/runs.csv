run,date,commit,stage,wns_core_ps,wns_fabric_ps,wns_rx0_ps,wns_rx1_ps,wns_rx2_ps,wns_rx3_ps,tns_ps,hold_ss_ps,hold_ff_ps,overflow,drc,cell_area_um2,cells
first-placement,2026-12-22,uncommitted,place,-204.8,-40.1,388.0,375.1,398.6,372.5,-344090,-6.9,-12.2,,,7565,53055
placement-at-52,2026-12-22,uncommitted,place,-136.3,-30.1,360.0,360.3,381.2,372.7,-236668,-6.8,-12.2,235,,7518,52493
allocator-before-rework,2026-12-22,uncommitted,place,-116.9,-20.9,355.4,398.4,385.8,402.3,-166498,-7.0,-12.8,,,7110,47873
allocator-rework,2026-12-22,uncommitted,place,-14.9,-8.5,338.9,349.8,418.3,441.0,-908,-6.8,-12.0,,,7163,48497
sources-36,2026-12-22,dbefebe,place,-98.1,-39.3,395.7,382.8,411.4,385.5,-116856,-7.0,-12.1,1628,,7763,53470
take-flag,2026-12-22,f5e0d13,place,-1.7,10.2,407.1,407.8,454.8,397.8,-2,-7.0,-12.2,,,7499,51215
review-fixes,2026-12-22,d8b1b18,place,-6.3,1.0,346.2,355.5,403.4,371.5,-22,-7.0,-12.3,,,7710,53203
bank-row-memories,2026-12-23,75878a7,place,-0.3,92.9,343.0,443.1,369.9,390.1,-1,-6.9,-12.4,,,7517,50680
full-pass,2026-12-23,d043944,place,39.7,92.9,343.0,443.1,369.9,390.1,0,-6.9,-12.4,,,7536,50793
full-pass,2026-12-23,5905b54,groute,-112.2,-30.3,326.7,385.6,313.8,317.9,-92264,-44.0,-30.7,,,8496,61612
full-pass,2026-12-23,5905b54,route,141.4,190.0,532.3,540.5,486.3,513.5,0,-48.3,-58.8,,,17314,133218
gate-copies,2026-12-23,c3db16d,cts,-15.6,51.5,340.9,407.3,351.6,362.6,-77,15.5,14.2,,,8405,59820
gate-copies,2026-12-23,c3db16d,groute,-80.8,13.1,326.1,369.0,309.3,323.7,-47806,6.7,5.7,,,8463,60578
gate-copies,2026-12-23,c3db16d,route,-104.0,3.2,321.8,391.2,322.7,353.8,-88179,10.9,2.0,,,17314,132170
hold-margin,2026-12-23,d567f73,place,39.7,92.9,343.0,443.1,369.9,390.1,0,-6.9,-12.4,,,7536,50793
hold-margin,2026-12-23,d567f73,cts,-11.0,51.5,340.9,407.4,351.6,361.8,-92,4.3,4.5,,,8186,56633
hold-margin,2026-12-23,d567f73,groute,-73.6,31.6,331.0,368.8,315.9,323.1,-51906,5.3,-0.1,0,,8267,57735
hold-margin,2026-12-23,d567f73,route,-90.3,21.3,328.7,399.7,334.2,350.6,-71712,8.9,-5.4,,0,17314,129620
two-cycle-take,2026-12-23,782fd7a,place,50.1,50.3,439.8,398.0,444.1,418.5,0,-7.0,-12.0,,,7393,49196
two-cycle-take,2026-12-23,782fd7a,cts,0.6,21.2,381.6,368.5,413.4,383.6,0,-41.3,-34.0,,,8071,55332
two-cycle-take,2026-12-23,782fd7a,groute,-27.6,-15.0,349.6,345.9,386.5,351.5,-794,-18.5,-21.4,0,,8155,56466
two-cycle-take,2026-12-23,782fd7a,route,-58.6,-27.3,374.0,368.9,415.6,377.3,-12321,-16.3,-20.9,,0,17314,129038
mesh-hold,2026-12-23,886bb35,place,50.1,50.3,439.8,398.0,444.1,418.5,0,-7.0,-12.0,,,7394,49199
mesh-hold,2026-12-23,886bb35,cts,0.6,21.2,381.6,368.5,413.4,383.6,0,5.0,4.4,,,8082,55465
mesh-hold,2026-12-23,886bb35,groute,-21.8,-15.9,349.6,346.2,386.0,351.2,-831,7.4,0.4,0,,8168,56631
hold-budget,2026-12-24,9b4e301,place,50.1,50.3,439.8,398.0,444.1,418.5,0,-7.0,-12.0,,,7394,49199
hold-budget,2026-12-24,9b4e301,cts,0.6,21.2,381.6,368.5,413.4,383.6,0,5.0,4.4,,,8082,55465
hold-budget,2026-12-24,9b4e301,groute,-21.8,-15.9,349.6,346.2,386.0,351.2,-831,7.4,0.4,0,,8168,56631
hold-budget,2026-12-24,9b4e301,route,-55.0,-17.4,393.2,367.9,408.7,383.9,-5782,11.6,-10.2,,0,17314,129231
hold-budget,2026-12-24,9b4e301,eco,0.8,0.4,393.2,367.9,408.7,383.9,0,2.4,0.5,,,17314,129231
clock-skew,2026-12-23,b43c3af,cts,1.5,21.2,381.7,368.5,413.4,384.8,0,5.0,1.2,,,8049,54990
clock-skew,2026-12-24,b43c3af,groute,-51.1,-31.5,349.3,346.5,386.1,357.0,-4955,5.9,-2.5,,,8142,56254
wire-rc,2026-12-23,uncommitted,groute,12.1,36.4,370.7,410.0,406.0,347.0,0,6.8,2.0,,,8386,58385
wire-rc-after-tree,2026-12-24,uncommitted,groute,-22.5,28.6,350.6,344.8,379.6,357.9,-79,5.0,-1.2,,,8214,56893
release-1.0,2026-12-24,46bb182,place,50.1,50.3,439.8,398.0,444.1,418.5,0,-7.0,-12.0,,,7394,49199
release-1.0,2026-12-24,46bb182,cts,0.6,21.2,381.6,368.5,413.4,383.6,0,5.0,4.4,,,8082,55465
release-1.0,2026-12-24,46bb182,groute,-21.8,-15.9,349.6,346.2,386.0,351.2,-831,7.4,0.4,0,,8168,56631
release-1.0,2026-12-24,46bb182,route,-55.0,-17.4,393.2,367.9,408.7,383.9,-5782,11.6,-10.2,,0,17314,129231
release-1.0,2026-12-24,46bb182,eco,0.8,0.4,393.2,367.9,408.7,383.9,0,2.4,0.5,,,17314,129231
eco-hold-buffers,2026-12-24,uncommitted,eco,-112.6,,,,,,-298,5.8,4.0,,0,,
release-1.1,2026-12-24,37c2b19,patch,0.7,0.4,393.2,367.9,408.7,383.9,0,2.4,0.6,,0,17314,129334
release-1.1,2026-12-24,37c2b19,eco,0.7,0.4,393.2,367.9,408.7,383.9,0,2.4,0.6,,,17314,129334
eco-hold-rounds,2026-12-24,fa0b09c,eco,0.7,0.5,393.2,367.9,408.7,383.9,0,5.6,4.0,,0,,
drt-1231,2026-12-24,8725b89,patch,0.7,0.4,393.2,367.9,408.7,383.9,0,2.4,0.6,,0,17314,129334
release-1.2,2026-12-24,05779aa,base,0.8,0.4,393.2,367.9,408.7,383.9,0,2.4,0.5,,,17314,129231
release-1.2,2026-12-24,05779aa,patch,0.7,0.4,393.2,367.9,408.7,383.9,0,2.4,0.6,,0,17314,129334
release-1.2,2026-12-24,05779aa,eco,0.7,0.4,393.2,367.9,408.7,383.9,0,2.4,0.6,,,17314,129334
edge-pins,2026-12-24,87ca22c,patch,0.7,0.4,393.2,367.9,408.7,383.9,0,2.4,0.6,,0,17314,129334
release-1.2,2026-12-25,aaf5469,base,0.8,0.4,393.2,367.9,408.7,383.9,0,2.4,0.5,,,17314,129231
release-1.2,2026-12-25,aaf5469,patch,0.7,0.4,393.2,367.9,408.7,383.9,0,2.4,0.6,,0,17314,129334
release-1.2,2026-12-25,aaf5469,eco,0.7,0.4,393.2,367.9,408.7,383.9,0,2.4,0.6,,,17314,129334
baseline-888,2026-12-25,5069b53,place,50.3,89.5,395.0,485.6,413.9,403.2,0,-7.0,-12.2,,,7405,49231
baseline-888,2026-12-25,5069b53,cts,-9.8,60.5,360.9,452.9,392.3,377.0,-18,5.2,3.5,,,8129,55752
baseline-888,2026-12-25,5069b53,groute,-54.1,49.4,332.2,427.3,360.8,341.3,-9262,5.1,-4.7,0,,8216,56944
attempt-1,2026-12-25,e628a70,place,78.8,105.4,395.0,485.6,413.9,403.2,0,-7.0,-12.2,,,7431,49400
attempt-1,2026-12-25,e628a70,cts,5.5,75.4,360.9,452.9,392.3,377.0,0,5.2,3.5,,,8154,55924
attempt-1,2026-12-25,e628a70,groute,19.5,75.4,333.7,428.4,362.9,343.9,0,5.0,-8.6,0,,8229,56936
attempt-1,2026-12-25,e628a70,route,-7.3,51.0,355.5,441.7,394.9,367.9,-13,7.3,-15.9,,0,17314,128624
attempt-1,2026-12-25,e628a70,eco,0.3,51.0,355.5,441.7,394.9,367.9,0,7.3,-2.2,,,17314,128624
eco-floor,2026-12-26,uncommitted,eco,16.1,36.2,315.5,385.2,356.3,335.6,0,12.1,3.8,,,17314,126099
attempt-2,2026-12-25,ce181b8,place,78.8,105.4,395.0,485.6,413.9,403.2,0,-7.0,-12.2,,,7431,49400
attempt-2,2026-12-25,ce181b8,cts,-1.3,75.4,360.8,452.9,392.3,378.3,-1,5.2,5.0,,,8111,55143
attempt-2,2026-12-25,ce181b8,groute,20.1,64.3,332.2,428.9,362.9,342.6,0,5.0,5.0,0,,8177,56032
attempt-2,2026-12-25,ce181b8,route,-4.0,51.0,356.1,439.6,394.2,385.2,-14,5.5,-4.7,,0,17314,127734
attempt-2,2026-12-25,ce181b8,eco,10.4,51.0,356.1,439.6,394.2,385.2,0,5.5,0.0,,,17314,127734
attempt-3,2026-12-25,uncommitted,place,78.8,105.4,395.0,485.6,413.9,403.2,0,-7.0,-12.2,,,7431,49400
attempt-3,2026-12-25,uncommitted,cts,20.2,75.4,359.9,452.9,392.3,378.3,0,5.2,4.1,,,8193,56463
attempt-3,2026-12-25,uncommitted,groute,21.8,60.1,331.1,427.8,363.4,339.6,0,5.6,1.5,0,,8260,57366
attempt-3,2026-12-25,uncommitted,route,4.1,53.6,351.0,444.7,396.4,363.3,0,7.7,-9.4,,0,17314,128761
attempt-3,2026-12-25,uncommitted,eco,9.0,53.6,351.0,444.7,396.4,363.3,0,7.7,3.0,,,17314,128761
post-route-resizer,2026-12-25,uncommitted,eco,18.7,51.0,356.1,439.5,394.2,385.2,0,5.4,0.5,,,17314,128362
release-2.0,2026-12-25,4e2d454,place,78.8,105.4,395.0,485.6,413.9,403.2,0,-7.0,-12.2,,,7431,49400
release-2.0,2026-12-25,4e2d454,cts,-1.3,75.4,360.8,452.9,392.3,378.3,-1,5.2,5.0,,,8111,55143
release-2.0,2026-12-25,4e2d454,groute,20.1,64.3,332.2,428.9,362.9,342.6,0,5.0,5.0,0,,8177,56032
release-2.0,2026-12-25,4e2d454,route,-4.0,51.0,356.1,439.6,394.2,385.2,-14,5.5,-4.7,,0,17314,127734
release-2.0,2026-12-25,4e2d454,eco,15.1,51.0,356.1,439.6,394.2,385.2,0,5.5,3.0,,,17314,127734
hold-cells-6,2026-12-25,92c038b,eco,-3.8,50.9,356.1,439.4,394.2,385.2,-4,8.0,4.9,,,17314,134827
trial-r21a,2026-12-25,uncommitted,cts,-29.3,17.9,412.0,426.0,409.5,375.8,-119,4.2,5.0,,,7989,53550
trial-r21b,2026-12-25,uncommitted,cts,-8.7,24.0,412.0,426.0,409.2,375.8,-10,5.6,5.0,,,7984,53574
trial-r21c,2026-12-25,uncommitted,cts,-9.4,24.0,409.0,424.2,408.0,371.5,-39,6.3,4.9,,,7954,53300
trial-r21d,2026-12-25,uncommitted,cts,-2.4,7.8,409.0,424.2,408.1,372.8,-2,5.1,4.8,,,7964,52946
trial-r21f,2026-12-25,uncommitted,place,80.6,106.3,416.5,483.4,460.0,403.0,0,-7.0,-12.3,,,7465,49867
attempt-1,2026-12-25,bd55b83,place,80.6,106.3,416.5,483.4,460.0,403.0,0,-7.0,-12.3,,,7465,49867
attempt-1,2026-12-25,bd55b83,cts,-4.9,76.8,370.4,449.5,433.4,400.1,-21,5.2,5.1,,,7875,52429
attempt-1,2026-12-25,bd55b83,groute,20.5,66.4,351.2,413.3,405.5,372.6,0,6.8,3.2,,,7935,53242
attempt-1,2026-12-25,bd55b83,route,-5.4,56.9,378.4,429.9,426.1,367.1,-6,5.3,-5.7,,,17314,125835
attempt-1,2026-12-25,bd55b83,eco,16.5,56.9,378.4,429.9,426.1,367.1,0,5.3,3.2,,,17314,125835
attempt-2,2026-12-25,470bfd3,eco,16.3,34.7,326.5,391.6,351.3,328.3,0,5.3,3.2,,,17314,125835
release-2.1,2026-12-25,d28a1f1,place,80.6,106.3,416.5,483.4,460.0,403.0,0,-7.0,-12.3,,,7465,49867
release-2.1,2026-12-25,d28a1f1,cts,-4.9,76.8,370.4,449.5,433.4,400.1,-21,5.2,5.1,,,7875,52429
release-2.1,2026-12-25,d28a1f1,groute,20.5,66.4,351.2,413.3,405.5,372.6,0,6.8,3.2,,,7935,53242
release-2.1,2026-12-25,d28a1f1,route,-5.4,56.9,378.4,429.9,426.1,367.1,-6,5.3,-5.7,,,17314,125835
release-2.1,2026-12-25,d28a1f1,eco,16.3,34.7,326.5,391.6,351.3,328.3,0,5.3,3.2,,,17314,125835
attempt-1,2026-12-26,0c82f4f,place,80.2,106.3,416.5,483.4,459.6,403.0,0,-7.0,-12.2,,,7584,50768
attempt-1,2026-12-26,0c82f4f,cts,-0.1,77.0,369.9,441.8,433.7,393.3,0,5.5,5.0,,,7989,53248
attempt-1,2026-12-26,0c82f4f,groute,20.2,72.2,346.9,409.3,406.3,371.9,0,9.4,5.1,0,,8050,54055
attempt-1,2026-12-26,0c82f4f,route,-11.0,53.5,364.8,427.8,430.2,397.6,-41,12.1,-5.2,,,17314,126099
attempt-1,2026-12-26,0c82f4f,eco,15.0,36.2,315.5,385.2,356.3,335.6,0,12.1,3.8,,,17314,126099
attempt-2,2026-12-26,cd9068d,place,80.2,106.3,416.5,483.4,459.6,403.0,0,-7.0,-12.2,,,7584,50768
attempt-2,2026-12-26,cd9068d,cts,-0.1,77.0,369.9,441.8,433.7,393.3,0,5.5,5.0,,,7989,53248
attempt-2,2026-12-26,cd9068d,groute,20.1,67.3,347.3,410.3,406.6,372.0,0,10.1,5.1,0,,8051,54059
attempt-2,2026-12-26,cd9068d,route,-10.7,54.3,361.6,424.1,421.2,391.3,-247,11.6,-6.4,,,17314,126112
attempt-2,2026-12-26,cd9068d,eco,16.2,35.2,308.2,383.1,346.1,328.7,0,11.6,3.4,,,17314,126112
eco-slew,2026-12-26,3ae76b6,eco,16.2,35.2,308.2,383.1,346.1,328.7,0,11.6,3.4,,,17314,126112
eco-reroute,2026-12-26,uncommitted,eco,16.2,35.2,308.2,383.1,346.1,328.7,0,11.6,3.4,,,17314,126112
sync-pairs,2026-12-26,3a2bf1a,place,52.5,90.9,377.4,422.6,458.0,419.3,0,-5.6,-12.3,,,7508,49774
sync-pairs,2026-12-26,3a2bf1a,cts,-8.9,51.0,366.7,412.7,433.1,396.3,-18,5.5,2.4,,,7968,52698
mends,2026-12-26,a088d1f,place,99.4,103.5,340.4,390.7,449.5,371.0,0,-6.8,-12.1,,,7684,50829
mends,2026-12-26,a088d1f,cts,-7.7,64.4,358.6,370.3,413.6,326.9,-44,5.0,4.8,,,8143,53760
mends,2026-12-26,a088d1f,groute,20.2,57.8,341.1,341.3,379.4,306.9,0,6.8,5.0,,,8201,54538
mends,2026-12-26,a088d1f,route,-2.8,47.9,341.2,366.1,406.8,341.4,-14,10.4,-3.3,,,17314,126235
mends,2026-12-26,a088d1f,eco,16.1,33.4,313.5,296.0,342.9,282.6,0,10.5,2.8,,,17314,126235
placer-keep-0,2026-12-26,uncommitted,place,12.0,102.5,410.1,467.6,464.0,437.9,0,-6.9,-12.2,,,7506,49938
placer-keep-0,2026-12-26,uncommitted,cts,-0.3,78.4,411.7,441.2,472.5,422.9,-0,5.0,5.0,,,7943,52640
slew-buffers,2026-12-26,39d3f32,place,99.0,103.5,340.4,391.1,454.6,375.2,0,-6.8,-12.1,,,7607,50817
slew-buffers,2026-12-26,39d3f32,cts,-3.3,64.4,360.1,371.1,414.1,330.6,-10,5.0,4.8,,,8070,53751
slew-buffers,2026-12-26,39d3f32,groute,20.7,50.5,340.7,338.3,380.7,305.6,0,5.4,5.1,,,8127,54520
slew-buffers,2026-12-27,39d3f32,route,-7.0,35.6,354.9,366.6,400.5,342.7,-11,9.6,-2.3,,,17314,126723
slew-buffers,2026-12-27,39d3f32,eco,16.7,33.4,314.6,297.7,348.8,283.7,0,9.7,3.1,,,17314,126723
placer-buffers,2026-12-26,a4df9eb,place,99.4,100.1,409.7,389.9,445.3,378.7,0,-6.6,-12.4,,,7518,50784
placer-buffers,2026-12-26,a4df9eb,cts,1.1,72.5,369.1,373.7,395.2,340.6,0,5.0,5.0,,,7955,53450
placer-buffers,2026-12-26,a4df9eb,groute,20.4,68.9,339.6,338.1,375.2,315.3,0,5.9,5.0,,,8012,54222
placer-buffers,2026-12-27,a4df9eb,route,-1.5,56.9,365.1,365.2,400.1,344.0,-2,7.8,-0.8,,,17314,128162
placer-buffers,2026-12-27,a4df9eb,eco,15.5,49.1,265.7,293.5,343.8,285.3,0,8.0,3.4,,,17314,128162
lane-marks,2026-12-27,aeabca0,place,67.3,97.0,386.4,480.6,435.7,425.1,0,-6.9,-12.0,,,7540,51525
lane-marks,2026-12-27,aeabca0,cts,-33.7,63.0,345.6,445.3,407.9,396.5,-62,5.8,5.1,,,7998,54492
lane-marks,2026-12-27,aeabca0,groute,20.0,51.8,324.7,426.0,381.4,372.5,0,7.3,5.1,,,8058,55301
lane-marks,2026-12-27,aeabca0,route,-11.5,42.4,354.5,433.2,400.2,398.8,-69,12.2,-1.5,,,17314,129716
lane-marks,2026-12-27,aeabca0,eco,15.6,42.5,270.2,371.1,355.0,338.8,0,12.2,3.9,,,17314,129716
lane-marks,2026-12-27,ec1d26e,eco,15.6,42.5,270.2,371.1,355.0,338.8,0,12.2,3.9,,,17314,129716
