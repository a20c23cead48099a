Every loop register in the region
=================================

The region of cluster-6 held only 5 of the 1,024 working-set registers (``u_ctx_store.entry_state``), since
most of them have more than 0.75 ns of slack on ideal wires. Every word feeds the lookup, so this run put all
1,718 loop registers in the group and kept the 0.75 ns threshold for the logic. The region grew to 620.3 by
413.5 um for 153,899 um2.

=========================  ==============  ==============
Figure                     cluster-6       cluster-7
=========================  ==============  ==============
Placed WNS                 -0.82 ns        -1.02 ns
Placed TNS                 -621.28 ns      -873.31 ns
Decode loop, placed        -0.74 ns        -0.74 ns
Trial global route         4,598 tracks    30,112 tracks
=========================  ==============  ==============

The loop from the working set did not gain, the write path into it lost 0.2 ns (``u_bin_seq.u_elem.cmd_q[30]``
to ``u_ctx_store.entry_state[13][6][0]``, -1.02 ns), and the region's south edge overflowed again, up to 140%
near the centre gap of the south band. Registers that the timing-driven placer may put next to their own
readers and writers are better left free, so the flow keeps the selection of cluster-6.
