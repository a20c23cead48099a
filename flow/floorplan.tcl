source [file dirname [info script]]/setup.tcl
source $project/flow/scan.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $project/constraints/func.sdc
set_dont_use $dont_use_cells

# OUTLINE
initialize_floorplan -die_area $die_box -core_area $core_box -site $site

# TRACKS
# Metal1 to Metal5 follow the cells' pin grid (0.48 across, 0.42 along the rows) rather than the layer pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

proc find_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "macro $wrapper: [llength $found] instances" }
    return [lindex $found 0]
}

proc macro_size {wrapper} {
    set master [[find_macro $wrapper] getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Locations are relative to the core's lower left corner and snapped to the site grid.
proc put_macro {wrapper x y orientation} {
    global core_x core_y
    set inst [find_macro $wrapper]
    set x [expr {$core_x + floor($x / 0.48) * 0.48}]
    set y [expr {$core_y + floor($y / 0.42) * 0.42}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

lassign [macro_size u_nbr_ram_top_lo] wide_width wide_height
lassign [macro_size u_ctx_ram0] context_width context_height
lassign [macro_size u_init_ram0] narrow_width narrow_height

# North band: top-macroblock banks outside, bottom-macroblock banks inside, pins facing south, against the east
# edge. The bitstream buffer stands unturned in the north-west corner of the outer row with its pins facing south.
set north_x [expr {$core_width - 2 * $wide_width - $macro_gap}]
set north_outer_y [expr {$core_height - $wide_height}]
set north_inner_y [expr {$north_outer_y - $stack_gap - $wide_height}]
put_macro u_nbr_ram_top_lo $north_x $north_outer_y R0
put_macro u_nbr_ram_top_hi [expr {$north_x + $wide_width + $macro_gap}] $north_outer_y R0
put_macro u_nbr_ram_bot_lo $north_x $north_inner_y R0
put_macro u_nbr_ram_bot_hi [expr {$north_x + $wide_width + $macro_gap}] $north_inner_y R0
put_macro u_bsbuf_ram 0 $north_outer_y R0

# South band: init tables outside, context banks inside, pins facing north, a gap in the centre of both rows.
set south_inner_y [expr {$narrow_height + $stack_gap}]
put_macro u_init_ram0 0 0 MX
put_macro u_init_ram1 [expr {$narrow_width + $macro_gap}] 0 MX
put_macro u_init_ram2 [expr {$core_width - 2 * $narrow_width - $macro_gap}] 0 MX
put_macro u_init_ram3 [expr {$core_width - $narrow_width}] 0 MX
put_macro u_ctx_ram0 0 $south_inner_y MX
put_macro u_ctx_ram1 [expr {$core_width - $context_width}] $south_inner_y MX

# East edge: the FIFO banks turned to face west.
put_macro u_fifo_ram_lo [expr {$core_width - $narrow_height}] $south_band R270
put_macro u_fifo_ram_hi [expr {$core_width - $narrow_height}] [expr {$south_band + $narrow_width + $macro_gap}] R270

# ROWS
# The kit needs no well taps, so this step only cuts the rows under the macros and their halos.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
proc port_names {patterns} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]]} { lappend names [$term getName]; break }
        }
    }
    return $names
}

set gap_left [expr {$core_x + 2 * $narrow_width + $macro_gap}]
set gap_right [expr {$core_x + $core_width - 2 * $narrow_width - $macro_gap}]
set centre [expr {$core_x + $core_width / 2}]
set_io_pin_constraint -pin_names [port_names {bs_*}] -region left:[expr {$core_y + $north_inner_y}]-[expr {$core_y + $north_outer_y}]
set_io_pin_constraint -pin_names [port_names {se_*}] -region right:[expr {$core_y + $south_band}]-[expr {$core_y + $south_band + 2 * $narrow_width + $macro_gap}]
set_io_pin_constraint -pin_names [port_names {clk rst_n}] -region bottom:[expr {$centre - 10}]-[expr {$centre + 10}]
set_io_pin_constraint -pin_names [port_names {ring_* tck trst_n tms tdi tdo scan_*}] -region bottom:$gap_left-$gap_right
# A later release of the same ports keeps the released pins. place_pins orders each region by the netlist, so it
# would move them, and chip integration keeps the positions of the released abstract.
if {[info exists ::env(PIN_LIST)] && $::env(PIN_LIST) ne ""} {
    set listed {}
    set handle [open $::env(PIN_LIST)]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq "" || [string match #* $line]} continue
        lassign $line name layer x y width height
        if {[$block findBTerm $name] eq "NULL"} { error "pin list: no port $name" }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
        lappend listed $name
    }
    close $handle
    foreach term [$block getBTerms] {
        if {[$term getSigType] ni {POWER GROUND} && [$term getName] ni $listed} {
            error "pin list: port [$term getName] is not listed"
        }
    }
    puts "pin list: [llength $listed] pins placed from $::env(PIN_LIST)"
} else {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20 -min_distance 2
}

# CLOCK ROOT
# The mux and the region gates are fixed in a row centred on the clk pin before placement, so that every region's
# tree starts at the pin and the placer pulls the enable registers towards them.
set clock_port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_port_x [expr {([$clock_port_box xMin] + [$clock_port_box xMax]) / 2}]
set root_cells [lmap name $clock_root_cells { $block findInst $name.u_cell }]
if {"NULL" in $root_cells} { error "clock root: missing one of $clock_root_cells" }
set root_width 0
foreach inst $root_cells { incr root_width [[$inst getMaster] getWidth] }
set row_site [[lindex [$block getRows] 0] getSite]
set x [expr {$clock_port_x - $root_width / 2}]
set x [expr {$x - ($x - [$core xMin]) % [$row_site getWidth]}]
set root_y [expr {[$core yMin] + $clock_root_row * [$row_site getHeight]}]
set root_orient ""
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == $root_y && [$row_box xMin] <= $x && [$row_box xMax] >= $x + $root_width} {
        set root_orient [$row getOrient]
    }
}
if {$root_orient eq ""} { error "clock root: no row at [ord::dbu_to_microns $root_y] um spans the gates" }
foreach inst $root_cells {
    $inst setOrient $root_orient
    $inst setLocation $x $root_y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
}

# SCAN FLOPS
swap_scan_flops

# POWER GRID
source $project/flow/grid.tcl
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $results/grid_$net.rpt
}

# REPORT
report_design_area
write_stage floorplan
