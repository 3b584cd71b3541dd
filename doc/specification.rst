Cataract-SCC specification
==========================

Cataract-SCC codes a stream of 8x8 blocks of 30-bit RGB pixels into a bitstream. Each block is coded either with a palette of up to eight colors or as a sequence of literal pixels and string matches against the last 4,096 reconstructed pixels of the frame. The block is one of the two screen-content coders of the wireless-display SoC, one per display head. It is implemented flat in ASAP7 at 891 MHz and accepts one block every 96 cycles at the planned four clustering lanes, which carries the 594 Mpixel/s of a 3840x2160 60 Hz stream.

The reference model (``model/cataract_model.py``) implements every rule of this document without timing. The coded result depends only on the pixels and the configuration registers, never on stalls, backpressure or memory port order, so the testbench compares the bitstream with the model bit for bit.

Pixels and blocks
-----------------

A pixel is 30 bits: red in bits 29:20, green in bits 19:10 and blue in bits 9:0. The distance between two pixels is the sum of absolute differences over the three components (SAD), from 0 to 3,069.

A block holds 64 pixels in raster order: pixel ``p`` lies in row ``p / 8`` and column ``p % 8`` of the block. Blocks arrive in the order of the frame (the frame-fetch neighbor scans blocks left to right, then block rows top to bottom). Block ``n`` of a frame is counted from 0 at the frame's first block. The frame position of pixel ``p`` of block ``n`` is ``g = 64n + p``. History positions are taken modulo 4,096.

Frames
------

A frame starts with the block whose first beat carries ``s_axis_tuser`` and ends with the block whose last beat carries ``s_axis_tlast``. Only one frame is in the pipeline at a time. After the beat with ``tlast`` the input stops accepting beats until the frame has left the packer and the head table has been cleared again. The input then waits for a block that starts with ``tuser``: the beats of blocks that do not carry it are accepted and dropped. ``tuser`` on a later block of an open frame, and ``tlast`` on any beat other than a block's sixteenth, have no effect.

The configuration registers are copied once per frame, when the frame's first block enters stage 1. All stages code the whole frame with that copy, so a register write during a frame takes effect at the next frame. At the start of a frame the history is treated as empty (see the match window), the head table holds only empty entries and both predictor banks are empty.

Pipeline
--------

Blocks move through five stages in lock step. Each stage finishes its block before the pipeline advances, and all stages advance together. The pipeline advances when every occupied stage is done and either a complete block waits at the input or the frame's last block is still in the pipeline, in which case empty slots advance behind it.

===== ============================ ============================================================
stage unit                         work on the block
===== ============================ ============================================================
0     input                        16 beats of four pixels into one of eight block buffer slots
1     palette unit                 seeding, three assign-and-update passes, final assignment
1     string matcher               hashes of the block's 61 strings
2     string matcher               head lookups, greedy parse with chain walk and compares
2     index-map coder              run and copy-above decisions
3     mode decision                predictor reuse, bit counts, choice, predictor update,
                                   reconstruction write-back, head and chain inserts
4     packer                       fields into 64-bit beats
===== ============================ ============================================================

The string matcher inserts the reconstructed strings of a block while that block is in stage 3. Block ``n`` is looked up and parsed in stage 2 while block ``n - 1`` is in stage 3, and all lookups of block ``n`` are made before any insert of block ``n - 1``. The head and chain entries that block ``n`` sees are therefore those of the blocks up to ``n - 2``.

Palette unit
------------

Seeding
  The eight centroids ``c[0]`` to ``c[7]`` start as the pixels on the block's diagonal: ``c[k] = pixel[9k]``.

Assignment
  Each pixel is assigned to the centroid with the smallest SAD. A tie goes to the lower centroid index.

Update
  After an assignment pass, each centroid ``k`` that received ``count[k] > 0`` pixels takes, for each component, ``(sum + floor(count / 2)) / count`` rounded down, where ``sum`` is that component summed over its pixels. A centroid with no pixels keeps its value.

Passes
  Three assign-and-update passes run in sequence. A fourth, final assignment pass uses the centroids after the third update and does not update them.

Escapes
  In the final pass a pixel whose SAD to its assigned centroid exceeds ``ESC_THRESHOLD`` is an escape.

