Sign-off of the reworked matcher
================================

The whole sign-off ran on the layout of the reworked string matcher (commit 7bbb771, the ``scan_en free`` column of ``route-matcher``), with ``--record`` so that its figures went into ``runs/signoff.csv``::

  signoff run signoff/cataract.toml --record -j 8 --out build/signoff-a0

It ended SIGNOFF FAIL after 25 minutes: 25 checks passed, and ir, drc and slack failed. Structure and crossings, which failed in ``signoff-full``, now pass, after the constant AXI4-Lite responses and unused bus bits were listed with their reasons and the reset synchronizers stopped muxing the raw pin. Mutants pass on the same draw (30 of 30 caught, 18 of 20 in control logic), and so do gate-level simulation, both equivalence checks, LVS and the clocks.

========================  ===================================================================
Failing item              Figure
========================  ===================================================================
slack setup/func/SS       -110.6 ps, ``u_matcher.u_insert.string_bank[11]`` to
                          ``g_bank[0].u_update.read_request``, 37 of 39,581 endpoints
ir drop/VDD               3.06% at ``u_mode.u_pred_current`` (5.2, 106.3), limit 2%
ir drop/VSS               not measured: two feed points lay above the smaller die
drc rule/M7.W.2           230 markers of M7 wider than 640 nm, on the grid's via stacks
drc rule/V6.S.1-2-3       2,592 markers of V6 cuts closer than 45 nm, same stacks
========================  ===================================================================

Passing figures: hold +8.9 ps, 99.0 mW on the workload, 17,871 um2 of cells in a 56,506 um2 core, 1.12 m of signal wire, 88 cycles a block at four lanes (648 Mpixel/s).

Cause and fix
-------------

The setup miss is the clock leaf that detours in the crowded north of the core once scan_en's tree is repaired together with the data paths after the tree (``route-matcher``). The flow now keeps scan_en at 0 for every repair after the tree and repairs its tree alone, last, after global routing and at B0's 110 ps limit. In a trial build the flow's own report on the final layout gave +21.8 ps of setup, 66.0 ps of clock-pin slew, 94.8 ps at worst on the scan_en tree, hold +9.8 ps at SS and +5.7 ps at FF, and no router violation.

The feed points of the supply are now cut to the straps of the current outline. The drop at the predictor banks and the two DRC rules come from the grid itself and are open: the predictor banks, 6 um wide at the west edge, are crossed by only one or two M5 straps, and the stacks from M6 to M9 leave M7 pads as wide as the M9 straps. The machine notes' remedy for the second (M7 straps of 0.544 um with their own cut pitches) puts straps on M7, which the plan keeps for signals and the grid's vias, so it needs a decision on the grid before it is tried.

Sign-off after the fix
----------------------

The layout rebuilt with the scan enable repaired last (commit 12f5e0a) was signed off for placement, electrical, slack, clocks, routing, ir and drc (``build/signoff-a0b``). Setup is +26.7 ps at SS and hold +7.4 ps at FF, in both modes, electrical and routing pass, and the VSS drop is 1.54%. VDD stays at 3.06% at the predictor banks, and the two grid DRC rules keep their 230 and 2,592 markers.

=====================  ==============  ================
Figure                 signoff-a0      signoff-a0b
=====================  ==============  ================
setup WNS at SS        -110.6 ps       +26.7 ps
hold WNS               +8.9 ps         +7.4 ps
clock skew             not read        40.4 ps (all registers)
IR drop VDD / VSS      3.06% / --      3.06% / 1.54%
=====================  ==============  ================
