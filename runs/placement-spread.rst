Unit placement across layouts
=============================

The block is placed flat. ``flow/macros.tcl`` puts the 13 SRAMs in the regions of the floorplan
table (specification, Floorplan), scaled to the core, and ``flow/pins.tcl`` puts the pins on the
south and west edges. No standard cell is bound to a region, so the global placement, which is
timing- and routability-driven, decides where each unit's logic lies. Over the routed layouts so far
the setup slack at SS ranged from +30.1 ps to -120.3 ps (-238.7 ps on the first 53% outline), on
changes as small as the outline, and every setup miss was in the string matcher's insert engine.
This run measures where each unit lies in six routed layouts and compares that with the region
table.

Method
------

``flow/unit_extents.tcl`` reads the database named by ``DB_FILE`` and prints the die, the core, the
box of every macro and, for each unit, its number of standard cells, the box between the 5th and
95th percentiles of the cell centres in x and in y, and the median x and y::

  DB_FILE=build/cataract/final.odb openroad -no_init -threads 4 -exit flow/unit_extents.tcl

Synthesis keeps the register names with their hierarchy
(``u_matcher.u_insert.g_bank[1].u_update.next_position[3]$_DFFE_PP_``), so a named cell belongs to
the unit in its name. The other cells, 82% to 85% of each layout (generic logic and the repair, hold
and slew buffers), are attributed by connection. In each round a cell without a unit takes the unit
found on most of its nets among the cells labelled before that round. Eight to twelve rounds label
every cell but the four tie cells at the ports. Clock nets and nets of more than 64 pins (scan
enable, resets) take no part, and the cells on clock nets are counted as the clock tree. The stage
registers of the top level (``pal_s2`` to ``pal_s4``, ``tok_s``, ``runs_s`` and ``dec_s``, 2,800
registers), the memory wrappers and the clock tree are printed as groups of their own and are left
out of the table. The script also prints each unit's figures from its named cells alone. Those
centres lie within 10 um of the attributed ones for most units and at most 21 um away (the insert
engine in layout 1), well below the moves discussed here. Each run took about 20 s on four threads.

The six layouts are the routed databases of these runs:

1. ``signoff-full``, the first synthesis (commit 421daa6), core 195.4 x 312.7 um.
2. ``route-matcher`` with 15 um clusters, the reworked matcher (commit aee8ef4), core 187.9 x
   300.8 um.
3. ``signoff-a0`` (commit 7bbb771), same core as 2.
4. ``signoff-a0b`` (commit 12f5e0a), same core as 2.
5. ``signoff-freeze``, the frozen A0 (commit ef0a0b7), core 189.0 x 302.4 um.
6. ``rtl-freeze``, the frozen RTL on the 53% outline with the grid taken, core 186.4 x 300.8 um.

