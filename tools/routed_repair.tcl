# The place and route tool's own repair on extracted routes, sourced by flow/eco.tcl after its rounds where
# ECO_REPAIR_HOOK names this file (release 1.3). Each round repairs on a new extraction, routes late long nets again
# on faster layers, routes the changes and is undone if it loses; at the end of a narrow miss it also shortens late
# nets and moves the clocks of late registers. It aims at the margin that flow/eco.tcl gives it.
repair_routed_timing -setup_margin $routed_margin -hold_margin $hold_margin -all_gains \
    -extract_args [list -ext_model_file $rcx_rules] \
    -route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -or_seed $route_seed]
