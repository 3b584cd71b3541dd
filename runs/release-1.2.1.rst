Release 1.2.1: tests for the mutants' survivors
===============================================

Release 1.2 (commit 655c05d) ended both whole sign-offs in SIGNOFF OPEN on the mutants alone: 25 of
30 caught on the main draw against 26, with the testbench frozen for that release. Release 1.2.1
keeps its RTL, constraints, flow and layout, and answers the survivors with new stimulus. The draw,
``patience`` and the design are unchanged, so the check draws the same mutants under the same
numbers.

Each survivor was traced on the check's own mutated netlist of the clean run of 655c05d (its
``mutated.v``, selected at run time by ``+signoff_mutant``), built with the check's own command line
against the working copy's testbench and run on each case with the check's seeds and CPU limit. A new
test counts when that run fails with its mutant, passes without it, and passed with the mutant before
the case was extended.

Survivors caught
----------------

Survivor 3 inverts bit 2 of ``base`` where the head-word update writes the entry of a merged access's
second request (``rtl/cat_match_head_update.sv`` line 252). ``base`` is the block number modulo 64, so
the mutant moves the position of that entry by 256 (specification, String matcher, Inserts and
Window). The old cases held such entries, but no lookup ever ended in a match on one, so the
bitstream never depended on the bit. The ``matcher`` case gets a frame of seven blocks (configuration
0, 480, 3, seed of its own) in which strings 0 and 1 of blocks 2 and 4 are steered onto one head word,
string 1 in slot 1, and blocks 2 and 4 differ in bit 2 of their number. Block 4 copies 8 pixels of
block 2, whose wrong entry falls out of the window, and block 6 copies 12 pixels of block 4, whose
wrong entry lands in block 0 on 4 equal pixels, so the match (157, 12) would become (413, 4) and
(157, 8). The case check asserts the merged access, the slot, the bit and both outcomes, and was seen
to fail on three bad inputs (block 0 without the repeated pixels, the partner in slot 2, and an
escape threshold of 48).

Survivor 5 holds bit 29 of kept entry 26 at one in the predictor update (``rtl/cat_mode_reuse.sv``
line 91, specification, Mode decision, Predictor update). Kept entry 26 enters the new list only
behind a palette of at most five colors, and the old runs wrote it 46 times without a later block
reusing the color. Frame 0 of the ``predictor`` case now ends with 16 blocks: four rows of three
blocks with eight new colors each fill the row-start bank, a row opens with five new colors so that
color 2 of the first of those rows (bit 29 cleared) moves to entry 31 of both banks, the next block
reuses it from the current bank, and the next row's first block reuses it from the row-start bank.
The case check asserts each step and was seen to fail with bit 29 set and with either reusing block
taken out. Either reuse alone catches the mutant.

=========  ===========  =======================  =======================  ==========================
survivor   run          before (commit b5f6286)  after (commit 2104055)   where it fails
=========  ===========  =======================  =======================  ==========================
3          matcher      BENCH PASS, 0.49 s       BENCH FAIL, 0.70 s       output beat 1,376 of 1,450
5          predictor    BENCH PASS, 2.06 s       BENCH FAIL, 0.18 s       output beat 137 of 3,131
=========  ===========  =======================  =======================  ==========================

With mutant 3 the other eleven runs pass, and so do they with mutant 5, so each survivor is caught by
its new case alone.

Survivors that stay
-------------------

No real input can make the other five visible, so they stay as survivors with the reasons below.
The bars allow for them. Each reason rests on a reading of the RTL, checked by simulation where
stated, and none on a proof: the check's own proof of each was undecided at its 20 s CPU limit.

Survivor 1 holds each history bank's chip enable on (``rtl/cat_matcher.sv`` line 223), so a bank
reads ``compare_addr`` in every cycle in which no row is written. Write enable, address and data are
unchanged, and an added read never meets a write. A beat issued in cycle t is read at the end of t,
the wrapper's read-data register takes the word at the end of t + 1 (``read_pending`` from cycle t),
the rotator uses it in t + 2, and ``beat_equal`` meets ``result3_valid`` in t + 3. An added read at
the end of t + 1 reaches the register only in t + 3, and nothing stalls the path from issue to
result. A probe that was not committed modelled the mutant's banks in all twelve runs: their output
words differ from the real ones 12,498 to 205,379 times a run, but 0 times in the cycle in which a
beat uses them, and 88 to 9,857 times when compared one cycle early, which shows that the probe can
see a difference.

