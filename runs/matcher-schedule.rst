String matcher schedule
=======================

The matcher's parse on content built as its worst case took about 102 cycles against the 96-cycle
interval (design review D-3). The parse waited on lookups: the head table was split over the two
head banks by hash bit 0, each bank served one lookup a cycle in ascending position, and content
whose first 32 strings all hash into one bank returned position 31's entry only at cycle 35, after
which six linked and two direct matches still had to run. Lower budgets could not carry a 64-pixel
match, so the schedule was changed at that cause.

Change
------

Both head banks now hold the whole table (1,024 buckets, bucket ``h[9:0]``, check ``h[13:10]``), every
insert writes both, and the string at position ``p`` is looked up in bank ``p[0]``. Entries then
reach the parse two positions a cycle and no lookup waits behind another bank's. The lookup budget
is gone, and one head update engine replaces the two per-bank engines. The architecture review of
the change (cases C-1 to C-4 in the design review) found that the engine applies two requests a
cycle, so a merged insert access of many requests on one word could take 23 cycles; merged accesses
now hold at most four requests, and every access costs one read, one write and two engine cycles.
The insert budget is 16 merged accesses a block in total. The reference model and the case
generator follow the new rules, and the cases tied to the old bank split were replaced by a block
past the insert budget, a run of 46 requests on one word, and a frame of the worst parse (``MAX_LINKS``
= 1, no usable entry below position 32, then six matches through one link and two direct ones). An
assertion in ``cat_matcher`` fails when a block's parse is not done 96 cycles after its advance.

Results
-------

The testbench passes all twelve runs. The worst-case frame sits in the ``predictor`` run, which has no
input gap and no output stall and prints its interval over blocks 16 to 48 of that frame; the run
fails if the interval is over 96, and a copy of the run with 5% input gaps failed on asking for the
figure. A flipped bit in the frame's expected stream failed the run once.

===================================  ===============  ===============
Figure                               before           after
===================================  ===============  ===============
worst parse, constructed content     about 102        88 (review harness)
block interval, worst-case frame     not in bench     92 cycles
block interval, workload             88 cycles        88 cycles
synthesized cells                    99,400           90,607
registers                            19,351           18,736
synthesis estimate, worst slack      -157 ps          -178 ps
setup at placement                   +36.2 ps         +59.2 ps
routed setup WNS at SS               -120.3 ps        +87.9 ps
===================================  ===============  ===============

The placement and routed rows compare the frozen RTL at the 58,191 um2 die with the new RTL at the
54,128 um2 die of the outline frozen again with this change (``outline-53``); both are the flow's
reports at SS. The synthesis estimate is taken before any repair and by fan-out wires alone.

