run,date,stage,lanes,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2 (cells and macros),note
synth-1,2026-12-22,synthesis,4,101196,63.5,0.0,-15.3,,,37557.6,"OpenSTA at SS with ideal clocks and no wires; the synthesis layout estimate misses clk by 36 ps; equivalence passed"
synth-2,2026-12-22,synthesis,3,75138,40.4,0.0,-17.1,,,28219.7,"LANES = 3 as the build now sets it; OpenSTA at SS with ideal clocks and no wires; the synthesis layout estimate misses clk by 26 ps; equivalence passed"
layout-1,2026-12-22,placement,4,119000,-101.7,-1144.5,,0,,,"first placement of synth-1; FMA first stage 757 ps of logic; global route without overflow"
layout-2,2026-12-22,detailed route,3,89187,15.1,0.0,6.7,0,783,31591,"first route of synth-2; drc failed on M6.W.2 733, V7.M7.EN.1 48, V0.M1.AUX.3 2 (grid via stacks, M1 wires); fixed in the same run record, then drc 0"
signoff-1,2026-12-22,whole sign-off,3,89689,35.8,0.0,7.8,0,0,31432,"every design check passed; rtl failed on a stale pending row and record had no recorded run"
signoff-2,2026-12-22,whole sign-off,3,89689,35.8,0.0,7.8,0,0,31432,"SIGNOFF PASS, recorded to runs/signoff.csv; drop VDD 1.73%, VSS 1.59%; 221.4 mW"
signoff-3,2026-12-22,whole sign-off,3,89689,35.8,0.0,7.8,0,0,31432,"clean checkout of 3a969cb, make signoff alone: SIGNOFF PASS with the record check, project checks pass"
mutants-2,2026-12-22,function checks,3,,,,,,,,"sign-off lock, design, bench, coverage and mutants: 28 of 30 and 18 of 20 mutants caught, survivors pwl_recip.sv:108 and pwl_lu_solver.sv:90, :366, :477, each caught by a bound checker in make bench-faults (17 of 17 faults); lines 99.4%, branches 98.1%"
layout-3,2026-12-22,detailed route and ECO,3,93233,25.7,0.0,14.4,0,0,31786.2,"scan_en as a placed tree of 7 levels, hold ECO at the fast corner on the routed database (2,438 buffers); sign-off slack and electrical passed (so-eco1); the root net renamed after so-layout1 failed the netlist checks"
paths-1,2026-12-22,worst paths,3,93233,25.6,,14.4,,,,"worst setup at SS and hold at FF by class on the so-eco1 layout: setup set by the reciprocal's carry-save sum, hold by direct scan hops; macro read +257.6 ps and write +149.1 ps derated (estimates)"
signoff-4,2026-12-22,whole sign-off,3,93233,25.7,0.0,14.4,0,0,31786.2,"release 1.0: clean checkout of 6180c52, make signoff SIGNOFF_FLAGS=--record, 4,799 s: SIGNOFF PASS with the die-area goal in (47,004 um2), project checks pass, recorded to runs/signoff.csv; drop 1.73%, 221.5 mW"
handoff-1,2026-12-22,hand-off views,3,93233,,,,,,,"make handoff on the signoff-4 build, 78 s: models within 2 ps of flat timing at both corners on all 676 ports, SDC within +0.05/-15 ps, LEF matches DEF and GDS"
release-1,2026-12-22,release bars,3,93233,25.7,0.0,14.4,0,0,31786.2,"signoff run --release on the signoff-4 build, 4,601 s: SIGNOFF PASS, 29 passed, lock and record included"
bench-4,2026-12-23,function checks,4,,,,,,,,"signoff run signoff/dunnock_pwl4.toml --only lock,design,bench,coverage,mutants -j 4, 731 s: all five passed; bench_latency_min/max 1150/1150, bench_step_cycles 1150; 30 of 30 and 18 of 20 mutants caught, survivors pwl_lu_solver.sv:366 and :477 (caught by bound checkers in make bench-faults, 17 of 17 at four lanes); lines 99.4%, branches 98.1%; bench simulation 22.8 s"
bench-4-release,2026-12-23,function checks,3,,,,,,,,"the same checks on signoff/dunnock_pwl.toml with the bench-4 testbench, 596 s: all five passed, figures as mutants-2 (1150/1150/1150; 28 of 30 and 18 of 20; lines 99.4%, branches 98.1%); bench simulation 20.6 s"
synth-3,2026-12-23,synthesis,4,101233,57.6,0.0,-15.3,,,37553.1,"dunnock_pwl4 from its generated top: 101,201 standard cells, 19% over the 85,000 estimate and 3.1% over the three-lane prediction; OpenSTA at SS with ideal clocks; equivalence passed in 39 s; outline 305.802 x 203.850 um from 62%"
layout-4,2026-12-23,detailed route and ECO,4,129364,24.7,0.0,13.5,0,0,,"first layout of dunnock_pwl4 (so4-slack1/2): one hold buffer 367 ps of slew at SS, sized up by the ECO; global route from 10,278 to 1 track of overflow, 0 router violations"
layout-4b,2026-12-23,detailed route and ECO,4,129232,4.2,0.0,12.7,0,0,,"aclk delay chain ended nearest clk (8 buffers, crossings 33.0 to 7.4 ps at SS); ECO padding cost setup at SS unseen: router final report -0.3 ps (so4-slack3)"
layout-4c,2026-12-23,detailed route and ECO,4,126055,25.9,0.0,7.4,0,0,42440,"ECO repairs only the ends that miss its margin: 4 buffers instead of 3,060; router final report +19.3 ps setup (so4-slack4); the release with the same scripts +25.7 / +8.3 ps (so1-slack1)"
signoff-5,2026-12-23,whole sign-off,4,126055,25.9,0.0,7.4,0,0,42440,"dunnock_pwl4: clean checkout of 4122287, make LEVEL=dunnock_pwl4 signoff SIGNOFF_FLAGS=--record, 95 min: SIGNOFF PASS, 28 passed with lock; project checks pass; drop 1.58%, 295.7 mW; mutants 30 of 30 and 18 of 20"
signoff-6,2026-12-23,whole sign-off,3,90844,25.7,0.0,8.3,0,0,31602,"dunnock_pwl on the same clean checkout of 4122287, make signoff SIGNOFF_FLAGS=--record, 68 min beside signoff-5: SIGNOFF PASS, 28 passed with lock and the die-area goal; project checks pass; drop 1.73%, 221.5 mW"
handoff-2,2026-12-23,hand-off views,4,126055,,,,,,,"make LEVEL=dunnock_pwl4 handoff on the signoff-5 build, 135 s: models within 6.45 ps of flat timing (pessimistic), SDC at most 23.8 ps pessimistic, GDS supply pins match the LEF; make handoff for the release passed too (0.91 ps, 28.6 ps)"
ci-2,2026-12-23,CI,3 and 4,,,,,,,,".ci/run on a fresh clone of bd2983a with an empty HOME: 54 of 54 steps passed on both levels in 1,886 s, beside the signoff-7 run"
signoff-7,2026-12-23,whole sign-off,4,126055,25.9,0.0,7.4,0,0,42440,"dunnock_pwl4 on a clean checkout of bd2983a, 113 min beside signoff-8: SIGNOFF PASS, 28 passed; same figures as signoff-5; project checks pass"
signoff-8,2026-12-23,whole sign-off,3,90844,25.7,0.0,8.3,0,0,31602,"dunnock_pwl on the same checkout of bd2983a, 83 min: SIGNOFF PASS, 28 passed with the die-area goal; same figures as signoff-6; project checks pass"
bench-5,2026-12-23,testbench,3 and 4,,,,,,,,"east_reset run: core resets with b + 2 on every place of the east burst, under backpressure too; make bench 11 of 11 at both levels; bench-faults 18 of 18 with late_east_close"
signoff-9,2026-12-23,whole sign-off,4,126055,25.9,0.0,7.4,0,0,42440,"dunnock_pwl4 on a clean checkout of 853507d, 106 min: SIGNOFF FAIL in gatesim only (0 of 22), the testbench judged east_valid before the power-up reset"
signoff-10,2026-12-23,whole sign-off,3,90844,25.7,0.0,8.3,0,0,31602,"dunnock_pwl on the same checkout, 82 min: SIGNOFF FAIL in gatesim only (11 of 22), same cause"
handoff-3,2026-12-23,hand-off views,3 and 4,,,,,0,0,,"top-level routing trial on the abstract alone: 678 of 678 signal pins reached at both levels, no overflow, no violations, under 2 s"
handoff-4,2026-12-23,hand-off views,3 and 4,,,,,,,,"standalone SDCs in OpenSTA against the block's own constraints: fails at both levels, up to 0.9 ps optimistic on inputs and 43.4 ps pessimistic on outputs; listed miss"
signoff-12,2026-12-23,whole sign-off,3,90844,25.7,0.0,8.3,0,0,31602,"dunnock_pwl on a clean checkout of c2f3252, 92 min to the verdict beside signoff-11: SIGNOFF PASS, 28 passed with the die-area goal; same figures as signoff-6; project checks pass"
signoff-11,2026-12-23,whole sign-off,4,126055,25.9,0.0,7.4,0,0,42440,"dunnock_pwl4 on a clean checkout of c2f3252, 130 min to the verdict beside signoff-12: SIGNOFF PASS, 28 passed with lock; same figures as signoff-5; mutants 30 of 30 and 18 of 20; project checks pass"
ci-3,2026-12-23,CI,3 and 4,,,,,,,,".ci/run on a fresh clone of 8934f34: the floorplan step failed, two makes raced on the power grid's stage stamp; stopped and run again on f819d27"
ci-4,2026-12-23,CI,3 and 4,,,,,,,,".ci/run on a fresh clone of f819d27 with an empty HOME: 55 of 55 steps passed on both levels in 1,738 s"
handoff-5,2026-12-23,hand-off views,3 and 4,,,,,,,,"standalone SDCs written in OpenSTA: every port within 0.001 ps of the block's constraints there at both levels, now in make handoff and in CI's hand-off step (CI not run); the router's timer reads outputs up to 43.4 ps optimistic, inside the range its credit gives"
bench-6,2026-12-23,testbench,3 and 4,,,,,,,,"west_reset run: a west beat and a strobe on every edge from b to a + 4 of 26 core resets; model opens the west port at a + 3; make bench 12 of 12 at both levels; bench-faults 19 of 19 with early_west_open"
signoff-13,2026-12-23,whole sign-off,4,126055,25.9,0.0,7.4,0,0,42440,"release 1.1, dunnock_pwl4 on a clean checkout of 2af26ad, 114 min to the verdict beside signoff-14: SIGNOFF PASS, 28 passed, lock compared, die-area goal met; same figures as signoff-11; project checks pass"
signoff-14,2026-12-23,whole sign-off,3,90844,25.7,0.0,8.3,0,0,31602,"release 1.1, dunnock_pwl on a clean checkout of 2af26ad, 89 min to the verdict beside signoff-13: SIGNOFF PASS, 28 passed, lock compared, die-area goal met; same figures as signoff-12; project checks pass"
release-2,2026-12-23,release bars,3,90844,25.7,0.0,8.3,0,0,31602,"signoff run --release on the signoff-14 build, 89 min: SIGNOFF PASS, 29 passed, lock, goals and record included"
release-3,2026-12-23,release bars,4,126055,25.9,0.0,7.4,0,0,42440,"signoff run --release on the signoff-13 build, 119 min beside release-2 and ci-5: SIGNOFF PASS, 29 passed, lock, goals and record included"
handoff-6,2026-12-23,hand-off views,3 and 4,,,,,,,,"make handoff on the release 1.1 builds: every check passed at both levels (409 s and 495 s), OpenSTA SDC gaps at most 0.001 ps, 678 of 678 pins at the top"
ci-5,2026-12-23,CI,3 and 4,,,,,,,,".ci/run on a fresh clone of 2af26ad with an empty HOME: 56 of 56 steps passed in 2,122 s beside two release-bar runs, above the 30-minute aim"
ci-6,2026-12-24,CI,3 and 4,,,,,,,,".ci/run on a fresh clone of de7e488 (the sources of release 1.1) with an empty HOME, the machine otherwise idle: 56 of 56 steps passed on both levels in 905 s"
bench-7,2026-12-24,testbench,3 and 4,,,,,,,,"signoff run --only bench on de7e488, both levels side by side on an otherwise idle machine: 16 of 16 items at each, 13.6 s and 18.6 s of RTL simulation (signoff-13's 48.6 s was taken beside another sign-off)"
signoff-15,2026-12-24,whole sign-off,4,126055,25.9,0.0,7.4,0,0,42440,"dunnock_pwl4 on a clean checkout of 843b02c (west_reset with long resets and pairs), 52 min to the verdict beside signoff-16: SIGNOFF PASS, 28 passed, lock compared, goals met; same figures as signoff-13; project checks pass"
signoff-16,2026-12-24,whole sign-off,3,90844,25.7,0.0,8.3,0,0,31602,"dunnock_pwl on the same checkout of 843b02c, 39 min to the verdict: SIGNOFF PASS, 28 passed, lock compared, goals met; same figures as signoff-14; project checks pass"
bench-8,2026-12-24,testbench,3 and 4,,,,,,,,"west_reset: resets of 40 and 100 cycles and pairs 1 to 4 edges apart; core_reset: AXI accesses across 16 pairs; testbench keeps two resets; bench-faults 21 of 21 at both levels; sign-off bench 10.8 s and 16.7 s"
signoff-17,2026-12-24,whole sign-off,4,126055,25.9,0.0,7.4,0,0,42440,"dunnock_pwl4 on a clean checkout of 3ba71fa (both reset changes), 59 min to the verdict beside signoff-18: SIGNOFF PASS, 28 passed, lock compared, goals met; same figures as signoff-13; DEF and picture byte for byte those of signoff-15; project checks pass"
signoff-18,2026-12-24,whole sign-off,3,90844,25.7,0.0,8.3,0,0,31602,"dunnock_pwl on the same checkout of 3ba71fa, 42 min to the verdict: SIGNOFF PASS, 28 passed, lock compared, goals met; same figures as signoff-14; project checks pass"
release-4,2026-12-24,release bars,3,90844,25.7,0.0,8.3,0,0,31602,"signoff run --release on the signoff-18 build of 3ba71fa, 46 min: SIGNOFF PASS, 29 passed, lock, goals and record included"
release-5,2026-12-24,release bars,4,126055,25.9,0.0,7.4,0,0,42440,"signoff run --release on the signoff-17 build of 3ba71fa, 61 min beside release-4: SIGNOFF PASS, 29 passed, lock, goals and record included"
ci-7,2026-12-24,CI,3 and 4,,,,,,,,".ci/run on a fresh clone of b56eb34 (the sources of 3ba71fa) with an empty HOME, the machine otherwise idle: 56 of 56 steps passed on both levels in 1,051 s"
eco-1,2026-12-24,functional ECO,4,126427,25.9,0.0,7.4,0,0,42477,"ECO 1 on the derivative's routed database (final DEF 381d982c...): 38 new and 33 changed registers, 512 cone cells; five rounds, the last with routing before repair and two added leaf buffers; 552 cells added, 180 removed, none moved or resized; flow setup at SS 19.3 ps before and after; sign-off slack, frozen, electrical and clocks passed in the working tree"
bench-9,2026-12-24,testbench,4,,,,,,,,"dunnock_pwl4_eco1: 12 of 12 runs with not_converged in place of axi_errors, 22 of 22 known faults caught, saturation unit bench passes, function checks of sign-off pass (lines 99.4%, branches 98.1%, mutants 100% and 90%)"
signoff-19,2026-12-24,whole sign-off,4,126427,25.9,0.0,7.4,0,0,42477,"dunnock_pwl4_eco1 on a clean checkout of 2b6e7b7, 66 min for the whole make beside signoff-20: SIGNOFF PASS, 29 passed, lock compared, frozen table and 9 of 9 goals met; start DEF rebuilt byte for byte; project checks pass, clk skew at SS 42.0 ps"
signoff-20,2026-12-24,whole sign-off,3,90844,25.7,0.0,8.3,0,0,31602,"dunnock_pwl on the same checkout, 46 min for the whole make: SIGNOFF PASS, 28 passed, lock compared, goals met; release 1.1's DEF byte for byte; project checks pass"
signoff-21,2026-12-24,whole sign-off,4,126055,25.9,0.0,7.4,0,0,42440,"dunnock_pwl4 on the same checkout, 66 min for the whole make beside release-6: SIGNOFF PASS, 28 passed, lock compared, goals met; release 1.1's DEF byte for byte; project checks pass"
release-6,2026-12-24,release bars,4,126427,25.9,0.0,7.4,0,0,42477,"signoff run --release on the signoff-19 build of 2b6e7b7, 64 min: SIGNOFF PASS, 30 passed, lock, goals and record included"
handoff-7,2026-12-24,hand-off views,4,126427,,,,0,0,,"make LEVEL=dunnock_pwl4_eco1 handoff on the signoff-19 build, clone at f29ce16, 509 s: every check passed, 678 of 678 pins reached at the top, LEF as the derivative's, Liberty moved by up to 14.5 ps at SS"
ci-8,2026-12-24,CI,"3, 4 and ECO",,,,,,,,".ci/run on a fresh clone of 6f18ed8 with an empty HOME, beside handoff-7 and the end of release-6 and signoff-21: 78 of 78 steps passed in 1,598 s, the ECO flow through detailed routing included (e-layout 228 s)"
grade-1-study,2026-12-24,study,4,126427,-10.3,-94.5,7.4,,,,"release 1.2's routed DEF timed at 833.333 ps (sign-off --only slack,electrical): 35 endpoints miss by sign-off's count, 39 by the worst-path lists (8 FMA, 31 reciprocal); hold unchanged"
grade-1-r1,2026-12-24,layout,4,124843,-23.7,-23.7,10.9,,0,,"patched RTL synthesized and laid out at 833.333 ps with the derivative's flow: arithmetic met (+25.2 ps), rst_n missed through a tree 29 ps later than release 1.2's; pins not release 1.2's"
grade-1-r2,2026-12-24,layout,4,122849,31.2,0.0,12.1,,0,,"pins copied from release 1.2 and SLVT register trees: insertion estimate 415.2 to 323.0 ps, rst_n +58.0 ps; sign-off port_buffers failed on 29 ports"
grade-1-r3,2026-12-24,layout,4,121019,19.8,0.0,8.0,,0,,"port buffers held through placement: port_buffers failed on west_valid alone"
grade-1-r4,2026-12-24,layout,4,121093,18.3,0.0,8.3,,0,,"port buffers held from placement on: slack and electrical pass, SLVT 9.4%; the release flow"
signoff-22,2026-12-24,whole sign-off,4,121093,18.3,0.0,8.3,0,0,42051,"dunnock_pwl4_f1200 from a fresh clone of db368bc, 87 min for the whole make with release 1.2's layouts rebuilt byte for byte: SIGNOFF PASS, 29 passed, lock compared, frozen table and goals met; DEF as round 4's; project checks pass"
release-7,2026-12-25,release bars,4,121093,18.3,0.0,8.3,0,0,42051,"signoff run --release on the signoff-22 build of db368bc, 63 min: SIGNOFF PASS, 30 passed, lock, goals and record included"
handoff-8,2026-12-25,hand-off views,4,121093,,,,0,0,,"make LEVEL=dunnock_pwl4_f1200 handoff on the signoff-22 build, clone at b3d964c, 1,378 s: every check passed, 678 of 678 pins reached at the top, LEF as release 1.2's but for its header, Liberty moved on every timed pin"
ci-9,2026-12-25,CI,"3, 4, ECO and grade",,,,,,,,".ci/run on a fresh clone of b3d964c with an empty HOME, beside handoff-8: 87 of 88 steps passed in 1,652 s (g-layout 733 s); g-design ran before the grade's patched copies existed, reordered since"
ci-10,2026-12-25,CI,"3, 4, ECO and grade",,,,,,,,".ci/run on a fresh clone of a0d76dc with an empty HOME and nothing else running: 88 of 88 steps passed in 1,594 s, the grade's flow through detailed routing included"
