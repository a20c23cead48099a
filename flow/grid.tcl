# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $core_strap_width -pitch $core_strap_pitch -offset [expr {$core_strap_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 8}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRIDS
# Macros in R0 or MX keep their Metal4 supply pins vertical, so horizontal Metal5 straps cross them.
# The turned macros have horizontal Metal4 pins, which only vertical TopMetal1 straps can cross.
set upright {}
set turned {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
        lappend turned [$inst getName]
    } else {
        lappend upright [$inst getName]
    }
}

define_pdn_grid -macro -name macro_upright -instances $upright -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid macro_upright -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 2
add_pdn_connect -grid macro_upright -layers {Metal4 Metal5}
add_pdn_connect -grid macro_upright -layers {Metal5 TopMetal1}

define_pdn_grid -macro -name macro_turned -instances $turned -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid macro_turned -layer TopMetal1 -width $macro_strap_width -pitch $macro_strap_pitch -offset 2
add_pdn_connect -grid macro_turned -layers {Metal4 TopMetal1}
add_pdn_connect -grid macro_turned -layers {TopMetal1 TopMetal2}

pdngen

# SUPPLY TAPS
# Each rail is fed from the chip grid at three points on its lowest and three on its highest TopMetal2 strap.
set tech [ord::get_db_tech]
set top_layer [$tech findLayer TopMetal2]
set die [[ord::get_db_block] getDieArea]
set tap_size [ord::microns_to_dbu $top_strap_width]
set supply_taps {}
foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $top_layer} { lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] }
        }
    }
    set straps [lsort -integer -index 0 $straps]
    set term [odb::dbBTerm_create $net $name]
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    foreach strap [list [lindex $straps 0] [lindex $straps end]] {
        lassign $strap y_min y_max x_min x_max
        for {set i 0} {$i < $tap_count_per_edge} {incr i} {
            set x [expr {[$die xMin] + ([$die dx] * (2 * $i + 1)) / (2 * $tap_count_per_edge)}]
            set pin [odb::dbBPin_create $term]
            odb::dbBox_create $pin $top_layer [expr {$x - $tap_size / 2}] $y_min [expr {$x + $tap_size / 2}] $y_max
            $pin setPlacementStatus FIRM
            lappend supply_taps [list $name [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {($y_min + $y_max) / 2}]]]
        }
    }
}
set handle [open $results/supply_taps.txt w]
foreach tap $supply_taps { puts $handle $tap }
close $handle
