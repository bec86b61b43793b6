run,level,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
tmvp_bank-first,tmvp_bank,place,49.5,0.0,,0,,1011.5,49.6,tmvp_bank-floorplan.rst
tmvp-A-clustered-pins,tmvp,place,15.4,0.0,,7297,,6489.1,51.2,tmvp-floorplan.rst
tmvp-B-spread-pins,tmvp,place,20.0,0.0,,1353,,,,tmvp-floorplan.rst
tmvp-C-empty-channel,tmvp,place,-31.8,-160.1,,1892,,,,tmvp-floorplan.rst
tmvp-D-engine-thin-strips,tmvp,place,7.5,0.0,,2957,,7904.3,50.9,tmvp-floorplan.rst
tmvp-E-strips-70pct,tmvp,place,24.1,0.0,,396,,7981.1,50.5,tmvp-floorplan.rst
tmvp-F-next-netlist,tmvp,place,11.0,0.0,,2471,,8007.7,50.4,tmvp-floorplan.rst
tmvp-G-strips-60pct,tmvp,place,-18.4,-22.0,,2035,,,50.2,tmvp-floorplan.rst
tmvp_bank-A-sram-hung,tmvp_bank,cts,10.9,0.0,15.1,,,1123.3,55.1,tmvp_bank-route.rst
tmvp_bank-B-sram-on-tree,tmvp_bank,cts,24.6,0.0,15.0,,,1107.8,54.3,tmvp_bank-route.rst
tmvp_bank-C-no-tree-flag,tmvp_bank,route,15.9,0.0,13.1,0,1,1234.9,60.6,tmvp_bank-route.rst
tmvp_bank-D-hold-margin-8,tmvp_bank,route,29.4,0.0,9.2,0,1,1114.0,54.6,tmvp_bank-route.rst
tmvp_bank-E-sram-gap,tmvp_bank,final,35.8,0.0,7.9,0,0,1113.0,54.9,tmvp_bank-route.rst
tmvp_bank-F-port-buffers,tmvp_bank,final,29.7,0.0,4.0,0,0,1123.0,55.4,tmvp_bank-route.rst
tmvp_bank-G-routed-hold,tmvp_bank,final,29.7,0.0,9.2,0,0,1140.5,56.2,tmvp_bank-route.rst
tmvp_bank-H-outer-pins,tmvp_bank,final,36.4,0.0,8.7,0,0,1114.2,54.9,tmvp_bank-route.rst
tmvp_bank-I-track-period,tmvp_bank,final,42.1,0.0,10.4,0,0,1146.1,56.5,tmvp_bank-route.rst
tmvp-F-current-netlist,tmvp,place,38.6,0.0,,3145,,,,tmvp-route.rst
tmvp-I-return-region,tmvp,place,29.3,0.0,,4736,,,,tmvp-route.rst
tmvp-J-channel-adjustment,tmvp,place,12.4,0.0,,339,,,,tmvp-route.rst
tmvp-K-channel-free,tmvp,place,12.4,0.0,,47,,,,tmvp-route.rst
tmvp-R6-sram-gap,tmvp,route,-187.3,-107200.5,8.2,119,55,8919.4,60.6,tmvp-route.rst
tmvp-R8-strap-halo,tmvp,final,-89.2,-34481.0,8.8,52,0,8884.2,60.4,tmvp-route.rst
tmvp-T1-gating-lost,tmvp,final,24.1,0.0,12.8,,0,9925.7,50.0,rtl-freeze.rst
tmvp-T2-gating-back,tmvp,final,28.6,0.0,12.5,,0,9075.9,50.9,rtl-freeze.rst
tmvp_bank-J-allowance,tmvp_bank,final,21.1,0.0,11.6,0,0,1144.8,51.6,rtl-freeze.rst
tmvp-T3-core-straps,tmvp,route,,,,,18,,,rtl-freeze.rst
tmvp-T3b-straps-off,tmvp,route,,,,,2,,,rtl-freeze.rst
tmvp_bank-K-pin-spacing,tmvp_bank,final,42.4,0.0,8.7,0,0,1111.7,50.1,rtl-freeze.rst
tmvp-T4-freeze,tmvp,final,44.6,0.0,12.1,,0,8963.0,50.5,rtl-freeze.rst
tmvp-T5-coarse-gates,tmvp,final,-104.7,-131.0,9.7,,0,9123.9,50.8,rtl-freeze.rst
tmvp-T6-early-gate-tree,tmvp,final,7.8,0.0,12.0,,0,9264.2,51.6,rtl-freeze.rst
tmvp-T7-engine-address,tmvp,final,26.6,0.0,10.4,,0,9253.2,51.3,rtl-freeze.rst
tmvp-T8-sram-channel,tmvp,final,43.5,0.0,10.4,,0,9242.8,52.6,rtl-freeze.rst
tmvp_bank-L-nearest-point,tmvp_bank,final,41.5,0.0,11.2,0,0,1144.8,54.7,outline-closure.rst
tmvp_bank-M-hold-margin-6,tmvp_bank,final,42.3,0.0,7.7,0,0,1141.0,54.6,outline-closure.rst
tmvp_bank-N-no-global-route-hold,tmvp_bank,final,42.3,0.0,8.1,0,0,1126.8,53.9,outline-closure.rst
tmvp_bank-O-tree-margin-4,tmvp_bank,final,40.7,0.0,8.0,0,0,1128.5,54.0,outline-closure.rst
tmvp_bank-P-missed-ends-only,tmvp_bank,final,41.4,0.0,8.2,0,0,1103.9,52.8,outline-closure.rst
tmvp-T9-sram-channel-keepout,tmvp,final,11.1,0.0,11.1,,0,9196.6,51.3,outline-closure.rst
tmvp-T10-missed-ends-only,tmvp,final,36.8,0.0,8.1,,0,9050.3,50.5,outline-closure.rst
tmvp-T11-allowance-1.25,tmvp,final,31.0,0.0,7.6,,0,9090.6,52.0,outline-closure.rst
tmvp_eco1-A-first-trial,tmvp_eco1,final,28.8,0.0,3.0,,0,,,eco-stall-count.rst
tmvp_eco1-B-locked-repair,tmvp_eco1,final,28.7,0.0,1.9,,0,,,eco-stall-count.rst
tmvp_eco1-C-spread-loads,tmvp_eco1,final,15.3,0.0,6.5,,0,,,eco-stall-count.rst
tmvp_eco1-D-setup-margin,tmvp_eco1,final,17.7,0.0,5.4,,0,,,eco-stall-count.rst
tmvp_eco1-E-gates-x2,tmvp_eco1,final,28.4,0.0,5.3,,0,9137.6,52.3,eco-stall-count.rst
tmvp_bank_1100-P1-first,tmvp_bank_1100,final,15.8,0.0,8.0,,0,1135.5,54.3,grade-1100.rst
tmvp_bank_1100-P2-release-pins,tmvp_bank_1100,final,14.5,0.0,8.2,,0,1130.6,54.1,grade-1100.rst
tmvp_bank_1100-P3-no-margin,tmvp_bank_1100,final,16.8,0.0,8.3,,0,1132.2,54.1,grade-1100.rst
tmvp_bank_1100-P4-hold-margin-6,tmvp_bank_1100,final,14.3,0.0,6.2,,0,1132.0,54.1,grade-1100.rst
tmvp_bank_1100-P5-slvt-synthesis,tmvp_bank_1100,final,6.6,0.0,8.2,,0,1118.2,53.5,grade-1100.rst
tmvp_bank_1100-P6-slvt-clock-tree,tmvp_bank_1100,final,21.4,0.0,8.1,,0,1119.5,53.5,grade-1100.rst
tmvp_bank_1100-P8-final,tmvp_bank_1100,final,16.2,0.0,8.1,,0,1117.0,53.4,grade-1100.rst
tmvp_1100-T1-first,tmvp_1100,cts,-135.8,-11027.1,7.4,,,8760.4,50.1,grade-1100.rst
tmvp_1100-T2-scan-roots,tmvp_1100,final,-75.1,-1628.5,8.0,,0,8961.0,51.3,grade-1100.rst
tmvp_1100-T3-gate-copies,tmvp_1100,route,-59.0,-2616.8,8.0,,2,9213.9,52.7,grade-1100.rst
tmvp_1100-T4-slvt-trees,tmvp_1100,route,-52.5,-119.4,8.0,,2,9102.2,52.1,grade-1100.rst
tmvp_1100-T6-release-partition-view,tmvp_1100,final,-30.4,-40.7,7.9,,0,9337.3,53.4,grade-1100.rst
tmvp_1100-T7-new-partition-view,tmvp_1100,final,-38.2,-62.6,8.3,,0,9046.4,51.8,grade-1100.rst
tmvp_1100-T8-no-gate-copies,tmvp_1100,final,-13.4,-24.1,8.0,,0,9143.0,52.3,grade-1100.rst
tmvp_1100-T9-early-gate-tree,tmvp_1100,final,-70.8,-10552.9,8.1,,0,9209.1,52.7,grade-1100.rst
tmvp_1100-T11-scan-reattach,tmvp_1100,final,-13.4,-13.4,8.1,,0,9141.2,52.3,grade-1100.rst
tmvp_1100-T13-grade-settings,tmvp_1100,final,-5.1,-5.1,8.1,,0,8917.4,51.0,grade-1100.rst
tmvp_1100-T14-gate-delay,tmvp_1100,final,6.0,0.0,6.8,,0,8926.6,51.1,grade-1100.rst
tmvp_bank-release-1.3,tmvp_bank,final,41.4,0.0,8.2,0,0,1103.9,52.8,release-1.3.rst
tmvp-release-1.3,tmvp,final,31.0,0.0,7.6,,0,9090.6,52.0,release-1.3.rst
tmvp_eco1-release-1.3,tmvp_eco1,final,28.4,0.0,5.3,,0,9137.6,52.3,release-1.3.rst
tmvp_bank_1100-release-1.3,tmvp_bank_1100,final,16.2,0.0,8.1,,0,1117.0,53.4,release-1.3.rst
tmvp_1100-release-1.3,tmvp_1100,final,6.0,0.0,6.8,,0,8926.6,51.1,release-1.3.rst
tmvp_eco2-A-whole-cones,tmvp_eco2,eco_place,,,,,,,,eco-start-idle.rst
tmvp_eco2-B-structural-reuse,tmvp_eco2,eco_place,,,,,,,,eco-start-idle.rst
tmvp_eco2-C-placement-repair,tmvp_eco2,final,26.4,0.0,5.4,,0,,,eco-start-idle.rst
tmvp_eco2-D-margin-0,tmvp_eco2,final,25.0,0.0,5.4,,0,,,eco-start-idle.rst
tmvp_eco2-E-no-setup-repair,tmvp_eco2,final,-225.3,-4799.3,5.8,,0,,,eco-start-idle.rst
tmvp_eco2-F-proved-reuse,tmvp_eco2,final,-46.1,-141.2,5.4,,0,,,eco-start-idle.rst
tmvp_eco2-G-route-repair,tmvp_eco2,final,21.5,0.0,5.7,,0,,,eco-start-idle.rst
tmvp_eco2-H-route-repair-only,tmvp_eco2,final,25.3,0.0,4.9,,0,,,eco-start-idle.rst
tmvp_1100_eco2-A-second-form,tmvp_1100_eco2,final,-156.0,-156.0,6.8,,0,,,eco-start-idle.rst
tmvp_eco2-I-clear-at-start,tmvp_eco2,final,23.7,0.0,5.5,,0,,,eco-start-idle.rst
tmvp_1100_eco2-B-clear-at-start,tmvp_1100_eco2,final,-144.5,-144.5,6.8,,0,,,eco-start-idle.rst
tmvp_eco2-J-reuse-40um,tmvp_eco2,final,20.4,0.0,5.8,,0,,,eco-start-idle.rst
tmvp_1100_eco2-C-reuse-40um,tmvp_1100_eco2,final,6.2,0.0,6.8,,0,,,eco-start-idle.rst
tmvp_eco2-K-reuse-100um,tmvp_eco2,final,27.1,0.0,6.2,,0,9158.0,52.41,eco-start-idle.rst
tmvp_1100_eco2-D-reuse-100um,tmvp_1100_eco2,final,6.2,0.0,6.8,,0,8985.3,51.42,eco-start-idle.rst
tmvp_eco2-release-1.4,tmvp_eco2,final,27.1,0.0,6.2,,0,9158.0,52.41,release-1.4.rst
tmvp_1100_eco2-release-1.4,tmvp_1100_eco2,final,6.2,0.0,6.8,,0,8985.3,51.42,release-1.4.rst
tmvp_bank_spares-SP,tmvp_bank_spares,final,41.4,0.0,8.2,,0,1104.0,52.78,spares.rst
tmvp_bank_1100_spares-SP8,tmvp_bank_1100_spares,final,16.3,0.0,8.1,,0,1117.0,53.41,spares.rst
tmvp_spares-ST,tmvp_spares,final,27.0,0.0,6.2,,0,9158.0,52.41,spares.rst
tmvp_1100_spares-SG,tmvp_1100_spares,final,6.2,0.0,6.8,,0,8983.6,51.42,spares.rst
tmvp_bank_spares-release-1.5,tmvp_bank_spares,final,41.4,0.0,8.2,,0,1104.0,52.78,release-1.5.rst
tmvp_bank_1100_spares-release-1.5,tmvp_bank_1100_spares,final,16.3,0.0,8.1,,0,1117.0,53.41,release-1.5.rst
tmvp_spares-release-1.5,tmvp_spares,final,27.0,0.0,6.2,,0,9158.0,52.41,release-1.5.rst
tmvp_1100_spares-release-1.5,tmvp_1100_spares,final,6.2,0.0,6.8,,0,8983.6,51.42,release-1.5.rst
