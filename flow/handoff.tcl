source [file dirname [info script]]/settings.tcl
set_thread_count $threads

set output $::env(HANDOFF_DIR)
file mkdir $output $output/work
read_db $::env(HANDOFF_DB)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $output/$design.lef

# LVS NETLIST
# Fill cells hold no devices and are left out. Decap and antenna cells hold transistors and diodes that the
# extraction of the layout finds, so they stay in.
write_verilog -include_pwr_gnd -remove_cells $fill_cells $output/$design.v

# PARASITICS
# The rules hold one nominal model, and the layout tool cannot scale an extraction, so the nominal SPEF is written
# here and scaled to each corner afterwards.
extract_parasitics -ext_model_file $rcx_rules
write_spef $output/work/nominal.spef
