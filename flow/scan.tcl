# Scan insertion by odb: the router's tools have no scan commands.

proc scan_excluded {name} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc inst_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { return "" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    return $net
}

proc new_net {name} {
    set block [ord::get_db_block]
    set base $name
    set n 0
    while {[$block findNet $name] ne "NULL"} { set name ${base}_[incr n] }
    odb::dbNet_create $block $name
}

proc new_inst {master_name name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set base $name
    set n 0
    while {[$block findInst $name] ne "NULL"} { set name ${base}_[incr n] }
    odb::dbInst_create $block $master $name
}

# SWAP
# Each flop is rebuilt on its scan twin under the same name; its scan input is tied low until the chains are stitched.
proc swap_scan_flops {} {
    global scan_flop_map
    set block [ord::get_db_block]
    set swapped 0
    set kept 0
    set low [new_net scan_tie_low]
    set tie [new_inst sg13g2_tielo scan_tie_low_cell]
    [$tie findITerm L_LO] connect $low
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $scan_flop_map $master]} continue
        set name [$inst getName]
        if {[scan_excluded $name]} { incr kept; continue }
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
        }
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_flop_map $master]] $name]
        foreach {pin net} $connections { [$twin findITerm $pin] connect $net }
        [$twin findITerm SCD] connect $low
        [$twin findITerm SCE] connect $low
        incr swapped
    }
    puts "scan: $swapped flops swapped, $kept kept off the chains"
}

# CLOCK ROOT
# A flop's tree is found by walking back from its clock pin through buffers and inverters to a port, a clock mux or a clock gate.
# Each clock gate counts as a tree of its own, so a chain that passes from one gated branch to another, or to the
# ungated branch, does so through a lockup latch and never depends on the skew between branches.
proc clock_root {inst} {
    set net [inst_net $inst CLK]
    for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return [$net getName] }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        switch -glob $master {
            sg13g2_mux2_* { return [$cell getName] }
            sg13g2_*lgcp_* { return [$cell getName] }
            sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set net [inst_net $cell A] }
            default { return [$cell getName] }
        }
    }
    return unknown
}

# CONSTANTS
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# 1 if the net is a tie-low constant, through any buffers and inverters.
proc tied_low {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return 0 }
        set driver [net_driver $net]
        if {$driver eq ""} { return 0 }
        set cell [$driver getInst]
        switch -glob [[$cell getMaster] getName] {
            sg13g2_tielo { return [expr {!$inverted}] }
            sg13g2_tiehi { return $inverted }
            sg13g2_buf_* - sg13g2_dlygate* { set net [inst_net $cell A] }
            sg13g2_inv_* { set inverted [expr {!$inverted}]; set net [inst_net $cell A] }
            default { return 0 }
        }
        if {$net eq ""} { return 0 }
    }
    return 0
}

# Buffers and inverters under a constant whose outputs reach no load are removed, leaves first.
proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { return 1 }
    }
    return 0
}

proc prune_buffers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        switch -glob [[$cell getMaster] getName] {
            sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* {}
            default continue
        }
        set output [$cell findITerm [expr {[string match sg13g2_inv_* [[$cell getMaster] getName]] ? "Y" : "X"}]]
        set output [$output getNet]
        if {$output ne "NULL"} { prune_buffers $output }
        if {$output eq "NULL" || ![has_loads $output]} {
            odb::dbInst_destroy $cell
            if {$output ne "NULL"} { odb::dbNet_destroy $output }
        }
    }
}

