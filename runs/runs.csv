date,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,record
2026-12-21,wse_part,3_place,39.1,0.0,27.2,0,not routed,13001.5,2026-12-21-wse_part-place.rst
2026-12-21,wse_part,3_place,31.8,0.0,15.6,0,not routed,13710.0,2026-12-21-wse_part-place.rst
2026-12-21,wse_top,2_floorplan,,,,,not routed,,2026-12-21-wse_top-floorplan.rst
2026-12-21,wse_top,3_place,-62.8,-243.5,-5.4,25260,not routed,20436.6,2026-12-21-wse_top-place.rst
2026-12-21,wse_top,3_place,-17.5,-78.8,-5.5,0,not routed,20408.5,2026-12-21-wse_top-place.rst
2026-12-21,wse_top,3_place,23.5,0.0,-5.5,0,not routed,20375.2,2026-12-21-wse_top-place.rst
2026-12-21,wse_top,3_place,-130.8,-7300.5,-5.4,0,not routed,21131.0,2026-12-21-wse_top-place.rst
2026-12-21,wse_top,3_place,-18.1,-193.5,41.4,32013,not routed,,2026-12-21-wse_top-place.rst
2026-12-21,wse_top,3_place,-66.0,-419.0,-5.5,0,not routed,20975.1,2026-12-21-wse_top-place.rst
2026-12-21,wse_part,3_place,35.1,0.0,16.1,0,not routed,13809.9,2026-12-21-wse_part-place.rst
2026-12-21,wse_top,3_place,-46.0,-239.5,-5.5,0,not routed,16260.2,2026-12-21-wse_top-place.rst
2026-12-21,wse_part,3_place,32.9,0.0,21.1,0,not routed,13850.4,2026-12-21-wse_part-place.rst
2026-12-21,wse_top,3_place,-22.4,-69.3,-5.5,0,not routed,15340.4,2026-12-21-wse_top-place.rst
2026-12-21,wse_part,3_place,30.9,0.0,17.8,0,not routed,13857.6,2026-12-21-wse_part-place.rst
2026-12-21,wse_top,3_place,10.0,0.0,-5.4,0,not routed,15057.6,2026-12-21-wse_top-place.rst
2026-12-21,wse_part,4_cts,1.2,0.0,10.0,0,not routed,14432.9,2026-12-21-wse_part-cts.rst
2026-12-21,wse_part,4_cts,0.7,0.0,10.0,0,not routed,14271.3,2026-12-21-wse_part-cts.rst
2026-12-21,wse_part,5_route,10.5,0.0,10.0,9,0,,2026-12-21-wse_part-route.rst
2026-12-21,wse_part,5_route,6.4,0.0,9.8,0,0,,2026-12-21-wse_part-route.rst
2026-12-21,wse_part,6_final,16.7,0.0,10.0,0,0,14440.3,2026-12-21-wse_part-route.rst
2026-12-21,wse_top,4_cts,-237.9,-84832.2,10.0,0,not routed,15897.6,2026-12-21-wse_top-route.rst
2026-12-21,wse_top,5_route,-271.0,-95279.3,6.2,0,0,,2026-12-21-wse_top-route.rst
2026-12-21,wse_top,6_final,-194.3,-3261.5,-1.2,0,0,17288.8,2026-12-21-wse_top-route.rst
2026-12-21,wse_part,4_cts,0.4,0.0,10.0,0,not routed,14244.2,2026-12-21-wse_part-cts.rst
2026-12-21,wse_part,5_route,7.5,0.0,9.9,0,0,,2026-12-21-wse_part-route.rst
2026-12-21,wse_part,6_final,24.3,0.0,9.8,0,0,14425.4,2026-12-21-wse_part-route.rst
2026-12-21,wse_part,4_cts,2.6,0.0,10.0,0,not routed,14207.7,2026-12-21-wse_part-cts.rst
2026-12-21,wse_part,5_route,14.8,0.0,9.3,0,0,,2026-12-21-wse_part-route.rst
2026-12-21,wse_part,6_final,24.3,0.0,10.3,0,0,14429.0,2026-12-21-wse_part-route.rst
2026-12-21,wse_top,4_cts,-42.0,-641.4,10.0,0,not routed,16462.2,2026-12-21-wse_top-clock-taps.rst
2026-12-21,wse_top,5_route,12.1,0.0,7.6,0,0,,2026-12-21-wse_top-clock-taps.rst
2026-12-21,wse_top,6_final,9.5,0.0,8.4,0,0,17196.3,2026-12-21-wse_top-clock-taps.rst
2026-12-21,wse_part,4_cts,2.6,0.0,10.0,0,not routed,14162.9,2026-12-21-signoff-pass-2.rst
2026-12-21,wse_part,5_route,13.7,0.0,10.7,0,0,,2026-12-21-signoff-pass-2.rst
2026-12-21,wse_part,6_final,26.5,0.0,10.7,0,0,14323.1,2026-12-21-signoff-pass-2.rst
2026-12-21,wse_top,3_place,65.7,0.0,-5.5,0,not routed,16150.8,2026-12-21-signoff-pass-2.rst
2026-12-21,wse_top,4_cts,30.5,0.0,10.0,0,not routed,16509.8,2026-12-21-signoff-pass-2.rst
2026-12-21,wse_top,5_route,16.0,0.0,9.1,0,0,,2026-12-21-signoff-pass-2.rst
2026-12-21,wse_top,6_final,67.8,0.0,8.8,0,0,17341.8,2026-12-21-signoff-pass-2.rst
2026-12-21,wse_top,4_cts,61.6,0.0,10.0,0,not routed,16417.2,2026-12-21-signoff-pass-2.rst
2026-12-21,wse_top,5_route,76.8,0.0,10.0,0,0,,2026-12-21-signoff-pass-2.rst
2026-12-21,wse_top,6_final,87.8,0.0,7.8,0,0,17000.0,2026-12-21-signoff-pass-2.rst
2026-12-21,wse_part,6_final,26.5,0.0,10.7,0,0,14323.1,2026-12-21-signoff-pass-3.rst
2026-12-21,wse_top,6_final,87.8,0.0,7.8,0,0,17000.0,2026-12-21-signoff-pass-3.rst
2026-12-22,wse_top,6_final,68.7,0.0,8.9,0,0,17023.7,2026-12-22-wse_top-slew.rst
2026-12-22,wse_top,6_final,-10.1,-31.3,-19.5,0,0,16628.4,2026-12-22-wse_top-hold.rst
2026-12-22,wse_top,6_final,35.7,0.0,4.9,0,0,16704.7,2026-12-22-wse_top-hold.rst
2026-12-22,wse_part,5_route,8.8,0.0,13.2,0,0,,2026-12-22-wse_part-hold.rst
2026-12-22,wse_part,6_final,21.3,0.0,6.9,0,0,14291.8,2026-12-22-wse_part-hold.rst
2026-12-22,wse_top,6_final,60.5,0.0,9.9,0,0,16939.8,2026-12-22-wse_part-hold.rst
2026-12-22,wse_part,3_place,20.1,0.0,18.7,0,not routed,13903.4,2026-12-22-wse_part-island.rst
2026-12-22,wse_part,6_final,21.3,0.0,6.9,0,0,14291.8,2026-12-22-signoff-pass-4.rst
2026-12-22,wse_top,6_final,-24.3,-24.3,8.3,0,0,16669.1,2026-12-22-signoff-pass-4.rst
2026-12-22,wse_top,6_final,-0.5,-0.5,-0.9,0,0,16619.2,2026-12-22-signoff-pass-4.rst
2026-12-22,wse_part_revb,6_final,26.5,0.0,10.7,0,0,14323.1,2026-12-22-revision-b-eco.rst
2026-12-22,wse_top_revb,6_final,39.4,,8.0,0,0,,2026-12-22-revision-b-eco.rst
2026-12-22,wse_part_revb,6_final,24.4,,3.6,0,0,,2026-12-22-signoff-pass-4.rst
2026-12-22,wse_top_revb,6_final,-13.5,,-0.9,0,0,,2026-12-22-signoff-pass-4.rst
2026-12-22,wse_part,6_final,21.3,0.0,6.9,0,0,14291.8,2026-12-22-signoff-pass-5.rst
2026-12-22,wse_top,6_final,8.5,0.0,-5.2,0,0,16671.4,2026-12-22-wse_top-ir.rst
2026-12-22,wse_top,6_final,3.5,0.0,5.3,0,0,16677.0,2026-12-22-wse_top-ir.rst
2026-12-22,wse_part_revb,6_final,24.4,,3.6,0,0,,2026-12-22-signoff-pass-5.rst
2026-12-22,wse_top_revb,6_final,3.0,,5.1,0,0,,2026-12-22-signoff-pass-5.rst
2026-12-22,wse_part,6_final,21.3,0.0,6.9,0,0,14291.8,2026-12-22-signoff-release.rst
2026-12-22,wse_top,6_final,3.5,0.0,5.3,0,0,16677.0,2026-12-22-signoff-release.rst
2026-12-22,wse_part_revb,6_final,24.4,,3.6,0,0,,2026-12-22-signoff-release.rst
2026-12-22,wse_top_revb,6_final,3.0,,5.1,0,0,,2026-12-22-signoff-release.rst
2026-12-23,wse_part,6_final,26.7,0.0,6.2,0,0,14240.3,2026-12-23-resets-starve-derates.rst
2026-12-23,wse_top,6_final,45.6,0.0,5.1,0,0,16942.2,2026-12-23-resets-starve-derates.rst
2026-12-23,wse_part_revb,6_final,20.4,,9.1,0,0,,2026-12-23-resets-starve-derates.rst
2026-12-23,wse_top_revb,6_final,28.5,,5.1,0,0,,2026-12-23-resets-starve-derates.rst
2026-12-24,wse_top,6_final,53.6,0.0,6.1,0,0,16698.7,2026-12-24-reset-chain-release.rst
2026-12-24,wse_top_revb,6_final,47.8,,6.0,0,0,,2026-12-24-reset-chain-release.rst
2026-12-24,wse_part,6_final,26.7,0.0,6.2,0,0,14240.3,2026-12-24-revb-slew-release.rst
2026-12-24,wse_top,6_final,53.6,0.0,6.1,0,0,16698.7,2026-12-24-revb-slew-release.rst
2026-12-24,wse_part_revb,6_final,20.4,,9.1,0,0,,2026-12-24-revb-slew-release.rst
2026-12-24,wse_top_revb,6_final,47.8,,6.3,0,0,,2026-12-24-revb-slew-release.rst
