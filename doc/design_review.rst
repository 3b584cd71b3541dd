Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding below gives a failing case that was worked through the plan, its severity, the fix that the specification now carries (or the reason for none) and the test or run that covers it. A second set of cases, read from the plan after the first review, follows with the prefix R2. Later findings from the design work carry the prefix D.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - DR-1
     - The predictor was updated in stage 1, before the mode decision, so a string-coded block added colors that a decoder never sees, and a row that started with a string-coded block left the row-start bank stale.
     - high
     - Reuse and update happen in stage 3 in block order, for palette-coded blocks only. A row reads the row-start bank until its first palette-coded block writes both banks.
     - testbench run ``predictor`` against the model
   * - DR-2
     - Six pass slots of 16 cycles left no room for the pass-to-pass latency, so a block needed about 100 cycles, and a mean interval measured from block 0 hid it.
     - high
     - Seeding of the next block overlaps the current block. Four dependent passes remain, with at most 10 cycles at each boundary. The throughput figure is the largest interval over blocks 16 to 48.
     - testbench run ``workload`` (FIGURE block_interval_cycles)
   * - DR-3
     - Inserts of block N+1 rewrote chain words that the parse of block N could still follow, so the result depended on backpressure and port order.
     - high
     - Inserts lag lookups by two blocks, and all lookups of block N are made before any insert of block N-1.
     - testbench runs ``backpressure`` (two seeds) against the same expected stream as the unstalled run
   * - DR-4
     - Inserting a block's own strings before its parse made every chain start inside the rejected window. A flat block walked 62 links before a usable candidate and sent 122 accesses to one head bank.
     - medium
     - The two-block lag, lookups held for the parse, merged inserts to one head word, a fixed insert budget, and no insert for a string whose hash equals its predecessor's, so a flat block's bucket points at the first position of the previous flat block.
     - testbench run ``matcher`` (flat frame, repeated glyph at 128 and more, a block past the insert budget)
   * - DR-5
     - One configuration copy and one table clear at the tuser beat served blocks of two frames, so the bitstream depended on how far the neighbor ran ahead.
     - medium
     - Only one frame is in the pipeline. The configuration is copied once, when the frame's first block enters stage 1, and the input waits after tlast until the frame has drained and the head table is clear.
     - testbench run ``frames`` (configuration change between back-to-back frames, once with backpressure across the boundary)
   * - DR-6
     - A synchronous reset did not reach registers behind a closed clock gate, so a core reset under held backpressure left a stale beat valid.
     - high
     - The clock-gate wrapper ORs its domain's synchronized reset into the enable. The minimum reset length covers the synchronizer and one gated edge.
     - testbench run ``core_reset``
   * - DR-7
     - The window ignored the frame start, and an empty bucket's link took stale or random memory bits, so gate-level results changed with the memory contents.
     - high
     - The window is 65 + p to min(4095, 64n + p). The head table is swept with an empty code at each frame start, and an insert into an empty bucket writes the empty code as the link.
     - testbench run ``frames`` (second frame repeats the first), gate-level simulation from random memory contents at sign-off
   * - DR-8
     - The predictor needed 96 accesses in a 96-cycle interval.
     - medium
     - One read of each active entry into registers serves both reuse and update, so at most 64 accesses per interval.
     - testbench run ``colors`` (eight new colors in every block, interval checked)
   * - DR-9
     - A ready input that only feeds a register repeats or drops a beat when ready changes.
     - medium
     - Ready inputs drive only the load enables of their own interface's output registers, through their own buffer tree.
     - testbench runs ``backpressure`` and ``registers`` with random ready inputs, port budgets at sign-off
   * - DR-10
     - The macros did not fit the outline as placed, and the head and chain columns faced each other's backs.
     - high
     - The floorplan fixes regions, a 2 x 2 history group facing one 16 um channel and head and chain columns facing one 14 um channel.
     - floorplan and placement runs, floorplan check in CI
   * - DR-11
     - With flops frozen, B0 would have to buffer every net between 110 and 150 ps and every hold endpoint under 10 ps, more than 3% of instances.
     - high
     - A0 is repaired with B0's margins in view, and the projected B0 change is reported before A0 is frozen.
     - projected-change report on the routed A0 database (not yet run)
   * - DR-12
     - The size table held too few buffers for SRAM input hold and scan hold, so routed utilization would pass 53%.
     - high
     - The size table includes hold and repair buffers, SRAM clock pins hang on the register tree, and utilization is measured on the routed layout.
     - first synthesis count in runs/, routed utilization (not yet run)
   * - DR-13
     - Separate clock trees gave 150 to 330 ps of hold delay on every path between the clocks.
     - medium
     - Both trees are built to one insertion delay with at most 30 ps between the clocks at the crossing registers. Port registers are not gated.
     - skew report between the clocks at SS and FF (not yet run)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - R2-1
     - Stages that each copy the configuration when a frame's first block reaches them code one frame with two sets of settings when software writes between those times.
     - high
     - One copy per frame, taken when the first block enters stage 1 and used by every stage, because only one frame is ever in the pipeline. A cfg_rst_n pulse during a frame changes the registers, not the copy.
     - testbench runs ``backpressure`` (register write in mid-frame), ``registers`` (writes placed around the copy, the next frame checked with the value written after it) and ``cfg_reset`` (cfg_rst_n before, around and after the copy)
   * - R2-2
     - Pairing the inserts of block N-2 with the lookups of block N either hangs at frame end or lets an input pause change the result.
     - high
     - tlast ends the frame, and empty slots advance behind the last block, so the last two blocks drain without waiting. The pairing follows the lock-step pipeline, not the input's timing.
     - testbench runs ``backpressure`` (input gaps) and ``frames``
   * - R2-3
     - No allowance for the arrival difference of the two clock pins, so a crossing path at zero hold slack in the block fails in the chip.
     - medium
     - The integration notes require the two pins to arrive within 20 ps of each other, and the constraints add 20 ps of setup and hold uncertainty between the clocks in both directions.
     - constraints of mode func, hold at sign-off
   * - R2-4
     - The previous frame's last blocks were inserted after the head table had been cleared for the next frame.
     - high
     - The clear runs only after the previous frame has left the pipeline, so every insert of a frame lands before the sweep.
     - testbench run ``frames`` (frames of about 70 blocks back to back)