Palette
  Centroid ``k`` is used when at least one pixel that is not an escape is assigned to it. The palette is the list of used centroids in ascending ``k``, ``used_count`` entries (0 to 8). Equal centroids never both appear, because a tie always goes to the lower index.

Symbols
  A pixel that is not an escape takes as its symbol the position of its centroid in the palette (0 to ``used_count - 1``). An escape takes the symbol ``used_count``. ``escape_any`` is set when the block has an escape. The number of symbols is ``symbol_count = used_count + escape_any`` (at least 1), and an index is written with ``index_bits = ceil(log2(symbol_count))`` bits (0 when ``symbol_count`` is 1).

Index-map coder
---------------

The 64 symbols are coded in raster order as runs. When ``symbol_count`` is 1 the map is not coded at all. Otherwise, starting at ``p = 0``:

- ``copy_length`` is 0 for ``p < 8``. Otherwise it is the number of positions ``q = p, p + 1, ...`` (up to 63) in a row with ``symbol[q] = symbol[q - 8]``.
- ``index_length`` is the number of positions ``q = p, p + 1, ...`` (up to 63) in a row with ``symbol[q] = symbol[p]``. It is at least 1.
- If ``copy_length > index_length`` the run is a copy-above run of ``copy_length`` positions. Otherwise it is an index run of ``index_length`` positions with the value ``symbol[p]``.
- ``p`` advances by the run's length.

A run costs one mode bit when ``p >= 8`` (none for ``p < 8``, where only index runs exist), then for an index run its value in ``index_bits`` bits, then ``length - 1`` as an order-0 Exp-Golomb code. The Exp-Golomb code of ``v`` is ``floor(log2(v + 1))`` zeros followed by ``v + 1`` in binary, so it has ``2 floor(log2(v + 1)) + 1`` bits.

String matcher
--------------

Strings and hashes
  The string at position ``p`` (0 to 60) is pixels ``p`` to ``p + 3``. Each pixel ``x`` first folds to 15 bits, ``f(x) = x[14:0] XOR rotl(x[29:15], 7)``, where ``rotl(v, s)`` rotates a 15-bit value left by ``s`` bits. The hash is ``h = f(pixel[p]) XOR rotl(f(pixel[p + 1]), 4) XOR rotl(f(pixel[p + 2]), 8) XOR rotl(f(pixel[p + 3]), 12)``. The rotations make the hash depend on the order of the pixels, so a string and its permutations, and strings whose pixels pair up, usually fall into different buckets. Bits 9:0 of ``h`` are the bucket and bits 13:10 are the check. Bit 14 takes part only in the repeat test of the inserts.

Head table
  1,024 buckets of 16 bits, each ``{check[3:0], position[11:0]}``. The value ``0xFFFF`` is the empty code. Both head banks hold the whole table, so bucket ``b`` lies in word ``b[9:2]``, bits ``16 b[1:0] + 15`` down to ``16 b[1:0]``, of each bank. Every insert writes both banks, and a lookup may read either. At each frame start the 256 words of both banks are written with the empty code.

Chain
  One 16-bit link for each history position, in the same format as a head entry. The link of position ``q`` lies in chain bank ``q[3:2]``, word ``q[11:4]``, bits ``16 q[1:0] + 15`` down to ``16 q[1:0]``. The four links of a word are written together when the word's four positions are inserted, so a link is never read and modified.

History
  Pixel ``q`` (modulo 4,096) lies in history bank ``q[3:2]``, word ``q[11:4]``, bits ``30 q[1:0] + 29`` down to ``30 q[1:0]``. Bits 127:120 of a word are written as zero. Any eight consecutive positions lie in at most three banks.

Inserts
  When block ``m`` is written back, its strings at ``q`` = 0 to 60 are hashed from the reconstructed pixels, in ascending ``q``. A string whose hash equals, in all 15 bits, the hash of the string at ``q - 1`` of the same block is not inserted. The others are insert requests. Consecutive requests (in ascending ``q``, with no request in between) to the same head word form merged accesses of at most four requests each, so a fifth request to the same word starts a new merged access. A merged access reads the word once and writes it once, into both banks. The table accepts at most ``INSERT_BUDGET`` = 16 merged accesses per block, and the requests of later merged accesses are dropped. For each request that is carried out, in ascending ``q``, the link of position ``64m + q`` becomes the bucket's current entry and the bucket becomes ``{check, (64m + q) mod 4096}``. Every other link of the block (positions not inserted, dropped requests, and ``q`` = 61 to 63) is written with the empty code.

