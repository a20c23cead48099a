source [file dirname [info script]]/settings.tcl
set_thread_count $threads

set output $::env(HANDOFF_DIR)
file mkdir $output $output/work
read_db $::env(HANDOFF_DB)

# ABSTRACT
# Every layer up to TopMetal2 is obstructed over the whole block, and the supply taps stay pins of VDD and VSS, so
# the chip grid can join the block at its six taps a rail and nowhere else.
write_abstract_lef -bloat_occupied_layers $output/$design.lef

# LVS NETLIST
# Fill cells hold no devices and are left out. Decap and antenna cells hold transistors and diodes that the
# extraction of the layout finds, so they stay in.
write_verilog -include_pwr_gnd -remove_cells $fill_cells $output/$design.v

