Layout at the 1.6:1, 53% outline
==================================

The frozen layout of ``signoff-freeze`` had a die of 193.320 x 306.720 um (59,295 um2, 1.587), 52.1%
routed. The specification's outline, 1.6:1 and 53% routed utilization of the frozen netlist, is a die
of 190.728 x 305.100 um (58,191 um2). This record covers the cause of the setup misses at that
outline, the floorplans tried, and the outline taken once the string matcher's schedule had changed
(``matcher-schedule``). Every run went from the floorplan to the GDS on four threads in five to seven
minutes. Timing is the flow's report on the extracted layout (``flow/report_stage.tcl``), setup at SS
and hold the worse of SS and FF. Overflow is the first global route's count of gcell edges over
capacity, before rerouting.

Cause
-----

The same flow on the same netlist at the 58,191 um2 die missed setup by 120.3 ps with the placer's
first draw and by 104.8 ps with a third, both in the insert engine's update loop::

  u_matcher.u_insert.g_bank[0].u_update.remaining[1]$_DFFE_PP_/D ... 1476.1 1596.4 -120.3 (VIOLATED)
  u_matcher.u_insert.g_bank[1].u_update.remaining[6]$_DFFE_PP_/D ... 1438.2 1542.9 -104.8 (VIOLATED)

Both were within 0.3 ps of each other after the clock tree (+20.4 and +20.7 ps), so the miss is made
by routing. In both, 17,900 gcell edges were over capacity at the first global route, and the final
congestion sat on M6 at x 80 to 120 um and y 200 to 260 um, over the east column of history banks
and in the 2 um gap between its two banks. 1,362 nets had pins on both sides of that column, 658 of
them within 40 um of the gap. ``placement-spread`` measured why: the insert engine writes the
history banks, whose pins face the channel west of that column, and reads and writes the head and
chain banks east of it, so it straddles the column in every layout, while the compare logic lies
west of the history group rather than in its channel. The swing between layouts comes from where
routing and repair put the engine's paths over that column, not from the placer's draw, which moved
the result by 15 ps.

Floorplans tried
----------------

The first attempt removed the column between the engines and their banks. The ten matcher banks
stood in two full-height columns at the east edge, history at the north, then chain, then head,
with every pin facing one channel that was meant to hold the whole matcher, and the south pins
packed west of the columns. The second attempt held the matcher's registers in that channel with
an inclusive placement region. Both were judged at global route and routed where the overflow
allowed it.

================================================  =========  =========  =========  ========  ======
Run (netlist, floorplan, die, placer draw)        WNS        Hold WNS   Overflow   Util      DRC
================================================  =========  =========  =========  ========  ======
frozen RTL, region table, 58,191 um2, draw 1      -120.3 ps  not kept   17,907     52%       routed
frozen RTL, region table, 58,191 um2, draw 3      -104.8 ps  not kept   17,943     52%       routed
frozen RTL, matcher columns, 40 um channel, 1     +13.0 ps   +13.5 ps   3,919      51.8%     routed
frozen RTL, matcher columns, 40 um channel, 2     -0.7 ps    +1.3 ps    4,225      52%       routed
frozen RTL, 48 um channel, registers held         no route   n/a        181,134    n/a       GR fail
frozen RTL, matcher columns, 48 um channel, 1     +29.0 ps   +9.7 ps    4,788      52.3%     routed
new RTL, matcher columns, 48 um channel, 1        +27.9 ps   +8.5 ps    1,783      49.3%     routed
new RTL, matcher columns, 48 um channel, 2        +29.6 ps   +10.0 ps   5,525      49.8%     routed
new RTL, region table, 54,128 um2, draw 1         +23.1 ps   +22.3 ps   10,250     53.0%     routed
new RTL, region table, 54,128 um2, draw 2         +87.9 ps   +8.5 ps    6,766      53.2%     taken
================================================  =========  =========  =========  ========  ======

The matcher columns met setup at the 58,191 um2 die with the frozen RTL and a 48 um channel, and the
two draws of the 40 um channel lay 14 ps apart. Their overflow was a quarter of the region table's.
Without guidance, though, the lookup, the hashing and the compare went beside the block buffer and
west of the columns, and the channel's north half stayed empty. Holding only the matcher's
registers in the channel pulled them in while their logic stayed west of the west column, so nearly
every net of the matcher crossed it (181,134 edges over capacity, 1,148% at the worst gcell), the
same failure as the placement guide at RTL freeze.

With the matcher's new schedule the netlist shrank from 99,400 to 90,607 cells and 18,736 registers,
and the routed cells from 18,026 to about 15,800 um2. The matcher columns then filled only 49.3% of
the 58,191 um2 die. A die at 53% for this netlist is about 184 x 294 um, and a column of two history
banks and three tables is 294 um before its gaps, so the columns no longer fit the outline that the
utilization target sets.

Outline taken
-------------

The outline was frozen again on the new netlist: 53% of its routed area at 1.6:1 gives a die of
183.924 x 294.300 um (54,128 um2, 3,406 sites by 1,090 rows, 0.01% off 1.6:1) and a core of
179.604 x 289.980 um. With the single insert engine, which updates one mirrored table, the region
table's floorplan met setup on both draws at this die. Both were limited by the palette unit's
distance paths (the centroid fan-out), not by the matcher::

  u_palette.g_lane[1].u_lane.g_distance[6].u_sad.distance[8]$_DFF_P_/D ... 1446.3 1423.2 23.1 (MET)
  u_palette.g_lane[1].u_lane.g_distance[6].u_sad.distance[10]$_DFF_P_/D ... 1410.1 1322.3 87.9 (MET)

The two draws lie 65 ps apart, more than the 50 ps that would show a cause understood. The spread
is in the palette unit, which has no macro of its own and lands in the south in both draws but with
its lanes spread differently; the matcher's paths kept more than 100 ps in both. The second draw is
taken (``tools/flow.mk``), and ``make final`` rebuilt it byte for byte on eight threads. At placement
it showed +59.2 ps of setup, against +36.2 ps for the frozen RTL's first draw at the 58,191 um2 die.

=================================  ====================  ====================
Figure (flow's report)             frozen, 59,295 um2    taken, 54,128 um2
=================================  ====================  ====================
setup WNS at SS                    +19.8 ps              +87.9 ps
hold WNS                           +7.1 ps               +8.5 ps
worst clock pin slew at SS         61.6 ps               61.8 ps
drivers over 110 ps                1                     0
endpoints under 10 ps of hold      5                     1
hold buffers                       5,395                 5,018
routed utilization                 52.1%                 53.2%
=================================  ====================  ====================

Not done: the placement region for the palette unit, which would be the next step at the cause of
the remaining spread, and a third draw. The matcher-column floorplan stays in this record only.
