source [file dirname [info script]]/settings.tcl
set_thread_count $threads

# CORNERS
define_corners {*}[dict keys $corner_libs]
dict for {corner names} $corner_libs {
    lassign $names cell_lib macro_corner
    read_liberty -corner $corner [view lib $cell_lib.lib]
    foreach macro $macro_masters {
        read_liberty -corner $corner [view lib ${macro}_$macro_corner.lib]
    }
}

# LEF
read_lef [view lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell.lef]
foreach macro $macro_masters {
    read_lef [view lef $macro.lef]
}

# RC
# Layer values per corner are the kit's correlated estimates, spread by the extraction rules' 11% to max and min.
set layer_rc {
    Metal1 {8.54576E-03 1e-10}
    Metal2 {2.53519E-03 1.69121E-04}
    Metal3 {1.54329E-03 1.82832E-04}
    Metal4 {6.31424E-04 1.66454E-04}
    Metal5 {6.84051E-04 8.57431E-05}
}
foreach {corner scale} {slow 1.11 fast 0.89} {
    dict for {layer rc} $layer_rc {
        lassign $rc resistance capacitance
        set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -corner $corner -via $via -resistance [expr {2.0E-3 * $scale}]
    }
    set_wire_rc -corner $corner -signal -resistance [expr {2.07259E-03 * $scale}] -capacitance [expr {1.73072E-04 * $scale}]
    set_wire_rc -corner $corner -clock -resistance [expr {2.48603E-03 * $scale}] -capacitance [expr {1.44812E-04 * $scale}]
}

proc write_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
}

# Options of the installed tools beyond OpenROAD's own come from the environment, one variable a step.
proc tool_args {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}

# Decap cells close every gap of four sites or more. The placer insists on filling all gaps, so the narrow ones
# take fill cells that are removed again at once and come back with the fill after routing.
proc place_decaps {} {
    global decap_cells
    filler_placement -prefix DECAP_ [concat $decap_cells sg13g2_fill_2 sg13g2_fill_1]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    global_connect
}
