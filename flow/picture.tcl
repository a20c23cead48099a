set ::env(RESULTS) [file dirname $::env(DEF)]
source [file dirname [info script]]/settings.tcl
read_lef [view lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell.lef]
foreach macro $macro_masters {
    read_lef [view lef $macro.lef]
}
read_def $::env(DEF)
# The supply wires would hide the cells, so this session drops them before drawing. It writes no database.
foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] { odb::dbSWire_destroy $swire }
}
save_image -width 1280 $::env(IMAGE)
exit
