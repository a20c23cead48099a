# The leaf clock gates of release 1.2 deepen the clk trees, and at normal effort repair stopped 0.54 ns short in
# the syntax sequencer's element loop on global routes, pricing 1% of period at 2.3% of area (run rel12-1). The
# outline is fixed and the core half empty, so area counts for little here.
set_effort high
set_opt_config -area_per_period 20
