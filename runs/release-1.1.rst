Release 1.1
===========

Release 1.1 is commit b3e8065: the stage copies and the fixed block buffer schedule of issue 13,
with the sign-off record of the working copy's whole runs (``runs/schedule-1.1.rst``). ``make signoff``
ran on a fresh clone of it with an empty build folder and ``NUM_CORES=8``: it synthesized the RTL,
ran the flow to the GDS, signed A0 off, ran the project's checks, built B0 with the unchanged ECO
script and signed B0 off. It exited with 0 after 2 hours 32 minutes 29 seconds on
eight threads, and its largest process peaked at 20.5 GB. The A0 and B0 sign-offs took about 65 and
67 minutes, against 55 and 60 in the working copy; CI ran from another fresh clone of the same commit
beside it for its first 30 minutes (``runs/ci.rst``).

A0
--

The A0 sign-off ended in SIGNOFF PASS, with every figure within the record's 2% (``record``, 24 of 24
items). ``lock`` was not applicable, because the clone stands apart from the project's copy of the
locked limits, which the working copy's runs compared. The final DEF was identical, byte for byte,
to the one that the working copy's runs signed off (the GDS differs in its header's date)::

  PASS  drc          3 of 3 items passed, 3851 s
  PASS  mutants      2 of 2 items passed, 3894 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS cataract: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  CHECK clock_slew PASS worst 69.9 ps at clkbuf_3_1_0_core_clk/A, SS func (limit 80 ps)
  CHECK vt_share PASS 4.3% SLVT, 5556 of 128076 logic cells (fillers, taps and SRAMs not counted) (limit 35%)
  CHECK outline PASS utilization 53.1% (limit 53 +/- 1%), height to width 1.599, -0.04% off 1.6 (limit 0.1%), die 190.080 x 304.020 um, 57788 um2
  CHECK clock_skew PASS worst 29.9 ps at SS shift, u_config.w_seen$_DFF_P_/CLK to dec_s4[60]$_DFF_P_/CLK (limit 30 ps)
  CHECK b0_projection PASS 5 instances to touch (0 nets over 110 ps, 5 endpoints under 10 ps of hold slack), 0.00% of 128089 (limit 3%), hold buffers 3.1% of standard-cell area (limit 10%)
  SCANSHIFT PASS chains=16 flops=21931 cycles=2912
  XCHECK PASS

Setup is +30.3 ps at SS and hold +9.3 ps at FF (+15.9 ps at SS), the drop 1.54% on VDD and 1.20% on
VSS, the power 96.8 mW on the workload at TT, and worst_interval_lanes 360 against 384. The same four
mutants survive as in the working copy's run.

B0
--

The ECO printed the same figures as in the working copy, and the B0 sign-off ended in SIGNOFF PASS
with every figure within the record's 2% (``record``, 25 of 25 items). The clock checks passed on B0::

  B0 instances added 6, resized 0, moved 0 (largest move 0.000 um), removed 0
  B0 touched 6 of 128095 instances, 0.005% (limit 3%)
  B0 hold buffers 8920 cells, 559.7 um2 of 17786.9 um2 standard cells, 3.15% (limit 10%)
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS cataract_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  CHECK clock_slew PASS worst 69.9 ps at clkbuf_3_1_0_core_clk/A, SS func (limit 80 ps)
  CHECK clock_skew PASS worst 29.9 ps at SS shift, u_config.w_seen$_DFF_P_/CLK to dec_s4[60]$_DFF_P_/CLK (limit 30 ps)

Setup is +30.3 ps at SS and hold +4.3 ps at FF with B0's 10 ps of uncertainty. The worst signal
slew is 103.8 ps against 110 ps. ``make handoff`` was run in the working copy on the same layouts and
wrote both revisions' views and summaries, which the integration notes give; it was not run in the
clone.
