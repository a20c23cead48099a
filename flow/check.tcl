source [file dirname [info script]]/setup.tcl

read_db $results/place.odb
set mode $::env(MODE)
set failures 0

proc fail {text} {
    global failures
    puts "check: FAIL $text"
    incr failures
}

# CONSTRAINTS THAT MATCH NOTHING
# Every object query of the SDC must find something, so the queries are wrapped while it is read.
foreach query {get_ports get_pins get_nets get_cells get_clocks} {
    rename $query plain_$query
    proc $query {args} [string map [list QUERY $query] {
        set options {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-filter -of_objects}} {
                lappend options $word [lindex $args [incr i]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {[llength $patterns] == 0} { set patterns [list {}] }
        set found {}
        foreach pattern $patterns {
            set part [plain_QUERY {*}$options {*}[expr {$pattern eq "" ? "" : [list $pattern]}]]
            if {[llength $part] == 0} { fail "$::mode: QUERY $options $pattern matches nothing" }
            lappend found {*}$part
        }
        return $found
    }]
}
read_sdc $project/constraints/$mode.sdc
foreach query {get_ports get_pins get_nets get_cells get_clocks} {
    rename $query ""
    rename plain_$query $query
}

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
set endpoints [lsearch -all -inline -not -regexp [split $unconstrained \n] {^\s*$|^Warning|endpoints}]
if {[llength $endpoints] > 0} {
    fail "$mode: [llength $endpoints] unconstrained endpoints, such as [lrange $endpoints 0 4]"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isPlaced]} { fail "macro [$inst getName] is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
with_output_to_variable placement { check_placement -verbose }
if {[regexp -nocase {violation|overlap|not legal} $placement]} { fail "placement is not legal" }

# SUPPLIES
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { fail "supply $net: $message" }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
    }
}

puts "check: $mode [expr {$failures ? "FAIL with $failures faults" : "pass"}], [llength $macros] macros"
if {$failures} { exit 1 }
