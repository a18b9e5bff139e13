run,date,stage,lanes,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth-1,2026-12-22,synthesis,4,101196,63.5,0.0,-15.3,,,37557.6,"OpenSTA at SS with ideal clocks and no wires; the synthesis layout estimate misses clk by 36 ps; equivalence passed"
synth-2,2026-12-22,synthesis,3,75138,40.4,0.0,-17.1,,,28219.7,"LANES = 3 as the build now sets it; OpenSTA at SS with ideal clocks and no wires; the synthesis layout estimate misses clk by 26 ps; equivalence passed"
