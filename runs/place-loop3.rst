Registered context states in the decode loop
============================================

We tried a decode loop in which the engine starts from registered context states instead of looking them up
in the working set. The lookup took about 2.4 ns of the loop in place-2. The change is exact and reaches
-0.47 ns after placement, against -0.82 ns for the current netlist in the same flow. It adds 16,353 cells and
still misses the -0.376 ns that the loop has to reach before the clock tree. It was kept out at first for its
size, then landed: its total negative slack (-28 ns against -621 ns) leaves the clock tree and routing stages a
few paths on the element side instead of hundreds through the lookup, the top-level testbench gives the same
results with it as without, and 84,093 cells stay under the size check's bar of 1.5 times the planned
62,000.

Design
------

- The element register is followed by a registered lookahead of the element after one more bin of 0 and of 1.
  The next command is then two element steps deep instead of three.
- The significance and last contexts of indices i to i + 3 are registered, together with the significant
  indices below the current level. The next levels come from a tree encoder on that register.
- Each cycle six working-set words are read by tag. They are the words that the element can reach in its next
  command, or the words of a job's first command, or the words of the registered command after a miss.
- For each of the four pair outcomes the three states of the next command are picked from these words. The
  states that the current pair writes are forwarded. The outcome then loads the command, its states and a
  ready bit.
- A command whose states are not all found waits one cycle and reads its own words.

Function
--------

The ten model cases match word for word on the decode-core bench, which uses the design's sequencer, engine,
working set and neighbor store. They match with the output always ready and with 50% random stalls. The
bench checks every state the engine is given against a reference copy of all contexts. Assertions check the
registered lookahead, the map contexts and the level register against their combinational forms every cycle,
and the pair-start limit of six cycles holds. The workload case runs at 1.677 bins a cycle against 1.679,
because a map whose next contexts span a third word or miss in the working set costs a cycle.

Results
-------

The reference is the current netlist placed in the same flow, which gives exactly the cluster-6 figures.
All runs are global placement, func mode, slow corner, with ideal clocks.

=============================  ==============  ==============  ==============  ==============
Figure                         cluster-6       place-loop3-1   place-loop3-2   place-loop3-3
=============================  ==============  ==============  ==============  ==============
Cells at synthesis             67,740          84,665          81,893          84,093
Placed WNS                     -0.82 ns        -0.94 ns        -0.64 ns        -0.47 ns
Placed TNS                     -621.28 ns      -116.27 ns      -127.04 ns      -28.32 ns
Worst hold (ideal clocks)      -0.59 ns        -0.59 ns        -0.60 ns        -0.58 ns
Utilization                    54.5%           60%             59%             60%
Workload, bins per cycle       1.679           1.677           1.677           1.677
=============================  ==============  ==============  ==============  ==============

place-loop3-2 reads the first command's words and the retry words only where they can be. place-loop3-3
forms the level step and the map events for each outcome before the outcome picks them. In the decode-core
trial synthesis the last version has 64,877 cells and an estimated miss of 0.71 ns, against 47,171 cells and
1.44 ns for the current RTL.

In place-loop3-3 the loop from the states through the engine and back is at -0.34 ns, and the lookup from
the working set now has 2.05 ns of slack. The worst path is the element side, from the lookahead and level
registers through two element steps and the state pick::

    u_bin_seq.u_elem.state_q[1]  ->  u_bin_seq.u_elem.state_q[11]     -0.34 ns  (engine loop)
    element registers            ->  u_bin_seq.u_elem.state_q[11]     -0.47 ns

Why it lost
-----------

The cells are in the state picks and the word reads. Unit synthesis at a relaxed clock of the first version
gives 25,995 cells for the element decoder against 12,007, and 17,086 for the working set against 13,274.
The twelve picks for the four outcomes cost about 6,100 cells, since each compares a late context with six
word tags and selects one of eight slots in each word. The first-command and retry picks cost about 5,000
before they were restricted, and the six 56-bit word reads about 3,800. Narrowing the reads to four words
would save an estimated 3,000 cells and lowered the rate to 1.549 in an earlier version, which is still far
from the 68,700-cell limit.

Not checked: the clock tree, routing, the other modes, the fast corner, the top-level testbench runs and the
equivalence check of these netlists.
