Global route after the test-mode hold repair
============================================

The database of run cts-4 was routed globally with the settings of grt-2. The shift-mode hold session of
cts-4 was also tried after global routing, in a second session on the routed database. An incremental route in the new session tripled the
overflow over the held-back capacity (1,851 to 5,206 tracks), and a full route instead gave the overflow
back (1,814 tracks) but was driven by the shift-mode slacks: one functional net got a 0.40 pF detour
behind a ``sg13g2_nand2_1`` (2.45 ns) and the functional WNS went from -2.53 to -6.54 ns. Shift hold
also fell back to 0.01 ns on the new routes. The step was taken out again.

Without that step the global route ends at -2.53 ns (TNS -2,559.03 ns) with
hold 0.10 ns in the functional and bist modes and 0.04 ns in shift and capture, which is met but under
the margin. The overflow over the held-back capacity is 1,851 tracks on 1,084 gcell edges. Test-mode hold
after routing still needs a repair that times the test paths in the functional session.

Detailed routing was not run: the clock is missed by 2.5 ns and the route spends the router's reserve.