The macros follow the same rules in every layout, so they move only with the core. Layouts 2 to 4
have identical macro boxes, and in layouts 4 to 6 every macro keeps its place against the core edges
(the history banks' west column lies at x = 70.2, 70.7 and 69.4 um).

Layout 6's database is in a newer schema (0.139) than the installed OpenROAD reads (0.129), so it
was measured with the flow's own OpenROAD executable (``tools/README.rst``). As a check, its final
DEF was read into OpenROAD with the platform's LEF files and measured again: the percentiles and
medians are the same, and the cell counts differ by at most four per unit, because a tied vote falls
by the order in which the nets are met.

Results
-------

Figures are in um, in each layout's own coordinates (the core starts at 2.16, 2.16). The centre is
the median x and y, and the box gives x from the 5th to the 95th percentile, then y. The slack and
worst endpoint come from the sign-off's figures for layouts 1 to 5 and from the flow's report on the
extracted layout for layout 6. The region under each unit's name is the one that the table gives it,
and ``in region`` is the share of its cells there.

====================  =========  ================  ================  ================  ================  ================  ================
Unit                  Figure     1 full            2 matcher         3 a0              4 a0b             5 frozen A0       6 53% outline
====================  =========  ================  ================  ================  ================  ================  ================
setup slack           ps         +30.1             +27.1             -110.6            +26.7             +27.1             -120.3
worst endpoint        unit       u_palette         u_palette         u_insert          u_palette         u_palette         u_insert
standard cells        count      135,766           132,056           136,036           132,076           134,394           131,654
u_matcher.u_insert    centre     105, 262          127, 244          126, 242          127, 244          132, 226          126, 228
(centre-south)        90% box    34-169, 206-303   88-166, 183-296   88-165, 183-297   88-166, 183-296   95-168, 163-292   90-164, 167-292
\                     in region  0%                2%                2%                2%                12%               8%
u_matcher.u_lookup    centre     125, 36           156, 133          156, 133          156, 133          158, 111          156, 132
(centre-south)        90% box    93-148, 9-64      129-181, 107-159  129-182, 107-159  129-181, 107-159  132-185, 80-133   128-181, 102-152
\                     in region  40%               99%               99%               99%               100%              98%
u_matcher.u_parse     centre     142, 165          95, 173           95, 173           95, 173           155, 140          53, 251
(north-east)          90% box    104-179, 59-231   66-152, 116-214   66-154, 116-218   66-152, 116-214   100-174, 47-173   11-152, 138-274
\                     in region  4%                3%                4%                3%                1%                1%
u_matcher.u_fetch     centre     87, 48            149, 126          148, 126          149, 126          146, 94           143, 114
(north-east)          90% box    38-147, 10-102    38-185, 105-165   37-185, 105-165   38-185, 105-165   114-186, 77-132   89-184, 98-153
\                     in region  0%                0%                0%                0%                0%                0%
u_matcher.u_compare   centre     72, 82            27, 228           27, 228           27, 228           38, 249           30, 211
(history channel)     90% box    34-100, 16-144    6-51, 192-258     6-52, 191-258     6-51, 192-258     10-63, 213-274    7-57, 182-243
\                     in region  5%                0%                0%                0%                1%                0%
u_palette             centre     35, 184           74, 53            74, 53            74, 53            39, 142           78, 52
(west strip)          90% box    7-154, 128-244    24-118, 9-102     24-117, 9-102     24-118, 9-102     9-70, 62-206      25-133, 9-99
\                     in region  88%               6%                6%                6%                75%               4%
u_indexmap            centre     179, 113          164, 79           165, 80           164, 79           131, 27           160, 82
(centre-south)        90% box    167-192, 103-165  122-178, 62-101   122-178, 63-101   122-178, 62-101   75-142, 6-44      115-182, 44-111
\                     in region  100%              99%               99%               99%               19%               100%
u_mode                centre     126, 127          37, 165           37, 166           37, 165           73, 76            37, 150
(centre-south)        90% box    24-153, 108-156   10-111, 110-197   10-102, 110-201   10-111, 110-197   22-110, 39-183    7-96, 124-178
\                     in region  87%               8%                7%                8%                55%               6%
u_packer              centre     152, 81           115, 88           116, 87           115, 88           117, 35           116, 83
(centre-south, band)  90% box    104-189, 7-99     34-183, 8-136     34-183, 8-135     34-183, 8-136     95-156, 5-80      62-182, 7-125
\                     in region  100%              73%               74%               73%               100%              95%
u_input               centre     42, 60            38, 54            38, 52            38, 54            40, 53            39, 37
(south band)          90% box    33-135, 6-101     18-95, 3-127      17-97, 3-128      18-95, 3-125      27-142, 3-104     16-111, 3-104
\                     in region  31%               44%               46%               44%               42%               51%
u_config              centre     5, 254            4, 158            4, 158            4, 158            5, 227            5, 187
(west strip)          90% box    2-12, 245-263     2-9, 135-175      2-8, 135-175      2-8, 135-175      2-12, 217-241     2-16, 179-201
\                     in region  100%              99%               99%               99%               100%              100%
====================  =========  ================  ================  ================  ================  ================  ================

The region borders are those of ``flow/macros.tcl`` as fractions of each core: the south band below
12% of the height, the west strip west of 32% of the width and above 32.8%, the centre band from 32%
to 66.7% of the width, the north-east east of the centre band above the foot of the chain banks, and
the history channel between the two history columns above their foot. The rest is centre-south. The
insert and lookup engines, the mode decision and the index-map coder are read against the
centre-south, the packer against the centre-south with the south band (its output stage), the parse
(which holds the chain walk) and the fetch (the hash logic) against the north-east, and the compare
(rotator and comparators) against the history channel.

Comparison with the region table
--------------------------------

Layouts 2 to 6 share the reworked matcher, and five units stay put across them: the input stage
(centres within 17 um), the insert engine (18 um), the lookup engine (22 um), the fetch (32 um) and
the compare (38 um). Each of them connects to fixed objects: the input stage to the south pins and
the block buffer, the insert engine to the head, chain and history banks, the lookup engine to the
head banks, the compare to the history banks and the block buffer, and the fetch to the block buffer
and to the lookup engine beside it (61 hashes of 15 bits).

The lookup engine, the configuration registers, the index-map coder (except in layout 5) and most of
the packer lie in their regions, and the input stage half in the south band and half beside the
block buffer that it writes. The other matcher engines do not. The compare is never in the history
channel (0% to 1% of its cells). It lies west of the history banks, so every read crosses the west
column, and the banks' 480 read-data registers sit there with it in layouts 2 to 4 and 6 (in layout
5 most of them are in the channel). The parse and the fetch have at most 4% of their cells in the
north-east. The insert engine has 2% to 12% in the centre-south and spreads over the north instead,
with 21% to 31% of its cells in the history channel and 12% to 15% in the table channel.

