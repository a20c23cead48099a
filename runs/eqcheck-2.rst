Equivalence of the placed netlists
==================================

The placed netlist (after scan insertion, with ``scan_en`` held low and the scan outputs removed) was
compared with the RTL it was synthesized from, in the replace mode with all three resets held for four
cycles and a budget of 1,200 s on 6 threads. Only an exit of 0 passes.

=========  =============  ========================================  ============================
Run        Netlist        Job                                       Verdict
=========  =============  ========================================  ============================
eqcheck-1  69,578 cells   as committed before                       no answer (exit 2), budget
                                                                    spent after 891 s
eqcheck-2  71,609 cells   registers without reset may power up as   no answer (exit 2), no
                          chosen after the reset                    relation found, 425 s
(trial)    71,609 cells   the same, crossings searched as well      the same, 460 s
=========  =============  ========================================  ============================

Every run names the same 16 points, the data inputs of
``u_ring_node.u_slice_report.held[44]`` and onwards. In the slice report word these are bits 44 to 59,
which hold ``init_cycles``, the count of core cycles from the slice start command to the first bin that
``ctx_init`` reports. The registers pair up by name, but the checker found no run in which the two
designs part at a port, and 5,642 registers of the RTL side stayed unrelated. The first run's ending
suggested the power-up rule for registers without a reset, which we adopted because the held data
registers of the handshakes have none. It ended the search sooner, but gave no answer either. Searching
the crossing registers as well changed nothing, so that key was not kept.

The RTL changed in the work tree while these runs were made. The checksums of the RTL files were recorded
when synthesis started. eqcheck-2 read the files while they still matched, and for the trial the files
were taken back to those checksums, because ``bin_seq`` and ``ctx_store`` had moved on since.

Open: no verdict on the placed netlist. The next step is to compare ``ring_node`` and ``ctx_init`` alone
(the init cycle counter feeds the report), and to keep a copy of the RTL with each synthesis so that the
check always reads the sources of its netlist.
