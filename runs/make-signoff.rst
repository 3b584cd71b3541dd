make signoff from a clean checkout
==================================

``make signoff`` ran on a fresh clone of commit f39d754 with an empty build folder and
``NUM_CORES=8``. It synthesized the RTL, ran the flow to the GDS, signed A0 off, ran the project's
checks, built B0 with the ECO script and signed B0 off. The final DEF of A0 was identical, byte for
byte, to the one that the records ``rtl-freeze`` and ``signoff-freeze`` rest on, which was built on
four threads in the working copy, so every figure of those records comes back from committed files.

The A0 sign-off ended in SIGNOFF PASS, and its figures matched the recorded ones (``record``, 22 of 22
items). ``lock`` was not applicable, because the clone stands apart from the project's copy of the
locked limits, which the working copy's runs compared::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS cataract: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  CHECK clock_slew PASS worst 65.0 ps at clkbuf_leaf_0_core_clk/A, SS func (limit 80 ps)
  CHECK vt_share PASS 4.6% SLVT, 6247 of 134394 logic cells (fillers, taps and SRAMs not counted) (limit 35%)
  CHECK outline PASS utilization 52.1% (limit 53 +/- 1%), height to width 1.587, -0.84% off 1.6 (limit 1%), die 193.320 x 306.720 um, 59295 um2
  CHECK clock_skew PASS worst 23.8 ps at SS shift, u_config.s_axil_rdata[20]$_DFFE_PP_/CLK to dec_s4[58]$_DFF_P_/CLK (limit 30 ps)
  CHECK b0_projection PASS 7 instances to touch (4 nets over 110 ps, 3 endpoints under 10 ps of hold slack), 0.01% of 134407 (limit 3%), hold buffers 1.9% of standard-cell area (limit 10%)
  SCANSHIFT PASS chains=16 flops=19351 cycles=2568
  XCHECK PASS

The ECO printed the same figures as in ``b0-eco``::

  B0 instances added 20, resized 0, moved 0 (largest move 0.000 um), removed 0
  B0 touched 20 of 134427 instances, 0.015% (limit 3%)
  B0 hold buffers 5462 cells, 340.6 um2 of 18027.6 um2 standard cells, 1.89% (limit 10%)

The B0 sign-off ended in SIGNOFF PASS as well, with its figures matching the recorded ones, and the
clock checks passed on B0::

  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS cataract_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  CHECK clock_slew PASS worst 65.0 ps at clkbuf_leaf_0_core_clk/A, SS func (limit 80 ps)
  CHECK clock_skew PASS worst 23.8 ps at SS shift, u_config.s_axil_rdata[20]$_DFFE_PP_/CLK to dec_s4[58]$_DFF_P_/CLK (limit 30 ps)

``make signoff`` exited with 0 after 70 minutes on eight threads, beside a CI run on four. The two
sign-off runs took about 30 minutes each, and synthesis and the flow to the GDS about 10.

