# Writes the SDF of one corner from the routed DEF and that corner's extraction.
# Environment: CORNER (slow or fast), DEF, SPEF, SDF.
source [file dirname [info script]]/../flow/settings.tcl

set corner $::env(CORNER)
lassign [dict get $corner_libs $corner] cell_lib macro_corner

# VIEWS
read_lef [view lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell.lef]
foreach macro $macro_masters {
    read_lef [view lef $macro.lef]
}
read_liberty [view lib $cell_lib.lib]
foreach macro $macro_masters {
    read_liberty [view lib ${macro}_$macro_corner.lib]
}

# DESIGN
read_def $::env(DEF)
read_spef $::env(SPEF)
report_parasitic_annotation

# DELAYS
write_sdf -divider . -digits 4 -no_timestamp $::env(SDF)
puts "sdf: $corner written to $::env(SDF)"
