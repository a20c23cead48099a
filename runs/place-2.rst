Bit window and record queue off the decode loop
===============================================

Placement of the netlist with the bit window and the residual records taken off the end of the decode
loop. The previous placement missed by 3.73 ns on two paths that both ran through the whole loop and
then on:

- ``u_bin_seq.u_elem.cmd_q[31]`` to ``u_bs_buffer.window[84]``: the engine's ``consume`` drove the
  128-bit window shift in the same cycle, 10.66 ns of arrival.
- ``u_bin_seq.u_elem.cmd_q`` to ``u_bin_seq.queue_q[131]``: the pair's level event went through the
  level sum and negation into the record queue, 10.53 ns.

Fix
---

- ``bs_buffer`` registers ``consume`` and keeps the window as it was before that count. The engine sees
  the window through a view shifted by the registered count at the start of the cycle, so it gets the
  same bits in the same cycle as before.
- ``seq_elem`` registers the event of a pair and builds the BLOCK or LEVEL word in the next cycle.
  ``bin_seq`` counts that word as queued when it judges room.

Both are exact: the ten model cases match word for word with the working set and engine of the design,
with the output ready always high and at 50% random stalls, and the pair-start assertion holds.

Results
-------

The decode-core trial (sequencer, engine, working set and bit window; plain flops, slow corner) and the
whole design through placement (func, slow):

===============================  ==============  ==============
Figure                           Before          After
===============================  ==============  ==============
Trial cells                      47,791          47,171
Trial estimated miss             1.87 ns         1.44 ns
Design cells at synthesis        69,273          68,677
Placed WNS                       -3.73 ns        -2.63 ns
Placed TNS                       -3,533.99 ns    -2,065.84 ns
Decode loop, placed              -3.73 ns        -2.32 ns
Worst hold (ideal clocks)        -0.61 ns        -0.61 ns
Utilization                      70%             70%
Workload, bins per cycle         1.679           1.679
Pair start, most cycles          6               6
===============================  ==============  ==============

The placed WNS is now set outside the decode core, on the ring FIFO's read side into the init unit's
configuration copy::

    u_ring_node.u_write_fifo.rd_bin[0]  ->  u_ctx_init.cfg1_q[21]   -2.63 ns

The decode loop's worst path, from an STA of the placed database with placement parasitics, runs through
the working-set lookup, the engine and the outcome select::

    u_ctx_store.entry_state[4][1][0]  ->  u_bin_seq.u_elem.modes_q[15]   -2.32 ns

About 2.4 ns of it is the lookup, 4.5 ns the engine and 1.5 to 2 ns the outcome select and its fan-out
into the command, element state, significance map, mode and context registers. The element state to
command path (the three chained element steps) is within 0.1 ns of it.

What remains
------------

The loop still contains the lookup, and the candidate contexts of the next command come out of three
chained element steps about 7 ns after the edge, too late to look them up in the cycle before. Closing the
loop needs the candidates computed shallowly from registers (a registered lookahead of the significance
and last contexts, the level prefix contexts from the registered counts) with their states registered,
and a bubble where a boundary cannot be prepared. That is not done.

Not checked: the clock tree, routing and the fast corner of this netlist; the top-level testbench runs
other than the case runs above (idle, resets and BIST runs failed on a bench that was being changed at the
time, and were not traced).
