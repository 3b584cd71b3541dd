Sign-off of A0 at RTL freeze
============================

The whole sign-off ran on the layout that ``make final`` builds from commit 22f09bd (the RTL of
commit e19a76f and the grid of commit ef0a0b7), with ``--record`` so that its figures went into
``runs/signoff.csv``::

  signoff run signoff/cataract.toml --record -j 8 --out build/signoff

It ended in SIGNOFF PASS after 34 minutes, with 28 checks passed and frozen, antenna, rebuilt,
levels, faults and record not applicable (the first run with ``--record`` writes the figures rather
than comparing them)::

  PASS  slack        36 of 36 items passed, 818 s
  PASS  clocks       16 of 16 items passed, 1688 s
  PASS  ir           2 of 2 items passed, 1739 s
  PASS  drc          3 of 3 items passed, 1902 s
  PASS  mutants      2 of 2 items passed, 2004 s
  SIGNOFF PASS cataract: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks then ran on the same layout and the run's parasitics, as ``make signoff``
runs them::

  CHECK clock_slew PASS worst 65.0 ps at clkbuf_leaf_0_core_clk/A, SS func (limit 80 ps)
  CHECK vt_share PASS 4.6% SLVT, 6247 of 134394 logic cells (fillers, taps and SRAMs not counted) (limit 35%)
  CHECK outline PASS utilization 52.1% (limit 53 +/- 1%), height to width 1.587, -0.84% off 1.6 (limit 1%), die 193.320 x 306.720 um, 59295 um2
  CHECK clock_skew PASS worst 23.8 ps at SS shift, u_config.s_axil_rdata[20]$_DFFE_PP_/CLK to dec_s4[58]$_DFF_P_/CLK (limit 30 ps)
  CHECK b0_projection PASS 7 instances to touch (4 nets over 110 ps, 3 endpoints under 10 ps of hold slack), 0.01% of 134407 (limit 3%), hold buffers 1.9% of standard-cell area (limit 10%)
  SCANSHIFT PASS chains=16 flops=19351 cycles=2568
  XCHECK PASS

Figures
-------

=================================  ===============  ===============
Figure                             ``signoff-a0b``  this run
=================================  ===============  ===============
setup WNS, func, SS                +26.7 ps         +27.1 ps
hold WNS, func, FF                 +7.4 ps          +10.5 ps
hold WNS, shift, FF                +7.4 ps          +10.7 ps
worst signal slew, SS              not kept         122.5 ps
clock pin slew, TT                 39.2 ps          39.1 ps
port register skew                 11.0 ps          9.9 ps
VDD drop                           3.06%            1.52%
VSS drop                           1.54%            0.98%
DRC markers outside stock classes  2,822            0
power on the workload              99.0 mW          99.4 mW
cell area                          17,486 um2       18,026 um2
placed cells                       132,076          134,394
synthesized cells                  97,292           99,387
registers                          19,131           19,351
die                                192.186 x 305.1  193.320 x 306.720
=================================  ===============  ===============

The drop's worst points are the predictor bank ``u_mode.u_pred_current`` on VDD (10.7 mV) and the
head bank ``u_matcher.u_head0`` on VSS (6.85 mV). Mutants were caught 30 of 30, and 18 of 20 in
control logic, with the same two survivors as before (design review and ``signoff-a0``). Coverage is
99.9% of lines and 99.6% of branches.

What was not checked
--------------------

The DRC deck ran on 124 of the die's 620 windows, as the command samples them. A second draw (``signoff run signoff/cataract.toml --only drc --seed 2``) checked another 124 windows and passed too, so about 400 windows have not been run through the deck. The SRAMs are black
boxes with typical-only views, so every path, power and drop figure that rests on them is an
estimate. Activity for power comes from a run without cell delays, so glitch power is left out. The
command's LVS traces metal and vias to the cells' pins, because the kit has no LVS deck.
