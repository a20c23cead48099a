Extraction of rel12-6: the layout tool's against sign-off's
===========================================================

Sign-off read the element loop of rel12-6 at +0.020 ns of setup slack at slow (signoff-12 and signoff-13), where the
flow's final report on the same layout read -0.06 ns. The two runs extract the layout differently:

- Sign-off extracts the routed DEF in OpenROAD (OpenRCX) with the kit's IHP_rcx_patterns.rules, which is byte for
  byte the flow platform's rcx_patterns.rules, at model index 0. It sets the cut layers' resistances to the
  technology LEF's values and keeps couplings of 0.1 fF and more (``Coupling threshhold is 0.1000 fF`` in its log).
  It writes one nominal extraction and marks its corners only in the header: ``*C_UNIT 1.12 PF`` at slow, ``1 PF``
  at typical and ``0.88 PF`` at fast. The resistance is the same at every corner.
- The flow takes the layout tool's own extractor, with the same rules file, and scales resistance and capacitance
  together by 1.11 at slow and 0.89 at fast (final_slow.spef, final_fast.spef).

This run compares the two extractions net by net, times the loop's 20 worst setup paths with each, and splits the
difference into its causes, one change at a time. The extractions are compared by scripts/spef_compare.py. The paths
are timed by scripts/extraction_paths.tcl in OpenROAD at slow, on the routed DEF, with sign-off's own resolved
constraints of ``func`` at slow (effective.sdc of signoff-12) and sign-off's timer settings::

   RESULTS=... PATHS_PAIRS=pairs.txt PATHS_DEF=.../final.def PATHS_SDC=.../func/slow_1p08V_125C/effective.sdc \
       PATHS_SPEFS="signoff .../slow_1p08V_125C.spef flow .../final_slow.spef ..." PATHS_OUT=routes.tsv \
       openroad -no_init -exit scripts/extraction_paths.tcl

The pairs are the start and end pins of the 20 lowest setup slacks in sign-off's sta.tsv of ``func`` at slow, all of
them in the ``clk`` group and on the element loop. The extractions were timed in three sessions of the script. Run
again in its final form on sign-off's and the flow's SPEFs, it wrote their lines byte for byte as before.

Net by net
----------

Ratios of each net's total capacitance and total resistance, the layout tool's over sign-off's, over all 106,761
nets. The last row takes the 461 nets on the 20 worst loop paths.

===========================================  =======  =======  =======  =======  =======  =======  =======
Comparison                                   C p10    C p50    C p90    C p99    R p10    R p50    R p90
===========================================  =======  =======  =======  =======  =======  =======  =======
Nominal against nominal                      1.007    1.071    1.243    1.579    0.990    0.994    0.997
Flow slow (x1.11) against sign-off slow      0.998    1.062    1.232    1.565    1.098    1.104    1.107
Nominal, the loop's 461 nets                 1.014    1.067    1.264             0.989    0.994    0.997
===========================================  =======  =======  =======  =======  =======  =======  =======

::

   spef_compare: total C summed 1345.098 pF against 1385.062 pF (1.0297)
   spef_compare: ground C summed 845.693 pF against 590.503 pF (0.6982)
   spef_compare: coupling C summed 499.405 pF against 794.559 pF (1.5910)
   spef_compare: R summed 21.8209 Mohm against 21.6892 Mohm (0.9940)

The layout tool finds 3% more capacitance in all, but it puts far more of it into couplings, and it adds most on
short nets. On the loop's nets under 2 fF it adds 0.19 fF in the median (+17%), on those of 10 fF and more 0.62 fF
(+3%). Its resistance is 0.6% lower. The flow's 11% on the resistance then makes its slow corner's resistance 10%
higher than sign-off's, and its 11% on the capacitance is one point short of sign-off's 12%.

The loop's paths
----------------

The 20 worst paths of the ``clk`` group in sign-off's report, timed with sign-off's slow SPEF and with the flow's
(final_slow.spef). Slacks in ns, changes in ps. Launch is the change of the arrival at the start register's output,
data that of the path from there, capture that of the required time.

