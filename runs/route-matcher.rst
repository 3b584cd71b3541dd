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

Not run on this layout yet: the whole sign-off. Slack, electrical, clocks, routing and placement
were started on it, and the grid DRC, IR and logic items of ``signoff-full`` are expected to stay.