The other units move. Between layouts 4 and 5, and again between 5 and 6, the centre of the palette
unit moves by 96 and 98 um, the mode decision by 97 and 83 um, the parse by 68 and 151 um, the
index-map coder by 62 um both times, the packer by 53 and 48 um, and the configuration registers by
68 and 40 um along the west edge. Layouts 5 and 6 differ only in the outline (2.6 um narrower and
1.6 um lower), with the same RTL and the macros in the same places against the core edges. The
palette unit and the mode decision trade the west strip: the palette holds it in layouts 1 and 5
(88% and 75% of its cells) and lies in the south, beside the input stage, in layouts 2, 3, 4 and 6
(4% to 6%), where the mode decision takes the strip beside its predictor banks instead. The parse
lies in the centre, over the history channel, in layouts 2 to 4 (53% of its cells in the channel),
in the centre-south east of the history banks in layout 5, and in the north-west in layout 6.

What the moving units share is the lack of a macro where the table puts them. The palette unit, the
parse, the index-map coder and the packer have no macro of their own. The mode decision has the
predictor banks, but the table places them in the west strip with the palette unit and the mode
decision itself in the centre-south, so its connections pull it two ways. The parse talks to the
lookup engine in the east, the chain banks in the north-east and the compare in the north-west.
These units are tied mainly to each other, through the stage registers and the block buffer's shared
read bus, and the change of outline between layouts 5 and 6 was enough to put the whole group into
another arrangement.

Reading
-------

The slack does not follow the moving units. In the layouts that pass, the worst path is the palette
unit's own distance or accumulator logic at +26.7 ps to +30.1 ps, whether the palette lies in the
west strip (layouts 1 and 5) or in the south (layouts 2 and 4). Both misses are in the insert
engine's update loop::

  fail setup/func/SS: -0.11057 ns (at least 0), u_matcher.u_insert.string_bank[11]$_DFFE_PP_/QN to
    u_matcher.u_insert.g_bank[0].u_update.read_request$_DFF_P_/D; 37 of 39581 endpoints miss, by 1.639 ns in all
  u_matcher.u_insert.g_bank[0].u_update.remaining[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1476.1 1596.4 -120.3 (VIOLATED)

The first is layout 3's sign-off, the second layout 6's flow report.

The insert engine is the matcher engine whose connections pull it two ways: its history writes go to
the history channel and its head and chain accesses to the north-east. It holds the same stretched
place in every layout of the reworked matcher, a 90% box 73 to 77 um wide and 113 to 129 um tall
across the history banks' east column. Of the registers of its two update loops (``g_bank[0]`` and
``g_bank[1]``, the 61-way pick), 17% and 11% lie west of that column in layouts 2 to 4, 15% and 2%
in layout 5 and 15% and 7% in layout 6, and the rest lie east of it. The loop's paths can therefore
cross a macro column in every layout (the routed path of the old RTL crossed it six times,
``rtl-freeze``). Layout 5, which passes, has the engine farthest east.

Layouts 3 and 4 have the same placement, yet differ by 137 ps. Every register of layout 4 is where
it is in layout 2. In layout 3, 5,980 of the 19,131 registers sit elsewhere, by 0.36 um on average
and by more than 5 um for only 12. Layout 3 has 3,960 more cells (3,229 slew buffers against 1,064),
and the insert engine's count rises by 2,071. These are the buffers that the repair of the scan
enable added in that run. They raised the gcell edges over derated capacity to 3,040, against 1,798
in layout 2, and detoured a clock leaf in the north of the core (``route-matcher``). In layout 6 the
insert engine holds the latest clock pin of the tree::

    367.0         network latency u_packer.u_bits.accumulator[2]$_DFFE_PP_/CLK
            474.3 network latency u_matcher.u_insert.field[785]$_DFFE_PP_/CLK
  ---------------
    367.0   474.3 latency
            107.3 skew

The swing is therefore set after placement, by the clock tree and the buffers around an insert
engine that sits across the east history column in every layout. The units that move follow from the
region table being applied to macros and pins only. They change how crowded the north is, but
neither the position of the parse nor that of the palette unit separates the passing layouts from
the failing ones.

Not measured
------------

No timing, clock arrival or congestion was taken per unit in this run. The slack, the worst
endpoints and the clock latencies are quoted from the sign-off figures of layouts 1 to 5 and the
flow's report on layout 6. The layouts at -238.7 ps (the first 53% outline) and with the insert
engine's placement guide have no database left, so they were not measured. The attribution follows
nets, not hierarchy, so logic between two units that share many nets (the palette unit and the stage
registers, or the parse and the compare) is split by majority and their borders are approximate.
Layout 1 has the first synthesis's matcher (3,680 insert registers against 2,002 in layouts 2 to 4
and 2,112 in 5 and 6), so it is shown for reference and left out of the comparison of moves.
