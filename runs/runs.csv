record,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2
first_synthesis,peq_lane,synthesis T=5,work,,,,,,1301.4
first_synthesis,peq_lane,synthesis T=7,a4583e7,,,,,,1634.5
first_synthesis,peq_slice,synthesis,a4583e7,,,,,,2593.4
placement,peq_lane,placement,226987f,38.3,0,-4.4,,,1844.1
placement,peq_slice,placement (first stitching),work,-60.4,-92.7,,,,
placement,peq_slice,placement,226987f,38.8,0,0.5,,,3425.9
routed_signoff,peq_lane,whole sign-off,work after 5e1f453,70.8,0,5.6,0,0,1893.2
routed_signoff,peq_slice,whole sign-off,work after 5e1f453,34.8,0,6.5,0,134,3795.1
routed_signoff,peq_lane,whole sign-off (second),work after 323c37d,71.4,0,6.4,0,0,1892.6
routed_signoff,peq_slice,whole sign-off (third),work after 4fd2972,38.3,0,6.65,0,0,
signed_off,peq_lane,whole sign-off with --record,d0656d0,84.7,0,5.6,0,0,1902.7
signed_off,peq_lane,whole sign-off (PASS),aa3ddab,84.7,0,5.6,0,0,1902.7
signed_off,peq_slice,ir alone,aa3ddab,,,,,,
signed_off,peq_slice,whole sign-off with --record (PASS),aa3ddab,50.9,0,7.15,0,0,3786.8
signed_off,peq_lane,make signoff from a clean clone (PASS),2526b73,84.7,0,5.6,0,0,1902.7
signed_off,peq_slice,make signoff from a clean clone (PASS),2526b73,50.9,0,7.15,0,0,3786.8
closure,peq_lane,whole sign-off with --record (FAIL on the goal),930fdf4 and the new limits,84.7,0,5.6,0,0,1902.7
closure,peq_lane,whole sign-off (OPEN on the goal),work after ddadad5,84.7,0,5.6,0,0,1902.7
closure,peq_slice,trial: placer's repair passes off (global route),work,23.7,0,7.1,0,,
closure,peq_slice,trial: SRAM clocks two levels up (global route),work,27.1,0,7.2,0,,
closure,peq_slice,whole sign-off with --record (OPEN on the goal),03e9421,35.2,0,7.54,0,0,3719.3
closure,peq_lane,make signoff from a clean clone (OPEN on the goal),e31c336,84.7,0,5.6,0,0,1902.7
closure,peq_slice,make signoff from a clean clone (OPEN on the goal),e31c336,35.2,0,7.54,0,0,3719.3
release,peq_slice,trace: the kept top of aa3ddab (flat timing),aa3ddab,50.9,0,,,,
release,peq_slice,trial: scan_clk trunk without the earlier SRAM clocks (final; flat timing),work,25.3,0,,,,
release,peq_lane,make release from a clean clone (PASS under --release),8820f89,84.7,0,5.6,0,0,1902.7
release,peq_slice,make release from a clean clone (PASS under --release),8820f89,35.2,0,7.54,0,0,3719.3
eco,peq_slice_eco,trial: ECO cells at the plain mean of their pins (detailed route stopped at 2915 violations),work,,,,,2915,
eco,peq_slice_eco,trial: padded ECO cells (quick sign-off: frozen 5 cells moved; hold miss on a new scan link),work,29.2,0,-6.3,0,0,
eco,peq_slice_eco,trial: locked repair and splice buffers (targets: core_clk skew 96.5 ps at SS),work,31.3,0,7.6,0,0,
eco,peq_slice_eco,make release from a clean clone (PASS under --release),de8987b,30.3,0,7.56,0,0,3850.0
eco,peq_lane,make release from a clean clone (PASS under --release),de8987b,84.7,0,5.6,0,0,1902.7
recovery,peq_slice,trial base0: release 1.1's function with the flow of release 1.0 (routed),work,30.2,0,,0,0,3868.0
recovery,peq_slice,trial x_d: placer keeps no repairs; slack to area; no setup repair after placement (routed),work,23.1,0,,0,0,3766.6
recovery,peq_slice,trial x_f: setup repair behind the tree by sizing alone (attempt 2; routed),work,23.6,0,,0,0,3847.6
recovery,peq_slice,trial y_a: SRAM clock gates (power 63.38 mW; routed),work,23.2,0,,0,0,3833.3
recovery,peq_slice,trial y_e: combiner adds neighbouring lanes first (attempt 3; routed),work,46.3,0,,0,0,3775.9
recovery,peq_slice,trial y_d: y_e with H0 and H2 mirrored (attempt 3; routed),work,35.0,0,,0,0,3791.2
recovery,peq_slice,"base1: chains stitched leaf by leaf and spare cells (whole sign-off run: levels, goals and record fail; the four-state check fails on scan_out)",work,44.3,0,6.3,0,0,3758.4
recovery,peq_slice,r2: east pins at the released places; chain ends on spare flops; recovery on global routes (record run),56102b6,49.8,0,7.7,0,0,3781.2
recovery,peq_slice,make signoff from a clean clone (SIGNOFF OPEN on the goals cell_area_um2 and top_cell_power_mw),026743d,49.8,0,7.7,0,0,3781.2
recovery,peq_lane,make signoff from a clean clone (PASS),026743d,84.7,0,5.6,0,0,1902.7
meco,peq_slice_meco,first edit: read term of the state and target registers and both resets (equiv fails on ack_rdata[17]),work,47.0,0,7.7,0,0,3781.2
meco,peq_slice_meco,read term with the load enable and the CLIP target (--only runs and the --record run),work,46.9,0,7.7,0,0,3781.2
meco,peq_lane,make signoff from a clean clone (PASS),6b70737,84.7,0,5.6,0,0,1902.7
meco,peq_slice_meco,make signoff from a clean clone (SIGNOFF OPEN on the goals cell_area_um2 and top_cell_power_mw),6b70737,46.9,0,7.7,0,0,3781.2
compact_top,peq_slice,"trial R0, seed 1, routed (flow's extraction)",work,18.4,0,9.5,0,0,3874.6
compact_top,peq_slice,"trial R0, seed 2, routed (flow's extraction)",work,30.1,0,8.0,0,0,3816.3
compact_top,peq_slice,"trial R0, seed 3, routed (flow's extraction)",work,40.9,0,7.8,0,0,3853.7
compact_top,peq_slice,"trial MY, seed 1, routed (flow's extraction)",work,47.0,0,9.4,0,0,3732.7
compact_top,peq_slice,"trial MY, seed 2, routed (flow's extraction)",work,48.8,0,7.9,0,0,3689.3
compact_top,peq_slice,"trial MY, seed 3, routed (flow's extraction)",work,46.7,0,7.5,0,0,3788.5
compact_top,peq_slice,"MY seed 2, slack and electrical (sign-off): hold -4.4 ps in shift at FF at scan_in[18]",98a9a90,54.5,0,-4.4,0,,3689.3
compact_top,peq_slice,"MY seed 2 with the hold ECO, sign-off run with --record (every goal met)",aa48339,54.5,0,4.5,0,,3690.1
compact_top,peq_lane,make release from a clean clone (SIGNOFF PASS under --release),5e49f21,84.7,0,5.6,0,0,1902.7
compact_top,peq_slice,make release from a clean clone (SIGNOFF PASS under --release),5e49f21,54.5,0,4.5,0,0,3690.1
grade_1250,peq_lane,"release 2.0 layout timed in func_1250, sign-off slack",5e49f21,-4.2,-4.2,5.6,,,1902.7
grade_1250,peq_slice,"release 2.0 layout timed in func_1250, sign-off slack (208 endpoints miss)",5e49f21,-34.4,-3544,4.5,,,3690.1
grade_1250,peq_lane,"800 ps synthesis placed once, ideal clocks",work,10.7,0,,,,1838.8
grade_1250,peq_slice,"800 ps synthesis placed once, ideal clocks, before setup repair",work,-159.3,-11103.5,,,,3058.7
grade_1250,peq_lane,"seed 1, routed, flow's extraction",work,46.6,0,8.6,0,0,1915.4
grade_1250,peq_lane,"seed 2, routed, flow's extraction (taken)",608979f,45.0,0,8.9,0,0,1908.8
grade_1250,peq_lane,"seed 3, routed, flow's extraction",work,36.3,0,8.8,0,0,1915.4
grade_1250,peq_slice,"seed 1, routed with the hold ECO, flow's extraction",work,18.8,0,10.2,0,0,3856.1
grade_1250,peq_slice,"seed 2, routed with the hold ECO, flow's extraction (taken)",dc81f7b,33.5,0,10.1,0,0,3834.9
grade_1250,peq_slice,"seed 3, routed with the hold ECO, flow's extraction",work,42.7,0,10.5,0,0,3875.3
grade_1250,peq_lane,"whole sign-off run with --record on the released layout (SIGNOFF PASS, 27 passed)",cb63251,44.0,0,9.1,0,0,1891.9
grade_1250,peq_slice,"sign-off runs with --record of slack, power and goals on the released layout",cb63251,45.1,0,9.6,0,,3834.9
grade_1250,peq_slice,"pins from the pin plan, seed 1, routed with the hold ECO, flow's extraction",work,25.0,0,,0,0,3885.4
grade_1250,peq_slice,"pins from the pin plan, seed 2, routed with the hold ECO, flow's extraction (area goal missed)",cf637fb,13.6,0,10.1,0,0,3903.0
grade_1250,peq_slice,"pins from the pin plan, seed 3, sign-off run with --record (electrical failed: 35 SE pins over 320 ps)",53b1557,56.1,0,7.0,0,,3882.6
grade_1250,peq_slice,"BUFx12f scan enable tree, seed 1, sign-off slack and electrical (taken)",f2eec64,48.3,0,9.5,0,,3803.8
grade_1250,peq_slice,"BUFx12f scan enable tree, seed 2, routed, flow's extraction",work,22.0,0,,0,0,3851.6
grade_1250,peq_slice,"BUFx12f scan enable tree, seed 3, sign-off slack and electrical",work,49.9,0,9.4,0,,3845.1
grade_1250,peq_lane,"make release in a clean clone, whole run under --release (SIGNOFF PASS, 28 passed); the release was stopped in the top's steps",53b1557,44.0,0,9.1,0,0,1891.9
grade_1250,peq_slice,"BUFx12f scan enable tree, seed 1, whole sign-off run with --record (SIGNOFF PASS, 29 passed, every goal met)",f2eec64,48.3,0,9.5,0,0,3803.8
grade_1250,peq_slice,"BUFx12f scan enable tree, seed 2, sign-off slack and electrical",work,36.6,0,9.9,0,,3851.6
run_end,peq_slice,"first set (mend without the start-cycle mask), seed 1, sign-off slack and electrical",work,22.5,0,7.4,0,,3850.0
run_end,peq_slice,"first set, seed 2, routed, flow's extraction",work,9.1,0,,0,0,3828.6
run_end,peq_slice,"first set, seed 3, routed, flow's extraction (area goal missed)",work,28.9,0,,0,0,3917.1
run_end,peq_slice,"final set, seed 1, sign-off slack and electrical",work,44.4,0,10.0,0,,3798.2
run_end,peq_slice,"final set, seed 2, sign-off slack and electrical",work,35.5,0,6.4,0,,3837.1
run_end,peq_slice,"final set, seed 3, sign-off slack and electrical",work,52.1,0,4.9,0,,3860.9
run_end,peq_lane,"whole sign-off run with --record (SIGNOFF PASS, 27 passed), release 2.1's layout rebuilt byte for byte",0da1c4d,44.0,0,9.1,0,0,1891.9
run_end,peq_slice,"seed 1, whole sign-off run with --record (SIGNOFF PASS, 29 passed, every goal met)",0da1c4d,44.4,0,10.0,0,0,3798.2
run_end,peq_lane,"make release in a clean clone, whole run under --release (SIGNOFF PASS, 28 passed)",ed66318,44.0,0,9.1,0,0,1891.9
run_end,peq_slice,"make release in a clean clone, whole run under --release (SIGNOFF PASS, 30 passed); 9 of 9 release steps passed",ed66318,44.4,0,10.0,0,0,3798.2
run_end,peq_slice,"make signoff in the release clone, whole runs of both levels (SIGNOFF PASS, 28 and 30 passed); 9 of 9 steps passed",ed66318,44.4,0,10.0,0,0,3798.2
