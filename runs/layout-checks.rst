Project checks on the final layout
==================================

Five targets of the specification are not measured by the sign-off command, so the project measures
them itself on the final layout: the transition at every pin of the clock trees at every corner and
mode, the SLVT share, the routed utilization and outline, the skew between core_clk and cfg_clk at
the registers of their crossings, and the projected size of the B0 change. ``make layout-checks``
runs all five from ``checks/checks.mk`` on ``$(OUT)/final.odb`` with the sign-off run's extraction in
``$(BUILD)/signoff/parasitics``. Each check prints one line that starts with ``CHECK``, keeps its logs
in ``$(BUILD)/checks`` and fails with a non-zero exit. ``layout-checks`` runs every check even when an
earlier one failed. The limits stand in ``checks/targets.tcl``.

Sessions
--------

The timing checks run one router session for each corner and mode, because latencies of several
corners in one session mix. A session reads the corner's standard-cell Liberty (SS, TT or FF) and the
typical SRAM views, the layout, the mode's constraints with the tree marked as built, propagated
clocks and the corner's SPEF. Before it measures anything it reads the list of drivers without
parasitics and stops if one of them has a load. The 315 drivers on that list in this layout have
none (unread inputs, unused carry outputs and unused SRAM outputs). A session writes its figures to
a results file, and ``checks/verdict.tcl`` judges them. A missing file, an unread line, a missing key
or a figure that is not a number fails the check.

==================  ==========================  ======================================================
Check               Sessions                    Measure
==================  ==========================  ======================================================
``clock_slew``      SS, TT, FF in func, shift   max slew at every pin of every clock net, ports
                                                included, against 80 ps. Every register clock pin
                                                must lie on those nets, and a pin without a slew fails.
``vt_share``        none (layout only)          ``*_SL`` masters among the logic cells. Fillers,
                                                decaps, taps and SRAMs are not counted.
``outline``         none (layout only)          cells, taps and SRAMs over the core area, and die
                                                height over die width
``clock_skew``      SS, FF in func, shift       for every register pair of a path between the two
                                                clocks, in both directions, capture clock arrival
                                                minus launch clock arrival
``b0_projection``   SS, FF in func, shift       signal nets with a pin over 110 ps, endpoints under
                                                10 ps of hold slack, hold-buffer area
==================  ==========================  ======================================================

Limits and tolerances
---------------------

The utilization target of 53% is met from 52% to 54%. The outline is fixed before routing, from the
synthesized netlist and the growth that the routed layout showed, so the routed cell area can move
after it. One point of a core of about 56,000 um2 is 560 um2, 3% of the routed standard cells. The
first version of this check allowed two points. It was narrowed before the outline was frozen.

The 1.6:1 outline is met within 1% of the ratio. The floorplan sizes the core at 1.6 (1.601 here)
and adds the same 2.16 um margin on every side, which makes the die 0.8% flatter than its core.

Skew compares like with like, late arrivals at SS and early arrivals at FF. Late launch against
early capture would add the 5% derates, about 35 ps at a latency of 350 ps, which the timing already
carries.

The B0 count takes one instance for each slow net (a resized driver or one new buffer) and one hold
buffer for each endpoint, over the union of both corners and modes, and divides by every instance
of the netlist, SRAMs included and fillers and taps left out. Endpoints are judged against the
plan's 10 ps with A0's constraints as they stand. Hold cells are the cells that repair named
``hold*`` and every ``HB*`` master, over the area of the logic cells.

Results on the A0 layout
------------------------

The layout is the one signed off as ``signoff-a0b`` (commit 12f5e0a), with that run's three SPEF
files. A copy of both was used, and the Makefile did not include the checks yet::

  make -f Makefile -f checks/checks.mk -j3 layout-checks CHECK_DB=$copy/final.odb CHECK_PARASITICS=$copy

All five passed. The whole target took 40 s with three sessions at a time and 113 s one at a time.
Each session takes about 8 s and 1.3 GB. ::

  CHECK clock_slew PASS worst 67.1 ps at clkbuf_3_4_0_core_clk/A, SS func (limit 80 ps)
  CHECK vt_share PASS 6.8% SLVT, 8960 of 132076 logic cells (fillers, taps and SRAMs not counted) (limit 35%)
  CHECK outline PASS utilization 51.8% (limit 53 +/- 2%, as the check first stood), height to width 1.588, -0.78% off 1.6 (limit 1%), ...
  CHECK clock_skew PASS worst 22.2 ps at SS func, u_ctrl.status_frames[3]$_DFFE_PP_/CLK to u_config.s_axil_rdata[3]$_DFFE_PP_/CLK (limit 30 ps)
  CHECK b0_projection PASS 35 instances to touch (0 nets over 110 ps, 35 endpoints under 10 ps of hold slack), ...

==========================  =============================  ===========  ======  =======
Figure                      Value                          Limit        Result  Runtime
==========================  =============================  ===========  ======  =======
clock-net slew              67.1 ps (SS), 58.9 ps (TT),    80 ps        pass    17 s
                            55.6 ps (FF), 21,130 pins
SLVT share                  6.8% (8,960 of 132,076)        35%          pass    1 s
routed utilization          51.76% (17,486 um2 cells,      51 to 55%    pass    1 s
                            237 um2 taps, 11,524 um2
                            SRAMs, 56,506 um2 core)
