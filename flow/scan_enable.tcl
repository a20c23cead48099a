
# Items are {x y iterm}. A set is cut in two across its longer side, in proportion to the groups that each half
# will hold, until no group has more than size members.
proc scan_enable_partition {items size} {
    set count [llength $items]
    set groups [expr {($count + $size - 1) / $size}]
    if {$groups <= 1} { return [list $items] }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set cut [expr {($count * ($groups / 2)) / $groups}]
    concat [scan_enable_partition [lrange $sorted 0 [expr {$cut - 1}]] $size] \
        [scan_enable_partition [lrange $sorted $cut end] $size]
}

proc scan_enable_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A point inside a macro or its halo moves to the nearest edge of the halo, so that the legalizer never has to
# carry a buffer across a macro.
proc scan_enable_clear_of_macros {x y keepouts} {
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        foreach keepout $keepouts {
            lassign $keepout left bottom right top
            if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
            set exits [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
            lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
            set moved 1
        }
        if {!$moved} break
    }
    set core [[ord::get_db_block] getCoreArea]
    list [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]
}

proc scan_enable_place {inst x y keepouts} {
    set master [$inst getMaster]
    lassign [scan_enable_clear_of_macros $x $y $keepouts] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# The buffers and inverters below the port, as placement's repair left them, and the loads that they reach.
# Loads behind an odd number of inverters would see the enable inverted; none may exist, since the chains
# connect every scan enable pin straight to the port.
proc scan_enable_old_tree {net inverted} {
    set cells {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_buf_* - sg13g2_dlygate* - sg13g2_inv_* {
                if {[$inst isDoNotTouch]} { error "scan enable: [$inst getName] is marked do-not-touch" }
                set polarity [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]
                set output [[$inst getFirstOutput] getNet]
                lappend cells $inst
                if {$output ne "NULL"} {
                    lassign [scan_enable_old_tree $output $polarity] below_cells below_loads
                    lappend cells {*}$below_cells
                    lappend loads {*}$below_loads
                }
            }
            default {
                if {$inverted} { error "scan enable: [$inst getName]/[[$iterm getMTerm] getName] is behind an odd number of inverters" }
                lappend loads $iterm
            }
        }
    }
    list $cells $loads
}

# SCAN ENABLE TREE
# Every cell that repair hung on the port net is taken out by odb, never by remove_buffers, which strips every
# buffer of the design when its list comes out empty. The loads are then grouped by place, eight at most to a
# buffer at the group's centre, and the buffers are grouped the same way level by level up to a buffer at the pin.
proc build_scan_enable_tree {} {
    global scan_enable_port scan_enable_fanout scan_enable_buffers scan_enable_port_buffer
    set block [ord::get_db_block]
    set port [$block findBTerm $scan_enable_port]
    if {$port eq "NULL"} { error "scan enable: no port $scan_enable_port" }
    set port_net [$port getNet]

    lassign [scan_enable_old_tree $port_net 0] old_cells loads
    if {![llength $loads]} { error "scan enable: $scan_enable_port has no loads" }
    set old_nets {}
    foreach inst $old_cells {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} { lappend old_nets $output }
    }
    foreach iterm $loads { $iterm disconnect }
    foreach inst $old_cells { odb::dbInst_destroy $inst }
    foreach net $old_nets {
        if {[llength [$net getITerms]] || [llength [$net getBTerms]]} { error "scan enable: [$net getName] still has pins" }
        odb::dbNet_destroy $net
    }
    puts "scan enable: [llength $old_cells] buffers and inverters removed from [llength $loads] loads"

    set halo [ord::microns_to_dbu $::macro_halo]
    set keepouts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }

    # Levels
    set items [lmap iterm $loads { list {*}[scan_enable_centre [$iterm getInst]] $iterm }]
    set level 0
    set created {}
    while {[llength $items] > $scan_enable_fanout} {
        set master [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers] - 1)}]]
        set next {}
        set index 0
        foreach group [scan_enable_partition $items $scan_enable_fanout] {
            set xs [lmap item $group { lindex $item 0 }]
            set ys [lmap item $group { lindex $item 1 }]
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
            set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
            set buffer [new_inst $master scan_enable_buffer_${level}_$index]
            set net [new_net scan_enable_${level}_$index]
            [$buffer findITerm X] connect $net
            foreach item $group { [lindex $item 2] connect $net }
            scan_enable_place $buffer $x $y $keepouts
            lappend created $buffer $net
            lappend next [list {*}[scan_enable_centre $buffer] [$buffer findITerm A]]
            incr index
        }
        puts "scan enable: level $level has $index $master"
        set items $next
        incr level
    }

    # The pin's own buffer drives the top level
    set buffer [new_inst $scan_enable_port_buffer scan_enable_port_buffer]
    set net [new_net scan_enable_buffered]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
    foreach item $items { [lindex $item 2] connect $net }
    set pin [$port getBBox]
    scan_enable_place $buffer [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] $keepouts
    lappend created $buffer $net $port_net
    puts "scan enable: port buffer $scan_enable_port_buffer drives [llength $items], [expr {$level + 1}] buffers from pin to load"

    # Later repairs would chain the tree again, so it is kept as built.
    foreach object $created { $object setDoNotTouch 1 }
    detailed_placement
    global_connect
}
