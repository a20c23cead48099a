source [file dirname [info script]]/settings.tcl

# Extraction of a routed DEF in OpenROAD with the kit's rules and the technology LEF's via resistance, written as
# the nominal SPEF. Called by the layout stages of a release that sets EXTRACTION.
read_lef [view lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell.lef]
foreach macro $macro_masters {
    read_lef [view lef $macro.lef]
}
read_def $::env(EXTRACT_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