==  ==================  ==========================  ========  =======  ======  ======  ======  =======
#   Start               End                         Sign-off  Flow     Change  Launch  Data    Capture
==  ==================  ==========================  ========  =======  ======  ======  ======  =======
1   bin_seq.state_q[1]  elem.state_q[2]             0.0195    -0.0457  -65.2   +11.2   +59.0   +5.1
2   elem.state_q[0]     elem.look_q[1][62]          0.0689    0.0001   -68.8   +14.2   +55.2   +0.5
3   bin_seq.itype_q[2]  elem.state_q[0]             0.0772    0.0031   -74.1   +9.3    +74.9   +10.1
4   elem.state_q[0]     elem.look_q[1][79]          0.0805    0.0038   -76.7   +14.2   +73.2   +10.7
5   elem.look_q[1][68]  elem.state_q[15]            0.0837    0.0182   -65.5   +1.7    +73.3   +9.4
6   elem.state_q[0]     elem.below_q[39]            0.0896    0.0043   -85.3   +14.2   +81.8   +10.7
7   elem.state_q[0]     elem.below_q[54]            0.0912    0.0032   -88.0   +14.2   +83.5   +9.7
8   elem.look_q[1][70]  elem.state_q[12]            0.0951    0.0194   -75.6   +1.1    +84.4   +9.9
9   elem.e_q[79]        elem.state_q[1]             0.0985    0.0044   -94.1   +4.0    +96.0   +6.0
10  elem.look_q[1][68]  elem.state_q[17]            0.0991    0.0435   -55.6   +1.7    +62.6   +8.6
11  elem.state_q[0]     elem.below_q[11]            0.1011    0.0116   -89.5   +14.2   +84.1   +8.8
12  elem.state_q[0]     elem.below_q[14]            0.1013    0.0097   -91.6   +14.2   +87.4   +10.1
13  elem.state_q[0]     elem.below_q[48]            0.1020    0.0049   -97.1   +14.2   +92.3   +9.4
14  elem.state_q[0]     elem.below_q[27]            0.1055    0.0053   -100.2  +14.2   +93.1   +7.0
15  elem.look_q[1][70]  elem.state_q[19]            0.1073    0.0416   -65.7   +1.1    +74.5   +10.0
16  elem.look_q[1][70]  elem.state_q[11]            0.1075    0.0337   -73.8   +1.1    +82.9   +10.3
17  elem.state_q[0]     elem.below_q[21]            0.1077    0.0159   -91.7   +14.2   +88.1   +10.5
18  elem.state_q[15]    u_arith_engine.offset_q[7]  0.1103    -0.0105  -120.8  +11.3   +118.8  +9.3
19  elem.state_q[0]     elem.map_last_q[23]         0.1106    0.0177   -92.9   +14.2   +83.3   +4.6
20  elem.state_q[0]     u_bs_buffer.consume_q[2]    0.1123    0.0480   -64.3   +11.5   +65.7   +12.8
==  ==================  ==========================  ========  =======  ======  ======  ======  =======

The flow's extraction costs 56 to 121 ps on these paths, 82 ps in the mean and 65 ps on the worst one. Nearly all of
it is on the data path. The clock trees lose 1 to 14 ps at the start register and gain 1 to 13 ps at the end
register, so they cancel in part.

Along sign-off's worst path (path 1 above, 34 nets), each net's nominal capacitance (fF) and resistance (ohm) in
both extractions, the stage delay from the driver's input to the next input with sign-off's slow SPEF (ps), and its
change with the flow's (ps). The flow's worst path between these two registers takes another route, which is why
its slack there (-0.0457 ns) is below the one along this route (-0.0312 ns).

