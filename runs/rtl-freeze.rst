Layout at RTL freeze
====================

The ``signoff-a0b`` layout (commit 12f5e0a) left two grid DRC rules and the VDD drop at the
predictor banks open, and its setup slack had swung between +26.7 ps and -115.5 ps over layouts of
the same RTL. This record covers the grid rework, the last RTL change that the routed timing called
for, and the outline. Each run went from the floorplan to the GDS on seven threads in about four
minutes. Timing is the flow's report on the extracted layout (``flow/report_stage.tcl``), setup at SS
and hold the worse of SS and FF.

Grid
----

The stacks from M6 to M9 left M7 pads as wide as the 1.6 um M9 straps (M7.W.2 allows 640 nm) and
V6 bars 34 nm apart (V6.S.1-2-3 wants 45 nm), because the kit's via rule for 288 nm straps uses
288 nm bar cuts at a 322 nm pitch. The first rework kept the stacks and cut them to two columns of
cuts at 0.34 um, and gave the predictor banks M5 straps of their own. Sign-off then read both rails
worse (``signoff-grid``, first run, on the layout of the new RTL)::

  fail drop/VSS: 3.4199 % (at most 2), 23.9 mV at u_mode.u_pred_row_start.u_ram (5.2, 120)
  fail drop/VDD: 4.6916 % (at most 2), 32.8 mV at u_mode.u_pred_current.u_ram (5.2, 106.8)

The fewer cuts raised the stacks' resistance across the whole core, and the predictor banks' own
straps ended at their halo and reached the core grid only through two M6 straps. The sign-off's
power figures also showed why the predictor banks stand out: each draws 3.03 mW, the Liberty power
of the macro added to the memory table's 0.5 mW, in 6 x 11 um.

Grid variants were then compared on the routed layout with the router's own static analysis
(``analyze_power_grid``), fed at the sign-off's bump points, with the sign-off's macro powers and
99 mW of logic spread by cell area. These are estimates: on the old grid they read the predictor
bank's VDD drop as 21.2 mV against the sign-off's 21.4 mV, and they do not replace the sign-off run.

=====================================================  ===================  ==================
Grid (same routed layout)                              VDD at predictor     worst elsewhere
=====================================================  ===================  ==================
stacks from M6 to M9, as in ``signoff-a0b``            21.5 mV              15.0 mV
M7 straps at 21.6 um, M8 at 5.4 um, predictor M7       13.6 mV              12.7 mV
M7 straps at 10.8 um, M8 at 5.4 um, predictor M7       13.2 mV              9.6 mV
as above, predictor M5 and M7 (the grid taken)         11.7 mV              9.6 mV
=====================================================  ===================  ==================

The grid taken has M7 straps of 0.544 um, two pairs every 21.6 um, joined to M6 by single V6 cuts
at 80 nm and to M8 straps at the M6 pitch. The predictor banks have M5 straps at 1.08 um and M7
straps at 2.18 um of their own. The M7 straps take about 11% of the M7 tracks.

RTL change
----------

With the first grid rework and the RTL of commit 160ad49, the layout missed setup at SS::

  u_matcher.u_insert.g_bank[1].u_update.next_position[3]$_DFFE_PP_/D ... 1474.9 1591.2 -116.3 (VIOLATED)
  tns max -2008.0

The path is the loop of the insert engine's request pick: ``next_position`` against every position,
a 61-way priority pick, the encoder, the adder back into ``next_position``, and the run test that
muxed the picked hash before comparing it with the last word. Its cells lay on both sides of the
history banks' east column, and the routed path crossed that column six times. The same engine had
missed by 115.5 ps and 157.1 ps in earlier layouts (``route-matcher``).

The engine now keeps the positions not yet passed as a mask, which the pick's own prefix OR
updates, and compares every position's word with the last word in parallel with the pick. The
lookup engine's loop, of the same shape, got the same mask. Both are plain rewrites of the same
function. The testbench passes all twelve runs with 88 cycles a block, the mutants check catches
30 of 30 and 18 of 20 (the same two survivors as before), and coverage passes.

Outline
-------

The first routed layout of the new RTL filled 51.9% of the core, not 53%, because the routed
cells grew by 1.164 over the scan netlist and the outline assumed 1.20. An outline at 53% on that
routed area, with the die at 1.6:1, is 186.4 x 300.8 um of core in a die of 190.728 x 305.100 um. It was routed three times with
the frozen RTL:

=========================================================  ===========  ===========  ====================
Run                                                        WNS          TNS          Note
=========================================================  ===========  ===========  ====================
53% outline, first grid rework                             -238.7 ps    -13,618 ps   insert engine
53% outline, insert engine's registers held east of the    not routed                global route failed
history banks by a placement guide
53% outline, grid taken                                    -120.3 ps    -4,365 ps    insert engine, clock
                                                                                     pin slew 81.6 ps
=========================================================  ===========  ===========  ====================

The guide put the insert engine's 2,112 registers beside the head banks, and 6,070 nets then had to
cross the guide's edge over 4,715 tracks. In the other two runs the north-east was crowded (3,953
gcell edges over capacity before rerouting) and the insert engine's paths spread again. The block
therefore keeps the outline computed from the synthesized netlist with the assumed growth. On the
layout taken the routed cells are 18,026 um2 and fill 52.1% of the core, which the project's outline
check accepts (53% within one point, ``runs/layout-checks.rst``). The die is 193.320 x 306.720 um
(59,295 um2), 0.84% flatter than 1.6:1 because of the equal margins around a 1.6:1 core.

Results
-------

=======================================  ==============  ==============  ==============
Figure (flow's report)                   old RTL,        new RTL,        new RTL,
                                         first rework    first rework    grid taken
=======================================  ==============  ==============  ==============
setup WNS at SS                          -116.3 ps       +26.3 ps        +19.8 ps
setup TNS at SS                          -2,008 ps       0               0
hold WNS                                 not kept        +8.6 ps         +7.1 ps
worst clock pin slew at SS               not kept        61.6 ps         61.6 ps
drivers over 110 ps                      not kept        2               1
endpoints under 10 ps of hold            10              2               5
hold buffers                             5,202           5,211           5,395
routed utilization                       52%             51.9%           52.1%
=======================================  ==============  ==============  ==============

The last column is the layout of commit ef0a0b7 that ``make final`` builds, identical on four and on
seven threads. Its sign-off is recorded in ``signoff-freeze``.
