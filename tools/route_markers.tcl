# The router's markers left after the ECO are read from its report. The nets of each marker and of every pin within
# 2 um of it lose their wires and are routed again ahead of all other nets with laypnr's -first_nets; if markers
# remain, a second try draws with the next seed. The report is written anew each time.
proc marker_nets {report} {
    set names {}
    set centres {}
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach item $sources {
                if {[string match net:* $item]} { lappend names [string range $item 4 end] }
            }
        }
        if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend centres [list [ord::microns_to_dbu [expr {($x0 + $x1) / 2}]] [ord::microns_to_dbu [expr {($y0 + $y1) / 2}]]]
        }
    }
    close $handle
    set reach [ord::microns_to_dbu 2.0]
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        foreach centre $centres {
            lassign $centre x y
            if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach || [$box yMax] < $y - $reach || [$box yMin] > $y + $reach} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set pin [$iterm getBBox]
                if {[$pin xMax] < $x - $reach || [$pin xMin] > $x + $reach || [$pin yMax] < $y - $reach || [$pin yMin] > $y + $reach} continue
                lappend names [$net getName]
            }
        }
    }
    return [lsort -unique $names]
}

foreach seed [list $route_seed [expr {$route_seed + 1}]] {
    set names [marker_nets $results/eco_drc.rpt]
    puts "route markers: [llength $names] nets to route again with seed $seed"
    if {![llength $names]} break
    foreach name $names {
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -or_seed $seed \
        -first_nets $names -output_drc $results/eco_drc.rpt -verbose 1
}