====================  ====================  ==========  ========  ==========  ========  =====  ======
Net                   Driver                C sign-off  C layout  R sign-off  R layout  Stage  Change
====================  ====================  ==========  ========  ==========  ========  =====  ======
u_bin_seq.state_q[1]  u_bin_seq.state_q[1]  9.365       10.556    348.95      347.89    4.2    +0.5
_007956_              remap169241           8.365       9.051     283.24      282.16    273.8  +4.2
_017853_              remap155692           10.799      11.689    194.33      192.43    165.0  +4.6
net55510              remap55812            0.840       0.848     42.71       41.93     145.9  +1.6
_017854_              remap55813            8.177       8.947     343.07      341.84    90.3   +1.4
net59880              remap62888            0.654       0.950     82.42       82.19     65.1   +2.2
_029092_              remap62889            0.890       1.125     82.05       81.82     154.4  +1.9
net40650              rebuffer40650         16.123      17.714    329.98      327.08    79.8   +2.4
_030764_              remap63075            4.156       4.485     212.11      210.72    137.3  +2.8
_030767_              remap67419            3.094       3.330     89.76       89.54     138.9  +2.5
net142894             remap180985           0.551       0.785     81.36       80.98     131.3  +3.2
net130353             remap180986           1.772       1.861     84.22       83.88     242.6  +1.7
net85365              rebuffer102115        32.647      35.295    400.64      397.52    103.9  +2.2
net68328              rebuffer76207         15.887      17.577    344.62      345.88    78.8   +2.1
_032683_              _104744_              1.138       1.273     82.83       82.14     108.1  +1.9
net143591             remap182253           0.928       1.091     82.40       82.06     104.3  +1.4
net42175              remap182254           35.453      36.484    171.88      171.34    204.4  +2.6
net85706              rebuffer102456        67.578      68.008    485.49      482.79    149.9  +1.1
net62010              rebuffer66563         30.635      32.017    457.76      456.30    119.3  +2.3
net64524              rebuffer70302         2.919       3.101     87.52       87.28     138.9  +2.1
net137628             fanout174840          17.284      17.849    385.30      383.26    204.8  +1.6
_045910_              _117971_              1.155       1.324     83.31       82.83     163.7  +2.3
net30561              remap170609           35.361      34.474    191.90      190.35    783.4  -17.8
net144318             remap183554           7.997       8.308     139.60      138.26    531.5  +0.5
_045919_              remap183555           78.550      78.244    546.95      544.05    487.4  -0.9
net59315              rebuffer62162         36.033      36.651    497.61      494.13    216.6  +0.8
_056543_              _128604_              2.562       2.728     126.00      125.42    173.7  +1.6
_056544_              _128605_              62.876      62.950    417.76      414.31    371.3  +0.5
_062115_              _134176_              1.434       1.591     82.93       82.58     246.0  +1.7
_062117_              remap184894           0.968       1.197     82.82       82.35     113.0  +2.0
_071711_              _143772_              3.329       3.771     128.13      126.95    130.7  +3.0
net146932             remap188173           3.674       3.994     127.43      126.96    107.1  +2.2
net55198              remap188174           2.832       3.054     86.63       85.92     121.0  +1.6
net55199              rebuffer55199         56.440      56.975    305.46      303.79    93.6   +0.6
====================  ====================  ==========  ========  ==========  ========  =====  ======

The first row counts from the register's output, since the clock tree and the clock-to-output delay make the launch
change (+11.2 ps). In all, the path's nets hold 3.0% more capacitance and 0.5% less resistance in the layout tool's
extraction, and the stages take 44 ps longer. Most stages add 1 to 5 ps each, on nets where the layout tool finds
0.1 to 0.9 fF more. The one large stage that gains (``net30561``, -17.8 ps) has 2.5% less capacitance in the layout
tool's extraction.

Causes
------

Each row changes one thing from the row above and times the same 20 paths again. Slack in ns; the change in ps, of the
worst path and of the mean of the 20 paths. Both orders of the steps were run.

================================================  ========  =======  =======  ========
Extraction                                        Worst     Mean     Change   Change
                                                                     (worst)  (mean)
