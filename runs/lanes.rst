Lane count
==========

The palette unit's lane count (LANES, a package parameter from 3 to 6) sets the block interval at 384 / LANES cycles and was meant to bring the block near the planned 50,000 placed cells. Both values that the schedule allows without interleaving two blocks were synthesized from the RTL of commit aee8ef4 (after the string matcher's rework) with ``tools/synth.tcl``, slow corner, three threads.

======  =======  =========  ===========  ==============  ================
LANES   cells    registers  area (um2)   interval        frame rate
======  =======  =========  ===========  ==============  ================
4       97,305   19,131     24,941       96 cycles       60 Hz
3       93,987   18,696     24,469       128 cycles      45 Hz
======  =======  =========  ===========  ==============  ================

The area figures include the 11,524 um2 of SRAMs. Three lanes save 3,300 cells (3.4%), because the lanes are a small part of the block: the string matcher alone holds about 41,000 cells and the registers of the pipeline stages and tables dominate everywhere. Neither value comes near 50,000 cells, and three lanes would drop the product to 45 Hz, so LANES stays at 4 and the planned size is corrected to about 97,000 synthesized cells. About 19,000 of them are inverters behind the QN-only flip-flops, which the registers need because they keep the RTL's polarity for the equivalence checks. LANES = 5 or 6 were not tried, since they need two blocks interleaved in the palette unit and a new review.

The first synthesis (runs/synth-first.rst) gave 108,338 cells with the matcher before its rework.