Lookups
  For block ``n``, the strings at ``p`` = 0 to 60 are hashed from the source pixels and looked up. The string at ``p`` is looked up in head bank ``p[0]``, so each bank serves at most 31 lookups per block, in ascending ``p``. A lookup returns the bucket's entry as the position's first candidate. Every lookup of block ``n`` reads the table after the inserts of block ``n - 2`` and before those of block ``n - 1``.

Window
  For pixel ``p`` of block ``n`` a candidate at distance ``d`` is usable only when ``65 + p <= d <= min(4095, 64n + p)``. The distance of a candidate entry is ``d = (g - position) mod 4096`` with ``g = 64n + p``. A match of length ``L`` reads history positions ``g - d`` to ``g - d + L - 1``, which must all be written, so ``L <= d - 64 - p``, and the match stays inside the block, so ``L <= 64 - p``. The bound ``Lmax(d) = min(64 - p, d - 64 - p)``.

Greedy parse
  The parse starts at ``p = 0`` with the block budgets ``links = LINK_BUDGET`` (6) and ``beats = BEAT_BUDGET`` (8). At each position ``p <= 60``:

  1. ``best_length = 0``, ``best_distance = 0``, ``last_distance = 0``, ``followed = 0``, and the candidate is the position's lookup entry.
  2. If the candidate is the empty code, the walk ends. Otherwise compute ``d``. If ``d <= last_distance``, or ``d < 65 + p``, or ``d > min(4095, 64n + p)``, the walk ends. Set ``last_distance = d``.
  3. If the candidate's check equals the string's check and ``Lmax(d) > best_length``, the candidate is compared (below).
  4. If ``followed < MAX_LINKS`` and ``links > 0``, the link of the candidate's position is read: ``links`` and ``followed`` each change by one, the link becomes the candidate, and the walk goes on at step 2. Otherwise the walk ends.

  If the walk ends with ``best_length >= 4`` the parse emits a match (``best_distance``, ``best_length``) and advances ``p`` by ``best_length``. Otherwise it emits a literal and advances ``p`` by 1. Positions 61 to 63 are always literals.

Compare
  A compare runs in beats of eight pixels. Beat ``k`` compares source pixels ``p + 8k`` to ``p + 8k + 7`` with history pixels ``g - d + 8k`` onwards. Each beat costs one from ``beats``, and a compare starts only when ``beats > 0``. The length is the number of leading equal pixels, at most ``Lmax(d)``. A further beat follows only when every pixel of the beat was equal, ``8(k + 1) < Lmax(d)`` and ``beats > 0``. When the beats run out the length found so far stands. A length greater than ``best_length`` replaces the best, so the nearest of equal lengths is kept.

Budgets
  ``MAX_LINKS`` is the frame's configuration (0 to 7). ``LINK_BUDGET``, ``BEAT_BUDGET`` and ``INSERT_BUDGET`` are fixed. Every bound is a count, so the parse does not depend on timing.

String bits
  A string-coded block costs 1 mode bit, then 31 bits for each literal (a 0 flag and the pixel) and 19 bits for each match (a 1 flag, ``d`` in 12 bits and ``L - 4`` in 6 bits). A block has at most 16 matches.

Mode decision
-------------

Predictor
  Two banks of 32 entries, current and row-start, each with its own length (0 to 32). An entry holds a 30-bit color in bits 29:0, and bits 45:30 are written as zero. Block ``n`` is at the start of a block row when its column is 0, where the column starts at 0 with the frame's first block and then becomes ``column + 1``, or 0 when ``column + 1 >= ROW_BLOCKS``. At the start of each block row the row-start flag is set. While it is set, the active predictor is the row-start bank. Otherwise it is the current bank.

Reuse
  Palette entry ``j`` is reused when its color equals an entry of the active predictor, and its reference is the lowest such entry index.

Palette bits
  1 mode bit, 4 bits of ``used_count``, 1 bit of ``escape_any``; for each palette entry a reuse flag and then either its 5-bit reference or its 30-bit color; the index map's bits; 30 bits for each escape.

Choice
  The block is palette-coded when its palette bits are at most its string bits, and string-coded otherwise.