The sign-off's mutants check passes its bars. It left eight survivors: six in the reworked matcher
and the two of earlier runs. Five are now caught by frames added to the ``matcher`` case (the
survivors' block of ``model/gen_cases.py``, after the matcher checks), two are equivalent, and one
changes only cycle counts that no run measures. Each kill was also seen with the mutation written by
hand into a copy of the RTL, which fails only the ``matcher`` run and passes all runs on the former
cases; the unchanged RTL passes all twelve runs. The ``matcher`` run grows from 8 to 13 frames and
from 9,199 to 14,171 cycles, well under a second of simulation. Run again on these cases, the check
catches 29 of the 30 mutants over all modules and 18 of the 20 in control logic (was 28 and 14), and
its survivors are 7, 100 and 107. By the check's numbers:

- 7, ``rtl/cat_match_lookup.sv`` line 153, the write of ``known[13]`` stuck on: equivalent. Position
  13 then reads as resolved from the cycle after the advance, with ``usable`` and ``equal`` still
  clear, so its candidate bit is 0 instead of 1 until its entry returns. That bit decides a grant
  only while the scan pointer is exactly 13: below, position 12, which returns in the same cycle as
  13 (index 6 of both banks), is unresolved and granted first. The pointer passes 12 before then only
  through a match that ends at 12, and the fastest, 12 or 13 pixels from position 1 or 0 in two
  compare beats, moves it one cycle after 13 has returned (measured on built content: 13 pixels at
  position 0, ``MAX_LINKS`` = 0; at least two cycles in the twelve runs). Only a compare path one
  cycle shorter would expose it; no cheap observation exists.
- 16, ``rtl/cat_match_head_update.sv`` line 101, bit 3 of the partner check of string 60 stuck at 1:
  caught by the ``matcher`` run, frame 8, output beat 701. Strings 59 and 60 of block 2 form one
  merged access on one word, so 60 is the engine's partner, with check bit 3 clear, and block 4
  matches string 60 on its head entry.
- 93, ``rtl/cat_match_parse.sv`` line 343, bit 2 of queue slot 1's limit written on the pushes to
  the other slots: caught, frame 11, beat 1115. Block 2 ends in x y z repeated, and the insert budget
  drops strings 58 and 59, so position 29 of block 4 has a head entry of limit 9 that matches 8 and a
  link of limit 12 that matches 11 (``MAX_LINKS`` = 1). The link's queued limit reads 8, with bit 2
  of the entries queued around it, and the link is not compared.
- 94, ``rtl/cat_match_lookup.sv`` line 153, the write of ``usable[42]`` inverted: caught, frame 10,
  beat 995. No position of block 4 below 42 has a candidate and 42 to 50 copy block 2; in the cycle
  in which 42 and 43 return, 42 shows position 40's window test, and the parse starts at 43.
- 100, ``rtl/cat_mode_reuse.sv`` line 52, ``reuse[2]`` stuck at 0 in ``!reuse[j]``: equivalent.
  ``reuse_ref[2]`` is then written at every predictor entry equal to palette color 2, not only at
  the first. A predictor bank never holds a color twice: the palette's colors are distinct (a tie
  goes to the lower centroid, so an equal higher one receives no pixel), the update list is the
  palette followed by the active entries not in it, and both banks start each frame empty and take
  only such lists. One block's reads match color 2 at most once, so ``!reuse[2]`` is 1 whenever
  ``match[2]`` is. A probe saw no entry equal to an already reused color in any run.
- 106, ``rtl/cat_match_insert.sv`` line 225, the write of ``requested[56]`` stuck on: caught, frame 9,
  beat 835. Block 2 is flat to pixel 59, so string 56 is no request and string 60 is one; the last
  word copies 60's request into 56's entry, the engine pairs 56 with string 0, and block 4's four flat
  pixels match at distance 92 (position 56) instead of 148 (position 0).
- 107, ``rtl/cat_match_parse.sv`` line 433, a setup tested against the claimed bank's opposite:
  cycle counts only. A history write is refused in any cycle in which a compare reads its bank, so a
  read and a write never meet, and the claim only keeps new compare beats off a refused write's bank
  from the cycle after next, so that the write is not refused again. The mutant delays some setups by a
  cycle and lets a setup refuse a claimed write again, which can only delay the write-back; the coded
  result cannot change. It changed 9 setup decisions over the
  twelve runs, but no run's cycle figures, nor those of 40 random frames in the ``colors`` run. It
  would show only as a cycle or two of an interval that the parse or the write-back sets; no cheap
  stimulus was found.
- 109, ``rtl/cat_match_insert.sv`` line 382, the insert done term stuck at 1: caught, frame 12, beat
  1237. Four palettes of eight new colors fill the predictor before a burst block like the
  last-strings frame's; its 32 predictor reads put the last reconstruction word at cycle 60 and its
  inserts end at cycle 89, after every other unit, so that block's interval is 91 cycles. The mutant
  advances before the last access, and block 8 of the frame loses its match on string 60.

Coverage passes its bars. The cycle at which the reconstruction's last word reaches the inserts was
measured later for design review D-9: 65 at worst in the testbench, with the inserts' tail of at most
30 cycles after it (the specification's interval section).
