First routing
=============

The first routed layouts were built from the clock tree of the first clock-tree run, on signal layers
M2 to M7, with the platform's 25% derating of every routing layer for global routing. Each run went
from the floorplan to the GDS in under four minutes on eight threads.

Repair on global routes
-----------------------

The flow's own repair after global routing treats setup and hold in one call and with the platform's
list of barred cells, so it could not use the hold buffers. In the first routed run it inserted
2,542 ordinary buffers for 144 endpoints under 10 ps of hold slack. ``flow/grt_repair.tcl`` replaces
it. Inside an incremental session of the router it repairs slews and setup, then hold with the
HB1xp67 to HB4xp67 hold buffers freed, and legalizes before the changed nets are routed again.

The hold buffers are weak. On the layout that went to sign-off, 538 HB1xp67 outputs, 21 outputs of
HB2xp67 and HB3xp67 and one inverter switched slower than 110 ps at SS. That is legal in A0 (150 ps), but B0's limit
would touch every one of them. The repairs after the tree now run under B0's limit of 110 ps and set
the constraints' limit of 150 ps again afterwards. The first run with this change left five pins over
150 ps, behind a CKINVDCx20 that setup repair had hung on an AND3x1, so slews are repaired once more
between setup and hold repair. The next run had no driver over 110 ps (``signoff-full`` has the
figures).

Router violations
-----------------

With the new repair, detailed routing ended with 7 violations (``5_route_drc.rpt``)::

  violation type: Metal Spacing
    srcs: inst:u_mode.u_pred_current.u_ram inst:u_mode.u_pred_row_start.u_ram
    bbox = (2.1600, 115.9360) - (8.2400, 115.9680) on Layer M4
  violation type: Metal Spacing
    srcs: net:_023944_ inst:u_matcher.u_history2.u_ram
    bbox = (90.5700, 230.7840) - (90.5940, 230.8320) on Layer M4

All seven lie on M4 where two macros abut: the two predictor banks, and each pair of stacked history,
head and chain banks. The M4 pins nearest the common edge leave no room for a wire or for the other
macro's obstruction. The routes of the run before had closed by chance. ``flow/macros.tcl`` now
keeps stacked macros 2 um apart, which is two halos, so no row is cut into slivers. The outline and
the floorplan checks are unchanged, and the next route closed with no violation.

Results
-------

Global routing overflow is counted against the track count of each gcell edge. In every run some
edges exceed the derated capacity while keeping free tracks, and none exceeds the track count.

=============================  ================  ===============  ===============
Figure                         Stock repair      Own repair       Macros apart
=============================  ================  ===============  ===============
edges over derated capacity    113               120              7
router violations              0                 7                0
setup WNS at SS                +20.5 ps (grt)    +24.7 ps         +31.3 ps
hold WNS at SS                 (not extracted)   +18.3 ps         +18.5 ps
hold WNS at FF                 +10.2 ps (grt)    +6.9 ps          +7.8 ps
hold cells                     not counted       6,163            4,799
hold cell area                 not counted       380.5 um2        295.0 um2
standard-cell area             19,553 um2        19,551 um2       19,180 um2
=============================  ================  ===============  ===============

The last column is the layout that went to sign-off, with the SRAM clock fix of the clock-tree run.
Its timing at the final report, with the extracted SPEF read at both corners, is +31.3 ps of setup
slack and 0 ps TNS at SS, +18.5 ps of hold slack at SS and +7.8 ps at FF, with 19 endpoints under
10 ps of hold slack. Utilization is 50.3% of the core (cells, taps and macros), under the 53% that
the outline was sized for, because the scan netlist grew by 11% through placement, the tree and the
repairs, where the outline allowed 20%.

Metal fill is not inserted, because the platform gives no fill rules for ASAP7. Filler cells are
placed after routing, and decap cells are left out because their M1 obstructions would sit among
wires that are already routed.