Design work
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - D-1
     - The first string hash folded the 120-bit string into eight 15-bit fields and ignored pixel order. Every flat string hashed to 0, so every flat block sent all 61 lookups to one bucket of one bank, and two-color text had only two hash values.
     - medium
     - Each pixel is folded and rotated by its place before the exclusive OR.
     - testbench run ``matcher`` (frames built with the new hash)
   * - D-2
     - With 16 links and 16 beats a block's parse needed up to 182 cycles, and 24 merged inserts a bank up to 104, against a 96-cycle interval.
     - high
     - LINK_BUDGET 6, BEAT_BUDGET 8 and INSERT_BUDGET 16. Measured intervals are 88 cycles on every case.
     - testbench runs ``workload`` and ``colors`` (interval figure and bound)
   * - D-3
     - Content built as the worst case (first 32 strings in one head bank, then six linked matches) took about 102 cycles in the parse against 96, because position 31's lookup waited behind 31 others in one head bank. Lower budgets that fit (4 links, 5 beats, 13 inserts) cannot carry a 64-pixel match.
     - medium
     - Both head banks hold the whole table, and the lookup of position ``p`` reads bank ``p[0]``, so no lookup waits behind more than 30 others. The change was reviewed on its own (cases C-1 to C-4 below).
     - testbench run ``predictor`` (worst-case frame and its interval figure) and the stage 2 assertion in the RTL
   * - D-4
     - The block buffer served the input's writes after every reader, so once the matcher re-read its block in stage 2 the next block was complete too late for the palette unit's overlapped seeding, and the interval grew to 133 cycles.
     - high
     - The input's writes come second, after the palette unit's reads.
     - testbench run ``workload`` (88 cycles)
   * - D-5
     - The scan bypass mux of the reset synchronizer was built with a consensus term, so the raw reset pin reached every register in functional mode and the reset crossing was unsynchronized.
     - high
     - In scan mode the synchronized reset is held inactive, so the pin reaches only the first synchronizer stage.
     - sign-off check crossings
   * - D-6
     - The grid's via stacks from M6 to M9 left 1.6 um M7 pads against the layer's 640 nm width limit (230 markers), and the kit's via rule for 288 nm straps set its V6 bars 34 nm apart against 45 nm (2,592 markers). Narrowing the stacks to two columns of cuts cleared both but raised the drop.
     - high
     - M7 straps of 0.544 um carry the vias between M6 and M8, with single V6 cuts at 80 nm, and M8 straps at the M6 pitch. This takes about 11% of the M7 tracks, which the plan had left to signals.
     - sign-off checks drc and ir
   * - D-7
     - Each predictor bank draws about 3 mW at the sign-off's workload, its Liberty power added to the memory table's 0.5 mW, in 6 x 11 um at the west edge. Fed through one M5 strap of each rail, it dropped VDD by 3.06% (21.4 mV).
     - high
     - The predictor banks have M5 straps of their own at 1.08 um and M7 straps at 2.18 um, tied to the core grid's M6 and M8 straps.
     - sign-off check ir
   * - D-8
     - The head update engine of the matcher's inserts chose its next request through a loop of a 6-bit compare against every position, a 61-way priority pick, an encoder and an adder, and its run test muxed the chosen hash before comparing it. After routing the loop missed setup by 116 ps, and earlier layouts of the same RTL by 115 and 157 ps, wherever the engine's cells spread across the history banks' east column.
     - high
     - Positions not yet passed are kept as a mask, the run test compares every position's word in parallel, and the lookup engine's loop got the same mask. The testbench passes unchanged with 88 cycles a block, and the layout meets setup. At the 1% smaller outline of 53% utilization the engine's paths still missed by 120 and 239 ps, so that outline is not taken (see the outline in the specification's floorplan).
     - testbench, runs ``rtl-freeze`` and ``signoff-freeze``

