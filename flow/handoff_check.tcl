source [file dirname [info script]]/settings.tcl

set output $::env(HANDOFF_DIR)
set view $::env(VIEW)

# Each view is read in a fresh session, and its signal pins, bit by bit, are listed for comparison with the others.
switch -glob $view {
    lef {
        read_lef [view lef sg13g2_tech.lef]
        read_lef $output/$design.lef
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} { error "$design.lef has no macro $design" }
        set pins [lmap mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} continue
            $mterm getName
        }]
        set supplies [lmap mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} continue
            $mterm getName
        }]
        puts "lef: $design [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um,\
            supply pins [lsort $supplies]"
    }
    netlist {
        # Linked against the LEFs alone, since the Liberty cells list no supply pins and the netlist connects them.
        read_lef [view lef sg13g2_tech.lef]
        read_lef [view lef sg13g2_stdcell.lef]
        foreach macro $macro_masters {
            read_lef [view lef $macro.lef]
        }
        read_verilog $output/$design.v
        link_design $design
        set block [ord::get_db_block]
        set supplies {}
        set pins {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getIoType] eq "INOUT"} {
                lappend supplies [$bterm getName]
            } else {
                lappend pins [$bterm getName]
            }
        }
        puts "netlist: [llength [$block getInsts]] instances, supply ports [lsort $supplies]"
    }
    liberty_* {
        set corner [string range $view 8 end]
        read_liberty $output/${design}_$corner.lib
        set cell [get_lib_cells ${design}_$corner/$design]
        if {$cell eq ""} { error "${design}_$corner.lib has no cell $design" }
        set pins [lmap pin [get_lib_pins ${design}_$corner/$design/*] {
            if {[$pin is_bus]} continue
            get_name $pin
        }]
        puts "liberty $corner: cell $design"
    }
    default {
        error "unknown view $view"
    }
}

if {![llength $pins]} { error "$view: no signal pins" }
set handle [open $output/work/pins_$view.txt w]
puts $handle [join [lsort $pins] \n]
close $handle
puts "$view: [llength $pins] signal pins"