Predictor update
  Only a palette-coded block updates the predictor. The new list is the palette's colors in order, followed by the active predictor's entries that are not in the palette, in order, cut at 32. If the row-start flag is set, the new list is written to both banks and the flag is cleared. Otherwise it is written to the current bank.

Reconstruction
  A string-coded block reconstructs to its source pixels. A palette-coded block reconstructs each pixel to its palette color, and each escape to its source pixel. The reconstruction is written to history positions ``64n`` to ``64n + 63`` (modulo 4,096), and its strings are inserted as described above.

Bitstream
---------

A frame's bitstream is the concatenation of its blocks' fields, each field written most significant bit first. Bit ``i`` of the frame's bitstream is bit ``7 - i % 8`` of byte ``i / 8``, and byte ``j`` goes out in beat ``j / 8`` on ``m_axis_tdata[8 (j % 8) + 7 : 8 (j % 8)]``. The last beat of a frame carries ``m_axis_tlast``, its unused bits are zero, and ``m_axis_tkeep`` marks the bytes that hold bits of the frame. Every other beat has all eight bytes.

Palette-coded block, in order:

=============================== ================= ===========================================
field                           bits              value
=============================== ================= ===========================================
mode                            1                 0
used_count                      4                 0 to 8
escape_any                      1
for each palette entry j        1                 reuse flag
                                5 or 30           reference if reused, else the color
for each run                    0 or 1            1 for copy-above, 0 for index (p >= 8 only)
                                index_bits        value, for an index run
                                Exp-Golomb        length - 1
for each escape, in raster      30                source pixel
order
=============================== ================= ===========================================

String-coded block: a 1 for the mode, then for each token in order either ``0`` and the 30-bit source pixel, or ``1``, ``d`` in 12 bits and ``L - 4`` in 6 bits.

Memories
--------

All 13 memories are single-port fakeram macros of the ASAP7 platform, without a write mask, with their pins on the left edge on M4. Their Liberty views are typical-only, so they carry a 10% derate at sign-off and every timing figure that rests on them is an estimate. The platform ships no model for the 64x256 macro, so the project has its own (``macros/fakeram7_64x256.sv``). A macro drives unknown read data after a cycle without a read, so each wrapper registers the read word at once. A read requested in cycle ``t`` is on the wrapper's output in cycle ``t + 2``.

================= ================ ===== ===================================================
memory            macro            count organization
================= ================ ===== ===================================================
block buffer      fakeram7_64x256  1     8 slots of 8 words, one block row of 8 pixels a word
history           fakeram_256x128  4     4 pixels a word, bank ``q[3:2]``, word ``q[11:4]``
head table        fakeram_256x64   2     4 buckets of 16 bits a word
chain             fakeram_256x64   4     4 links a word, same map as history
palette predictor fakeram_32x46    2     current and row-start, one entry a word
================= ================ ===== ===================================================

Accesses in one interval, worst case at LANES = 4 (96 cycles):

================= ================================================================ ==========
memory            accesses                                                         worst case
================= ================================================================ ==========
block buffer      8 writes, 8 seeding reads, 32 pass reads, 16 matcher reads,      80
                  8 reconstruction reads, 8 packer reads
head, bank 0      31 lookups, 16 merged inserts of one read and one write          63
chain, each bank  4 word writes and one link read in each cycle of the parse        92
history, each     4 word writes and one compare beat in each cycle of the parse     92
bank
predictor         32 reads and 32 writes                                           64
================= ================================================================ ==========

The head table's insert budget is the binding one. A flat or repeated block hashes many strings into one bucket, and the repeat-hash rule and the merged word access keep such a block far below the budget, while a block whose strings all fall on different words loses its inserts after the 16th merged access. The budget and the four-request limit of a merged access are part of the coding rules, so the model applies them too. The inserts read the head word from bank 0 and write both banks, so bank 0 carries 31 lookups and 32 insert accesses and bank 1 30 lookups and 16 writes. The parse reads chains and history for positions ahead of a match too, and a match gives back the links that those positions spent, so the link and beat budgets bound the parse's time but not its reads. The reads take at most one port cycle of one bank each cycle, and they lengthen neither the parse nor the write-back.

Interval and throughput
-----------------------

