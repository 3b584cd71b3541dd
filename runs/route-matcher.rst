Layout of the reworked matcher
==============================

Once the string matcher's rework landed (commit aee8ef4), ``make final`` took the new RTL from
synthesis to the GDS with no other change: 97,305 cells and 19,131 registers, an outline of
187.9 x 300.8 um, and the same clock tree, routing and repair scripts as ``route-first``. Each stage
took under 40 s on eight threads, and the whole flow about four minutes.

Failing case
------------

The routed layout missed setup by 157.1 ps at SS (TNS -2,802.7 ps), and 18 register clock pins
switched in up to 241.7 ps against the 80 ps limit. ``flow/report_stage.tcl`` on the final layout::

  u_matcher.u_insert.g_bank[0].u_update.read_request$_DFF_P_/D ...  1389.7 1546.8 -157.1 (VIOLATED)
  arrival of core_clk at SS: 349.0, mean 360.0, 441.5 ps
  clock slew at SS 241.7 ps at u_matcher.u_insert.field[591]$_DFFE_PP_/CLK

All the slow pins hang on one leaf net, ``clknet_leaf_133_core_clk``, whose 31 registers of
``u_matcher.u_insert`` lie in two groups 23 um apart beside the head banks. After the tree the net
met its slew on estimated wires, but the north of the core is the most crowded part of the new
layout (3,467 gcell edges over the derated capacity, against 7 before the rework), and the routed
net came to 45 fF of wire. The late registers then made the setup miss.

Fix
---

The tree builder now keeps each leaf cluster within 15 um. The core_clk tree now has 960 buffers,
where the old netlist's had 600, with smaller leaf cells, and the SRAM clock buffers, which had copied the leaf's cell,
now take at least BUFx10: with every leaf below BUFx10 the first attempt found no leaf to copy and
stopped the clock-tree stage.

Results
-------

=====================================  ===============  ===============
Figure (final layout, extracted)       Clusters as set  15 um clusters
=====================================  ===============  ===============
setup WNS at SS                        -157.1 ps        +22.5 ps
setup TNS at SS                        -2,802.7 ps      0
hold WNS at SS                         +20.8 ps         +9.4 ps
hold WNS at FF                         +8.6 ps          +5.8 ps
worst clock-pin slew at SS             241.7 ps         65.1 ps
core_clk arrival at SS, least to most  349.0-441.5 ps   361.0-404.3 ps
cfg_clk mean arrival at SS             387.8 ps         399.0 ps
core_clk mean arrival at SS            360.0 ps         377.2 ps
edges over derated capacity            3,467            1,798
router violations                      0                0
hold cells                             5,461            5,476
standard-cell area                     17,969 um2       17,721 um2
=====================================  ===============  ===============

Overflow against the track count is 0 in both. Utilization is 52% of the core. The two clocks are
21.8 ps apart at SS and 5.3 ps apart at FF, within 30 ps, and 108 endpoints have less than 10 ps of
hold slack, against 13 on the old netlist, so B0 would touch more of them here.

The scan enable
---------------

Slack, electrical, clocks, routing and placement were signed off on the 15 um layout. All passed but
electrical, on 60 pins over the 150 ps slew limit in both modes::

  fail slew/func/SS: 60 pins over; worst rebuffer26818/A 0.2014 ns (at most 0.15)

These are the scan_en tree: its port buffer (a BUFx2) drives 19 BUFx8 at up to 201 ps. The constraints
hold scan_en at 0, and once they were read again after the tree, repair took the net for a constant
and never buffered it. The old netlist's tree met the limit by chance. ``flow/cts_repair.tcl`` now
frees scan_en again after reading the constraints, as the scan swap does, so both the tree and the
shift paths are repaired.

With scan_en free the repairs add buffers to its tree, and the crowded north of the core then pushed
one clock net into a detour. ``clknet_6_48__f_core_clk`` reaches a leaf buffer 30 um from its
siblings and routed to 29 fF, so that leaf switches in 98.8 ps at SS (limit 80 ps) and its
registers come 64 ps after the mean:

=============================  ===============  ===============  ================
Figure (final layout)          scan_en held     scan_en free     free, all levels
                                                                 with wide rules
=============================  ===============  ===============  ================
setup WNS at SS                +22.5 ps         -115.5 ps        -106.6 ps
setup TNS at SS                0                -1,971.1 ps      -1,337.0 ps
hold WNS at FF                 +5.8 ps          +6.1 ps          +5.2 ps
worst clock slew at SS         65.1 ps          98.8 ps          122.9 ps
core_clk arrival at SS, last   404.3 ps         443.0 ps         455.1 ps
edges over derated capacity    1,798            3,040            3,076
=============================  ===============  ===============  ================

Slack and electrical signed off on the layout with scan_en free: electrical passes, and setup fails
on the late registers of the detoured leaf::

  fail setup/func/SS: -0.11057 ns (at least 0), u_matcher.u_insert.string_bank[11]$_DFFE_PP_/QN to
    u_matcher.u_insert.g_bank[0].u_update.read_request$_DFF_P_/D; 37 of 39581 endpoints miss,
    by 1.639 ns in all

Hold is met in both modes (+8.9 ps at worst). Non-default rules on every level of the tree did not
help and were taken out again. The layout left
in the build is the one with scan_en free. Its clock routing in the crowded north is the open item
for this netlist: the outline was sized from cell area alone (53% at 187.9 x 300.8 um), while the
reworked matcher needs more routing than the old one. A larger outline or a lower placement density
around the head and history banks should come first, ahead of any change to the tree.