Matcher schedule
----------------

The change for D-3 (mirrored head banks, lookups by position parity, one insert engine writing both banks) was reviewed before its RTL by a reviewer who had no part in it, with the requirements, the specification and the change. Cycle counts were taken from the parse and insert engines in small harnesses of those modules.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - C-1
     - The insert engine applies two requests a cycle, so a merged access of ``r`` requests takes ``ceil(r / 2)`` cycles and 16 merged accesses are not bounded by 32 cycles. Strings 0 to 14 on words of their own and strings 15 to 60 on one word, each hash unlike the one before, make 16 accesses that end at about cycle 100. The old per-bank rule had the same fault.
     - medium
     - A merged access holds at most four requests, so a fifth request to the same word opens a new access, and every access costs one read, one write and two engine cycles.
     - testbench run ``matcher`` (block with a run of 46 requests on one word)
   * - C-2
     - The worst parse after the change is not at ``p = 29`` but with ``MAX_LINKS = 1``, empty buckets below ``p = 32`` and eight four-pixel matches from ``p = 32``, six of them through one link. It ends at cycle 88, not 83.
     - low
     - The figure is corrected in the specification, and this content is the covering case.
     - testbench run ``predictor`` (worst-case frame, interval figure)
   * - C-3
     - The head table map, the lookup budget, the per-bank insert budget, the memory table and the one-bank cases of D-1 and DR-4 no longer hold, and every expected bitstream with matches changes.
     - low
     - The specification, the reference model and the case generator follow the change. The one-bank cases are replaced by a block past the insert budget, the run of C-1 and the worst case of C-2.
     - ``make check-cases`` and every testbench run
   * - C-4
     - The memory table allowed 6 link reads and 8 compare beats a block, but positions read ahead of a match still read, and a match gives back the links they spent. The C-2 case issued 11 chain reads and 17 history beats.
     - low
     - The table gives the reads as bounded by the parse's cycles. No case was found in which they lengthen the interval.
     - none beyond the interval figures
   * - D-9
     - The inserts end by ``W + 30``, where ``W`` is the cycle of the last reconstruction word, and ``W`` is set by the mode decision, which reads the block buffer at the lowest priority and is refused while a compare reads the history bank. The testbench's worst ``W`` is 65 (inserts done by 95), but no run combines a late reconstruction with a block whose last strings need many accesses, and nothing in the matcher bounds ``W``. The stage 2 assertion checks the parse at cycle 96, while the interval ends two cycles after the parse.
     - medium
     - Closed by the block buffer schedule and stage copies below. The reconstruction takes its rows from a stage copy of the source block, sends its 16 words in the 16 cycles after the decision (cycle 40 at the latest), and the inserts take each word as it comes, so ``W`` is 56 at most. A history row is written into all four banks in one cycle in which the parse loads no beat, so no write is refused and ``R`` is gone. The inserts end by cycle 86 for any content and input timing.
     - assertions on the write-back (cycle 56) and the inserts (cycle 86) in every testbench run, and the ``predictor`` run's fifth frame, a slowest parse behind every block whose inserts wait for its last words (97 cycles and the insert assertion failing on release 1.0, 90 cycles now), with its pause replays

   * - D-10
     - The packer reads its rows at the lowest block buffer priority and kept two rows in flight, requesting row ``r`` only once row ``r - 2`` had left. On a frame of burst blocks (flat to pixel 44, the strings from 45 on steered onto separate head words) between worst-parse blocks, the last two rows of a string-coded block missed the free cycles before the palette unit's pass reads (68 to 84), and the block ended in cycle 96, an interval of 98 cycles against 96. Blocks 0 to 3 of the earlier worst-case frame already ended the packer in cycle 98, outside the blocks that the interval figure measures.
     - high
     - The packer first kept four rows in flight (a search over the grant patterns seen gave cycle 93, with one cycle left, and the outline was frozen again at a die of 186.246 x 298.080 um). It is now closed by the block buffer schedule and stage copies below: the packer takes its rows from the stage 4 copy of the source block, reads no memory, and is done by cycle 76 for any content, unless its output queue fills.
     - packer assertion (cycle 76) in every testbench run, ``predictor`` (burst frame, interval figure 90; 98 before the four-row queue, 96 with it)

