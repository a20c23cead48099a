set ::env(RESULTS) [file dirname $::env(DEF)]
source [file dirname [info script]]/settings.tcl
read_lef [view lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell.lef]
foreach macro $macro_masters {
    read_lef [view lef $macro.lef]
}
read_def $::env(DEF)
save_image -width 720 $::env(IMAGE)
exit
