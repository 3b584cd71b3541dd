Packer row queue
================

A frame built to load the block buffer late in the interval showed that the packer can overrun the
96-cycle interval with the input always valid and the output always ready (design review D-10). The
frame alternates blocks built as the worst parse with burst blocks, flat to pixel 44 and with the
strings from 45 on steered onto separate head words. It is the last frame of the ``predictor`` case.
On commit b22770c the run failed::

  FIGURE block_interval_cycles 98
  block interval 98 cycles on the slowest parse, bound 96

Cause
-----

The packer reads the rows that it packs at the lowest block buffer priority and kept two rows in
flight, so row ``r`` was requested only once row ``r - 2`` had been packed. The palette unit's pass
reads hold the block buffer in nearly every cycle from 68 to 84. In an overrunning string block the
rows were granted in cycles 42, 44, 51, 57, 60, 65, 82 and 85, the last two after the pass reads,
and the block ended in cycle 96 (done in 97, advance in 98). The output queue never filled. The
field rate was not the limit: a worst block is 66 fields at two a cycle.

Fix
---

Commit 210edfa keeps four rows in flight in the packer (the reconstruction keeps its two) and
releases a literal row in the cycle of its last field pair. The coded result does not change, so no
expected output changed. An assertion in the packer fails when a block that met no full output
queue has not ended by cycle 94. The assertion was seen to fire on the old schedule with the new
frame ("packer block 0 not done 94 cycles after its advance").

A change with no area was tried first: the reconstruction and the packer ahead of the matcher's
reads, with the two-row queue. The ``predictor`` run then failed the matcher's parse assertion
("parse of block 5 not done 94 cycles after its advance"), because the matcher's reads feed the
lookups of the same interval as they arrive. It was not kept.

Outline
-------

The queue's two extra 240-bit rows added about 900 cells and 490 registers. At the outline frozen
with the matcher's schedule the routed layout reached 54.5%, outside 53% within one point, so the
outline was frozen again at 53% of the new routed area: 3,449 sites by 1,104 rows, a die of
186.246 x 298.080 um (55,516 um2 against the limit of 58,200, 1.6005). The floorplan scripts scale
every region and macro place to the core, so only the die changed. The layout was routed at two
placer draws:

=============================  ===============  ===============  ===============
figure                         old outline      new, draw 2      new, draw 1
=============================  ===============  ===============  ===============
die                            183.924 x        186.246 x        186.246 x
                               294.300 um       298.080 um       298.080 um
routed utilization             54.5%            52.8%            52.3%
setup at global route          not kept         -12.6 ps         +6.7 ps
setup after routing, SS        +73.1 ps         +30.5 ps         +25.6 ps
hold after routing             +7.8 ps          +10.3 ps         +8.0 ps
standard-cell area             16,840 um2       16,686 um2       16,443 um2
=============================  ===============  ===============  ===============

The figures after routing are the flow's report on the extracted layout. The two draws differ by
5 ps. Draw 2 is the one that ``tools/flow.mk`` sets, and its worst path runs from the
reconstruction's write-back pixels into the insert engine's request groups
(``u_matcher.u_insert.groups[3]``), which the synthesis estimate also names.

Before and after
----------------

=====================================  ===============  ===============
figure                                 before           after
=====================================  ===============  ===============
``predictor`` interval figure          98 cycles        96 cycles
``workload`` interval figure           88 cycles        88 cycles
packer done, worst in the testbench    cycle 98         cycle 82
synthesized cells                      90,594           91,505
registers                              18,736           19,228
synthesis estimate, worst slack        -178 ps          -93 ps
=====================================  ===============  ===============

The synthesis estimate is taken before any repair by fan-out wires alone.

Sign-off
--------

The layout of draw 2 was signed off in the working copy of commit c61a692 in two whole runs with
``--record``, A0 on four threads and B0 (the unchanged ECO, which added 2 buffers on slow nets)
on six. Both ended in SIGNOFF PASS, A0 with 28 checks and B0 with 29. A first A0 run beside the B0
run was stopped by the machine's out-of-memory killer after 20 minutes and run again alone::

  SIGNOFF PASS cataract: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cataract_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  CHECK clock_slew PASS worst 68.8 ps at clkbuf_2_0_0_core_clk/A, SS func (limit 80 ps)
  CHECK vt_share PASS 9.5% SLVT, 11412 of 120709 logic cells (fillers, taps and SRAMs not counted) (limit 35%)
  CHECK outline PASS utilization 52.8% (limit 53 +/- 1%), height to width 1.600, +0.03% off 1.6 (limit 0.1%), die 186.246 x 298.080 um, 55516 um2
  CHECK clock_skew PASS worst 18.8 ps at SS func, u_config.row_blocks[9]$_DFFE_PP_/CLK to u_ctrl.frame_cfg[12]$_DFFE_PP_/CLK (limit 30 ps)
  CHECK b0_projection PASS 5 instances to touch (0 nets over 110 ps, 5 endpoints under 10 ps of hold slack), 0.00% of 120722 (limit 3%), hold buffers 2.1% of standard-cell area (limit 10%)
  SCANSHIFT PASS chains=16 flops=19228 cycles=2552

=====================================  ===============  ===============
figure                                 old outline      new outline
=====================================  ===============  ===============
A0 setup at SS                         +95.5 ps         +35.3 ps
A0 hold at FF, 5 ps uncertainty        +10.1 ps         +8.2 ps
B0 hold at FF, 10 ps uncertainty       +5.1 ps          +3.2 ps
worst signal slew, B0                  104.2 ps         107.1 ps
drop, VDD and VSS                      1.76%, 1.27%     1.80%, 1.10%
power, workload at TT                  97.9 mW          98.7 mW
worst_interval_lanes                   368              384
mutants, all and control               93%, 70%         97%, 90%
=====================================  ===============  ===============

The old column is the release run of commit defb373. Setup lost 60 ps, which is the spread of
earlier draws in the matcher's insert engine rather than the packer, whose paths are not among the
worst. The interval product of 384 sits exactly at the limit, because the constructed worst case
ends the inserts in cycle 94 (design review D-9). Mutant percentages include the five kills of the
new matcher frames.