Block buffer schedule and stage copies
--------------------------------------

The change for D-9 and D-10 (copies of the source block for stages 3 and 4, three block buffer clients in a fixed order, the advance waiting for the palette unit's seeds, history rows written into all four banks at once with a one-cycle hold on the parse) was reviewed before its RTL by a reviewer who had no part in it, with the requirements, the specification and the change. The reviewer built the change into a copy of the release RTL, with a copy of the block buffer that is always granted standing in for the stage copies, and ran the twelve testbench runs, three frames built for the change (worst parses behind a full predictor so that the holds fall inside the parse, the same blocks between burst blocks, and palette blocks with 32 escapes and 57 runs) and input pauses of 20 to 300 cycles. The schedule held in every case. No history row write met a compare read, every bitstream matched the model, the palette unit was done in cycle 87 in every interval and its reads fell in the same cycles, the holds cost the parse at most one cycle each, and a pause of 300 cycles gave one interval of 342 cycles. The findings are on what the change stated.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - S-1
     - The copies add 2,400 registers after the row queues that they replace, and the history row register 360 more, which the change left out. At the outline of D-10 the routed utilization would rise from 52.8% to about 55%, outside 53% within one point. Keeping the rows in the block buffer below the matcher's stage 2 reads would cost less area, but would need its own derivation and review.
     - medium
     - The copies are kept, because they make the reconstruction's and the packer's ends independent of every other client. The layout reached 55.2% at the old outline, so the outline was frozen again at 53%: a die of 190.080 x 304.020 um (57,788 um2 against the limit of 58,200).
     - outline check on the routed layout
   * - S-2
     - The change put the packer's end at about cycle 40, taking a block to be at most 64 literal or escape fields. A palette-coded block also has up to eight entries and 64 runs at two a cycle, and ended in cycle 54 with 32 escapes and 57 runs, and in cycle 60 in the ``random`` run.
     - low
     - The specification derives the end from a palette-coded block's header, four entry cycles, 32 run cycles and 32 escape cycles, three cycles between phases, the end field and three cycles to done: cycle 76. The bound is not tight, because runs and escapes cannot both reach 32 cycles.
     - packer assertion in every testbench run
   * - S-3
     - With the advance waiting for the seeds, the first beat of a frame's third block came 75 cycles after the frame's first beat instead of 74, so the ``registers`` run's last write no longer fell after it and the run failed. The interface document still gave the old advance rule and block buffer order.
     - low
     - The testbench measures the cycle of the third block's first beat in a frame of its own and places the writes and resets around it. The interface document gives the new advance rule and order.
     - testbench runs ``registers`` and ``cfg_reset``


Clock gates and register polarity
---------------------------------

The change for release 1.2 (a clock gate for each macro, enabled by its access request, a gate for the read-data register of each memory wrapper, gates in place of the hold multiplexers of register groups that load on a condition, and copies held in complemented form) was reviewed before its RTL by a reviewer who had no part in it, with the requirements, the specification, the change, the RTL and the clock-tree scripts. The reviewer worked the cases from these and the Liberty tables and ran no tool. The findings below were taken into the specification before the register groups' gates were written. The memory wrappers' gates were drafted while the review ran, and take no reset, as CG-5 asks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - CG-1
     - The clock-tree scripts took every macro's clock pin off its net before the tree was built and hung it on a new buffer beside the nearest leaf. With the gates, that net is the gated clock, so the layout would have left all 13 gates driving nothing and clocked every macro in every cycle, different from the RTL and with no power saved. CI's equivalence check runs before the tree and would not see it.
     - high
     - The scripts no longer take any clock pin off the net. The tree builder takes each macro's gate as a gate of the register tree and balances it with the registers, and the tree step stops if a macro's clock does not come from a gate. A first layout that hung the gates beside the nearest leaf instead left 108 ps of slew on the tree nets above them (the gate's clock pin is 5.6 fF).
     - sign-off equivalence and RTL checks on the routed netlist, and the tree step's own count
   * - CG-2
     - The wrapper's ICGx1 driving a macro's 25 fF clock pin gives 329 ps of slew and 170 ps of delay at SS, four times the 80 ps clock-pin limit, and the tree builder buffers no net of one sink. The late macro clock would also take hold margin from every macro input.
     - high
     - The tree builder puts a BUFx10 or BUFx12 between each macro's gate and its pin. Every gate whose output slew at SS is over 50 ps after the tree is raised through the ICG sizes up to ICGx8DC (46 ps at 23 fF); none needed it on the release 1.2 layout.
     - clock-pin slew check at SS, TT and FF in both modes, and sign-off hold at FF on the macro inputs
   * - CG-3
     - The macro gate's enable is the macro's ``ce``, whose path loses the ICG's setup (57 to 75 ps at SS) and the gate's delay, about 40 ps, against the macro pin. The chain walk's speculative read decides ``ce`` late in its two-cycle loop.
     - medium
     - Measured on release 1.1's sign-off parasitics at SS: every macro ``ce`` path had at least 191.7 ps of setup slack (chain bank 1), so the enable comes straight from ``ce``.
     - sign-off setup at SS in both modes, which times every gate's enable
   * - CG-4
     - The rule of 8 bits under one condition also took in registers on paths between the clocks: the pipeline control's configuration copy and the status counters. A gate on them moves their clock against the other domain's, and the one already gated (the mode decision's stage register) was the worst pair at 29.9 ps.
     - medium
     - Crossing registers are never gated, as port registers are not. The stage register stays behind the stage gate, and the cfg_clk delay at the port is now sized at the crossing registers themselves.
     - clock skew check between the clocks at SS and FF in both modes (held to 20 ps)
   * - CG-5
     - Because the wrapper ORs the reset into the enable, a gated register without a reset would load in every reset cycle, where it used to hold. The memory wrappers' read-data registers would take unknown data at each reset edge.
     - low
     - A gate takes the reset only where its registers have a synchronous reset. The memory wrappers' gates take none.
     - testbench runs ``core_reset`` and ``cfg_reset``, and the four-state reset check
   * - CG-6
     - With the macro gated, the model's unknown output after a cycle without a read is no longer seen, so a wrapper that took the macro's output in the wrong cycle would pass where it failed before.
     - medium
     - The macro's output is read only by the wrapper's read-data register, behind a gate opened by the read flag, so no other reader can take it late. The layout's netlist is simulated from random start states as well.
     - sign-off gate-level simulation of the synthesized and the routed netlists, and the mutants check
   * - CG-7
     - Along a chain of copies (the stage copies of the source block, the palette result, the runs and tokens) a complemented copy's copy stores the true value again, so a rule of complemented copies either misnames it or puts 1,920 inverters back. Copies with a synchronous reset have logic in front of their data pins.
     - low
     - The stored form alternates along a chain and each name follows its own stored value. Copies with a reset or a choice are not complemented.
     - sign-off RTL check (register pairing) and the scan shift through every chain
   * - CG-8
     - The gates change the clock tree and the cells in front of the flops, and the B0 ECO runs on the routed A0 database with flops and tree fixed, so neither revision's sign-off carries over.
     - low
     - Release 1.2 is a new A0 layout, and both revisions are signed off again.
     - whole sign-offs of A0 and B0, and ``make signoff`` from a clean checkout

Mutant survivors
----------------

The mutants check of release 1.2 left five survivors on its main draw and two on its control draw, all drawn from the RTL of release 1.2. Each row gives the behavior that the mutant changes and the test that now covers it, or the reason why no input can show it. The numbers are the check's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - MS-1
     - Survivor 1: each history bank's chip enable held on, so the bank reads in every cycle in which no row is written.
     - low
     - None needed. An added read never meets a write, and the word of a compare beat's own read is taken one cycle after that read, before an added read can replace it. The mutant costs power only.
     - argument and probe in the release 1.2.1 record; survives
   * - MS-2
     - Survivor 3: bit 2 of a head-word entry's block number inverted where the update writes a merged access's second request, so the entry points 256 positions away.
     - medium
     - Test added. The old cases held such entries but never matched on one.
     - ``matcher`` run, the frame of partner entries in slot 1 (specification, Test plan)
   * - MS-3
     - Survivor 5: bit 29 of kept entry 26 held at one in the predictor update, which changes a stored color that only a later reuse shows.
     - medium
     - Test added. The old cases wrote the entry but never reused its color.
     - ``predictor`` run, the last 16 blocks of frame 0 (specification, Test plan)
   * - MS-4
     - Survivor 9: position 13 of the lookup taken as known from the cycle after the advance.
     - low
     - None possible. Position 14 is still unknown whenever 13 reads as known early, so the parse's grant and its valid and none flags do not change, and the scan pointer reaches 13 only after its word returns.
     - argument and probe in the release 1.2.1 record; survives
   * - MS-5
     - Survivor 27: bit 7 of the distance of match 10 inverted in the packer's stage 4 copy.
     - low
     - None possible with this RTL. Each match takes a compare beat and a block has 8, so matches 8 to 15 of the 16-entry list are never filled, and the specification now gives 8 as the largest count. Taking the unused entries out of the RTL needs a new layout and is left to a later release.
     - a scratch frame of 16 copied strings (8 matches in model and RTL), in the release 1.2.1 record; survives
   * - MS-6
     - Control survivor 99: a palette color's predictor reference taken from every equal entry instead of the first.
     - low
     - None possible. A bank never holds a color twice, so at most one entry is equal.
     - the model's count of repeated colors in all 1,374 banks of the cases (none), in the release 1.2.1 record; survives
   * - MS-7
     - Control survivor 107: the inserts' done term held at one, so the inserts no longer hold the advance.
     - low
     - None possible. Mid-frame the palette unit ends after the inserts, and in a frame's drain the inserts that are cut off belong to blocks that nothing looks up again before the head table is cleared. Only the drain's length changes, which the interface bounds but does not fix.
     - three scratch cases of eight frames with the mutant, in the release 1.2.1 record; survives