outline                     die 192.186 x 305.100 um,      1.6 +/- 1%   pass
                            58,636 um2, ratio 1.5875
skew between the clocks     +22.2 ps (SS), +6.8 ps (FF)    30 ps        pass    15 s
instances B0 touches        35 of 132,089 (0.03%)          3%           pass    15 s
hold buffers                5,552 cells, 346 um2, 2.0%     10%          pass
==========================  =============================  ===========  ======  =======

The worst clock pin is the input of a third-level core_clk buffer, the same pin at every corner, and
the two modes agree. The sign-off command's figure for clock pins at TT, 39.2 ps, counts only the
register and SRAM clock pins, and the session gives the same 39.2 ps at
``u_palette.g_lane[3].u_lane.centroids[204]`` when it is restricted to them. The crossings are 49
register pairs from core_clk to cfg_clk and 25 back (26 in shift). The worst pair is a status counter
read on the AXI4-Lite data, whose capture clock arrives 22.2 ps later at SS. No signal net is over
110 ps in either corner or mode. The 35 hold endpoints are all at FF (31 of them also in shift),
between 7.4 and 10 ps.

Bad inputs
----------

Each check was seen to fail on a defective copy of the layout or of its SPEF files, made in a scratch
folder. Layout copies were written by a short script in the router that read the final layout,
changed it and wrote it again.

.. list-table::
   :header-rows: 1

   * - Input
     - Check
     - Reported
   * - cfg_clk leaf buffer ``clkbuf_leaf_2_cfg_clk`` swapped from BUFx24 to HB1xp67
     - ``clock_slew``
     - FAIL, 249.0 ps at u_config.w_data[2] CLK at SS, 20 pins over 80 ps in every corner and mode. ``clock_skew`` failed on it at 118.4 ps too.
   * - TT.spef left out of the folder
     - ``clock_slew``
     - FAIL, TT func and TT shift have no results (no parasitics for TT)
   * - every RVT cell swapped to its SLVT master
     - ``vt_share``
     - FAIL, 90.8% SLVT (119,958 of 132,076)
   * - die and core widened by 40 um
     - ``outline``
     - FAIL, utilization 42.7%, ratio 1.314
   * - cfg_clk root buffer swapped from BUFx24 to BUFx6f
     - ``clock_skew``
     - FAIL, 35.4 ps at SS between the same status counter and its read register. ``clock_slew`` passed on the same copy (67.1 ps).
   * - SS.spef cut before the ``*D_NET`` in the middle of the file, so that it still reads
     - ``clock_skew``
     - FAIL, SS func and SS shift have no results (net231 has 3 loads and no parasitics)
   * - every ``hold*`` cell swapped to BUFx24
     - ``b0_projection``
     - FAIL, hold buffers 12.3% of the cell area, and 11 nets over 110 ps with 119 endpoints under 10 ps
   * - SS.spef cut at 120 MB, in mid-line
     - ``b0_projection``
     - FAIL, SS sessions have no results (the SPEF reader stops on a syntax error)
   * - a layout file that does not exist
     - all five
     - FAIL, each with the reader's error

The verdict script was also given results files edited by hand: a line with a missing value, a line
with one value too many, a second ``worst`` line whose values were not numbers, and a file without
its ``worst`` line. Each was reported as a fault of its session, and the check failed.

Not checked
-----------

The SRAMs have only a typical view, so slews at their clock pins and every arrival behind them at SS
and FF are estimates. The skew and B0 checks do not run at TT. The port budgets' reference register
is chosen while the constraints are read, before the SPEF (the same order as the flow's own report,
which keeps the output loads timed), so only hold slacks of port paths could move slightly. The
B0 count is high on purpose: B0 raises the hold uncertainty by 5 ps, so an endpoint with 5 to 10 ps
of slack now keeps a positive slack after it, and buffers shared between endpoints would also lower
the count. A SPEF of another layout with the same net names would not be detected.

Results on the frozen layout
----------------------------

On the layout of commit 22f09bd, with the parasitics of the whole sign-off run ``signoff-freeze``,
``make layout-checks`` gave::

  CHECK clock_slew PASS worst 65.0 ps at clkbuf_leaf_0_core_clk/A, SS func (limit 80 ps)
  CHECK vt_share PASS 4.6% SLVT, 6247 of 134394 logic cells (fillers, taps and SRAMs not counted) (limit 35%)
  CHECK outline PASS utilization 52.1% (limit 53 +/- 1%), height to width 1.587, -0.84% off 1.6 (limit 1%), die 193.320 x 306.720 um, 59295 um2
  CHECK clock_skew PASS worst 23.8 ps at SS shift, u_config.s_axil_rdata[20]$_DFFE_PP_/CLK to dec_s4[58]$_DFF_P_/CLK (limit 30 ps)
  CHECK b0_projection PASS 7 instances to touch (4 nets over 110 ps, 3 endpoints under 10 ps of hold slack), 0.01% of 134407 (limit 3%), hold buffers 1.9% of standard-cell area (limit 10%)

Before that sign-off run had written its parasitics, the same target failed every timing check with
``no parasitics for SS``, as it should.