Survivor 9 sets the lookup's ``known`` flag of position 13 from the cycle after the advance
(``rtl/cat_match_lookup.sv`` line 156). The lookup schedule is fixed: position 13 is known from
elapsed cycle 10 and position 14 from 11. While 13 reads as known early, its candidate bit is 0, and
that changes the grant only with the scan pointer on 13, where the grant then falls on 14, which is
not yet known either, so ``upcoming_valid`` and ``upcoming_none`` stay as in the RTL. The pointer
also never reaches 13 before cycle 11. The probe saw the false flag 256 to 5,865 times a run and no
cycle with a changed grant.

Survivor 27 inverts bit 7 of the distance of match 10 in the packer's stage 4 copy
(``rtl/cataract.sv`` line 257). The packer reads that field only for a string-coded block with at
least 11 matches, but each match takes at least one compare beat and a block has 8 (specification,
Greedy parse and Compare), so matches 8 to 15 of the 16-entry list are never filled. A frame with
16 copied strings in one block gives 15 matches under an unbounded beat budget and 8 in the model and
the RTL, and the mutant passed it. The specification said that a block has at most 16 matches; it
now says 8. The unused half of the match list is RTL that serves no function, which a later release
can take out with a new layout.

Survivor 99 of the control draw lets ``reuse_ref[2]`` take every predictor entry equal to palette
color 2 instead of the first (``rtl/cat_mode_reuse.sv`` line 67), as mutant 100 of the
``matcher-schedule`` record did at line 52. It matters only when a bank holds a color twice, and a
bank never does: palette colors are distinct, the new list is the palette and the active entries
that are not in it, and both banks start each frame empty. The reference model found no repeated
color in the 1,374 banks of all nine cases.