The block interval is ``384 / LANES`` cycles: 96 at the planned LANES = 4. The palette unit sets it. A block has four dependent pixel passes of ``ceil(64 / LANES)`` cycles (16 at four lanes) and three pass boundaries of at most 10 cycles for drain, division and reload, which is 94 of 96 cycles. Seeding reads the next block's diagonal while the current block is still being clustered. LANES = 3 gives 22-cycle passes and 118 of 128 cycles. LANES = 5 or 6 would need two blocks interleaved in the palette unit and a new review, because four dependent passes no longer fit the interval and the block buffer has no read slots left.

At 891 MHz and 96 cycles a block takes 107.7 ns, which is 594 Mpixel/s, the pixel rate of 3840x2160 at 60 Hz with blanking.

The string matcher's stage 2 must also end within the interval for any content, and its bound follows from the budgets and the lookup schedule. Cycles count from the advance. The string at ``p`` is read from head bank ``p[0]`` in cycle ``floor(p / 2) + 1``, and its entry reaches the parse in cycle ``floor(p / 2) + 5``, so entries arrive two positions a cycle and the parse never waits on a bank. The parse is a chain of dependent steps, because the next position depends on the length of the last match. A match on a lookup entry takes 6 cycles from its start to the next start, a match reached through one link 9, each further link 2 more and each further beat 1 more. Positions without a usable entry are skipped in the scan. With 6 links and 8 beats a block holds at most eight compared matches, which take at most 8 x 6 + 6 x 3 = 66 cycles. Eight four-pixel matches fit only from ``p = 32`` on, whose entry is in the parse at cycle 21, so the worst parse has ``MAX_LINKS`` = 1, no usable entry below ``p = 32``, six matches through one link and two direct ones. Its last match is decided at cycle 85 and stage 2 is done at cycle 88. An earlier first match leaves the same work with less wait, and a later one fewer matches (``p = 36`` gives 83). Compares and walks that end without a match cost less per link or beat than matches do.

The inserts of block ``n - 1`` start once both banks have served the lookups of block ``n``, which is by cycle 31. Every merged access takes one read, one write and two cycles of the head update engine, so 16 accesses take 32 cycles, and with the engine's pipeline they end by cycle 69 if the reconstruction is in by then. Otherwise they end by ``W + 30``, where ``W`` is the cycle in which the last reconstruction word reaches the inserts. The 30 cycles hold the insert budget: string 0 always opens an access, the other 15 can all come with the last four words, and the tail is longest when those words arrive in consecutive cycles (29 cycles when they arrive in pairs). The chain walk can hold a chain write only while the parse runs, which is over by cycle 88.

``W`` follows from the reconstruction's eight block buffer reads, which wait for every client of higher priority, and from its history writes, which wait for compare beats:

=============== ========================================================= =====================
requester       accesses in one interval                                  effect on ``W``
=============== ========================================================= =====================
mode decision   up to 32 predictor reads, decision by cycle 40            none, row 1 is later
palette unit    8 seeding and 32 pass reads, block buffer priority 1      part of the 63 below
input           8 writes (15 after an input stall), priority 2            part of the 63 below
matcher fetch   16 reads from cycle 1, priority 3                         part of the 63 below
packer          block buffer priority 5, below the reconstruction         none
compare beats   a word waits while a beat reads its history bank, and     ``R``, at most 2
                claims the bank after its first refusal                   cycles a word
=============== ========================================================= =====================

With the input always valid and the output always ready, the palette unit starts at the advance and is never refused, the input writes its rows at a fixed pace and the matcher's reads start in cycle 1, so their grants depend only on the cycle and not on the content. The reconstruction's rows are then granted in about cycles 38, 41, 43, 47, 49, 53, 55 and 58 (the seventh was seen at 57 too), and ``W = 63 + R``, where ``R`` counts the cycles that the write-back loses to compare beats on the path to the last word. The inserts end by cycle ``93 + R`` and must end by cycle 94. The beat budget does not bound ``R``, because beats for positions read ahead of a match are not counted in it. The testbench's worst ``W`` is 65 (``R`` = 2). A block whose last 15 insert requests fall on separate head words, behind a block built as the worst parse, ends its inserts in cycle 94 with ``W`` = 65, which is an interval of exactly 96 cycles. After an input stall, the next interval takes up to 15 input writes, and the palette unit, which reads its seeds only once the block is complete, ends in cycle 100 instead of 87. With the same content ``W`` was then 80 and the inserts ended in cycle 108, 8 cycles after the palette unit. The end of the inserts is therefore not bounded within the interval. This is an open finding of the design review (D-9).

