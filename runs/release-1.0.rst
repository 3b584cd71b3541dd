Release 1.0
===========

Release 1.0 is commit b23050f. ``make signoff`` ran on a fresh clone of it with an empty build
folder and ``NUM_CORES=8``: it synthesized the RTL, ran the flow to the GDS, signed A0 off, ran the
project's checks, built B0 with the unchanged ECO script and signed B0 off. It exited with 0 after
63 minutes 6 seconds on eight threads, with the peak memory at 19.0 GB.

A0
--

The A0 sign-off ended in SIGNOFF PASS, with every figure within the record's 2% (``record``, 23 of 23
items). ``lock`` was not applicable, because the clone stands apart from the project's copy of the
locked limits, which the working copy's runs compared. The final DEF was identical, byte for byte,
to the one that the working copy's runs of ``packer-queue`` signed off::

  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS cataract: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  CHECK clock_slew PASS worst 68.8 ps at clkbuf_2_0_0_core_clk/A, SS func (limit 80 ps)
  CHECK vt_share PASS 9.5% SLVT, 11412 of 120709 logic cells (fillers, taps and SRAMs not counted) (limit 35%)
  CHECK outline PASS utilization 52.8% (limit 53 +/- 1%), height to width 1.600, +0.03% off 1.6 (limit 0.1%), die 186.246 x 298.080 um, 55516 um2
  CHECK clock_skew PASS worst 18.8 ps at SS func, u_config.row_blocks[9]$_DFFE_PP_/CLK to u_ctrl.frame_cfg[12]$_DFFE_PP_/CLK (limit 30 ps)
  CHECK b0_projection PASS 5 instances to touch (0 nets over 110 ps, 5 endpoints under 10 ps of hold slack), 0.00% of 120722 (limit 3%), hold buffers 2.1% of standard-cell area (limit 10%)
  SCANSHIFT PASS chains=16 flops=19228 cycles=2552
  XCHECK PASS

Setup is +35.3 ps at SS and hold +8.2 ps at FF (+19.9 ps at SS), the drop 1.80% on VDD and 1.10% on
VSS, the power 98.7 mW on the workload at TT, and worst_interval_lanes 384 against 384. Three
mutants survive, the same three as in ``matcher-schedule``.

B0
--

The ECO printed the same figures as in the working copy, and the B0 sign-off ended in SIGNOFF PASS
with every figure within the record's 2%. The clock checks passed on B0::

  B0 instances added 2, resized 0, moved 0 (largest move 0.000 um), removed 0
  B0 touched 2 of 120724 instances, 0.002% (limit 3%)
  B0 hold buffers 5583 cells, 343.8 um2 of 16455.7 um2 standard cells, 2.09% (limit 10%)
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS cataract_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  CHECK clock_slew PASS worst 68.8 ps at clkbuf_2_0_0_core_clk/A, SS func (limit 80 ps)
  CHECK clock_skew PASS worst 18.8 ps at SS func, u_config.row_blocks[9]$_DFFE_PP_/CLK to u_ctrl.frame_cfg[12]$_DFFE_PP_/CLK (limit 30 ps)

Setup is +35.3 ps at SS and hold +3.2 ps at FF with B0's 10 ps of uncertainty. The worst signal
slew is 107.1 ps against 110 ps. ``make handoff`` was run in the working copy on the same layouts and
wrote both revisions' views and summaries, which the integration notes give.

Earlier runs
------------

``make signoff`` first ran on a fresh clone of commit defb373, the layout of the matcher's schedule
at the die of 183.924 x 294.300 um. It exited with 0 after 65 minutes 47 seconds: A0 SIGNOFF PASS
(28 checks, ``record`` 23 of 23), the layout checks, the scan shift through 16 chains (18,736 flops,
2,486 cycles) and the four-state reset check passed, the ECO added 3 cells (0.003%, hold buffers
2.24%), and B0 ended in SIGNOFF PASS (29 checks) with its clock checks passing. Setup was +95.5 ps at
SS, hold +10.1 ps at FF (A0) and +5.1 ps with 10 ps of uncertainty (B0), and the drop 1.76% on VDD
and 1.27% on VSS. The hand-off views and summaries of that clone were written by ``make handoff`` in
3 minutes.

A second run, on commit 8db8e38 (new interface stimulus, matcher frames for the mutants, the
assertions at cycle 94), passed A0 (SIGNOFF PASS, the same figures) and was stopped during the B0
sign-off, because the packer's overrun (``packer-queue``) made a new layout necessary. It has no
result for B0 and is not a release.

Open at the release
-------------------

- Design review D-9: the matcher's inserts end by cycle 93 + R, where R, the cycles that the
  write-back loses to compare beats, has no budget. The constructed worst case ends them in cycle 94,
  the last that keeps a 96-cycle interval, so worst_interval_lanes is 384 against 384. After an input
  stall the same content ended them 8 cycles after the palette unit.
- The packer's bound of cycle 93 comes from a search over the grant patterns seen in the testbench,
  not from a closed proof, and leaves one cycle.
- Three mutants survive (two equivalent, one that changes only a setup cycle of the parse).
- Timing, power and drop rest on the typical-only SRAM views and are estimates. DRC ran on 114 of the
  die's 570 windows, as the sign-off samples them.

``signoff/pending`` is empty.
