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

The sign-off's mutants check passes its bars, with eight survivors: six in the reworked matcher
(lookup table write enable, ``rtl/cat_match_lookup.sv`` line 153, twice; the partner check of the
head update, line 101; the insert request table write, ``rtl/cat_match_insert.sv`` line 225; the
insert done term, line 382; a bit of the parse queue's limit) and the two of earlier runs
(``cat_mode_reuse`` and the parse's claim bank). They want better tests and are open. Coverage
passes its bars. The cycle at which the reconstruction's last word reaches the inserts was not
measured, so the insert bound is given only as that cycle plus 29.
