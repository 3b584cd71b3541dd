Schedule with fixed ends
========================

Release 1.0 met the 96-cycle interval on every testbench run, but two of its ends rested on content
and on the grant patterns seen (design review D-9 and D-10). The inserts ended by ``W + 30``, and
``W``, the cycle of the last reconstruction word, had no bound: the reconstruction read its rows at
the lowest block buffer priority but one, and a history write was refused whenever a compare beat
read its bank. The packer's end of cycle 93 came from a search over the grant patterns seen. A fifth
frame was added to the ``predictor`` case first (commit d692141), in which every slowest parse
follows a block whose inserts wait for its last words. On the release RTL the run failed::

  %Error: cat_matcher.sv:375: Assertion failed in cataract_tb.dut.u_matcher: inserts of block 5 not done 94 cycles after its advance

With the assertions made non-fatal in a scratch copy, the frame's intervals reached 97 cycles, with
``W`` at 65 and the inserts ending in cycle 95. The same run's pauses of 212 cycles or more before a
slowest parse delayed the later blocks by 11 cycles more than the paused block was late.

Change
------

Commit 92da5f0 changes the schedule at these causes. The compare unit's copy of the stage 2 block is
taken on by a stage 3 copy at each advance, and by a stage 4 copy at the next, so the reconstruction
and the packer read no memory. The block buffer then serves the palette unit, the matcher's stage 2
rows, the input's writes and the matcher's stage 1 rows, in that order. The pipeline advances only
once the palette unit has read the waiting block's seeds, so the palette unit starts at every advance
and its reads fall in fixed cycles. The reconstruction sends its 16 words in the 16 cycles after the
decision, the inserts take each as it comes, and a history row is written into all four banks in the
cycle of its last word, with the parse loading no compare beat in the cycle before. Every end is now a
sum of fixed terms (the specification's interval section), and an assertion checks each.

The change was reviewed before its RTL (design review S-1 to S-3). The coded result did not change,
so no expected output changed. The ``registers`` and ``cfg_reset`` runs had placed their last writes
at a fixed 74 cycles after a frame's first beat, which the later first advance moved to 75. They now
measure that cycle on a plain run first.

Results
-------

All twelve testbench runs pass. Worst figures over the twelve runs, from a probe bound into the
design (cycles from the advance):

=====================================  ===============  ===============  ================
figure                                 release 1.0      now              derived bound
=====================================  ===============  ===============  ================
``predictor`` interval figure          96 (97 on the    90               96
                                       new frame)
``workload`` interval figure           88               88
source rows in the compare unit        23               17               17
parse done                             88               88               92
write-back done (``W``)                65               56               56
inserts done                           95               86               86
matcher's block buffer reads done      53               39               74
packer done, output never full         82, 107 after    49               76
                                       a pause
palette unit done                      87, 100 after    87               87
                                       a pause
=====================================  ===============  ===============  ================

Run on the release RTL with the new testbench and the new assertion bounds, in a scratch copy with
the interval bound and the pause check made non-fatal, the assertions on the inserts, the write-back,
the source rows, the packer and the palette unit failed (304, 706, 676, 74 and 20 times in the
``predictor`` run). The parse's assertion (cycle 92) and the matcher's fetch assertion (cycle 74) did
not fail there: release 1.0's parse ended by cycle 88 in every run, since its source rows came by
cycle 32 at worst and the slowest parse needs them only from cycle 21, and its fetch by cycle 53. So
the parse's assertion was not seen to fire on the release 1.0 schedule. Both fired in a copy of the
new RTL with the bound set below the measured end (parse at 87, fetch at 38). The assertions on a
history row write that meets a compare read, on a row write missing in the cycle after its hold, and
on an advance without the seeds fired in copies with the parse's hold removed, the hold moved to the
row's second word, and the advance no longer waiting for the seeds.

The pauses now cost the paused block's lateness plus the palette unit's seed reads (16 cycles), at
most 21 as derived. A pause of 190 cycles, whose block completed 3 cycles before the pipeline would
have taken it, delayed the later blocks by 13 cycles.

Area and layout
---------------

The copies add 3,840 registers and the history row register 360, and the row queues that went held
1,440. Synthesis gave 95,754 cells with 21,931 registers (91,492 and 19,228 before). At the outline of
release 1.0 the routed layout reached 55.2%, so the outline was frozen again at 53%: 3,520 sites by
1,126 rows, a die of 190.080 x 304.020 um (57,788 um2 against the limit of 58,200). At the wider die
the first drop analysis gave 2.04% on VDD at the north-east head bank, because the east edge had no
VDD feed column. The bump pattern of 43.2 um now reaches the M9 strap at x = 183.96 um, which lies
under the core, and the drop fell to 1.54%.

The layout was routed at two placer draws. The figures are the flow's report on the extracted
layout.

=============================  ===============  ===============  ===============
figure                         old outline      new, draw 2      new, draw 1
=============================  ===============  ===============  ===============
routed utilization             55.2%            53.1%            52.8%
setup after routing, SS        +20.7 ps         +24.0 ps         +23.5 ps
hold after routing             not kept         +8.7 ps          +7.3 ps
standard-cell area             17,749 um2       17,787 um2       17,610 um2
global route overflow          not kept         0                0
router violations              not kept         0                0
=============================  ===============  ===============  ===============

The two draws differ by 0.5 ps of setup. Draw 2 stays the one that the flow sets.

Whole sign-off
--------------

The layout of draw 2 was signed off in the working copy of commit db45609 (the RTL, constraints and
flow of commit 2e7f84e, rebuilt into an empty build folder, which gave the same final timing as the
draw 2 run above) with ``signoff run signoff/cataract.toml -j 8 --record``. It ended in SIGNOFF PASS
after 55 minutes and renewed the A0 rows of ``runs/signoff.csv``. Excerpt::

  PASS  mutants      2 of 2 items passed, 3137 s
  PASS  drc          3 of 3 items passed, 3269 s
        note: the deck ran on 124 of the die's 620 windows; --seed draws others
  PASS  goals        5 of 5 items passed, 0 s
  figures: bench_block_interval_cycles=88 ... bench_pause_interval_cycles=90 synth_cells=95741 die_area_um2=57788 ... power_mw=96.819 ... setup_slack_ns=0.030275 hold_slack_ns=0.00929 ... worst_interval_lanes=360
  SIGNOFF PASS cataract: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks on the same layout (``make layout-checks``, ``make scan-shift``,
``make xcheck``)::

  CHECK clock_slew PASS worst 69.9 ps at clkbuf_3_1_0_core_clk/A, SS func (limit 80 ps)
  CHECK vt_share PASS 4.3% SLVT, 5556 of 128076 logic cells (fillers, taps and SRAMs not counted) (limit 35%)
  CHECK outline PASS utilization 53.1% (limit 53 +/- 1%), height to width 1.599, -0.04% off 1.6 (limit 0.1%), die 190.080 x 304.020 um, 57788 um2
  CHECK clock_skew PASS worst 29.9 ps at SS shift, u_config.w_seen$_DFF_P_/CLK to dec_s4[60]$_DFF_P_/CLK (limit 30 ps)
  CHECK b0_projection PASS 5 instances to touch (0 nets over 110 ps, 5 endpoints under 10 ps of hold slack), 0.00% of 128089 (limit 3%), hold buffers 3.1% of standard-cell area (limit 10%)
  SCANSHIFT PASS chains=16 flops=21931 cycles=2912
  XCHECK PASS

The skew between the clocks passes with 0.1 ps to spare, against 18.8 ps of release 1.0. Its worst
pair is in shift mode, from the AXI4-Lite clock's register ``u_config.w_seen`` to ``dec_s4[60]``, a
register of the stage 4 copies; in function mode the worst pair is 26.5 ps. The sign-off's clocks
check gives the cause: at SS the cfg_clk port registers are clocked 28.6 ps after the core_clk ones
on average (441.1 against 412.5 ps), where the integration notes of release 1.0 gave 14.1 ps. The flow sizes the delay chain at
the cfg_clk port from placement estimates, where the two means were 11.9 ps apart, and the routed
core tree came out faster. The margin is thin and is listed as open in the README; nothing was
changed for it, because a new tree means a new layout and both sign-offs again.

=======================================  ===============  ===============
figure (whole sign-off)                  release 1.0      now
=======================================  ===============  ===============
setup, func, SS                          +35.3 ps         +30.3 ps
hold, FF (SS)                            +8.2 ps          +9.3 ps
                                         (+19.9 ps)       (+15.9 ps)
worst signal slew, SS                    107.1 ps         108.2 ps
clock pin slew (project check)           68.8 ps          69.9 ps
skew between the clocks                  18.8 ps          29.9 ps
drop VDD, VSS                            1.80%, 1.10%     1.54%, 1.20%
power, workload at TT                    98.7 mW          96.8 mW
synthesized cells (sign-off's count)     91,492           95,741
placed instances                         120,709          128,089
timed endpoints                          79,806           90,618
wire length                              886,331 um       971,213 um
die area                                 55,516 um2       57,788 um2
worst_interval_lanes                     384              360
mutants, all and control                 97%, 90%         93%, 90%
line and branch coverage                 not kept         99.9%, 99.9%
=======================================  ===============  ===============

Mutants
~~~~~~~

The mutants check passes its bars (85% of all, 70% of control) with 28 of 30 and 18 of 20. Its
survivors are 3, 9, 100 and 109 by the check's numbers:

- 3, ``rtl/cat_matcher.sv`` line 217, ``history_write`` stuck at 1 in a history bank's enable: the
  banks are then read in every cycle in which no row is written. The parse takes a beat's result
  only with ``result3_valid``, three cycles after the beat's read, and the bank's output register
  then holds the word of that read, whatever the bank read in the cycles between; the write enable is
  not touched. The mutant adds reads whose words are never taken, so it is equivalent by this
  reading of ``rtl/cat_match_parse.sv`` and ``rtl/cat_sram_history.sv``; no run was made to show it.
- 9, ``rtl/cat_match_lookup.sv`` line 153, the write of ``known[13]`` stuck on: the survivor 7 of the
  ``matcher-schedule`` record under a new number, equivalent by the argument given there. The lookup
  schedule did not change.
- 100, ``rtl/cat_mode_reuse.sv`` line 52: equivalent, as in the ``matcher-schedule`` record.
- 109, ``rtl/cat_match_insert.sv`` line 409, the inserts' done term stuck at 1: it was caught on
  release 1.0 by the ``matcher`` run's twelfth frame, whose inserts ended at cycle 89, after the
  palette unit. The inserts now end by cycle 86 and the palette unit by cycle 87, in every interval
  in which stage 1 holds a block, so the advance never comes before the inserts' last access there,
  and the done term no longer decides an advance. Stage 1 is empty only while the last blocks of a
  frame drain, when no later block looks the inserts up in that frame. By this argument the mutant
  is equivalent on the new schedule; a run that shows it for a drain with the inserts still open was
  not made, and the survivor stays listed.

Line coverage is 1,908 of 1,910 and branch coverage 756 of 757; the lines not reached are
``rtl/cat_mode.sv`` lines 285 and 286.

The sign-off's RTL-to-netlist check notes that 5 of its 67,288 compare points rest on 20,000 random
cycles instead of a proof (``u_mode.escape_count`` bits 2 to 4 and two more), so for those points it
is not a full proof.

B0
--

``make b0`` ran the unchanged ``eco/b0.tcl`` on this A0 layout. It added 4 buffers on slow nets and
2 hold buffers, rerouted 12 nets, and resized, moved or removed nothing::

  B0 routed at FF: setup WNS 286.9 ps, hold WNS 5.2 ps
  B0 routed: max signal slew 104.4 ps at rebuffer21030/A
  B0 instances added 6, resized 0, moved 0 (largest move 0.000 um), removed 0
  B0 touched 6 of 128095 instances, 0.005% (limit 3%)
  B0 hold buffers 8920 cells, 559.7 um2 of 17786.9 um2 standard cells, 3.15% (limit 10%)

The first whole B0 run (``signoff run signoff/cataract_b0.toml -j 8 --record``) failed the drop on
VDD with 2.04%, because B0's sign-off configuration still fed VDD at 72 points: the east feed column
had been added to A0's configuration only. Commit b7f0ab4 adds it, and the run was stopped and
started again. The second run ended in SIGNOFF PASS after 60 minutes and renewed the B0 rows of
``runs/signoff.csv``::

  PASS  frozen       7 of 7 items passed, 772 s
  PASS  ir           2 of 2 items passed, 3125 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS cataract_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

B0's setup is +30.3 ps at SS, its hold +4.3 ps at FF with B0's 10 ps of uncertainty (+14.2 ps at SS),
its worst signal slew 103.8 ps against 110 ps, and the drop 1.54% on VDD and 1.20% on VSS, as A0's.

B0's clock checks, on its final database and its run's parasitics::

  CHECK clock_slew PASS worst 69.9 ps at clkbuf_3_1_0_core_clk/A, SS func (limit 80 ps)
  CHECK clock_skew PASS worst 29.9 ps at SS shift, u_config.w_seen$_DFF_P_/CLK to dec_s4[60]$_DFF_P_/CLK (limit 30 ps)
