run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
place-1,global placement,-4.63,-4458.68,-0.63,0.150,,2042756,first full placement at 7.518 ns; func and bist at slow; 72% utilization