The packer reads the rows that it needs (every row of a string-coded block, and the rows with escapes of a palette-coded one) at the lowest block buffer priority. With the input always valid, the palette unit, the input and the matcher's reads leave it and the reconstruction only some cycles up to 67, and the palette unit's pass reads then hold the block buffer in nearly every cycle from 68 to 84. A worst block is one header field, 64 literals or escapes at two fields a cycle and an end field. A literal row feeds four cycles of fields, and the packer ends a block five cycles after it releases the last row, whose data is usable three cycles after its grant. The packer therefore keeps four rows in flight, so that row ``r`` is requested as soon as row ``r - 4`` is released, and releases a literal row in the cycle of its last field pair. All its rows are then read before cycle 68 in the common grant pattern, and an all-literal block ends in cycle 86. A search over the grant patterns seen in the testbench, with the reconstruction's reads placed in any free cycles, and over the layouts of matches found cycle 93 at worst, one cycle inside the 94 that the interval allows. With only two rows in flight the last rows missed cycle 67 and waited for the pass reads, and a frame of burst blocks between worst-parse blocks ended the packer in cycle 96, an interval of 98 cycles (design review D-10).

The testbench measures 88 cycles on the workload and 96 cycles on the constructed worst case (``predictor`` run, last frame), against 96. That frame alternates blocks built as the worst parse with blocks whose last strings need 16 insert accesses, and its figure is set by the inserts' end in cycle 94 (D-9). The matcher's done register and the advance take a cycle each, so the parse and the inserts must be done in cycle 94 for the next advance to come in cycle 96. Assertions in the matcher fail when either is not done by then, and one in the packer fails when a block that met no full output queue has not ended by then. The coded result does not depend on any of these cycle counts, because every bound is a count.

The frame-start sweep of the head table (256 cycles a bank, both banks together) falls in the vertical blanking.

Clocks, resets and modes
------------------------

========= ========== ========= =============================================
clock     port       period    domain
========= ========== ========= =============================================
core_clk  core_clk   1.1223 ns all units, memories, both AXI4-Stream ports
cfg_clk   cfg_clk    2.2446 ns AXI4-Lite and the configuration registers
========= ========== ========= =============================================

cfg_clk is divided outside the block from the source of core_clk, and its rising edges coincide with every other rising edge of core_clk. The two clocks are timed together without a synchronizer. The configuration registers are read by the core only when a frame's first block enters stage 1, and the status counters change at most once an interval, so every crossing value is held for at least two core cycles. The two clock pins must arrive within 20 ps of each other, and the constraints add that as uncertainty between the clocks.

core_rst_n and cfg_rst_n are asynchronous and active low. Each passes a two-stage synchronizer and is then used as a synchronous reset, since no ASAP7 scan flop has an asynchronous reset. The clock-gate wrapper ORs the synchronized reset into its enable, so gated registers see the reset too. Each reset must be held for at least 4 cycles of its own clock. The interface document gives what each reset does at the ports.

======== ================== ==================================================
mode     clocks             purpose
======== ================== ==================================================
func     as above           normal operation
shift    both at 10 ns      scan chain load and unload (scan_en and scan_mode)
======== ================== ==================================================

Full scan uses the ASAP7 scan flop (SDFH, QN output only, so chains invert). There are 16 chains, stitched by location after placement and split by clock domain: chain 0 holds the cfg_clk registers and chains 1 to 15 the core_clk registers. In scan mode the output of the reset synchronizers is bypassed and the resets are held inactive, because the synchronizer flops shift test data like every other flop. With scan_en high every clock gate is open.

Floorplan
---------