# STITCH
proc first_stage {inst} {
    global scan_sync_first_stage
    foreach pattern $scan_sync_first_stage {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

# No synchronizer's first stage may feed a chain's end or a lockup latch: the nearest flop before the end that is not
# one moves to the end, since first stages of neighbouring synchronizers often lie next to each other.
proc end_on_plain_flop {members what} {
    set tail [expr {[llength $members] - 1}]
    while {$tail >= 0 && [first_stage [lindex $members $tail 2]]} { incr tail -1 }
    if {$tail < 0} { error "scan: $what holds only synchronizer first stages" }
    if {$tail != [llength $members] - 1} {
        set moved [lindex $members $tail]
        set members [linsert [lreplace $members $tail $tail] end $moved]
    }
    return $members
}

# Flops are taken tree by tree in a serpentine over the die and cut into chains of equal length. A chain that
# passes from one tree to another gets a lockup latch on the launching tree's clock.
proc stitch_scan_chains {} {
    global scan_chain_count scan_mode_net scan_sync_first_stage scan_lockup_cell scan_gate_cell scan_port_buffer scan_tie_cell scan_flop_map
    set block [ord::get_db_block]
    set twins [dict values $scan_flop_map]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $twins} continue
        lassign [$inst getLocation] x y
        lappend flops [list [clock_root $inst] $x $y $inst]
    }
    set count [llength $flops]
    if {$count < $scan_chain_count} { error "scan: only $count flops" }

    set roots [lsort -unique [lmap flop $flops { lindex $flop 0 }]]
    set band [expr {max(1, [[$block getCoreArea] dy] / (2 * $scan_chain_count))}]
    set order {}
    foreach root $roots {
        set members [lmap flop $flops { if {[lindex $flop 0] ne $root} continue; set flop }]
        set keyed [lmap flop $members {
            set stripe [expr {[lindex $flop 2] / $band}]
            set along [expr {$stripe % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
            list $stripe $along [lindex $flop 3] $root
        }]
        # A chain that runs on past this tree leaves it through a lockup latch.
        set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
        if {$root ne [lindex $roots end]} { set sorted [end_on_plain_flop $sorted "clock tree $root"] }
        foreach flop $sorted { lappend order $flop }
    }

    set scan_enable [[$block findBTerm scan_en] getNet]
    set scan_mode [$block findNet $scan_mode_net]
    set high [new_net scan_tie_high]
    set tie [new_inst $scan_tie_cell scan_tie_high_cell]
    [$tie findITerm L_HI] connect $high

    set lockups 0
    set start 0
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set end [expr {($count * ($chain + 1)) / $scan_chain_count}]
        set members [lrange $order $start [expr {$end - 1}]]
        set start $end

        set members [end_on_plain_flop $members "chain $chain"]

        # Each scan port gets a buffer of its own, which the repairs must keep. The functional constraints hold the
        # ports constant, so placement's port buffering passes them by (run full-2), and setup repair took out six
        # of these buffers when they could be moved (run full-3).
        set port_buffer [new_inst $scan_port_buffer scan_in_buffer_$chain]
        set previous [new_net scan_in_buffered_$chain]
        [$port_buffer findITerm A] connect [[$block findBTerm scan_in\[$chain\]] getNet]
        [$port_buffer findITerm X] connect $previous
        $port_buffer setDoNotTouch 1
        set previous_root ""
        set previous_clock ""
        foreach member $members {
            lassign $member stripe along inst root
            if {$previous_root ne "" && $root ne $previous_root} {
                set latch [new_inst $scan_lockup_cell scan_lockup_$chain]
                set latched [new_net scan_lockup_${chain}_q]
                [$latch findITerm D] connect $previous
                [$latch findITerm GATE_N] connect $previous_clock
                [$latch findITerm RESET_B] connect $high
                [$latch findITerm Q] connect $latched
                set previous $latched
                incr lockups
            }
            [$inst findITerm SCD] disconnect
            [$inst findITerm SCD] connect $previous
            [$inst findITerm SCE] disconnect
            [$inst findITerm SCE] connect $scan_enable
            set output [inst_net $inst Q]
            if {$output eq ""} {
                set output [new_net scan_q_[$inst getName]]
                [$inst findITerm Q] connect $output
            }
            set previous $output
            set previous_root $root
            set previous_clock [inst_net $inst CLK]
        }

        # The chain's output reaches its port only in scan mode, so the port stays constant in the other modes.
        set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} { $iterm disconnect }
        }
        set gate [new_inst $scan_gate_cell scan_out_gate_$chain]
        set gated [new_net scan_out_gated_$chain]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $scan_mode
        [$gate findITerm X] connect $gated
        set port_buffer [new_inst $scan_port_buffer scan_out_buffer_$chain]
        [$port_buffer findITerm A] connect $gated
        [$port_buffer findITerm X] connect $port_net
        $port_buffer setDoNotTouch 1
        puts "scan: chain $chain has [llength $members] flops"
    }

    # Clock gates that synthesis added take scan_en on their test enable, as the region gates do in the RTL.
    # Their tie-low net may already be buffered by the timing-driven first placement, so the constant is traced back
    # through the buffers; a gate left on the tie stops its branch's clock whenever its functional enable, itself a
    # chain flop, shifts a 0.
    set hooked 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
        set enable [inst_net $inst SCE]
        if {$enable eq "" || [tied_low $enable]} {
            [$inst findITerm SCE] disconnect
            [$inst findITerm SCE] connect $scan_enable
            incr hooked
        }
    }
    puts "scan: $hooked clock gates take scan_en on their test enable"

    # Tie cells, and the buffers that placement put under them, that the stitching left without loads are removed.
    set ties [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue; set inst }]
    foreach inst $ties {
        set net [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getNet }] 0]
        if {$net ne "" && $net ne "NULL"} { prune_buffers $net }
        if {$net eq "" || $net eq "NULL" || ![has_loads $net]} {
            odb::dbInst_destroy $inst
            if {$net ne "" && $net ne "NULL"} { odb::dbNet_destroy $net }
        }
    }
    puts "scan: $count flops in $scan_chain_count chains, $lockups lockup latches over [llength $roots] clock trees"
}
