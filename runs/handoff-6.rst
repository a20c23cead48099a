Timing models in every mode
===========================

handoff-5 wrote the timing models in the functional mode only. The scan ports are held there, so ``scan_in``,
``scan_en`` and ``scan_out`` had no arcs, ``tck`` timed only the TAP, and there was no BIST model. Chip integration
could not time scan or BIST with them.

Each model is now written from its own mode's written SDC, without the driving cells and with the mode's case
analysis, in a session of its own with one corner loaded. That gives 12 models, four modes at slow, typical and
fast. The functional files keep their names (cabac_dec_slow.lib and so on), and the others are named
cabac_dec_MODE_CORNER.lib with a library of the same name. The read-back now knows the clocks of each mode and the
ports that the mode holds. It fails on a missing arc at a timed port, and on any arc at a held port.

The run
-------

The layout is the rebuild of final-7 in the flow folder, whose GDS stage ended at 05:49 UTC. Its final.odb, final.v
and final.def were copied to a folder of their own and are byte for byte those of the release build. The GDS differs
from the release build's in 1,920 bytes that begin in the library header, which we take to be time stamps, and was
not examined further. The run used 4 threads::

   make -o gds -o final handoff RESULTS=$DIR/results HANDOFF=$DIR/handoff STAMPS=$DIR/stamps \
       HANDOFF_LOG=$DIR/handoff.log THREADS=4

It passed in 6 min 39 s, against 3 min 11 s for handoff-5. A first pass, before the failure messages were reworded,
took 5 min 46 s and printed the same lines. In a separate session each model took 7.5 to 16 s to write.

The three functional models are identical to those of handoff-5. The bist models differ from the functional ones
only in the library name. The ``bist_mode`` case analysis does reach the model, as ``scan_mode`` does in the
functional one (``scan_out`` has no arc there), but no path between a port and its first or last register passes
through the logic that ``bist_mode`` holds.

Arcs
----

Arcs on the timed ports, which are the same at every corner:

=========  ======  ======  =================  =======================================================
Mode       Setup   Hold    Clock to output    Ports without arcs
=========  ======  ======  =================  =======================================================
func       106     103     103                ``scan_en``, ``scan_in``, ``scan_out``; resets have no hold
shift      122     122     119                ``scan_en`` (held at 1)
capture    123     123     119                none
bist       106     103     103                as in func
=========  ======  ======  =================  =======================================================

The test-mode arcs, read at an instance of the model in a top of its own with propagated clocks and 10 fF on the
outputs:

===============================================  ================  ================  ================
Arc                                              slow              typical           fast
===============================================  ================  ================  ================
``scan_in[0]`` setup to ``tck``                  -1.13 ns          -0.74 ns          -0.52 ns
``scan_in[0]`` hold to ``tck``                   1.45 to 1.48 ns   0.94 to 0.95 ns   0.64 to 0.66 ns
``scan_en`` setup to ``tck`` (capture)           1.92 to 2.07 ns   1.17 to 1.26 ns   0.75 to 0.80 ns
``scan_en`` hold to ``tck`` (capture)            0.34 to 0.47 ns   0.22 to 0.30 ns   0.18 to 0.23 ns
``tck`` to ``scan_out[0]``                       5.70 to 5.88 ns   3.45 to 3.58 ns   2.23 to 2.27 ns
``rst_n`` setup to ``tck`` (shift)               3.39 to 3.64 ns   2.06 to 2.19 ns   1.26 to 1.36 ns
``rst_n`` hold to ``tck`` (shift)                0.74 to 1.55 ns   0.48 to 1.00 ns   0.34 to 0.69 ns
``tck`` to ``se_data[0]`` (capture)              3.24 to 3.25 ns   2.04 ns           1.36 to 1.37 ns
===============================================  ================  ================  ================

Every other line of the read-back matched handoff-5, the functional models' lines included: the GDS, the abstract with 245 signal pins, the LVS netlist of
219,117 instances, the 16 chains of 482 to 483 flops with 39 lockup latches, and the SDCs (func setup +0.001 ns,
shift hold +0.061 ns). The 12 models list the same 245 pins as the abstract.

Seen to fail
------------

Each bad model was put in a folder of its own under the name that the view reads, and checked with
``VIEW=liberty_MODE_CORNER sta -no_init -exit flow/handoff_check.tcl``. Each exited with 1:

- The functional slow model read as the shift slow model: no setup or hold arc from ``tck`` at ``scan_in`` (16
  bits), no clock-to-output arc from ``tck`` at ``scan_out`` (16 bits), and the same at every other timed port.
- The capture fast model read as the shift fast model: ``arcs on the ports that shift holds: scan_en``.
- The shift slow model with the arcs of ``scan_in[7]`` and ``scan_out[2]`` removed: ``no setup arc from tck at
  scan_in[7], hold arc from tck at scan_in[7], clock to output arc from tck at scan_out[2]``.
- The bist typical model read as the capture typical model: every timed port but ``tms``, ``tdi`` and ``tdo``
  lacks a ``tck`` arc, ``scan_en`` included.
- The old view name ``liberty_slow``: ``unknown view``.

Weaknesses and what was not checked
-----------------------------------

- In shift ``scan_en`` is held at 1 by the mode's constraints, so its setup and hold to ``tck`` are in the capture
  models only. A chip that times shift with the shift model sees ``scan_en`` untimed.
- The crossing bounds of func and bist still stay out of those models, as in handoff-5, because they name a clock
  with ``-to``. The test modes have one clock and no such bounds.
- The models carry the 5% derates of their mode's SDC, typical included.
- No chip-level timing run has read the test-mode models. They were read back only in OpenSTA, at an instance with
  the block's own clock periods.
