First full sign-off
===================

The whole sign-off ran once on the layout of the last ``route-first`` run (the SRAM clock fixed, 0
router violations), with the configuration of this commit and four cores::

  signoff run signoff/cataract.toml -j 4 --out build/signoff-full

It took 47 minutes and at most about 35 GB of memory, and ended with SIGNOFF FAIL: 22 checks passed
and mutants, structure, crossings, ir, drc, slack and record failed. Antenna, frozen, rebuilt, levels
and faults had nothing to judge.

Failing items
-------------

============================  ==============================================================
Item                          Figure
============================  ==============================================================
slack hold/shift/SS           -71.9 ps, ``scan_in[0]`` to ``u_config.aw_addr[5]/SI``, 16 of
                              47,508 endpoints
slack hold/shift/TT, FF       -54.6 ps and -45.9 ps on the same 16 endpoints
drc rule/M7.W.2               216 markers, M7 wider than 640 nm across, on the M9 straps
                              (first at 50.76, 159.27)
drc rule/V6.S.1-2-3           2,408 markers, V6 cuts closer than 45 nm, in the grid's via
                              arrays under the M9 straps
ir drop/VDD, drop/VSS         not measured, the feed points of VDD and VSS were swapped
structure constant_output     4 outputs: ``s_axil_bresp[1:0]``, ``s_axil_rresp[1:0]``
structure unread_input        26 inputs, among them ``s_axil_araddr[1:0]``,
                              ``s_axil_awaddr[1:0]`` and ``s_axil_wdata[12]``
crossings reset/core_rst_n    the reset is traced past its synchronizer into
                              ``u_stage_gate.u_icg.ENA`` and 3,813 other loads
crossings other/core_rst_n    ``cfg_rst_n`` matches no crossing entry that is still free
mutants run                   the workload fails on the RTL as the mutation tool reads it
                              (frame 0, output beat 39)
record run                    ``runs/signoff.csv`` has no row yet
============================  ==============================================================

The DRC markers in 12 rules that stock blocks also break (60,983) are not judged. The deck ran on
128 of the die's 640 windows, and the SRAMs are black boxes.

Figures that passed: setup slack +30.1 ps at SS in func mode, hold slack +20.1 ps at SS, +16.4 ps at
TT and +7.2 ps at FF, 23.3 ps of clock skew, port registers within 10.8 ps of the mean arrival, 39.1
ps of clock-pin slew at TT, 0 router violations, 50.3% utilization, 103.5 mW on the workload (68.0 mW
of it the SRAMs' stated power) and 88 cycles a block at 4 lanes. The mean clock arrival at SS was
363.5 ps for core_clk and 376.4 ps for cfg_clk, and at FF 206.0 ps and 204.6 ps.

Fixes after the run
-------------------

The shift-mode hold misses are the scan inputs. The functional constraints bound ``scan_in`` by a
maximum delay alone, so the flow's repairs never saw a hold check on the 16 chain heads. The repair
after the tree now adds the shift mode's minimum input delay on ``scan_in`` for the flow's own
session.

The hold buffers left 560 drivers over B0's 110 ps slew limit. The repairs after the tree now run
under that limit, and slews are repaired again after setup repair on global routes, because setup
repair had put a CKINVDCx20 behind an AND3x1 and left 187.8 ps at its input.

The feed points were corrected (VDD straps at x = 11.16 + 21.6k um, VSS at 7.56 + 21.6k um) and ir
ran again on the same layout (``--only ir``, 17 minutes)::

  fail drop/VDD: 2.9479 % (at most 2), 20.6 mV at u_mode.u_pred_current.u_ram (5.2, 110.16)
  fail drop/VSS: 2.0313 % (at most 2), 14.2 mV at u_matcher.u_head1.u_ram (189.172, 293.568)

Both worst points are SRAMs at the core edge, which reach the grid only through M4 to M5 vias.

The clock tree, routing and final stages then ran again from the placed database of the same
netlist. They were started from the flow directly rather than through make, so that synthesis did
not take in the matcher rework that had landed in the meantime. Slack, electrical and clocks were
checked on the new layout (``--only slack,electrical,clocks``):

====================================  ==============  ==============
Figure                                Full run        After fixes
====================================  ==============  ==============
setup slack, func, SS                 +30.1 ps        +52.2 ps
hold slack, func, SS                  +20.1 ps        +16.7 ps
hold slack, func, FF                  +7.2 ps         +9.2 ps
hold slack, shift, SS                 -71.9 ps        +16.7 ps
clock skew                            23.3 ps         21.0 ps
port registers from mean arrival      10.8 ps         9.7 ps
clock-pin slew at TT                  39.1 ps         38.4 ps
drivers over 110 ps at SS (flow)      560             0
endpoints under 10 ps of hold (flow)  19              13
hold cells (flow)                     4,799           4,793
router violations                     0               0
====================================  ==============  ==============

All three checks passed on the new layout (26 minutes).

Still open: the two grid DRC rules, which come from the stacks from M6 to M9 in
``flow/pdn.tcl`` (the M7 landing takes the 1.6 um width of the M9 strap, and the V6 arrays are too
dense), the IR drop at the edge SRAMs, and the logic, crossing and mutant items, which need the RTL
and configuration owners. The DRC and LVS checks have not been run on the layout after the fixes.
