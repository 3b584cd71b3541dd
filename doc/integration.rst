Integration notes
=================

Cataract-SCC is delivered as a flat hard block, one instance per display head, in two revisions. A0 is the base layout and B0 is A0 with the hold and slew ECO. Ports and registers are described in Cataract-SCC interface, and the coding rules in Cataract-SCC specification.

Coding
------

The block codes one 8x8 block every 96 core cycles at four clustering lanes, which carries 3840x2160 at 60 Hz. The string matcher's head table holds 1,024 buckets, against the 2,048 that the Memories requirement asks for, and this target is open. Both head banks hold the whole table, so that the parse gets two lookups a cycle and every block stays within the interval. Strings whose hashes agree in bits 9:0 share a bucket, where 2,048 buckets would also part them by bit 10, so a later string can replace an entry that a larger table would keep, and a match on it is then lost. The bitstream format and the decoder do not depend on the table's size.

Clocks
------

core_clk runs at 891 MHz and cfg_clk at 445.5 MHz. cfg_clk must be divided from the source of core_clk so that every rising edge of cfg_clk coincides with a rising edge of core_clk, because the block times the two clocks as one synchronous pair and has no synchronizer between them. The two clock pins must arrive within 20 ps of each other at every corner and in both modes. The constraints of both modes add these 20 ps to the uncertainty between the clocks: 54 ps for setup, and 25 ps for hold in A0 and 30 ps in B0.

Inside the block both trees are built to one insertion delay. The mean clock arrival at the port registers, which the port budgets count from, is given below from the clocks check of A0's whole sign-off. B0 keeps A0's trees.

========= ======== ======== ========
clock     SS       TT       FF
========= ======== ======== ========
core_clk  461.9 ps 321.3 ps 242.2 ps
cfg_clk   458.5 ps 321.3 ps 239.2 ps
========= ======== ======== ========

The top can rely on the following:

- At the registers of every path between the clocks, the two arrivals differ by at most 30 ps. The project's skew check compares the launch and capture clock pins of every such register pair, late arrivals at SS and early ones at FF, in both modes. On A0 the worst pair is 9.1 ps apart (SS, func and shift, from ``u_config.esc_threshold[8]`` to ``u_ctrl.frame_cfg[21]``), and 2.3 ps at FF.
- The port registers of each interface are clocked within 15 ps of their clock's mean arrival at every corner in func (10.5 ps at worst, core_clk at SS), and within 15 ps in shift (9.8 ps).
- The slew is at most 73.8 ps at every pin of both trees (SS, func), against 80 ps. The 13 macros hang on the register tree, each behind its own clock gate and a buffer.

Resets
------

core_rst_n and cfg_rst_n are asynchronous and active low. Each must be held low for at least four cycles of its own clock, 4.49 ns for core_rst_n and 8.98 ns for cfg_rst_n, and either can be applied alone. Each pin is timed only by a maximum delay of one core period (1,122.3 ps, or 10 ns in shift mode) to its two-flop synchronizer.

A reset of one domain does not reset the block's neighbors, so the top must take care of the transfers that it cuts off:

- A write or read that the block accepted and had not answered before cfg_rst_n gets no response, so the AXI4-Lite master must be reset with it.
- After core_rst_n the input counts blocks from the first beat that it takes, so the frame-fetch neighbor must be reset with the core and start again at beat 0 of a block. A sender that goes on in mid-block stays out of step, and the block drops every later frame without a sign at the ports or in STATUS, until the sender has sent the missing beats or another core_rst_n comes.
- A frame cut short by core_rst_n has no tlast beat, so the packetizer must drop the part that it has received.

Ports
-----

Both AXI4-Stream interfaces are on the south edge in the frame-fetch neighbor's frozen order (the specification's Floorplan section gives it), so the input and output buses cross inside the block, not in the top. The AXI4-Lite port, the clocks, the resets and the scan port are on the west edge. North and east carry no pins.

Port budgets count from the mean clock arrival at the block's registers:

============================= =========== ============ ============
interface                     clock       input delay  output delay
============================= =========== ============ ============
pixel input (s_axis)          core_clk    450 ps       450 ps
bitstream (m_axis)            core_clk    560 ps       560 ps
configuration (s_axil)        cfg_clk     1,000 ps     1,000 ps
scan (shift mode)             both 10 ns  4,000 ps     4,000 ps
============================= =========== ============ ============

