First clock tree
================

The first tree was built on the placed database of the 108,338-cell netlist that the first placement
used (commit 421daa6 with the string matcher as it was synthesized then). Clock wires were estimated
on M5, the 13 SRAM clock pins were taken off core_clk before the tree and hung on it afterwards, and
the tree builder was held to 60 ps of slew at the clock pins and 30 ps of skew.

Failing case
------------

Each clock came out balanced on its own, but not against the other. ``flow/report_stage.tcl`` on
the database after the tree, at SS::

  Clock cfg_clk     86.3   103.3 latency
  Clock core_clk   348.1   419.8 latency

The 102 configuration registers sit two buffer levels from their port and the 23,073 core registers
seven levels from theirs, so cfg_clk arrived about 290 ps before core_clk. Every configuration copy
in the core domain (``u_ctrl.frame_cfg``) then missed hold by up to 237.7 ps, and the first hold
repair padded these paths instead of the tree. This breaks the rule that both clocks reach the
crossing registers within 30 ps of each other.

Fix
---

``flow/cts_repair.tcl`` now puts a chain of the core tree's root cell (BUFx12f) between the cfg_clk
port and its tree. The chain grows one buffer at a time until the mean late arrival of the
configuration registers at SS is within half a buffer delay of the core registers' mean. Because
the chain uses the same cell as the core trunk, it tracks the core tree from SS to FF without a
second adjustment. The final layout has 14 chain buffers.

Each SRAM clock pin is driven by a buffer of its own, fed from the same net as the nearest leaf
buffer, so the macro is clocked with the registers around it. A first version copied whatever leaf
was nearest, and a BUFx5 copy left 84.9 ps of slew at ``u_matcher.u_history2.u_ram/clk`` against
the 80 ps limit. The buffer is now the leaf's cell, but never smaller than BUFx10.

Results
-------

Clock latency at the registers after the tree, as ``report_clock_latency`` gives it (early derate
on the least, late derate on the largest), with placement estimates:

===========================  ===============  ===============
Figure                       Separate trees   With chain
===========================  ===============  ===============
core_clk at SS               348.1-419.8 ps   348.1-419.8 ps
cfg_clk at SS                86.3-103.3 ps    375.8-429.0 ps
core_clk at FF               192.1-241.5 ps   192.1-241.5 ps
cfg_clk at FF                45.5-54.6 ps     199.7-227.8 ps
worst hold slack, no repair  -237.7 ps        -35.4 ps
setup WNS at SS, repaired    +22.1 ps         +21.8 ps
hold WNS at FF, repaired     +8.5 ps          +9.7 ps
===========================  ===============  ===============

The chain's own measure, the mean late arrival at SS, put the two clocks 17.8 ps apart at SS and
0.1 ps apart at FF.

The same tree on the routed and extracted layout (``build/cataract/final_timing.txt``) puts the
clocks 18.8 ps apart at SS and 3.6 ps apart at FF, with 23.6 ps of skew among the core registers at
SS and 20.1 ps at FF, and at most 59.4 ps of slew on any clock pin at SS.

Not checked here: the port registers' distance from the mean arrival, which the sign-off run judges,
and the shift mode's clocks.
