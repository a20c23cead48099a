source [file dirname [info script]]/settings.tcl

# CORNERS
# The hand-off adds a typical corner, which the layout flow does not time. Its parasitics are the nominal extraction.
set handoff_corners [list \
    slow [dict get $corner_libs slow] \
    typical {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
    fast [dict get $corner_libs fast]]

proc read_corner_liberty {corner} {
    global handoff_corners macro_masters
    lassign [dict get $handoff_corners $corner] cell_lib macro_corner
    read_liberty -corner $corner [view lib $cell_lib.lib]
    foreach macro $macro_masters {
        read_liberty -corner $corner [view lib ${macro}_$macro_corner.lib]
    }
}

# The functional models keep the names that the chip's scripts already read.
proc model_name {mode corner} {
    global design
    return [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
}
