run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
place-1,global placement,-4.63,-4458.68,-0.63,0.150,,2042756,first full placement at 7.518 ns; func and bist at slow; 72% utilization
place-2,global placement,-3.73,-3533.99,,,,,69273-cell netlist after the candidate-path and area cuts in seq_elem (commit 4c830e2); 70.6% utilization
cts-1,clock tree,-1.92,-1440.84,0.10,,,2037790,trees per region after fixed root gates; 69578-cell netlist; repair took WNS from -3.66; decode reset recovery -0.31
grt-1,global route,-3.73,-4813.80,0.09,7517,,2046246,overflow is tracks over the adjusted capacity at the north channel mouths; detailed routing not run
cts-2,clock tree,-1.73,-1607.30,0.10,,,2041272,cts-1 netlist; reset nets rebuilt as balanced trees before the clock trees; recovery from -0.31 to +0.76
grt-2,global route,-2.34,-2544.85,0.09,6992,,2063025,cts-2 database; setup repair now runs on global routes; channel-mouth overflow as in grt-1; detailed routing not run
grt-3,global route,-3.09,-2872.94,0.00,1685,,2067605,71609-cell netlist through the flow of grt-2; overflow over the adjusted capacity down to 1138 edges; detailed routing not run
eqcheck-2,equivalence,,,,,,,placed 71609-cell netlist against its RTL: no answer (exit 2) in 425 s; eqcheck-1 on the 69578-cell netlist ran out of budget at 891 s
cts-4,clock tree,-2.13,-1656.55,0.10,,,2055504,grt-3 netlist; hold repaired in shift mode too (shift -0.13 to +0.10 with 80 buffers); all four modes timed
grt-4,global route,-2.53,-2559.03,0.10,1851,,2071074,cts-4 database; shift and capture hold 0.04 after routing; a test-mode hold session after routing detoured functional nets and was taken out
place-2,global placement,-2.63,-2065.84,-0.61,0.0996,,1992884,68677-cell netlist; consume registered in the bit window and level records a cycle late; worst path ring FIFO to ctx_init cfg1_q; decode loop -2.32 (was -3.73)
