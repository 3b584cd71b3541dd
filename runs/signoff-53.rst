Sign-off at the 53% outline
===========================

The layout of commit a183686 (the new matcher at the die of 183.924 x 294.300 um, ``outline-53``)
was built with ``make final`` on eight threads, byte for byte the same DEF as the run that chose it,
and signed off in the working copy with ``signoff run signoff/cataract.toml -j 4``. The run took 51
minutes.

A0
--

Every check but ``record`` passed: lock, size, design, structure, coverage, placement, grid,
crossings, equiv, lvs, rtl, bench, electrical, parasitics, slack, corners, power, routing, ir,
macros, gatesim, exceptions, clocks, sdc, constrained, drc, mutants and goals (28 checks). The
``record`` check failed because the recorded figures were those of the old layout::

  FAIL  record       14 of 22 items passed, 0 s
          fail die_area_um2: 54129, recorded as 59295 (within 1.19e+03)
          fail setup_slack_ns: 0.095547, recorded as 0.027106 (within 0.0224)
          fail synth_cells: 90594, recorded as 99387 (within 1.99e+03)
  SIGNOFF FAIL cataract (not signed off): 28 passed; failed: record

The figures of the checks behind the failed items (size, placement, slack, routing, bench) were
then renewed with ``--only size,placement,slack,routing,bench --record``, which rewrote their rows in
``runs/signoff.csv``. A second run, ``--only bench,goals,constrained --record``, renewed ``timed_endpoints`` (77,838) and wrote ``worst_interval_lanes`` (368). Its goals check failed, since the goals need figures of checks that a partial run leaves out; the whole run above passed them. A whole run that ends in SIGNOFF PASS on this commit has not been made yet.

================================  ==================  ==================
Figure (sign-off)                 ``signoff-freeze``  this run
================================  ==================  ==================
die area                          59,295 um2          54,129 um2
synthesized cells                 99,387              90,594
cell area                         18,026 um2          15,979 um2
setup WNS, SS func                +27.1 ps            +95.5 ps
hold WNS, FF                      +10.5 ps            +10.1 ps
VDD drop                          1.52%               1.76% (at head bank 1)
VSS drop                          0.98%               1.27%
power                             99.4 mW             97.9 mW
block interval x lanes, worst     352                 368 (92 x 4)
DRC windows run                   124 of 620          114 of 570
================================  ==================  ==================

The drop is an estimate, since the SRAM power is only Liberty's and the memory table's. The supply
feed points are those of the earlier die that lie over the new core (72 for VDD, 75 for VSS), so the
east edge has no VDD pad column. Eight mutants survive (``matcher-schedule``).

The project's checks ran on the same layout with the sign-off's parasitics (``make layout-checks scan-shift xcheck``)::

  CHECK clock_slew PASS worst 62.3 ps at clkbuf_2_4_0_core_clk/A, SS func (limit 80 ps)
  CHECK vt_share PASS 6.7% SLVT, 7787 of 116003 logic cells (fillers, taps and SRAMs not counted) (limit 35%)
  CHECK outline PASS utilization 53.2% (limit 53 +/- 1%), height to width 1.600, +0.01% off 1.6 (limit 0.1%), die 183.924 x 294.300 um, 54129 um2
  CHECK clock_skew PASS worst 21.1 ps at SS func, u_config.row_blocks[5]$_DFFE_PP_/CLK to u_ctrl.frame_cfg[8]$_DFFE_PP_/CLK (limit 30 ps)
  CHECK b0_projection PASS 1 instances to touch (0 nets over 110 ps, 1 endpoints under 10 ps of hold slack), 0.00% of 116016 (limit 3%), hold buffers 2.2% of standard-cell area (limit 10%)
  SCANSHIFT PASS chains=16 flops=18736 cycles=2486
  XCHECK PASS

B0
--

The unchanged ``eco/b0.tcl`` on this A0 added 3 cells and resized or moved none::

  B0 instances added 3, resized 0, moved 0 (largest move 0.000 um), removed 0
  B0 touched 3 of 116019 instances, 0.003% (limit 3%)
  B0 hold buffers 5870 cells, 358.2 um2 of 15979.2 um2 standard cells, 2.24% (limit 10%)

Its GDS merge failed once on a full disk and was rerun. The whole B0 sign-off
(``signoff run signoff/cataract_b0.toml -j 4 --record``, 41 minutes) passed, with the record written
rather than compared, and the clock checks passed on B0::

  SIGNOFF PASS cataract_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  CHECK clock_slew PASS worst 62.3 ps at clkbuf_2_4_0_core_clk/A, SS func (limit 80 ps)
  CHECK clock_skew PASS worst 21.1 ps at SS func, u_config.row_blocks[5]$_DFFE_PP_/CLK to u_ctrl.frame_cfg[8]$_DFFE_PP_/CLK (limit 30 ps)

B0's sign-off figures: setup +95.5 ps at SS, hold +5.1 ps with the 10 ps uncertainty of B0, 0.0026%
of the instances touched, worst interval 92 x 4 = 368.
