# EXTRACTION
# The extraction reaches the timer only through a SPEF file, written as NAME.spef in the results, and each corner
# reads a copy scaled by its spread: capacitance and resistance factors at slow and fast.
# Releases up to 1.2 take the layout tool's own extraction, spread by the rules' 11% in both. Release 1.3 sets
# EXTRACTION=openroad: the routed DEF is extracted in OpenROAD with the same rules, and only the capacitance is
# spread, by 12%. Timed on the layout tool's extraction so spread, the 20 worst paths of release 1.2's element loop
# read 56 to 121 ps later than on sign-off's (runs/extraction-1.rst).
if {[info exists ::env(EXTRACTION)] && $::env(EXTRACTION) eq "openroad"} {
    set extraction openroad
    set extraction_spread {slow {1.12 1.0} fast {0.88 1.0}}
} else {
    set extraction layout
    set extraction_spread {slow {1.11 1.11} fast {0.89 0.89}}
}

proc write_extraction {name} {
    global rcx_rules results project extraction extraction_spread
    if {$extraction eq "openroad"} {
        write_def $results/${name}_extract.def
        exec env EXTRACT_DEF=$results/${name}_extract.def EXTRACT_SPEF=$results/$name.spef \
            openroad -threads 1 -no_init -exit $project/flow/extract.tcl > $results/${name}_extract.log 2>@1
        file delete $results/${name}_extract.def
    } else {
        extract_parasitics -ext_model_file $rcx_rules
        write_spef $results/$name.spef
    }
    dict for {corner factors} $extraction_spread {
        lassign $factors capacitance resistance
        if {$capacitance == $resistance} {
            set scale [list --factor $capacitance]
        } else {
            set scale [list --capacitance $capacitance --resistance $resistance]
        }
        exec python3 $project/scripts/scale_spef.py --nominal $results/$name.spef {*}$scale \
            --out $results/${name}_$corner.spef
    }
}

proc read_scaled_extraction {name} {
    global results extraction_spread
    write_extraction $name
    foreach corner [dict keys $extraction_spread] {
        read_spef -corner $corner $results/${name}_$corner.spef
    }
}
