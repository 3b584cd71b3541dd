First placement
===============

The first placement of the full netlist (108,338 cells at LANES = 4) used the outline that the
first synthesis set: a core of 195.4 x 312.7 um in a die of 199.7 x 317.0 um. The 13 SRAMs sit as
the floorplan table places them, scaled to this core, and the 23,175 flip-flops became scan flops
in 16 chains (chain 0 with the 102 configuration flops, chains 1 to 15 with 1,538 core flops each).

Timing
------

The first run placed without a setup repair of its own and read -71.8 ps at the slow corner, with
ideal clocks, 5% OCV and 34 ps of uncertainty. The packer's field assembly and the palette unit's
accumulators failed. A setup repair on the legal placement, followed by detailed placement again,
now closes the stage:

=========================  =================  ================
Slow corner, func, placed  Before the repair  After the repair
=========================  =================  ================
worst setup slack          -71.8 ps           +21.6 ps
total negative slack       -471.9 ps          0 ps
=========================  =================  ================

The latest RTL reads +20.6 ps and 0 ps after the same flow. Its five worst paths, all in the palette
unit::

  u_palette.g_lane[2].u_lane.centroids[220]  ->  g_lane[2].u_lane.g_distance[7].u_sad.distance[10]  20.6
  u_palette.g_centroid[4].u_acc.sum[26]      ->  g_centroid[4].u_acc.sum[31]                         20.8
  u_palette.g_lane[2].u_lane.centroids[50]   ->  g_lane[2].u_lane.g_distance[1].u_sad.distance[10]  20.9
  u_palette.g_lane[0].u_lane.pixel[10]       ->  g_centroid[2].u_acc.sum[33]                         21.5
  u_palette.g_lane[0].u_lane.nearest[5]      ->  g_centroid[5].u_acc.sum[49]                         22.4

These are the centroid fan-out to the distance units and the accumulators behind the argmin, as the
plan expected.

Area and run time
-----------------

The placed utilization is 49.9% of the core, against 53% once routed, which leaves about 6% of the
cell area for the clock tree and hold repair. Each stage took under 40 s on four threads:

==========================  ======
Step                        Time
==========================  ======
synthesis                   15 s
floorplan, four steps       8 s
global placement            31 s
repair of slews             9 s
detailed placement, repair  37 s
==========================  ======

Checks
------

``make check-floorplan`` passes its eight checks. The early sign-off run on the placed DEF passes
lock, taps, sdc, constrained and exceptions in both modes (5.5 minutes).

Not checked yet: timing with a clock tree, hold at the fast corner, routing congestion, and the
shift mode's timing beyond the constraint checks.
