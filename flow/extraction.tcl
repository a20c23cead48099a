# The extraction reaches the timer only through a SPEF file. The rules hold one nominal model, written as NAME.spef
# in the results; each corner reads it scaled by the rules' 11%, as sign-off's maximum and minimum RC.
proc read_scaled_extraction {name} {
    global rcx_rules results project
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $results/$name.spef
    foreach {corner factor} {slow 1.11 fast 0.89} {
        exec python3 $project/scripts/scale_spef.py --nominal $results/$name.spef --factor $factor \
            --out $results/${name}_$corner.spef
        read_spef -corner $corner $results/${name}_$corner.spef
    }
}
