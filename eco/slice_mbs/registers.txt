u_bin_seq.slice_mbs*
