run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
place-1,global placement,-4.63,-4458.68,-0.63,0.150,,2042756,first full placement at 7.518 ns; func and bist at slow; 72% utilization
place-2a,global placement,-3.73,-3533.99,,,,,69273-cell netlist after the candidate-path and area cuts in seq_elem (commit 4c830e2); 70.6% utilization
cts-1,clock tree,-1.92,-1440.84,0.10,,,2037790,trees per region after fixed root gates; 69578-cell netlist; repair took WNS from -3.66; decode reset recovery -0.31
grt-1,global route,-3.73,-4813.80,0.09,7517,,2046246,overflow is tracks over the adjusted capacity at the north channel mouths; detailed routing not run
cts-2,clock tree,-1.73,-1607.30,0.10,,,2041272,cts-1 netlist; reset nets rebuilt as balanced trees before the clock trees; recovery from -0.31 to +0.76
grt-2,global route,-2.34,-2544.85,0.09,6992,,2063025,cts-2 database; setup repair now runs on global routes; channel-mouth overflow as in grt-1; detailed routing not run
grt-3,global route,-3.09,-2872.94,0.00,1685,,2067605,71609-cell netlist through the flow of grt-2; overflow over the adjusted capacity down to 1138 edges; detailed routing not run
eqcheck-2,equivalence,,,,,,,placed 71609-cell netlist against its RTL: no answer (exit 2) in 425 s; eqcheck-1 on the 69578-cell netlist ran out of budget at 891 s
cts-4,clock tree,-2.13,-1656.55,0.10,,,2055504,grt-3 netlist; hold repaired in shift mode too (shift -0.13 to +0.10 with 80 buffers); all four modes timed
grt-4,global route,-2.53,-2559.03,0.10,1851,,2071074,cts-4 database; shift and capture hold 0.04 after routing; a test-mode hold session after routing detoured functional nets and was taken out
place-2,global placement,-2.63,-2065.84,-0.61,0.0996,,1992884,68677-cell netlist; consume registered in the bit window and level records a cycle late; worst path ring FIFO to ctx_init cfg1_q; decode loop -2.32 (was -3.73)
cluster-1,global placement,-1.04,-552.43,-0.61,969,,1988696,49dd15f netlist (67740 cells); outline for 53% (2443.68 x 1629.18 um die); setup repair at placement; no loop region; overflow is tracks over the adjusted capacity in a trial global route; 52.8% utilization
cluster-2,global placement,-0.83,-614.03,-0.59,85697,,2037520,cluster-1 with the loop region (13599 cells at 0.6) and legalization before setup repair; loop from entry_state -0.70; trial global route fails inside and around the region
cluster-3,global placement,-0.97,-471.53,-0.62,60329,,2043150,cluster-2 with a timing-driven first placement (no -skip_io); worst path from ctx_init slice_param through a weak cell on a 0.17 pF net
cluster-4,global placement,-1.16,-991.97,-0.61,54022,,2048519,cluster-3 with the region at 0.4; the loop's cells pile on the region's edges; overflow at the edges
cluster-5,global placement,-0.96,-553.74,-0.58,1074,,2005164,cluster-3 without a region; loop from entry_state -0.83
cluster-6,global placement,-0.82,-621.28,-0.59,4598,,2050829,region for the loop's core only (4203 cells under 0.75 ns of ideal-wire slack) at 0.6; loop from entry_state -0.74; 54.5% utilization
cluster-7,global placement,-1.02,-873.31,-0.60,30112,,2029353,cluster-6 with every loop register in the region (1718 registers and 4003 logic cells at 0.6); worse on both; not kept
place-loop3-1,global placement,-0.94,-116.27,-0.59,,,2267259,registered context states with six working-set word reads and a two-step element lookahead; 84665 cells; 60% utilization; not landed
place-loop3-2,global placement,-0.64,-127.04,-0.60,,,2219517,place-loop3-1 with the first-command and retry reads restricted to their words; 81893 cells; 59% utilization; not landed
place-loop3-3,global placement,-0.47,-28.32,-0.58,,,2271215,place-loop3-2 with the level step and map events formed per outcome; engine loop -0.34; element path -0.47; 84093 cells against 67740; kept out at first; then landed as bcbbfd1
cluster-8,equivalence,,,,,,,placed netlist of cluster-6 (setup repair at placement rebuilds logic cones) against its RTL: no answer (exit 2) after 899 s of search; as eqcheck-2 on the earlier flow
cluster-9,global placement,-0.59,-12.90,-0.59,,,2248624,bcbbfd1 netlist (84093 cells at synthesis) on the outline derived from its cell area (2602.56 x 1735.02 um die); loop region 861 cells; 52.5% utilization
cluster-9,clock tree,-0.67,-43.35,0.10,,,2292803,cluster-9 placement; worst path u_bin_seq.u_elem.below_q to state_q; test-mode hold 0.01
cluster-9,global route,-1.32,-307.08,0.09,2726,,2291222,cluster-9 tree; -1.88 before repair on global routes; overflow over the adjusted capacity with free tracks everywhere; detailed routing not run
scan-1,global placement,-0.49,-21.91,-0.57,,,2234981,stitching ties the 33 synthesis clock gates to scan_en through the buffered tie net and removes the 2717 dead buffers under the scan tie; 105332 instances against 108064 (scan-0: fix alone; WNS -0.53 TNS -10.70 2255509 um2); scan shift passes on all 16 chains
place-loop4-1,global placement,-0.49,-21.91,-0.57,,,2234981,reference: bcbbfd1 RTL placed with 4 threads on the cluster-9 outline; 84093 cells; worst path u_bin_seq.u_elem.below_q to state_q; not a change
place-loop4-2,global placement,0.00,0.00,-0.57,,,2216333,highest two significant indices below the level registered (tree encoder off the decode path); 82437 cells; worst setup slack +0.12 ns (look_q to state_q); engine loop +0.14 ns; 4 threads
eqcheck-3,equivalence,,,,,,,placed 68677-cell netlist against its RTL with the synthesis hints: no answer (exit 2) after 1183 s; the hints name the synthesis netlist only
eqcheck-4,equivalence,,,,,,,layout step: synthesis netlist against the placed netlist (scan flops and lockup latches; scan_en low): equivalent (exit 0) in 31 s
eqcheck-5,equivalence,,,,,,,layout step on a copy with one NAND2 made a NOR2 (bs_valid and bs_ready): not equivalent (exit 1) in 80 s; the changed gate named as the cause
eqcheck-6,equivalence,,,,,,,RTL step: RTL against the synthesis netlist with its own hints; no answer (exit 2) after 1163 s; macro clock pins behind the region gates open
eqcheck-7,equivalence,,,,,,,RTL step with registers paired one to one: no answer (exit 2) after 610 s; the core region gate u_cg_core.u_cell unpaired on both sides
place-3,global placement,0.00,0.00,-0.57,0.0984,,2216333,commit 47f802f (place-loop4-2 RTL) in the CI flow at 6 threads; setup met; worst slack +0.12 ns (u_bin_seq.u_elem.state_q); hold with ideal clocks
cts-5,clock tree,0.00,0.00,0.10,,,2253285,place-3 database; -0.06 ns before repair; all modes timed; test-mode hold repaired
grt-5,global route,-1.88,-371.73,0.09,4389,,2221156,cts-5 database; -1.67 ns before setup repair on global routes; overflow over the adjusted capacity; detailed routing not run
eqcheck-8,equivalence,,,,,,,make eqcheck on a fresh build of the current RTL (82437 cells at synthesis): layout step equivalent (exit 0) in 27 s; RTL step no answer (exit 2) at its 720 s budget; 14.9 min with synthesis and placement
power-1,power,,,,,,2216333,placed netlist of the main layout run (d0864a7 RTL) at typical; placement wire estimates without extracted parasitics and no clock tree; standard cells 35.6 mW full load; idle ratio 61.2% starved mid-slice and 7.2% between slices (limit 15%); workload 35.9 mW and bist 89.5 mW (heavier)
power-2,power,,,,,,2253285,power-1 on the netlist after the clock tree of the same layout run; standard cells 45.7 mW full load; idle ratio 69.7% starved and 9.0% between slices; workload 46.0 mW and bist 101.2 mW (heavier)
grt-6,global route,-1.88,-371.73,0.09,2142,,,d0864a7 rebuilt on a new machine; repeats grt-5's timing; overflow of 1835 edges by 2142 tracks after repair (1098 before) against the reserve of 0.65/0.5/0.15/0.15
place-4,global placement,0.00,0.00,-0.57,1099,,2207542,routability-driven spreading on the grt-6 floorplan; trial global route -1.72 ns with ideal clocks against -0.71 for the plain placement and 1099 tracks over against 1152; not kept
grt-7,global route,-1.16,-328.25,0.10,693,,2254457,grt-6 clock tree with a reserve of 0.5/0.4/0.15/0.15 on Metal2 to Metal5; -1.28 ns before repair
grt-8,global route,-1.80,-529.85,0.10,86,,2239011,grt-6 clock tree with a reserve of 0.4/0.4/0.1/0.1; -1.73 ns before repair
grt-9,global route,-2.19,-714.04,0.10,53,,2242700,grt-6 clock tree with a reserve of 0.35/0.35/0.05/0.05 (kept; 48cd4c2); -1.71 ns before repair; overflow one track over at the north channel mouths
handoff-1,hand-off views,,,,,,,cts database of d0864a7 copied; extraction refused the unrouted layout so an estimated SPEF stood in; 245 signal pins in all four views; 16 chains of 481 and 482 flops with 39 lockup latches
handoff-2,hand-off views,-1.67,-252.28,0.03,,3,,grt database of d0864a7 routed at 1 thread and taken through final without the ECO; make handoff passed in 2 min 54 s; slack from the timing model sessions on the scaled SPEF
underrun-1,global placement,0.00,0.00,-0.57,0.0985,,2215175,commit e9ff6a6 at 4 threads; bin 0 of a pair cut short by underrun counted and its record written in the next cycle; setup met; worst slack +0.12 ns (u_bin_seq.u_elem.e_q -> state_q); 82750 cells at synthesis; hold with ideal clocks
power-3,power,,,,,3,,power-1 on the routed netlist of the same layout run with parasitics extracted at nominal RC; standard cells 49.7 mW full load; idle ratio 72.9% starved and 9.6% between slices; workload 50.0 mW and bist 106.2 mW (heavier)
power-4,power,,,,,,,power-1 on the final netlist of the same layout run with its own extraction at nominal RC; figures of power-3 within 0.02 mW: idle ratio 72.9% starved and 9.6% between slices; workload 50.0 mW and bist 106.2 mW (heavier)
eqcheck-9,equivalence,,,,,,,make eqcheck on d0864a7 (82437 cells) with the RTL step taken through an ungated synthesis netlist: layout 37 s; gates 20 s; rtl 79 s; all equivalent (exit 0); ungated synthesis 80 s; synthesis netlist identical to the one before the change
eqcheck-10,equivalence,,,,,,,eqcheck-9 on a copy of the synthesis netlist with one NAND2 in the range_q[0] data cone made a NOR2: gates step not equivalent (exit 1) in 82 s naming the cell; layout step no answer after 159 s; script exit 1
eqcheck-11,equivalence,,,,,,,make eqcheck on a fresh build of 04bf648 (82750 cells at synthesis): layout 37 s; gates 19 s; rtl 87 s; all equivalent (exit 0); ungated synthesis 94 s; 8 min 43 s with synthesis and placement at 4 threads
eqcheck-12,equivalence,,,,,,,RTL step of eqcheck-11 on a copy of the ungated netlist with the bs_valid and bs_ready NAND2 made a NOR2: not equivalent (exit 1) in 316 s naming the cell; a NAND2 in the range_q[0] cone instead gave no answer in 360 s
eqcheck-13,equivalence,,,,,,,make eqcheck on 5871233 (the committed three-step check and its budgets): layout 36 s; gates 20 s; rtl 86 s; all equivalent (exit 0); ungated synthesis 90 s; synthesis netlist identical to that of eqcheck-11 so placement was not rerun; 5 min 31 s at 4 threads
route-1,detailed route,,,,,3,,grt-9 database (d0864a7 RTL); 3 min 52 s at 8 threads; three Metal2 spacing markers at the turned bitstream-buffer macro's pins; 312 nets over the antenna ratio
eco-1,eco,,,,,3,,route-1 timed without wire load (extraction not handed to the timer); one round of 10 diodes cleared the antenna nets
eco-2,eco,-0.95,-113.49,0.00,,3,,route-1 timed on the extraction read back as SPEF at nominal RC; 465 hold buffers; setup repair skipped beyond 0.75 ns
final-1,final,-0.95,-113.58,0.11,,3,2246800,eco-2 with fill; nominal RC at both corners; GDS merged (480 cells); sign-off run full-1 on it
eco-3,eco,-0.23,-32.70,0.03,,3,,copy of route-1: one round of hold repair and cell sizing at nominal RC (1821 cells resized) and rerouting
eco-3b,eco,-0.23,-31.34,0.11,,3,,eco-3 with buffering allowed in the setup repair; no gain over sizing
eco-4,eco,-0.35,-96.22,0.02,,3,,copy of route-1: two rounds of sizing on the extraction scaled to max and min RC; -1.39 before the first round and -0.45 after it
power-5,power,0.03,0.00,-0.60,0.0985,,2203458,98a9fc9 at 4 threads; bin_seq drops its clock request while a command waits for bits alone; placed setup met (worst +0.03 ns u_bin_seq.u_elem.look_q -> state_q; ports buffered at their pins as in 933b4d5); 82695 cells at synthesis; hold with ideal clocks; idle ratio 7.2% starved mid-slice and 7.2% between slices (limit 15%) at typical with placement wire estimates; workload 36.0 mW and bist 89.4 mW (heavier)
full-1,sign-off,-1.27,-193.3,0.029,,3,1383000,whole sign-off on final-1 (d0864a7 RTL) in 90 min: 19 checks pass; fail coverage mutants gatesim rtl crossings routing drc slack electrical record; open bench; LVS and IR pass
seqpath-1,global placement,0.12,0.00,-0.57,,,2215175,2a3c074 RTL unchanged at 4 threads (82750 cells); worst u_bin_seq.u_elem.e_q -> state_q; 469 of 669 element-decoder flop inputs under +0.45 ns; a two-bin lookahead gave 92696 cells and -0.56 ns and outcome candidates alone 86676 cells and +0.02 ns; the engine's bin 1 value reaches the decoder at 6.52 ns (+0.34 ns into a bare flop) so +0.45 ns is out of reach for the decoder alone; RTL not changed
place-5,global placement,0.00,0.00,-0.57,,,2209033,second layout: 98a9fc9 RTL (idle fix) with every functional port buffered at placement (933b4d5); 205 port buffers
grt-10,global route,-2.95,-608.64,0.10,8,,,second layout; -1.07 ns before repair on global routes; 8 tracks over the reserve
route-2,detailed route,,,,,2,,second layout; two Metal2 markers at the bitstream-buffer macro
final-2,final,-1.75,-376.87,0.12,,2,2216382,second layout after three ECO rounds of sizing at scaled RC (-2.85 before); long slice-parameter nets stop sizing; sign-off run full-2
full-2,sign-off,-1.69,-319.7,0.000,,2,,whole sign-off on a copy of final-2 (b5a6484); stopped in its routing check; crossings coverage ir lvs power pass; fail electrical (20 scan ports) slack gatesim (test=scan on the final netlist) drc (2 markers) mutants (RTL as Yosys writes it)
eco-5,eco,-0.60,-118.77,,,,,copy of route-2: ECO round with buffers allowed in the setup repair (2902 buffers and 8253 cells resized); -2.85 before; stopped after the first round
place-6,global placement,0.00,0.00,-0.65,,,2223422,fourth layout: 0551b20 RTL (frozen) with scan ports buffered in the stitching (e2720c7); 83625 cells at synthesis
cts-7,clock tree,0.00,0.00,0.10,,,2286329,fourth layout; -0.07 ns before repair
grt-11,global route,-0.67,-123.56,0.10,16,,2277244,fourth layout; -1.80 ns before repair on global routes
route-3,detailed route,,,,,4,,fourth layout; 352 s at 8 threads; 240 nets over the antenna ratio before the ECO
final-3,final,-0.13,-6.98,0.11,,3,2284832,fourth layout after three ECO rounds with buffers at scaled RC (-0.82; -0.16; -0.17 at the round starts); marker step left three Metal2 markers; 53% utilization; sign-off run full-3
power-6,power,,,,,,2284832,final netlist of the fourth layout (0551b20 RTL frozen) with its extraction at nominal RC; typical corner; idle ratio 9.5% starved mid-slice and 9.5% between slices (limit 15%); workload 50.7 mW; bist 106.1 mW with 61.4 mW in the macros (heavier); make power in 9 min
full-3,sign-off,-0.082,-1.464,-0.012,,3,,whole sign-off with --record on a copy of final-3 (0551b20 RTL frozen; c0d1763 configuration); fail slack (setup func and bist at slow; hold shift and capture at fast from unbuffered scan_in) electrical (6 scan_in ports) drc (3 Metal2 markers); gatesim coverage mutants crossings equiv lvs ir power pass
ir-4,sign-off,,,,,,,power and ir on the copy of final-3 with the power window on the March C- run (7514e49): 124.2 mW; static drop 0.43% (5.1 mV) against 1.6%
final-4,final,-0.24,-30.40,0.12,,1,2282072,sixth layout: the committed flow (2188bb3 scan port buffers kept; aa16e7f marker step with neighbours); ECO round starts -0.36; -0.24; -0.24 at scaled RC; one router marker left; 53% utilization
part-6,sign-off,-0.164,-13.05,0.000,,,,slack electrical and drc on a copy of final-4: setup -0.164 ns on 186 endpoints (func and bist at slow); hold met in every mode and corner; port buffers pass; 31 SRAM mask pins 9 ps over their slew limit
eco-6,eco,-0.24,-30.09,0.12,,,,e4a93e7 ECO script on a copy of route.odb of the sixth layout with set_opt_config -area_per_period 20 in every ECO round: setup repair only sized cells (284) and stopped at -0.261 and -0.244 at scaled RC (round starts -0.36 and -0.24); stopped in its third round; no gain over final-4
markers-1,eco,,,,,3,,e4a93e7 marker step changed by hand on a copy of eco.odb of the sixth layout: the remaining Metal2 marker at the bitstream-buffer pins A_BM[35] and A_DOUT[35] rerouted with Metal2 blocked 0.3 um around it outside the macro; the router left the three nets of those pins open (pin access fixed to planar points); not taken
markers-2,eco,,,,,1,,copy of eco.odb of the sixth layout: the remaining Metal2 marker's three nets rerouted first with -spread_off_track and in another copy with vias held inside the Metal2 pins; the marker stayed in both (384 s each); not taken
placemargin-1,eco,-0.50,-30.58,,,,2240067,e4a93e7 flow with macro ties and setup repair aiming 0.3 ns past the clock at placement and after the tree: +0.19 ns placed (+2.1% area; 10526 buffers); +0.16 after the tree; -0.91 and -0.75 at global route; ECO round starts -0.66 and -0.50 at scaled RC against -0.36 and -0.24 on the sixth; stopped in the ECO; not taken
synth-2,synthesis,0.02,,,,,1901736,0551b20 RTL synthesized at high effort (e4a93e7 script with -effort high): 78395 cells against 83625 at medium effort; area 1901736 against 1945453 um2; the clock met with 0.02 ns by synthesis's layout estimate (0.01 at medium); 630 s at 6 threads against 187 s
cluster-10,eco,-1.67,-1199.94,,,3,2331524,e4a93e7 flow with macro ties and the decode-loop region filled again (3936 cells within 0.2 ns of the loop's worst slack on ideal wires; 340 x 227 um): -0.34 placed; -0.40 after the tree; -1.82 and -1.14 at global route (overflow 1601 before its reroute); -1.67 at the first extraction; stopped; not taken
cluster-11,eco,-1.87,-1024.36,,,4,2276041,cluster-10 on the high-effort netlist of synth-2 (3265 cells in the region): -0.22 placed; -0.47 after the tree; -1.59 and -1.98 at global route; -1.87 at the first extraction; stopped; not taken
skew-5,eco,-0.23,-6.8,,,,,skew-4 with the router's high effort setting in the ECO session: the first round repaired exactly as skew-4 (-0.226 ns at scaled RC); stopped; not taken
skew-1,analysis,-0.164,-13.05,,,,,timing read of part-6's sign-off netlist and extraction (OpenROAD; the run's effective SDC; 5% derates): 186 failing registers; 145 have over 0.25 ns more room on the paths that they launch than they miss by; the other 41 form a loop in seq_elem
skew-2,eco,-0.157,-3.01,-0.113,,1,,uncommitted first form of the ECO of 67a80b0 (the whole need skewed; chain heads not left out) on the sixth layout's route.odb: a tie cell for each of 1297 constant macro pins; useful skew (283 registers; 874 sg13g2_buf_2 ahead of their clock pins); sign-off slack and electrical on a copy: setup -0.157 ns on 49 endpoints; slew met; hold -0.113 ns in shift and capture at scan_in[4] to a skewed chain head
skew-4,eco,-0.159,-2.06,0.068,,1,,the ECO of 67a80b0 (bit-identical result; see final-5): skew-2 with partial skew (a register takes what its outputs can spare beyond 0.05 ns) and chain heads left out: 267 registers and 749 buffers in the first round; sign-off slack and electrical on a copy: setup -0.159 ns on 42 endpoints (func and bist at slow); hold met in every mode (+0.068 ns); slew met
final-5,final,-0.24,-6.52,,,1,,make gds of 67a80b0: stages to route unchanged (the sixth layout); the ECO with macro ties and useful skew; eco.def and final.def bit-identical to the copy of skew-4; 23.7 min for eco final and gds at 8 and 6 threads
power-7,power,,,,,,,make power on final-5 (final.v and final.spef at nominal RC; typical corner): idle ratio 9.0% starved mid-slice and between slices (limit 15%); workload 53.1 mW; bist 108.7 mW with 61.4 mW in the macros (heavier); 3.4 min
gates-5,gate-level,,,,,,,make gate-checks on final-5: scan shift through 16 chains of 481 and 482 flops with 39 lockup latches passes (all-zero; all-one; 0011; scan_mode held); four-state reset passes; BIST of all 13 macros done in 5137 cycles with no enable-rule breach
full-4,sign-off,-0.159,-2.057,0.068,,1,1428308,whole sign-off with --record on a copy of skew-4 (bit-identical to final-5 of 67a80b0) in 96 min: SIGNOFF OPEN; 26 checks pass; open slack (setup func and bist at slow on 42 endpoints) drc (one M2.b) routing (the same marker); utilization 53.5%; IR 0.43% at 126.7 mW
handoff-3,hand-off,,,,,,,make handoff on final-5 (67a80b0): chain report 7705 flops in 16 chains of 481 to 482 (spread 0.21%) and 39 lockup latches; LEF netlist and Liberty per corner with 245 signal pins each; 94 s
region-1,global placement,-2.44,-1929.38,-0.50,,,2221792,0551b20 netlist on the sixth floorplan at 4 threads; 2066 loop registers (engine; working set; element sequencer; bit window) alone in a region of 1020 x 790 um at the west of the decode core: -8.73 ns before repair; not taken
region-2,global placement,-0.71,-20.69,-0.58,,,2189407,region-1 with the logic between the loop registers in the region too (52403 cells; 604319 um2; 75% of the box): -4.92 ns before repair; paths from the syntax sequencer's state outside the region fail; not taken
region-3,global placement,-0.58,-155.12,-0.56,,,2208467,no region; the placer's register spreading switched off: the same placement as region-4 to the last figure; not taken
region-4,global placement,-0.58,-155.12,-0.56,,,2208467,control of region-1 to region-7: the sixth floorplan and its flow at 4 threads without a region; -1.81 ns before repair; 149 registers under 0.4 ns after repair
region-5,global placement,-0.04,-0.04,-0.57,,,2191653,region-2 with the syntax sequencer's state registers and all working-set registers (55191 cells) in 1300 x 790 um: 26 registers under 0.4 ns after repair against 149 in region-4
region-6,global placement,-0.40,-5.75,-0.57,,,2227281,region-5 with all syntax-sequencer registers (62288 cells) in 1400 x 946 um: the context banks' read registers pulled away; not taken
region-7,global placement,0.08,0.00,-0.57,,,2212122,region-5 over the decode core's full height (1100 x 946 um): +0.08 ns after repair; 26 registers under 0.4 ns
floor-8,floorplan,,,,,,,bitstream buffer unturned in the north-west corner of the outer row; neighbor banks against the north-east; bs pins on the west edge below the buffer
region-8,global route,,,,,,2188797,floor-8 with the region-7 selection at 0.6 density (1100 x 946 um): +0.08 ns placed with 17 registers under 0.4 ns; the clock tree reached 0.72 ns of slew at a register (skew 0.61 ns); global routing failed with 1001 nets through the south-west macro channel; stopped
region-9,global placement,-0.69,-199.71,-0.58,,,2193816,control of region-8: floor-8 without a region at 4 threads; -3.15 ns before repair
region-10,global placement,-1.47,-43.80,-0.57,,,2161335,region-8 at 0.45 density (1483 x 946 um): -1.58 ns after repair; not taken
region-11,clock tree,-0.69,-170.00,-0.70,,,2198194,region-8 at 0.5 density (1334 x 946 um): -0.14 ns placed; the tree reached 0.99 ns of slew at a register (skew 0.66 ns) because legalization pushed the tree's buffers out of the region; stopped
region-12,global route,-0.06,-0.25,0.10,1295,,2307824,region-11 with the regions removed after global placement and the read registers in strips along their macros: +0.27 ns placed (3 registers under 0.4 ns); tree skew 0.19 ns and 86 ps of slew; -0.64 ns on global routes before repair and -0.06 ns after against -1.80 and -0.67 (grt-11); 1295 gcell edges over the reserved capacity (1075 by one track)
handoff-4,hand-off,0.002,0.00,0.051,,,,make handoff on final-6: GDS and LEF and netlist and SPEF and Liberty at slow typical and fast and SDC per mode written back without source; 245 signal pins in every view; 7715 flops in 16 chains; SDC read back on the netlist (func setup +0.002 at slow and shift hold +0.051 at fast); 161 s at 4 threads
final-6,final,0.00,0.00,0.11,,0,2289635,make gds of 9065100 on the RTL of 314a7de (83319 cells at synthesis): bitstream buffer unturned and loop region (48c74c3); placed +0.21 ns; -0.22 ns on global routes after repair; no router violation; ECO round starts -0.42 -0.03 -0.00 ns at scaled RC with 10 skew buffers on 6 registers timed at 0.123 ns each; 16 min from synthesis to GDS
eco-7,eco,0.00,0.00,0.11,,0,,ECO of 9e7d37f (shift and capture timed beside func at both corners) on a copy of final-6's route.odb at 6 threads: 252 hold misses in the first round (worst -0.038 ns at se_data[21]) against 126 with func alone; round starts -0.42 -0.03 -0.00 ns as final-6
gates-6,gate-level,,,,,,,make gate-checks on final-6: scan shift through 16 chains of 482 and 483 flops with 39 lockup latches passes; four-state reset passes; BIST of all 13 macros in 5137 cycles with no enable-rule breach
power-8,power,,,,,,,make power on final-6 (final.v and final.spef at nominal RC; typical corner): idle ratio 9.1% starved mid-slice and between slices (limit 15%); workload 51.4 mW; bist 106.4 mW with 61.4 mW in the macros (heavier)
full-5,sign-off,0.063,0.00,0.052,,0,1425820,whole sign-off with --record on final-6 from a clone of 02bd370 in 91 min: 25 checks pass; slack drc and routing fail only on the stale pending rows of full-4 (nothing fails under them); setup +0.063 ns at slow; hold +0.052 ns; no M2.b marker; IR VDD 0.47% and VSS 0.34% at 124.4 mW; LVS passes
gates-7-slow,gate-level,,,,,,,scan shift of final-6 with the slow SDF carried in the netlist (106144 cell outputs; wire delays and timing checks left out): 16 chains of 482 and 483 flops pass with no mismatch in 214 s
gates-7-fast,gate-level,,,,,,,scan shift of final-6 with the fast SDF carried in the netlist: lengths as traced but 310 to 341 mismatches per chain from shift 1344; cause open; BIST not run with delays
final-7,final,0.00,0.00,0.11,,0,2294132,release run: make signoff on a fresh clone of 4eede70 with an empty build folder; flow from synthesis to GDS in 17 min; final-6 up to detailed routing; ECO with shift and capture beside func (252 hold misses in the first round)
full-6,sign-off,0.065,0.00,0.062,,0,1430320,release run: whole sign-off with --record on final-7: SIGNOFF PASS with 28 checks; lock not applicable in a clone without the lock folder (passes in the working checkout); IR VDD 0.47% and VSS 0.34% at 124.4 mW; utilization 53.6%; 104 min for the whole make signoff with exit 0
gates-8,gate-level,,,,,,,release run: scan shift through 16 chains of 482 and 483 flops with 39 lockup latches passes; four-state reset passes; BIST of all 13 macros in 5137 cycles with no enable-rule breach
power-9,power,,,,,,,release run: idle ratio 9.1% (limit 15%); workload 51.4 mW; bist 106.3 mW with 61.4 mW in the macros (heavier); SRAM read-data loads 29.7 fF worst against 64 fF
handoff-5,hand-off,0.001,0.00,0.061,,,,make handoff on final-7 in the release clone (4eede70) in 191 s: GDS and LEF and LVS netlist and SPEF and Liberty at slow typical and fast and SDC per mode written and read back; 245 signal pins in every view; 7715 flops in 16 chains of 482 to 483 with 39 lockup latches; SDC read-back setup +0.001 ns and hold +0.061 ns on the layout tool's own reading
ci-9,ci,,,,,,,.ci/run on a fresh clone of 6df8b08 with an empty HOME: make ci passed in 15 min (bench coverage mutants; flow through placement with its checks; gate-level runs; eqcheck in three steps; early sign-off; neighbor record)
ci-8,ci,,,,,,,.ci/run on a fresh clone of f20a2ad with an empty HOME: make ci passed in 17 min
gates-9-slow,gate-level,,,,,,,make gate-delays on final-7 (release build) at slow with the reset arcs left out of the delays: scan shift through 16 chains passes with no mismatch and no unknown bit; 165.5 s of simulation
gates-9-fast,gate-level,,,,,,,make gate-delays on final-7 at fast with the reset arcs left out: scan shift through 16 chains passes with no mismatch; 118.9 s of simulation; the same fix also passes the fast run of final-6 that failed in gates-7
ci-10,ci,,,,,,,.ci/run on a fresh clone of ee82b86 with an empty HOME: make ci passed in 16 min
ci-11,ci,,,,,,,.ci/run on a fresh clone of d9e0b1f with an empty HOME: make ci passed in 15 min with the bad-inputs step
handoff-6,hand-off,0.001,0.00,0.061,,,,make handoff on the rebuild of final-7 (odb and netlist and DEF equal to the release build) in 399 s at 4 threads: timing models of func and shift and capture and bist at slow typical and fast each read back with the arcs of its mode; shift 122 setup 122 hold 119 clock-to-output arcs with scan_en held; capture 123 123 119; bist equal to func but for the library name; the func model read as a shift model fails
gates-10-slow,gate-level,,,,,,,make gate-delays on a copy of the rebuilt release layout (identical to final-7) at slow: full BIST through the TAP done on all 13 macros with no fail in 5138 cycles and no enable-rule breach; 165.2 s of simulation; scan shift passes as in gates-9; make gate-delays-bad fails ctx_ram1 alone with its read data 3 ns late
gates-10-fast,gate-level,,,,,,,make gate-delays on the same copy at fast: full BIST done on all 13 macros with no fail in 5137 cycles and no enable-rule breach; 178.0 s of simulation; whole recipe 16 min 11 s on one core; macro setup and hold windows and wire delays not simulated
pairstart-1,bench,,,,,,,PAIR_START_MAX of every slice against the model's pair-start bounds (one value in 40 of 47 slices; 5 to 6 in 7 multi-pair I slices): 12 runs pass on the release RTL; signoff bench 17 of 17 in 191 s; mutants on f0bf607 27 of 30 all and 16 of 20 control in 898 s; mutant 12 caught in test=idle
slice-mbs-cases,bench,,,,,,,the eight slices of tests/cases/slice_mbs one at a time on the release 1.0 RTL with the ECO's bench patch: slices 0 to 3 (skipped MBAFF top waiting; data out in the bottom's skip or field flag) read SLICE_MBS one too high (11 for 10 and 7 for 6 three times) and slices 4 to 7 pass; on the patched copy make fix-bench passes all 12 runs
eco-mbs-1,functional eco,-0.58,,0.11,,0,,patch of 109 cells added and 70 removed placed at the mean of its start cells in a copy of final-7 and routed: the count's carry chain spread over 150 um and its paths missed setup by 0.581 ns at slow (layout tool's timing)
eco-mbs-2,functional eco,-0.09,,0.11,,0,,patch cells moved to the mean of all neighbors for 20 rounds and repaired with every start cell and net held: patch paths +1.276 ns; the design's worst path fell to -0.09 ns through the patch's load on u_bin_seq.state_q[2]
eco-mbs-3,functional eco,-0.003,,0.11,,0,,each patch input reads the copy of its register output with the most setup slack: worst path -0.003 ns against the release's +0.001 ns (2.2 fF of coupling to new wires on net22967); patch paths +0.903 ns; signoff-eco-1 then found a copy driving 9 loads
eco-mbs-4,functional eco,0.002,,0.11,,0,,old logic removed before the new is connected and copies held to 8 loads: patch paths +0.820 ns setup at slow and +0.285 ns hold at fast; 150 nets routed again with no violation; wire length 7888642 um against 7880976; clock report within 3 ps of final-7; about 5 minutes at 8 threads
signoff-eco-1,signoff,,,,,,,whole sign-off of eco-mbs-3 with signoff/cabac_dec_slice_mbs.toml: electrical failed 12 of 37 items (rebuffer75747/X drives 9 loads against 8 in every mode and corner); stopped after slack and corners had passed
signoff-eco-2,signoff,0.069,0.00,0.062,,0,,whole sign-off of eco-mbs-4: lock design size placement bench structure antenna grid equiv macros crossings parasitics electrical slack corners coverage gatesim mutants constrained exceptions clocks sdc frozen (7 of 7 with the 70 removed cells listed) power ir lvs drc passed; the process was then killed by the machine's out-of-memory handler while a second whole sign-off ran beside it; routing rtl goals and record did not report
gates-12,gate-level,,,,,,,make fix-signoff's project checks on the eco-mbs-4 netlist: scan shift through 16 chains of 482 to 483 flops with 39 lockup latches passes; four-state reset passes; BIST 5137 cycles with no enable-rule breach; SRAM loads 29.67 fF worst
power-10,power,,,,,,,make power on the eco-mbs-4 netlist with its extraction: idle ratio 9.1% (4.679 of 51.139 mW); workload 51.427 mW; bist 106.340 mW with 61.374 in the macros (power-9 on final-7: 51.423 and 106.330 mW)
gates-11-slow,gate-level,,,,,,,make gate-delays on eco-mbs-4 at slow: scan shift through 16 chains passes (165.7 s of simulation); full BIST done on all 13 macros with no fail in 5138 cycles and no enable-rule breach (164.2 s)
gates-11-fast,gate-level,,,,,,,make gate-delays on eco-mbs-4 at fast: scan shift passes (167.3 s); full BIST done with no fail in 5137 cycles (169.3 s); whole recipe 15.5 min on one core
handoff-7,hand-off,0.002,0.00,0.062,,,,make handoff's recipe on eco-mbs-4 (make fix-handoff) in about 6 min at 4 threads: every view read back; 5 of 124 check lines differ from handoff-6 (one more GDS cell sg13g2_fill_8; 4 fewer instances; SDC slacks within 3 ps)
pairstart-2,bench,,,,,,,make fix-bench on 5ef8e78 failed the mbaff run at slice_mbs slice 0 (PAIR_START_MAX 6 against the model's 5); one slice at a time five of the eight read 6; the rule gained the tail wait (fewer than 14 bits left at the pair start) in a345621 and the ECO's bench then passed all 12 runs
ci-12,ci,,,,,,,.ci/run on a fresh clone of bca9ab0 with an empty HOME: make ci passed in 19 min 17 s with make fix-bench (design 14 of 14; bench 17 of 17 on the patched copy) and mutants 2 of 2
full-7,signoff,0.065,0.00,0.062,,0,1430321,make signoff on a clean clone (layout built at 5f23491 and signed off at 5ef8e78; the frozen inputs are equal): SIGNOFF PASS for release 1.0 with 29 checks (lock included) in 100 min; mutants 27 of 30 and 16 of 20 with the exact pair-start check; rtl leaves 66 of 26220 compare points on 20000 random cycles
signoff-eco-3,signoff,0.069,0.00,0.062,,0,1430524,the ECO part of make signoff on the clean clone (a345621): SIGNOFF PASS for signoff/cabac_dec_slice_mbs.toml with 30 checks in 101 min; frozen 7 of 7 with 70 listed removals; cells_added 95 (bound 130) cells_moved 0 cells_resized 0 nets_rerouted 219 (bound 420); rtl 66 of 26220 points on random cycles as in the release; mutants 27 of 30 and 16 of 20
power-11,power,,,,,,,make power-breakdown on the eco-mbs-4 netlist with its extraction (power-10's activity): 70% of 51.43 mW is clock (18.02 mW tree cells and 18.05 mW flop clock pins); the region gates open in 99.98% to 100% of the workload's cycles; synthesis gated 142 bits; plan with estimates
rel12-1,global route,-0.54,-102.10,0.08,,,2266047,release 1.2 netlist (0b24977; 79940 cells at synthesis) with the flow as it stood at 6 threads: +0.21 placed; +0.02 after the tree; -0.66 before repair on global routes; 495 endpoints all in u_bin_seq.u_elem; release 1.0's flow rebuilt here read -0.22 and 17 endpoints
power-12,power,,,,,,2266047,make power on grt.v of rel12-1 and of release 1.0's flow rebuilt to global route (placement estimate; typical): workload 29.233 mW against 46.077 (-36.6%); flop clock pins 7.731 against 18.045 mW; tree cells 7.478 against 13.518; idle 8.3% and 8.7%; levers 1 and 2 measured 13.0 and 3.8 mW against estimates of 10 to 14 and 3.5
rel12-1,final,-0.36,-13.49,0.11,,0,,ECO round starts -0.65 -0.39 -0.36 ns with 384 skew buffers; sign-off slack and electrical (r12-slack1): setup -0.267 ns on 60 endpoints (look_q to state_q loop); hold +0.112; workload 34.427 mW routed
rel12-2,eco,-0.70,,,,,,ECO of rel12-1's route.odb with the tool's effort high and area priced at 20% per 1% of period: round starts -0.65 -0.70 -0.69 ns with 1634 skew buffers; stopped; not taken
rel12-3,final,0.06,0.00,0.11,,0,2266619,layout hook (27e9ca7; 4bdbd1e) from placement on: +0.23 placed; +0.36 after the tree; +0.04 on global routes; ECO round starts -0.01 -0.01 -0.02; sign-off setup +0.131 hold +0.100 (r12-slack3); workload 34.213 mW; pins reordered by place_pins; not the release
rel12-4,final,-0.13,,0.07,,0,,rel12-3 with release 1.1's pins from release_1_2/pins.txt (8a2ec8e): +0.31 placed; +0.20 after the tree; -0.28 on global routes; ECO round starts -0.39 -0.12 -0.14; sign-off setup -0.050 ns on 3 endpoints (p_q to state_q[1]) hold +0.054 (r12-slack4)
rel12-5,final,-0.08,-0.54,0.07,,0,,rel12-4 with the ECO's last step buffering 5 long last nets: sign-off setup -0.013 ns at state_q[15] alone (r12-slack5); ECO copies with the tool's high effort and -skip_placing_again or -skip_cell_moves repeated rel12-4's rounds exactly and were stopped
rel12-6,final,-0.06,-0.08,0.07,,0,,release 1.2 layout (4938722): the last step also gives 12 state_q flops one sg13g2_buf_1 ahead of the clock pin; sign-off setup +0.020 ns hold +0.054 ns; electrical 37 of 37 (r12-slack6); equivalence of the placed netlist with the RTL in three steps passes; 12 min from synthesis to GDS
rebuild-12,rebuild,,,,,,,make fix-gds after each change to a shared script for release 1.2 (layout hook; pin list; ECO step twice): final-7's final.def sha256 5bfbe88e92fe and eco-mbs-4's ce599b941a37 byte for byte each time
power-13,power,,,,,,,make power on the rel12-6 netlist with its extraction (typical): workload 35.514 mW (51.427 in release 1.1); idle 8.5% (3.005 mW); bist 88.639 mW with 61.375 in the macros (heavier); breakdown: tree cells 11.263 and flop clock pins 7.731 mW
handoff-8,hand-off,-0.056,,0.070,,,,make handoff-1.2 on rel12-6 in 7 min: GDS (480 cells) and LEF (245 signal pins; taps 3 north and 3 south a rail) and LVS netlist and SPEF and Liberty of every mode at slow typical and fast and SDC per mode written and read back; 7715 flops in 16 chains of 482 to 483 with 112 lockup latches; SDC read-back setup -0.056 ns in func and bist on the layout tool's scaled extraction (sign-off +0.020) and hold +0.070 ns
eqcheck-14,equivalence,,,,,,,make equivalence-1.2 on rel12-6 (placed netlist with release 1.1's pins and the high layout effort): layout 34 s; gates 16 s; rtl 75 s; all equivalent (exit 0); 3 min 20 s with the ungated synthesis
ci-13,ci,,,,,,,.ci/run on a fresh clone of 4938722 with an empty HOME: make ci passed in 22 min (design 14 of 14; bench 17 of 17; coverage; mutants 2 of 2; flow through placement with its checks; gate-level scan and reset and BIST; equivalence in three steps; early sign-off; neighbor record; bad-inputs; bench on the release 1.1 and release 1.2 copies 17 of 17 each)
signoff-12,signoff,0.020,0.00,0.054,,0,1444170,make signoff on a clean clone of 914e2be on a new machine (flow 15.5 min; final.def sha256 bae7ff789161 as rel12-6): SIGNOFF FAIL for release 1.2 with 28 checks passed and rtl in error after 224 s (the RTL reader left u_ctx_store.entry_state a RAM with 16 write clocks and no mapping); sign-off 38 min and project checks 16 min, 70 min in all; mutants 28 of 30 and 16 of 20; coverage 99.56% of lines and 98.82% of branches; IR VDD 0.266% (3.20 mV) and VSS 0.253% at 96.6 mW; wire 7870469 um; 105999 placed cells
gates-13,gate-level,,,,,,,project checks of signoff-12 on the rel12-6 netlist: scan shift through 16 chains of 482 to 483 flops with 112 lockup latches passes; four-state reset passes; BIST 5137 cycles with no enable-rule breach; SRAM loads 31.92 fF worst (u_init_ram2 A_DOUT[12]); clock tree report; neighbor record passes
gates-13-slow,gate-level,,,,,,,make gate-delays-1.2 in signoff-12 at slow: scan shift through 16 chains passes (161.2 s of simulation); full BIST done on all 13 macros with no fail in 5138 cycles and no enable-rule breach (97.4 s)
gates-13-fast,gate-level,,,,,,,make gate-delays-1.2 in signoff-12 at fast: scan shift passes (157.3 s); full BIST done with no fail in 5137 cycles (104.4 s)
power-14,power,,,,,,,make power-1.2 in signoff-12 on the rel12-6 netlist with its extraction (typical): workload 35.514 mW; idle 8.5% (3.005 of 35.224 mW); bist 88.639 mW with 61.375 in the macros; the same figures as power-13
eqcheck-15,equivalence,,,,,,,make equivalence-1.2 in signoff-12: layout 19 s; gates 10 s; rtl 46 s; all equivalent (exit 0); ungated synthesis 41 s
r12-slack7,signoff,0.020,,0.054,,,,signoff run --only slack on signoff-12's build of rel12-6 (same final.def as r12-slack6) on a new machine: 84 of 84 items in 541 s; shift and capture setup at slow +13.486 ns on the recovery check from rst_n to u_arith_engine.range_q[6] where r12-slack6 read +14.841; func and bist +0.020; hold +0.054
ci-14,ci,,,,,,,.ci/run on a fresh clone of 92cd729 with an empty HOME on the new machine: make ci passed in 19 min (design 14 of 14; bench 17 of 17; coverage; mutants 2 of 2; flow through placement with its checks; gate-level scan and reset and BIST; equivalence in three steps; early sign-off; neighbor record; bad-inputs; bench on the release 1.1 and release 1.2 copies 17 of 17 each)
signoff-13,signoff,0.020,0.00,0.054,,0,1444170,release run: make signoff on a clean clone of 92cd729 with an empty build folder on the new machine in 82 min (flow 21 min with CI beside it; final.def sha256 bae7ff789161 as rel12-6; sign-off 46 min; project checks 15 min): SIGNOFF PASS for release 1.2 with 29 checks; rtl 7 of 7 in 2735 s with 65 of 26220 compare points on 20000 random cycles; mutants 29 of 30 (one more proved equivalent) and 16 of 20; coverage 99.56% of lines and 98.82% of branches; IR VDD 0.266% (3.20 mV) and VSS 0.253% at 96.6 mW; wire 7870469 um; every other figure as signoff-12
gates-14,gate-level,,,,,,,project checks of signoff-13 on the rel12-6 netlist: scan shift through 16 chains of 482 to 483 flops with 112 lockup latches passes; four-state reset passes; BIST 5137 cycles with no enable-rule breach; SRAM loads 31.92 fF worst (u_init_ram2 A_DOUT[12]); clock tree report (clk 2.086 to 2.639 ns at slow, skew 0.554); neighbor record passes
gates-14-slow,gate-level,,,,,,,make gate-delays-1.2 in signoff-13 at slow: scan shift through 16 chains passes (125.8 s of simulation); full BIST done on all 13 macros with no fail in 5138 cycles and no enable-rule breach (82.4 s)
gates-14-fast,gate-level,,,,,,,make gate-delays-1.2 in signoff-13 at fast: scan shift passes (133.4 s); full BIST done with no fail in 5137 cycles and no enable-rule breach (65.6 s)
power-15,power,,,,,,,make power-1.2 in signoff-13 on the rel12-6 netlist with its extraction (typical): workload 35.514 mW (35.224 cells and 0.289 macros); idle 8.5%; bist 88.639 mW with 61.375 in the macros; the same figures as power-13
eqcheck-16,equivalence,,,,,,,make equivalence-1.2 in signoff-13 on 92cd729's RTL: layout 29 s; gates 11 s; rtl 51 s; all equivalent (exit 0); ungated synthesis 44 s
rebuild-13,rebuild,,,,,,,after tools.mk named the equivalence script (dd78b5a; 8a94af0) on a clean clone of 8a94af0: make fix-gds in 15 min gave final-7's final.def (sha256 5bfbe88e92fe) and eco-mbs-4's (ce599b941a37) byte for byte; make gds-1.2 in 17 min gave synth.v and final.v of the release run (signoff-13) byte for byte and rel12-6's final.def (bae7ff789161)
ci-15,ci,,,,,,,.ci/run on a fresh clone of 8a94af0 with an empty HOME: make ci passed in 15 min (the same checks as ci-14; the equivalence through the script that tools.mk names: layout 29 s; gates 12 s; rtl 52 s)
rebuild-14,rebuild,,,,,,,after the flow's extraction and late-register procs were shared (flow/extraction.tcl; eco.tcl; final.tcl) on the rebuild-13 clone with those files: the eco and final stages of release 1.0 and release 1.2 and the ECO of release 1.1 ran again; final.def of final-7 (5bfbe88e92fe) eco-mbs-4 (ce599b941a37) and rel12-6 (bae7ff789161) and rel12-6's final.v (ec0f3033ca41) byte for byte; the last step again gave 12 flops a clock buffer and buffered 5 nets
ci-16,ci,,,,,,,.ci/run on a fresh clone of bbaf173 with an empty HOME: make ci passed in 12 min (the same checks as ci-15; equivalence layout 24 s gates 11 s rtl 35 s; bad-inputs: the three checks fail on their bad inputs)
loop-1,analysis,0.020,,,,,,rel12-6's clk paths at slow from sign-off's extraction (flow/loop_report.tcl and scripts/loop_paths.py; same slacks as signoff-13): 73 endpoints under +0.150 ns; 56 start at u_bin_seq.u_elem.state_q[0]; 33 to 53 cells a path; ends 0.4 to 1.2 mm apart; nets 1.2 to 3.1 mm; engine at x 70 um; state registers x 525; lookahead x 1030; with no wire parasitics the worst slack is +1.14 ns
extraction-1,extraction,,,,,,,rel12-6 extracted by the layout tool and by OpenROAD as sign-off does (flow/extract.tcl; 69 s at one thread; sign-off's nominal SPEF line for line but the date); net C layout/sign-off p50 1.071 p90 1.243 and R p50 0.994; 20 worst clk setup paths in OpenROAD: sign-off SPEF 0.0195 worst 0.0934 mean; flow SPEF -0.0457 and 0.0116 (56 to 121 ps later); engine -78 ps worst and -91 to -93 mean; C 1.11 for 1.12 +23 to +25 and +17 to +18; R x1.11 -10 to -11 and -7 to -8; coupling threshold and via resistance none; OpenROAD SPEF with C x1.12 gives sign-off's 20 slacks to 1e-6 ns
handoff-9,hand-off,0.020,0.00,0.054,,,,make -o gds handoff on rel12-6 with HANDOFF_SIGNOFF on signoff-12 in 7 min 34 s at THREADS=2: SPEF by OpenROAD's extraction (typical equal to sign-off's; slow and fast C x1.12 and x0.88 equal within 1e-5); SDC read back per mode and corner in OpenROAD: every setup and hold within 3.8 ps of sign-off (shift and capture setup +2.2 -3.8 -3.1 ps from the reference register); no negative slack; handoff_timing PASS
handoff-9-layout,hand-off,,,,,,,handoff-9's SDC read-back run by hand in the layout tool one corner a session: 2 s a corner; setup within 3.3 ps of sign-off; hold of shift and capture at typical 0.1702 against 0.1913 (ring_out_data[7]); fails the 5 ps comparison so the read-back runs in OpenROAD
handoff-9-altered,hand-off,,,,,,,the handoff-9 recipe with HANDOFF_SIGNOFF on a copy of signoff-12's report with func setup at slow raised by 10 ps in 7 min 51 s: handoff_timing FAIL (-0.0100 ns); make exits 1 with no stamp
proof-gates-1,equivalence,,,,,,,make proof-gates with each clock gate as a load enable and test_enable 0 (release 1.1 against release 1.2) in 3 min 10 s: bin_seq se_fifo bs_buffer nbr_store and ring_node proved by matched registers (bin_seq 1868 bits 117141 AND in 104 s); mbist proved from reset by abc pdr (476 latches); ctx_store not proved (the script paired entry 0 of one release with entry 15 of the other); mutant with rec_ready and take dropped fails in se_fifo (frame 7) and mbist (frame 6)
proof-gates-2,equivalence,,,,,,,clock gates of release 1.2 against release 1.1 with each gate as a load enable and test_enable 0: all seven units proved in 5 min 1 s on 2 cores; ctx_store by matched registers under the update-with-pair constraint (27224 AND) after the entry states were mapped by entry; engine keeps the constraint and cabac_dec wires both units to the same nets; mutants of se_fifo mbist and ctx_store fail
r13-1,global route,-1.31,-193.11,-0.04,,,,release 1.3 trial: engine and context state registers (6850 cells) in a region of their own at density 0.6 between the bit window and the element sequencer: placement -0.03 ns; global route -1.04 ns before repair and -1.31 after (rel12: -0.60 and -0.28) on paths into state_q; 11% of the die over routing capacity near the region; dropped
r13-2,global route,-0.91,-379.27,0.09,,,,release 1.3 trial: engine registers alone (3743 cells) in their region at density 0.5: global route -0.79 ns before repair and -0.91 after on paths into state_q and below_q; 10% of the die over capacity; dropped
r13-3,eco,-0.76,-403.64,0.11,,,,release 1.3 trial on rel12-6's routes: OpenROAD's extraction and a setup margin of 0.15 ns in the ECO's repair rounds: the first round added 3968 buffers and resized 9658 cells and rerouted 13259 nets; the second read -0.76 ns and the skew step delayed 1137 registers; stopped
r13-4,final,0.01,0.00,0.11,,,,release 1.3 trial on rel12-6's routes: OpenROAD's extraction in the ECO's rounds (round 1 -0.27 ns; rounds 2 and 3 -0.02 ns) and the layout tool's repair on routes aimed at 0.15 ns (its own extraction read +0.083 ns; its first round reached +0.153 and was undone by a placement failure with the decaps in place); the last step buffered 2 nets and 3 clock pins; final +0.01 ns on OpenROAD's extraction
proof-mutants-1,mutant proofs,,,,,,,make proof-mutants on release 1.2's RTL (3 jobs; 5 min 13 s): mutants 14 90 91 95 104 proved equal from reset (base case to depth 3; invariants by k-induction; equiv_induct over 996 to 4348 matched points); input rules proved on arith_engine seq_elem and bin_seq (mutant 14 differs at the engine's own ports without the command rule); mutant 0 and mutant 14 without its command rule differ at cycle 2
bist-reset-1,unit simulation,,,,,,,make mbist-reset on release 1.2's mbist (1 core; under 1 s): 26 scenarios with rst_n or trst_n or a cleared bist_mode in mid-march; 676 A_BIST_EN changes and no breach; the abort mutant (abort_mutant.patch) gives 287 breaches and exit 1