The outline is a rectangle whose height is 1.6 times its width, so the south edge is the short one, at 53% utilization (cells, taps and macros over the core) on the routed layout. The outline was first computed from the synthesized netlist: the synthesized cell area plus the growth of the scan swap, times 1.20 for the clock tree, hold and repair buffers, plus taps and the 11,524 um2 of macros, divided by 0.53. Since each freeze, ``flow/floorplan.tcl`` sets the frozen die and reports the utilization that the measured growth (1.13 now) predicts. The first synthesis at LANES = 4 gave 15,395 um2 of cells (108,000 cells, twice the plan's estimate of 50,000), which set a core of 195.4 x 312.7 um in a die of 199.7 x 317.0 um, against the plan's 156 x 250 um. The region table of the plan is scaled to the core.

The string matcher's schedule changed after the first freeze, and the outline was frozen again on the new netlist at a die of 183.924 x 294.300 um. The packer's row queue (design review D-10) then added about 900 cells and 490 registers, which took that outline to 54.5% routed, so the outline was frozen once more: 53% of the routed area (about 28,360 um2 of cells, taps and macros) at 1.6:1 is a die of 186.246 x 298.080 um (55,516 um2, 3,449 sites by 1,104 rows, 0.03% off 1.6:1) around a core of 181.926 x 293.760 um. The die is set on the site and row grid, so the outline checks hold its ratio to 0.1% (one row of its height) and its utilization to 53% within one point. A floorplan that stood the ten matcher banks in two full-height columns around one channel met setup at the earlier, larger die, but a column of two history banks and three tables is 294 um tall and does not fit the 290 um core that 53% gives the smaller netlist (``runs/outline-53.rst``). The region table below is scaled to the core.

============= ============================ ====================================================
region        place                        contents
============= ============================ ====================================================
south band    full width, lowest 12%       port registers, input stage, packer output stage,
                                           the crossing of the input and output buses
south-west    west edge above the band     block buffer, mirrored so its pins face east
west strip    west edge, from 33% up       palette unit among its centroid registers, both
                                           predictor banks (mirrored, pins east),
                                           configuration registers near the west pins
centre-north  north edge, centre           history banks as a 2 x 2 group, west column
                                           mirrored, pins facing a 16 um channel that holds
                                           the rotator and the comparators
north-east    north-east corner            head banks above chain banks in two columns of
                                           three, west column mirrored, pins facing a 14 um
                                           channel that holds the chain walk and hash logic
centre-south  the rest                     mode decision, index-map coder, packer, matcher
                                           lookup and insert control
============= ============================ ====================================================

Both AXI4-Stream interfaces are on the south edge in the frame-fetch neighbor's frozen order, west to east: s_axis_tvalid, s_axis_tready, s_axis_tuser, s_axis_tlast, then for each lane k = 0 to 3 the input lane s_axis_tdata[30k+29:30k], the output byte m_axis_tdata[16k+7:16k] and the output byte m_axis_tdata[16k+15:16k+8], and last m_axis_tkeep[7:0], m_axis_tlast, m_axis_tvalid and m_axis_tready. Within a bus the low bit is the westmost. The AXI4-Lite port, the clocks, the resets and the scan port are on the west edge. North and east carry no pins. Because the output bytes interleave the input lanes, the two buses cross in the south band, which is why the band holds only port registers and the short paths next to them.

Each macro has a 1 um halo. Macros on the north edge are flush with it, and the block buffer and the predictor banks are flush with the west edge, so no short row between a macro and the core edge loses its taps.

Power grid
----------

The grid has M1 and M2 rails on every row, M5 straps (0.12 um, 5.4 um pitch) that cross the macros' M4 supply bars, M6 straps (0.288 um, 5.4 um pitch), M7 straps (0.544 um, two pairs every 21.6 um), M8 straps (1.6 um, 5.4 um pitch) and M9 straps (1.6 um, 21.6 um pitch) that are the block's supply pins. The M7 straps are the widest that the layer's 640 nm width limit allows, because a via stack from M6 straight to M9 would leave an M7 pad as wide as an M9 strap. They take about 11% of the M7 tracks. The M6 to M7 vias are single cuts at 80 nm, because the kit's via rule for 288 nm straps sets its bar cuts 34 nm apart against a 45 nm spacing rule. The two predictor banks draw about 3 mW each at the sign-off's workload (their Liberty power plus the 0.5 mW of the memory table) in 6 x 11 um at the west edge. Each has M5 straps of its own at 1.08 um pitch, which give every M4 supply bar six vias, and M7 straps of its own at 2.18 um pitch, which take the current straight up to the M8 straps above it. Signals route on M2 to M7. Static IR drop must stay within 2% on each rail at the workload's power with the macro powers of the memory table added (4 mW per history bank, 3 mW for the block buffer, 2.5 mW per head or chain bank and 0.5 mW per predictor bank, 35 mW in all).
