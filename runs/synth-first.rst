First synthesis
===============

The first synthesis of the complete RTL at LANES = 4 gave 108,308 cells, 23,175 of them flip-flops,
and 15,395 um2 of standard cells beside the 13 SRAMs. The plan expected about 50,000 cells, clock
tree and repair buffers included, so the netlist is more than twice the estimate before any of
those are added. The run used the slow corner (SS, 0.63 V, 100 C) with LVT, RVT and SLVT cells and
``constraints/func.sdc``. Registers keep their RTL names and polarity.

Cells
-----

=======================  =========  ==========
Kind                     Cells      Area (um2)
=======================  =========  ==========
other logic                 54,924       6,712
inverters and buffers       26,692       1,265
flip-flops                  23,175       6,761
adder cells                  3,482         656
tie cells, clock gate           22           1
standard cells             108,295      15,395
SRAM macros                     13      11,524
=======================  =========  ==========

The SRAM area is that of the LEF outlines. Of the inverters, 19,813 sit on flip-flop outputs. Every
ASAP7 flip-flop has only an inverted output (QN), and the registers keep the RTL's polarity so that
the equivalence checks can pair them by name, so nearly every register bit costs an inverter.

The thresholds are 87.5% RVT, 7.2% LVT and 5.3% SLVT by cell count, well inside the SLVT limit of
35%.

Registers by unit
-----------------

=================================  ==========
Unit                               Flip-flops
=================================  ==========
string matcher (u_matcher)             12,412
palette unit (u_palette)                3,416
stage registers of the top              2,800
mode decision (u_mode)                  1,902
packer (u_packer)                       1,423
input (u_input)                           407
index-map coder (u_indexmap)              325
block buffer control (u_bbuf)             249
interval control (u_ctrl)                 137
configuration (u_config)                  100
reset synchronizers                         4
=================================  ==========

The string matcher alone holds more registers than the plan gave it cells (10,000).

Outline
-------

The outline follows from this netlist. Scan flops add 1,689 um2, and the clock tree, hold and repair
buffers are taken as 20% of the scan netlist, which gives 20,502 um2 of routed cells. With 338 um2
of taps and 11,524 um2 of SRAMs at 53% utilization and a height of 1.6 times the width, the core is
195.4 x 312.7 um and the die 199.7 x 317.0 um, against the planned 156 x 250 um. The floorplan
regions scale by 1.25 in both directions.

Timing
------

Synthesis estimated the 1,122 ps clock as met with 5 ps to spare. Its own report with ideal clocks
and wires by fan-out alone showed -90 ps, on the centroid accumulators of the palette unit.

Open points
-----------

- ``rtl/cat_match_insert.sv`` reads ``links`` past the end of its range [60:0] (line 265), where
  simulation gives x and the netlist any value.
- A later synthesis of the matcher while it was being edited kept only the head banks: the four
  chain banks had no reader and were removed, and the floorplan stopped on the missing macros.