An input must be valid at its pin no later than the input delay after that arrival, and the block makes each output valid at its pin the output delay before the next arrival. Both minimum delays are 0, so an input must not change before the block's mean clock arrival, and a register of the top that captures an output must be clocked no later than it. In shift mode the functional ports are bounded only by a maximum delay of 10 ns, and in functional mode the scan ports by one core period.

Inputs are taken as driven by BUFx2_ASAP7_75t_R, the clocks included, and outputs as loaded with 5 fF. The bitstream outputs (m_axis_tdata, m_axis_tkeep, m_axis_tvalid and m_axis_tlast) are loaded with 10 fF.

Power
-----

The block's supply pins are its M9 straps (VDD and VSS, 1.6 um wide at a 21.6 um pitch). Signals use M2 to M7 only. The block's grid covers most of M8 (1.6 um straps at a 2.7 um pitch), so the top may route over the block on M9 between the straps.

The static drop of the sign-off was computed with ideal supplies at the feed points below, in die coordinates (184.356 x 294.840 um, origin at the lower left). It stands for one 16 um bump of each rail on every second strap of its rail and on its eastmost strap, every 50 um along the straps, the two rails staggered by 25 um, and each bump feeds its strap at three points 7 um apart. The top must feed the straps at these places or more densely.

===== ===================================== ================================================== ======
rail  straps (x)                            bump centres along each strap (y)                  points
===== ===================================== ================================================== ======
VDD   11.16, 54.36, 97.56, 140.76, 162.36   30, 80, 130, 180, 230, 280                         90
VSS   7.56, 50.76, 93.96, 137.16, 180.36    55, 105, 155, 205, 255                             75
===== ===================================== ================================================== ======

The drop of the top's own grid and bumps up to these points adds to the block's, so the chip's budget must leave the block the share that it measured, which the drop table under Sign-off results gives for each rail. ``flow/feed_points.py`` writes the points from the final layout's straps. The analysis takes the power of the workload run at TT and adds to each macro's Liberty power (0.18 to 1.87 mW, since a macro is clocked only in cycles with an access) the power of the memory table: 4 mW per history bank, 3 mW for the block buffer, 2.5 mW per head or chain bank and 0.5 mW per predictor bank, 35 mW in all.

Test
----

Scan has 16 chains of SDFH flops, stitched by location after placement and ordered again leaf buffer by leaf buffer once the clock tree is built, so that few links join flops of two leaves. Chain ``i`` runs from scan_in[i] to scan_out[i]. Chain 0 holds the cfg_clk registers and chains 1 to 15 the core_clk registers. Chain 0 has 102 flops and the others 1,455 or 1,456 each. A test goes as follows:

1. scan_mode is held high for the whole test. It bypasses both reset synchronizers and holds both resets inactive, because the synchronizer flops are in the chains, so the reset pins have no effect.
2. To shift, scan_en is set high, which selects every flop's scan input and opens every clock gate. Both clocks run, because chain 0 shifts on cfg_clk, at up to 100 MHz and rising together within 20 ps, as the shift constraints assume. 1,456 edges load or unload the longest chain.
3. scan_in may change up to 4 ns after the block's mean clock arrival, and scan_out is valid 4 ns before the next edge.

The flop's QN output inverts, so a chain inverts or not according to its stitching. Chains 0, 4, 8, 12 and 15 do not invert, and the others do. ``make scan-shift`` traces the chains of the final layout, prints their clocks, lengths and polarity, and shifts a pattern through all of them in the final netlist, which passed on the layout of release 1.3 (21,931 flops, 2,912 cycles). Only the shift is constrained and simulated. No capture timing and no test patterns are delivered. scan_en and scan_mode must be held low in functional operation.

Revisions
---------

B0 is made by ``eco/b0.tcl`` on the routed A0 database. The script locks every placed cell, keeps registers, SRAMs, clock nets and their drivers untouched, and may only add or resize cells, which are legalized within 5 um. It added 2 buffers for slew and 1 hold buffer, rerouted 6 nets, and resized, moved or removed nothing. The B0 sign-off compared B0 with A0's final DEF and found these unchanged:

=========== ====================================================================
object      what stays as in A0
=========== ====================================================================
ports       the ports of the block
pins        the shapes of the pins
pin order   the edge and order of the pins
outline     die and core
clock tree  its cells, their places and the sinks
logic       the function, with only sizes, buffers, inverter pairs, cloned gates
            and swaps of like pins allowed to differ, and every register's name
placement   every cell of A0, none moved or removed
=========== ====================================================================