Survivor 107 of the control draw holds the inserts' done term at one (``rtl/cat_match_insert.sv``
line 439). While stage 1 holds a block, the palette unit ends at cycle 87 and the inserts by 86, so
the term never decides an advance there (margins of 1 cycle in ``matcher`` and 2 in ``predictor``
by a probe). Stage 1 is empty only in a frame's last two intervals, where the cut inserts belong to
the frame's last two blocks, which no later block of the frame looks up, and the next frame starts
on a cleared head table. Three scratch cases of eight frames (a late-insert burst before the end of a
frame with the next frame looking up the same strings, stale chain words on a later walk, and frames
of one and two blocks back to back) cut inserts in 29 drains with the mutant written in, and every
bitstream stayed the same. The mutant only ends a frame's drain earlier, and the interface fixes
the drain's length only as a bound. The term is the one of mutant 109 of release 1.1's draw, and these are the drain runs that the
``schedule-1.1`` record had not made. Mutant 109 of the present control draw is another one (the
parse's ``pass`` stuck at 0) and is caught by the ``backpressure`` runs.

Check
-----

The mutants check with the bench, coverage and gate-level simulation on commit 2104055 (``--only
bench,coverage,mutants,gatesim``, run of 2026-12-25, with the mutants' pending row still in place,
so that the check reported the row as failing because nothing failed under it)::

  PASS  coverage     3 of 3 items passed, 52 s
  PASS  bench        16 of 16 items passed, 99 s
        all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
        control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
  PASS  gatesim      24 of 24 items passed, 480 s

====================================  =================  =================
figure                                release 1.2        release 1.2.1
====================================  =================  =================
main draw caught                      25 of 30           27 of 30
main draw survivors                   1, 3, 5, 9, 27     1, 9, 27
control draw caught                   18 of 20           18 of 20
control draw survivors                99, 107            99, 107
line coverage                         1,931 of 1,933     1,931 of 1,933
branch coverage                       677 of 678         677 of 678
twelve runs, simulated time summed    7.2 s              5.9 s
predictor case                        5 frames           5 frames, 16 blocks more in frame 0
matcher case                          13 frames          14 frames
====================================  =================  =================

The summed times are the simulator's wall time as each run printed it. The workload's four files and
the other cases are byte-identical to release 1.2's.

Sign-off and release
--------------------

The project's layout checks failed ``make signoff`` on any check that failed, the polarity count
among them, although its row stands in ``signoff/pending`` with its best figure. They now report a
check whose key is listed there as open (``checks/checks.mk``), and a check that ends without its
result line still fails. Both were seen: with the row taken out, ``make check-polarity`` failed, and
with a missing database it failed with the row in place. The first clean-checkout run, on commit
2104055, was stopped in the clock tree stage for this change.

The clean-checkout ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` of commit f81115e ran alone in
6,171 s and exited 0. Its final DEF and database were compared with those kept from the clean run of
655c05d with ``cmp`` and are identical byte for byte, as is B0's DEF. The two GDS files of each
revision have the same size and differ only in the date fields of the library and structure records.
The whole A0 run::

  PASS  bench        16 of 16 items passed, 217 s
  PASS  rtl          6 of 6 items passed, 335 s
  PASS  slack        36 of 36 items passed, 854 s
  PASS  gatesim      24 of 24 items passed, 2340 s
  PASS  drc          3 of 3 items passed, 2727 s
  PASS  mutants      2 of 2 items passed, 2803 s
        all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
        control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
  SIGNOFF PASS cataract: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

In its ``mutants.csv`` survivor 3 is caught by ``test=matcher`` and survivor 5 by
``test=predictor``, and the B0 run's check gives the same verdicts.

The project's checks in the same run::

  CHECK clock_slew PASS worst 74.2 ps at clkbuf_2_1__f__023134_/A, SS func (limit 80 ps)
  CHECK vt_share PASS 5.5% SLVT, 5611 of 101939 logic cells (fillers, taps and SRAMs not counted) (limit 35%)
  CHECK outline PASS utilization 52.7% (limit 53 +/- 1%), height to width 1.599, -0.04% off 1.6 (limit 0.1%), die 184.356 x 294.840 um, 54356 um2
  CHECK polarity FAIL 3651 inverters restore a register's polarity (limit 2000)
  CHECK polarity OPEN listed in signoff/pending as polarity_inverters
  CHECK clock_skew PASS worst 11.2 ps at SS func, u_config.row_blocks[8]$_DFFE_PP_/CLK to u_ctrl.frame_cfg[11]$_DFFE_PP_/CLK (limit 20 ps)
  CHECK b0_projection PASS 5 instances to touch (0 nets over 110 ps, 5 endpoints under 10 ps of hold slack), 0.00% of 101952 (limit 3%), hold buffers 3.5% of standard-cell area (limit 10%)
  SCANSHIFT PASS chains=16 flops=21931 cycles=2912
  XCHECK PASS

The B0 ECO added the same 3 hold buffers (0.003% of the instances, hold buffers 3.49% of the
standard-cell area), and the whole B0 run passed, its frozen table finding no change::

  PASS  frozen       7 of 7 items passed, 666 s
  PASS  mutants      2 of 2 items passed, 2676 s
  SIGNOFF PASS cataract_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every figure of both runs equals that of the clean run of 655c05d: setup +37.7 ps, hold +7.6 ps at FF
and +14.2 ps at SS on A0 and +4.9 ps at FF with 10 ps on B0, signal slew 103.9 and 101.2 ps, drop
0.77% and 0.80%, 58.01 mW and 15,818 um2 of standard cells. With ``--record`` the runs wrote the same
figures into ``runs/signoff.csv``, which stays as it was. ``make handoff`` then wrote the hand-off views in the same checkout
in 279 s, and its timing and drop summaries differ from release 1.2's only in the verdict (PASS
in place of OPEN) and the GDS file's hash. The lock check is not applicable in a clone
outside the project's folder; ``signoff run --only lock`` passed on the working copy at the same
commit.

Not run
-------

No four-state simulation was made of survivor 1: the macro model would see its chip enable at an
unknown address before the first compare beat after reset and spoil a whole bank, which a real macro
would not. The assertion of the palette unit's seeds fired before reset in the probes' builds under
random start values. The bench's own runs start in reset, except ``reset_both``, which passes.