================================================  ========  =======  =======  ========
OpenROAD, C x1.12, R x1 (sign-off's slow)         0.0195    0.0934
Layout tool, C x1.12, R x1 (engine)               -0.0588   0.0006   -78.3    -92.8
Layout tool, C x1.11, R x1 (C factor)             -0.0355   0.0186   +23.3    +18.0
Layout tool, C x1.11, R x1.11 (flow, R scaling)   -0.0457   0.0116   -10.2    -7.0

OpenROAD, C x1.12, R x1 (sign-off's slow)         0.0195    0.0934
OpenROAD, C x1.11, R x1 (C factor)                0.0443    0.1105   +24.8    +17.1
OpenROAD, C x1.11, R x1.11 (R scaling)            0.0329    0.1029   -11.4    -7.6
Layout tool, C x1.11, R x1.11 (flow, engine)      -0.0457   0.0116   -78.6    -91.3
================================================  ========  =======  =======  ========

- Extractor engine: -78 ps on the worst path and -91 to -93 ps in the mean, in either order. It is the whole of the
  difference and more.
- C factor 1.11 against 1.12: +23 to +25 ps on the worst path and +17 to +18 ps in the mean, in the flow's favour. One
  point of capacitance is worth about 20 ps on these paths.
- Scaling R by 1.11 at slow: -10 to -11 ps on the worst path and -7 to -8 ps in the mean.
- Coupling threshold: none. The layout tool's extraction with ``-coupling_threshold 0.1``, OpenRCX's value, is byte
  for byte the same file as its default one, and the timer grounds couplings in any case.
- Via resistance: the same in both, so none. OpenRCX takes each via's resistance from the technology LEF's via
  definitions (20 ohm a cut from Via1 to Via4). Setting the cut layers' resistance to zero, where sign-off
  sets its values, changed no value of the extraction. Setting the 70 technology vias' resistance to zero cut the
  summed resistance to 17% of sign-off's and raised the slack by 53.7 ps on the worst path and 30.3 ps in the mean,
  which is what the vias weigh in sign-off's figure. The layout tool's resistance on the loop's nets is 0.6% below
  sign-off's in the median, so it counts the vias alike.
- The engine's own resistance: the layout tool's extraction taking resistance from the technology LEF rather than
  from the rules (``-lef_res``) raises its summed resistance from 0.994 to 1.021 of sign-off's and costs -5.4 ps on
  the worst path and -3.1 ps in the mean. Its default lies 0.6% below sign-off's in resistance, so the engine step is
  almost wholly capacitance.

The timer is not a cause. The layout tool's timer, run on the same DEF, constraints and SPEFs by the same script,
reads 0.0192 ns with sign-off's SPEF and -0.0456 ns with the flow's, against OpenROAD's 0.0195 and -0.0457 ns. The
flow's final report read -0.06 ns (two digits) with slow and fast loaded in one session; the 10 to 15 ps between that
and -0.0457 ns lie outside the extraction and were not traced here.

OpenROAD's extraction in the flow
---------------------------------

flow/extract.tcl was run on rel12-6's final.def in OpenROAD with one thread::

   RESULTS=... EXTRACT_DEF=.../release_1_2/results/final.def EXTRACT_SPEF=.../rel12-6_nominal.spef \
       openroad -no_init -threads 1 -exit flow/extract.tcl

It took 69 s. Its SPEF is sign-off's nominal (typ_1p20V_25C.spef) line for line but the ``*DATE`` line, and the
comparison of values gives::

   spef_compare: 106761 nets and 3860723 elements equal within 0.0
   spef_compare: PASS

Scaled by 1.12 in capacitance alone (scripts/scale_spef.py ``--capacitance 1.12 --resistance 1.0``), it equals
sign-off's slow file within 1e-5 relative in every element, and timed with it the 20 paths give sign-off's slacks
exactly (0.0 ps on each, to 1e-6 ns). Sign-off's own slow SPEF read again after five other extractions gave the same
20 slacks, so each read replaced the one before.

Failure on a bad input
----------------------

scripts/spef_compare.py fails on a SPEF that misses one net (``bs_data[0]``, its ``*D_NET`` block removed) and exits
with 1::

   spef_compare: 106761 nets in .../typ_1p20V_25C.spef, 106760 in .../missing_net.spef
   spef_compare: FAIL, 1 nets missing from the other, first bs_data[0]

Not done
--------

- Hold paths and the other modes and corners were not split into causes here. Every mode and corner of the
  hand-off's read-back on the new extraction agrees with sign-off (handoff-9).
- The flow's ECO and final report with ``EXTRACTION=openroad`` were not run. The figures above say what the ECO's
  repair will see: the loop about 80 ps less late than with the layout tool's extraction.
- The layout tool's capacitance was not traced to a layer or to a kind of shape beyond the split into ground and
  coupling and the size of the nets.