The top can therefore take B0 in place of A0 with the same floorplan, pin connections, clock insertion delays and scan chains. B0's LEF abstract has A0's outline and pins, and its obstructions differ only below M8, where the ECO placed its buffers and rerouted its 6 nets. B0's timing models and parasitics are its own.

Views
-----

``make handoff`` writes the views of each revision under ``build/handoff/a0`` and ``build/handoff/b0``:

============================== ===========================================================
file                           contents
============================== ===========================================================
``cataract.gds``               the layout, the SRAMs left as their LEF abstracts
``cataract.lef``               the abstract, with the M9 supply straps as pins
``cataract_SS.lib``            timing model at SS, likewise ``_TT`` and ``_FF``
``cataract.v``                 the netlist without taps and fillers
``cataract.spef``              the flow's extraction of the layout
``cataract_func.sdc``          the constraints of the mode, flat, likewise ``_shift``
``timing_summary.txt``         setup and hold WNS and TNS of each mode and corner, the
                               worst endpoints, slew, capacitance and fanout
``ir_summary.txt``             worst static drop of each rail with its place, and the
                               macro powers used
============================== ===========================================================

The timing models are written one corner to a session, from constraints without the ports' driving cells, so that the parent's own drivers are not counted twice. B0's constraints carry its 10 ps of hold uncertainty and 110 ps slew limit. The two summaries are read from the revision's whole sign-off run (``build/signoff`` for A0 and ``build/signoff-b0`` for B0) by ``flow/handoff_summary.py``. It fails when a section of the run is missing or cannot be read, and when the layout or constraints have changed since the run.

Sign-off results
----------------

The tables below come from the whole sign-off runs of A0 and B0 in the clean-checkout ``make signoff`` of release 1.3 (commit 7164419), whose summaries ``make handoff`` wrote. Both runs passed every check, so their verdict is SIGNOFF PASS. The SRAMs have typical-only timing and power views, so every slack, power and drop figure rests on them and is an estimate (marked e). The worst slew and capacitance are at standard-cell pins. No endpoint fails in either run, so setup and hold TNS are 0 in both modes at SS, TT and FF.

A0 timing:

================ ======================== ======================== ===============================
figure           func                     shift                    limit
================ ======================== ======================== ===============================
setup WNS        +39.0 ps at SS (e)       +5,602.1 ps at SS (e)    0, with 34 ps of uncertainty
hold WNS         +9.7 ps at FF (e)        +9.7 ps at FF (e)        0, with 5 ps of uncertainty
signal slew      110.1 ps at SS           110.1 ps at SS           150 ps
capacitance      7.07 fF at FF            7.07 fF at FF            23.04 fF (Liberty)
fanout           no limit set             no limit set
================ ======================== ======================== ===============================

The worst setup endpoint in func is a centroid sum of the palette unit (``u_palette.g_centroid[3].u_acc.sum[32]``), fed from its own pixel count, and the worst hold endpoint at FF is the scan input of a register of the compare unit's source block (``u_matcher.u_compare.source_n[72]``). The worst slew is on the scan_en branch to the block buffer's read-data clock gate, which B0 repairs.

A0 and B0 drop and power (the same in both, to the digits shown):

======================== ================ ====== ==================================================
figure                   value            limit  place
======================== ================ ====== ==================================================
VDD drop                 5.42 mV, 0.77%   2%     ``u_matcher.u_head1.u_ram``, (173.84, 271.82) um
                         (e)
VSS drop                 5.69 mV, 0.81%   2%     ``FILLER_1071_2990``, (163.89, 291.60) um
                         (e)
macro power in the drop  43.48 mW (e)            8.48 mW of Liberty power and 35.00 mW of the
                                                 memory table
total power              57.73 mW (e)            workload run at TT, mode func
======================== ================ ====== ==================================================

B0 timing:

================ ======================== ======================== ===============================
figure           func                     shift                    limit
================ ======================== ======================== ===============================
setup WNS        +39.0 ps at SS (e)       +5,604.1 ps at SS (e)    0, with 34 ps of uncertainty
hold WNS         +4.7 ps at FF (e)        +4.7 ps at FF (e)        0, with 10 ps of uncertainty
signal slew      101.9 ps at SS           101.9 ps at SS           110 ps
capacitance      7.07 fF at FF            7.07 fF at FF            23.04 fF (Liberty)
fanout           no limit set             no limit set
================ ======================== ======================== ===============================

The ECO touched 0.003% of the instances (limit 3%), and hold buffers take 3.41% of the standard-cell area (limit 10%), which only the ECO script measures.
