# The router's markers left after the ECO are taken from its report, and the nets of each are routed again ahead of
# every other net with laypnr's -first_nets, after their wires are removed. The report is written anew.
set marker_nets {}
set handle [open $results/eco_drc.rpt]
foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach item $sources {
        if {[string match net:* $item]} { lappend marker_nets [string range $item 4 end] }
    }
}
close $handle
set marker_nets [lsort -unique $marker_nets]
puts "route markers: [llength $marker_nets] nets to route again"
if {[llength $marker_nets]} {
    set block [ord::get_db_block]
    foreach name $marker_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -or_seed $route_seed \
        -first_nets $marker_nets -output_drc $results/eco_drc.rpt -verbose 1
}
