Integration notes
=================

Cataract-SCC is delivered as a flat hard block, one instance per display head. This page lists what the chip top must provide and what it can rely on. Ports and registers are described in the interface document.

Clocks and resets
-----------------

core_clk runs at 891 MHz and cfg_clk at 445.5 MHz, divided from the same source so that every rising edge of cfg_clk coincides with a rising edge of core_clk. The block times the two clocks as one synchronous pair and has no synchronizer between them. The two clock pins must therefore arrive within 20 ps of each other at every corner. The block's constraints add 20 ps of setup and hold uncertainty between the clocks for this difference, and inside the block both trees are built to one insertion delay, with at most 30 ps between the clocks at the registers that cross.

core_rst_n and cfg_rst_n are asynchronous and active low. Each must be held low for at least 4 cycles of its own clock. Either reset can be applied alone.

Pins
----

Both AXI4-Stream interfaces are on the south edge in the frame-fetch neighbor's frozen order (the specification's Floorplan section gives it), so the input and output buses cross inside the block, not in the top. The AXI4-Lite port, the clocks, the resets and the scan port are on the west edge. North and east carry no pins. Port budgets are counted from the mean clock arrival at the block's registers:

============================= =========== ============ ============
interface                     clock       input delay  output delay
============================= =========== ============ ============
pixel input (s_axis)          core_clk    450 ps       450 ps
bitstream (m_axis)            core_clk    560 ps       560 ps
configuration (s_axil)        cfg_clk     1,000 ps     1,000 ps
scan (shift mode)             both 10 ns  4,000 ps     4,000 ps
============================= =========== ============ ============

Inputs are taken as driven by BUFx2_ASAP7_75t_R, and outputs as loaded with 5 fF (10 fF on the bitstream).

Power
-----

The block's supply pins are its M9 straps (VDD and VSS, 1.6 um wide at a 21.6 um pitch). Signals use M2 to M7 only. The block's grid covers most of M8 (1.6 um straps at a 2.7 um pitch), so the top may route over the block on M9 between the straps. The static drop figures of the sign-off assume one bump of each rail every 43.2 um across and 50 um along the straps. The memories are taken at 4 mW per history bank, 3 mW for the block buffer, 2.5 mW per head or chain bank and 0.5 mW per predictor bank, to which the sign-off adds each macro's Liberty power (about 2.5 mW).

Test
----

Scan has 16 chains: chain 0 holds the cfg_clk registers and chains 1 to 15 the core_clk registers. In shift mode both clocks run at 100 MHz, scan_en and scan_mode are high, every clock gate is open and both synchronized resets are held inactive. scan_en and scan_mode must be held low in functional operation.

Views
-----

Two revisions are delivered. A0 is the base layout and B0 is A0 with the hold and slew ECO of ``eco/b0.tcl``, which adds 20 buffers and changes nothing else, so both have the same outline, pins, clock trees and LEF. ``make handoff`` writes the views of each under ``build/handoff/a0`` and ``build/handoff/b0``:

============================== ===========================================================
file                           contents
============================== ===========================================================
``cataract.gds``               the layout, the SRAMs left as their LEF abstracts
``cataract.lef``               the abstract, with the M9 supply straps as pins
``cataract_SS.lib``            timing model at SS, likewise ``_TT`` and ``_FF``
``cataract.v``                 the netlist without taps and fillers
``cataract.spef``              the flow's extraction of the layout
``cataract_func.sdc``          the constraints of the mode, flat, likewise ``_shift``
============================== ===========================================================

The timing models are written one corner to a session, from constraints without the ports' driving cells, so that the parent's own drivers are not counted twice. B0's constraints carry its 10 ps of hold uncertainty and 110 ps slew limit. The timing and drop summaries of both revisions are in the sign-off records of ``runs/`` (``signoff-freeze`` and ``b0-eco``).
