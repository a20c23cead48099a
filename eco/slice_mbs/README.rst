SLICE_MBS count on error slices
===============================

This is the functional ECO of release 1.1, made on the routed database of release 1.0.

Cause
-----

In an MBAFF slice the MB record of a skipped top macroblock waits for the pair's field flag, which is known only after
the bottom macroblock's mb_skip_flag and, when the bottom is not skipped, its mb_field_decoding_flag. Release 1.0
counts the top macroblock into SLICE_MBS at its own end. When the data runs out in one of those two flags, the top's
record is never emitted, but the count already holds it, so SLICE_MBS reads one more than the interface specification
defines (section Registers, SLICE_MBS). Design review row DR-27 describes the fault.

Change
------

``slice_mbs.patch`` changes the count's enable in ``bin_seq`` and nothing else. A skipped MBAFF top macroblock is not
counted in its MBEND state but in the TOPWORD state, in the cycle in which its MB record enters the output FIFO. No
register is added, and ``mb_done`` to the neighbor store is unchanged. The registers whose logic changes are listed in
``registers.txt`` (the 16 bits of ``u_bin_seq.slice_mbs``).

``bench.patch`` adds the case folder ``tests/cases/slice_mbs`` to the bench's MBAFF run. The frozen bench does not read
it, so the release's own sign-off is unchanged.

Cases
-----

The model writes eight slices (``python3 model/make_cases.py slice_mbs``). Each is cut at the first whole word where
the model's decoder stops as described below.

.. list-table::
   :header-rows: 1

   * - Slice
     - Picture
     - Where the data runs out
     - SLICE_MBS, release 1.0 against the model
   * - 0, 2
     - MBAFF P, MBAFF B
     - the bottom's mb_skip_flag, with the skipped top waiting
     - one too high
   * - 1, 3
     - MBAFF P, MBAFF B
     - the bottom's mb_field_decoding_flag, with the skipped top waiting
     - one too high
   * - 4, 5
     - MBAFF P, MBAFF B
     - later in a coded bottom, after the skipped top's record has left
     - equal
   * - 6, 7
     - frame P
     - a skip flag after a skip run, and a coded macroblock after a skip run
     - equal

The run record runs/eco-mbs-4.rst gives the bench results on both RTL versions.

Build
-----

``make fix-bench`` runs every bench run on the patched copy, and ``make fix-patch`` synthesizes the copy and prints the
patch size. ``make fix-gds`` places the patch in a copy of the release database and routes it, and ``make
fix-signoff`` signs it off with ``signoff/cabac_dec_slice_mbs.toml``.
