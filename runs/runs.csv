run,commit,stage,lanes,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,logic_cells,record
r01,8ff67a8,synthesis,4,,,,,,12043,59484,r01_first_synthesis.rst
r01,8ff67a8,synthesis,6,,,,,,12786,64042,r01_first_synthesis.rst
r01,8ff67a8,synthesis,8,,,,,,13426,67820,r01_first_synthesis.rst
r02,pre-8ff67a8,placement,8,-0.4071,-83.760,0.0212,,,15589,,place_first.rst
r03,8ff67a8,placement,4,-0.3541,-38.488,0.0237,,,13393,,place_timing.rst
r04,8ff67a8,placement + repair_timing,4,-0.0173,-0.043,,,,,,place_timing.rst
r05,3e11db1,placement,4,0.0057,0.000,0.0234,,,13100,57750,place_timing.rst
r06,3e11db1,global route probe,4,,,,34,,,,route_probe.rst
f00,b22cab5,function checks,4,,,,,,,,function_checks.rst
f01,c67aa01,function checks,4,,,,,,,,function_checks.rst
r07,c67aa01,placement (CI),4,-0.0018,-0.002,0.0235,,,13459,60761,place_timing.rst
r08,c67aa01,clock tree probe,4,-0.1313,-75.765,-0.1159,,,,,cts_probe.rst
r09,c67aa01,scan stitching,4,,,,,,,,scan_chains.rst
r10,525e7d9,clock tree,4,0.0015,0.000,0.0023,,,14565,,clock_tree.rst
r11,ffdcb2f,global route (clock tree database),4,,,,50096,,,,global_route.rst
r12,ffdcb2f,placement (replay pairs at W/4 and 3W/4),4,0.0026,0.000,0.0236,1865,,13448,,global_route.rst
r13,ffdcb2f,function and logic checks on the clock tree database,4,,,,,,,,netlist_names.rst
r14,856735e,function checks on the new netlist (floorplan),4,,,,,,,,netlist_names.rst
r15,39a2462,placement,4,0.0080,0.000,0.0234,,,13151,,netlist_names.rst
r15,39a2462,clock tree,4,0.0016,0.000,0.0027,,,14239,,netlist_names.rst
r16,42bb1bc,global route,4,-0.0508,-1.145,-0.0270,7,,14404,,first_route.rst
r17,42bb1bc,function and logic checks of the global-routed netlist,4,,,,,,,,first_route.rst
r18,8f96731,detailed route (first pass stopped at 90%),4,,,,,27977,,,first_route.rst
r19,28f8723,global route,4,-0.0476,-1.442,-0.0102,0,,14512,,first_full_pass.rst
r20,28f8723,detailed route,4,,,,,0,14512,,first_full_pass.rst
r21,e20fc3d,routed extraction (before the ECO),4,-0.1486,-16.606,-0.0141,,0,14512,,first_full_pass.rst
r22,pre-e20fc3d,routed ECO (stopped by DRT-1231),4,,,,,,,,first_full_pass.rst
r23,0aacc68,routed ECO (repair done; route unfinished),4,,,,,,,,first_full_pass.rst
r24,88a0fc0,full sign-off run on the routed database before its ECO,4,-0.1486,-16.990,-0.0090,,0,,,first_full_pass.rst
r25,b8472ea,placement (calibrated layer RC),4,0.0008,0.0,0.0241,,,13373,,rc_calibration.rst
r25,b8472ea,clock tree (calibrated layer RC),4,0.0034,0.0,0.0007,,,14632,,rc_calibration.rst
r25,b8472ea,global route (calibrated layer RC),4,0.0,0.0,0.0025,0,,14928,,rc_calibration.rst
r27,0e92ff3,clock tree of r19's scan database before repair (hold breakdown),4,-0.0790,,-0.0620,,,,,hold_buffers.rst
r28,0e92ff3,clock tree of r19's scan database (control),4,0.0032,0.0,0.0007,,,,,hold_buffers.rst
r29,0e92ff3,clock tree of r19's scan database with scan restitching,4,0.0062,0.0,0.0012,,,,,hold_buffers.rst
r30,0e92ff3,clock tree of r19's scan database with leaf repair (stopped in hold repair),4,,,,,,,,clock_tree.rst
r26,8a335c5,placement (snapshot fix; new power grid),4,-0.0420,-0.0794,0.0240,,,13376,,closure_pass.rst
r26,12d251a,clock tree (scan restitching; leaf repair; write clocks at 80 ps),4,-0.0809,-0.9132,-0.0037,,,14263,,closure_pass.rst
r31,485b3d7,placement of r26's power grid database with the probe queue guide,4,0.0015,0.0,0.0240,,,13656,,closure_pass.rst
r32,7dc019f,post-route repair trial on r20's route (stopped before its route),4,,,,,,,,closure_pass.rst
r33,c63f593,post-route repair on r20's route with padded new cells and a pin-access check (route stopped on DRT-1231),4,,,,,,,,closure_pass.rst
r34,f8bf2d9,three global routes of r31's clock tree database with different layer adjustments,4,,,,,,,,closure_pass.rst
r35,c63f593,kit-update ECO trial on r20: swap and first repair round (no detailed route),4,-0.0281,,,,,,,eco_trial.rst
r36,c63f593,kit-update ECO trial on r20: second repair round (stopped before its global route),4,,,,,,,,eco_trial.rst
r31,485b3d7,clock tree (probe queue guide),4,-0.0031,-0.0044,0.0006,,,14638,,closure_pass.rst
r37,52e0617,full flow from an empty build folder to global route (stopped on GRT-0232 in the last repair),4,,,,,,,,closure_pass.rst
r38,70198c3,global route of r37's clock tree database with an incremental second route,4,0.0004,0.0,0.0146,0,,14969,,closure_pass.rst
r39,70198c3,detailed route of r20's database with nothing changed (stopped on DRT-1231),4,,,,,,,,closure_pass.rst
r40,70198c3,detailed route of r20's database with 175 worker-edge nets cleared,4,,,,,0,,,closure_pass.rst
r41,70198c3,detailed route of r38's global route (repeats r38; stopped after iteration 9),4,,,,,411,,,closure_pass.rst
r42,30654dc,global route of r38's clock tree database with region adjustments (stopped after the first route),4,,,,640,,,,closure_pass.rst
r43,80f5972,placement with routability-driven global placement (trial),4,-0.0047,,,,,,,closure_pass.rst
r44,e28556f,row cuts under the replay macros' pin edges to the clock tree stage (stopped by the session's end),4,-0.0022,,,,,,,closure_pass.rst
r45,a1763e0,full flow from an empty build folder to detailed route with the row cuts; routed timing from the flow's extraction,4,-0.0596,-2.9869,0.0069,0,0,14928,,closure_pass.rst
r46,5a5a734,clock tree with input capture registers aimed 15 ps ahead of the mean (trial; stopped in global route),4,0.0,,0.0036,,,,,closure_pass.rst
r47,a1763e0,signoff run --record on r45's final database taken from the detailed route,4,-0.0596,-2.987,0.0067,,0,14928,,closure_pass.rst
r48,8ef83a7,post-route repair of r45's route (routed through; routed timing from the flow's extraction),4,-0.1661,-10.1203,-0.0346,,0,14958,,closure_pass.rst
r49,9ea3c3b,flow from placement with the core reset synchronizer near the die centre and the global-route repairs on layer resistance x1.39 (figures at global route on that resistance); detailed route stopped in its 16th iteration with 266 violations,4,0.0010,0.0,-0.0080,0,266,15348,,closure_pass.rst
r50,4670033,global route from r49's clock tree database with the repairs on the calibrated resistance; detailed route stopped in its 4th iteration (28648 after the 3rd) tracking r49,4,0.0265,0.0,0.0030,0,28648,15225,,closure_pass.rst
r51,1f1b99f,clock tree to detailed route with every other row cut in bands below the replay macros; detailed route still running at 3766 violations after its 7th iteration (74% at the north-east port hold buffers); figures at global route,4,-0.0881,-0.4528,0.0067,0,3766,15354,,closure_pass.rst
r52,4c0a925,flow from an empty build folder with input capture taps in the clock tree; figures at global route; detailed route at 2 violations in its 53rd iteration when the session ended,4,-0.0440,-2.2674,0.0123,0,2,15201,,closure_pass.rst
r53,1cbd2bb,flow from placement (r52's synthesis floorplan and grid) with the core reset tree by location to a detailed route of 28 iterations; routed timing from the flow's extraction,4,-0.1547,-21.9347,0.0091,0,1,15046,,closure_pass.rst
r54,1cbd2bb,signoff run --record on r53's final database taken from the detailed route,4,-0.1547,-21.6,-0.0035,,1,15046,,closure_pass.rst
r55,a692b93,flow from placement (r52's synthesis floorplan and grid) with the read select tree by location to a detailed route of 28 iterations; routed timing from the flow's extraction,4,-0.1308,-22.0731,-0.0003,0,4,15158,,closure_pass.rst
r56,a692b93,kit-update ECO on r53's final database to the repaired placement (stopped before the detailed route; estimated timing at the new capacitance),4,-0.0086,-0.0168,0.0120,,,,,eco_trial.rst
r57,f7631ab,clock tree stage on r55's scan database with leaf buffers moved to their registers (trial),4,0.0007,0.0,0.0006,,,,,clock_tree.rst
r58,839cd87,signoff run --record on r55's final database taken from the detailed route,4,-0.1308,-22.06,-0.0053,,4,15158,,closure_pass.rst
r59,839cd87,post-route repair of r55's route (estimate +20.3 ps setup and +12.0 ps hold before its route; route stopped in its 8th iteration at about 2572 violations),4,0.0203,0.0,0.0120,,2572,,,closure_pass.rst
r70,17fc58c,full flow from an empty build folder on a new machine to a detailed route of 25 iterations with no violation; routed timing from the flow's extraction,4,-0.1201,-15.6018,0.0023,0,0,15325,,closure_pass.rst
r71,53f5162,threshold repair (make vt) of r70's route: 2 setup and 15 slew and 26 hold swaps with no new route; routed timing of the final database from the flow's extraction,4,-0.1201,-15.5847,0.0077,0,0,15325,,closure_pass.rst
r72,53f5162,signoff run --record on r71's final database (r70's route after the threshold repair),4,-0.1201,-15.6,0.0077,,0,15325,,closure_pass.rst
r73,fdc52d4,signoff run --only slack routing clocks electrical on r71's final database with the new pending file (no record),4,-0.1201,-15.6,0.0077,,0,15325,,closure_pass.rst
r74,231c05a,full flow from an empty build folder with the configuration handshake fix to a detailed route of 17 iterations with no violation; routed timing from the flow's extraction,4,-0.0879,-8.3562,-0.0011,0,0,15192,,closure_pass.rst
r75,231c05a,threshold repair (make vt) of r74's route: 1 setup and 5 slew swaps (1 back) and 11 hold swaps with no new route; routed timing of the final database from the flow's extraction,4,-0.0879,-8.3561,0.0010,0,0,15192,,closure_pass.rst
r76,469453d,signoff run --record on r75's final database (r74's route after the threshold repair; RTL with the configuration handshake fix),4,-0.0879,-7.634,0.0007,,0,15192,,closure_pass.rst
r77,469453d,signoff run --only crossings on r75's final database with the corrected crossing entry of the APB reset synchronizer (no record),4,,,,,,,,closure_pass.rst
r78,8879e43,signoff run --record on r75's final database with the corrected crossing entry: SIGNOFF OPEN (25 passed; open: slack clocks electrical),4,-0.0879,-7.634,0.0007,,0,15192,,closure_pass.rst
r79,ca37c9e,clock tree stage with no register on a leaf buffer across a macro (37 registers: 14 moved and 23 on 5 new leaf buffers) on r74's scan database; placement parasitics,4,0.0029,0,-0.0047,,,14608,,clock_tree.rst
r79,ca37c9e,global route of r79's clock tree database: last hold repair fell back to placement parasitics at 403 hold endpoints; detailed route stopped in its first iteration,4,0.0138,0,-0.0203,0,,15121,,clock_tree.rst
r80,7363dca,global route of r79's clock tree database with the last hold repair on route parasitics up to 2000 missing endpoints (403); no detailed route yet,4,0.0070,0,-0.0087,0,,15227,,clock_tree.rst
r81,8a8c262,detailed route of r80's global route: stopped at 28 iterations with 2 M3 spacing violations against VDD; routed extraction,4,-0.1017,-5.757,-0.0138,,2,15227,,clock_tree.rst
r82,8a8c262,threshold repair of r81 (15 swaps for setup and slew and 359 for hold) and final views; signoff run --only clocks slack electrical (no record): hold -18.3 ps at FF on 349 endpoints (input taps on a macro clock pin),4,-0.1017,-5.563,-0.0183,,2,15227,,clock_tree.rst
r83,8df21f3,flow from an empty build folder to the clock tree stage with input taps off the macro clock nets and at most 4 on a net: 1724 capture registers at -96.3 to +74.6 ps from the mean; global route stopped at its start,4,0.0001,0,-0.0047,,,,,clock_tree.rst
r84,47435dc,clock tree stage on r83's scan database with each input tap held to a window (earlier than its leaves and at most 45 ps ahead of the mean): 42 taps and 469 registers at -47.1 to -5.1 ps; global route stopped at its start,4,0.0001,0,-0.0047,,,14613,,clock_tree.rst
r85,ff953c3,clock tree stage as r84 and global route with the SDC read after the parasitics: no overflow; 103 age-matrix endpoints miss,4,-0.0283,-0.647,-0.0004,0,,15364,,clock_tree.rst
r85,ff953c3,detailed route of r85's global route: stopped at 28 iterations with 1 M3 spacing violation (VSS); routed extraction,4,-0.0979,-37.487,-0.0116,,1,15364,,clock_tree.rst
r85,ff953c3,threshold repair (15 swaps for slew and 1 for hold) and final views; flow extraction,4,-0.0979,-37.040,-0.0116,,1,15364,,clock_tree.rst
r86,f7d1ac8,clock tree stage with common-path credit for the large gates' taps, a 40 ps lag of the age-matrix groups and leaf-feeding buffers moved to their leaves on r83's scan database; placement parasitics,4,0.0021,0,0.0033,,,14628,,clock_tree.rst
r86,f7d1ac8,global route of r86's clock tree database with a fanout limit of 128 on its repairs: no overflow; no setup endpoint missing,4,0.0228,0,-0.0202,0,,15300,,clock_tree.rst
r86,f7d1ac8,detailed route of r86's global route: no violation after 20 iterations; routed extraction,4,-0.0648,-6.345,-0.0302,,0,15300,,clock_tree.rst
r86,f7d1ac8,threshold repair (7 swaps for slew and 168 for hold) and final views; flow extraction,4,-0.0648,-6.339,-0.0264,,0,15300,,clock_tree.rst
r86,f7d1ac8,hold ECO (make hold) of r86's threshold repair: 33 delay buffers on 28 endpoints and 54 changed nets routed with no violation; final views from it; flow extraction,4,-0.0644,-6.321,0.0061,,0,15303,,clock_tree.rst
r87,f7d1ac8,signoff run --record on r86's final database (hold ECO) with r76's pending file: SIGNOFF FAIL (25 passed; failed: clocks; open: slack electrical): the clock slew row no longer matched a miss,4,-0.0644,-6.321,0.0073,,0,15303,,clock_tree.rst
r88,0ada108,signoff run --record on r86's final database with the pending file brought up to date: SIGNOFF OPEN (26 passed; open: slack electrical),4,-0.0644,-6.321,0.0073,,0,15303,,clock_tree.rst
r89,137f364,make flow from an empty build folder through the global route: clock tree 3272 hold buffers; global route no overflow (figures as r86),4,0.0228,0,-0.0202,0,,,,eco_trial.rst
r89,137f364,detailed route of r89's global route: 1 M3 spacing violation (VSS) after 28 iterations; routed extraction,4,-0.0750,-6.270,-0.0303,,1,,,eco_trial.rst
r89,137f364,threshold repair of r89 (7 swaps for slew and 158 for hold); flow extraction,4,-0.0750,-6.259,-0.0257,,1,,,eco_trial.rst
r89,137f364,hold ECO of r89's threshold repair: 41 delay buffers on 36 endpoints; changed nets and the 1 net in violation routed to no violation; final views; flow extraction,4,-0.0746,-6.302,0.0070,,0,,,eco_trial.rst
r91,555054b,make kit-update eco on r89's final database: 4307 banned instances swapped; repair to -2.0 ps on its estimate (from -111.3 ps at the updated rules); filler of three flavours placed; detailed route of 17538 nets started,4,-0.0020,-0.002,0.0120,,,,,eco_trial.rst
r90,555054b,signoff run --record on r89's final database (flow of 137f364 from an empty build folder): SIGNOFF OPEN (26 passed; open: slack electrical); own checks pass,4,-0.0746,-6.302,0.0076,,0,,,eco_trial.rst
r92,89af45e,make kit-update eco on r89's final database again: repeated r91 to the placed database and the first route iteration (69222 violations); detailed route of 17538 nets at 1 M3 spacing violation from iteration 32 and still in iteration 53 after 5 h 10 min; no routed database,4,-0.0020,-0.002,0.0120,,1,,,eco_trial.rst
