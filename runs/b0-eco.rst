B0 hold and slew ECO
====================

B0 is the routed A0 layout of commit ef0a0b7 changed by ``eco/b0.tcl`` for the B0 targets: 10 ps of
hold uncertainty (30 ps between core_clk and cfg_clk) and 110 ps of transition on signal nets. The
targets stand in ``constraints/b0/func.sdc`` and ``constraints/b0/shift.sdc``, which source the A0
constraints of their mode and tighten them. Setup uncertainty (34 ps) and the 80 ps clock limit are
unchanged. ``make b0`` runs the script on ``build/cataract/final.odb`` with the flow's extraction of
it, and merges the GDS with the flow's own step on a variant of its own (``b0``). The results are in
``build/b0``: ``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``final.gds`` and
``a0_start.def``, the copy of A0's DEF that the frozen checks compare with. ``make signoff-b0`` signs
B0 off with ``signoff/cataract_b0.toml``.

This run used copies of the A0 database, DEF and SPEF, and the A0 target was held back::

  make -f Makefile -f eco/eco.mk b0 -o $copy/a0/final.def OUT=$copy/a0 B0_OUT=$copy/b0 \
    ORFS_WORK=$copy/orfs A0_SPEF=$copy/a0_flow.spef

``make b0`` took about a minute: the script 35 to 50 s and 3.4 GB on four threads, and the GDS
merge 20 s. A second run gave the same DEF and netlist, byte for byte.

Starting point
--------------

A0 was repaired with a 10 ps hold margin and to 110 ps of slew, so under the B0 constraints it
already meets hold at both corners. The ECO's session found five endpoints under 5 ps of hold slack
at FF, all of them AXI4-Lite read registers (``u_config.s_axil_rdata[19]`` at +2.1 ps the worst),
and seven pins over 110 ps at SS, the worst at 124.0 ps on the input of ``remap39605``. Setup had
+19.8 ps at SS on the flow's extraction.

The change
----------

The script removes the fill, starts an incremental global route, locks every placed cell and marks
registers, SRAMs, clock nets and their drivers dont_touch. It repairs slew 5% inside the limit and
hold to 5 ps past the B0 uncertainty, with 10 ps of setup slack kept, because new nets carry no
extracted parasitics until the route. Hold repair may use the HB*xp67 cells, which the flow's
settings bar elsewhere. The hold repair also sees the scan inputs' hold check of the shift mode, as
the flow's own repairs do. New and resized cells are legalized around the locked ones (within
5 um), the wires of every net whose pins changed or moved are removed, and the router routes them
again. A0's own fill goes back in, decaps included: the platform adds the RVT and SLVT fillers and
decaps to the flow's list, so A0 carries 16 fill masters.

The router's hold repair also pads endpoints that already meet the margin. The first run added
1,366 hold buffers that way (1.0% of the instances touched, 2.32% hold-buffer area) where six mend
every endpoint under the margin. ``tools/eco.mk`` now keeps the repair to those endpoints.

The script printed::

  A0 start at SS: setup WNS 19.8 ps, hold WNS 17.0 ps
  A0 start at FF: setup WNS 308.8 ps, hold WNS 2.1 ps
  A0 start: max signal slew 124.0 ps at remap39605/A
  A0 start: limit violations: slew 7, capacitance 0, fanout 0
  B0 nets rerouted: 40
  B0 antenna violations: 0
  B0 routed at SS: setup WNS 19.8 ps, hold WNS 17.0 ps
  B0 routed at FF: setup WNS 308.8 ps, hold WNS 5.9 ps
  B0 routed: max signal slew 104.2 ps at _107830_/A
  B0 routed: limit violations: slew 0, capacitance 0, fanout 0
  B0 instances added 20, resized 0, moved 0 (largest move 0.000 um), removed 0
  B0 touched 20 of 134427 instances, 0.015% (limit 3%)
  B0 hold buffers 5462 cells, 340.6 um2 of 18027.6 um2 standard cells, 1.89% (limit 10%)

The 20 new cells are 14 buffers on the slow nets (``load_slew*`` and one ``wire*``) and six HB1xp67
hold buffers. No cell was resized or moved. The router ended with no violation after two
iterations, and the GDS merge gave the same warnings as A0's (the SRAMs have no GDS).

Results
-------

The first column is A0 under the B0 constraints in the ECO's session, on the flow's extraction.
The last is the sign-off run on B0, one session for each mode and corner, on its own extraction.

==============================  ===============  ===============  ===============
Figure                          A0, B0 limits    B0, ECO session  B0, sign-off
==============================  ===============  ===============  ===============
setup WNS at SS (func)          +19.8 ps         +19.8 ps         +27.1 ps
hold WNS at FF (func)           +2.1 ps          +5.9 ps          +5.5 ps
hold WNS at FF (shift)          not timed        not timed        +5.7 ps
max signal slew                 124.0 ps         104.2 ps         103.8 ps
pins over 110 ps                7                0                0
instances touched               0                20 (0.015%)      20 (0.015%)
hold-buffer area                1.89%            1.89%            not measured
router violations               0                0                0
==============================  ===============  ===============  ===============

The sign-off command ran six checks on B0, from a copy of the configuration whose files named the
copies. It ran on two jobs, because a whole A0 sign-off ran beside it::

  signoff run $copy/cataract_b0.toml --only frozen,slack,electrical,clocks,placement,routing -j 2

All six passed, in 48 minutes::

  PASS  placement    4 of 4 items passed, 108 s
  PASS  frozen       7 of 7 items passed, 329 s
  PASS  electrical   13 of 13 items passed, 1297 s
  PASS  slack        36 of 36 items passed, 1300 s
  PASS  routing      5 of 5 items passed, 2026 s
  PASS  clocks       16 of 16 items passed, 2914 s
  figures: ... setup_slack_ns=0.027106 hold_slack_ns=0.005452

The frozen check counted 20 cells added, none resized, moved or removed, and 43 nets rerouted, with
ports, pins, pin order, outline, clock tree, logic and placement kept. The worst hold endpoints are
``u_config.s_axil_rvalid`` from the ``s_axil_rready`` port at FF in func (+5.5 ps) and
``u_config.s_axil_rdata[7]`` from a status counter in shift (+5.7 ps). Clock-pin slew is 39.1 ps at
TT, skew 25.4 ps and port skew 9.9 ps. The configuration's goal on the touched share gave 0.0149%
in a second run of frozen, placement and goals.

Whole sign-off
--------------

Once A0 was signed off, ``make b0`` ran in the project's own build (the same DEF, byte for byte) and
the whole B0 sign-off ran on it, with ``--record`` so that its figures went into
``runs/signoff.csv`` under ``cataract_b0``::

  signoff run signoff/cataract_b0.toml --record -j 8 --out build/signoff-b0

It ended in SIGNOFF PASS after 31 minutes, with 29 checks passed and antenna, rebuilt, levels,
faults and record not applicable::

  PASS  frozen       7 of 7 items passed, 469 s
  PASS  electrical   13 of 13 items passed, 733 s
  PASS  slack        36 of 36 items passed, 738 s
  PASS  drc          3 of 3 items passed, 1825 s
  PASS  mutants      2 of 2 items passed, 1862 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS cataract_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +27.1 ps at SS and hold +5.5 ps at FF in func (+5.7 ps in shift) against the B0 hold
uncertainty, the worst signal slew 103.8 ps at SS against 110 ps, the drop 1.52% on VDD and 0.98% on
VSS, and the DRC deck found no marker outside the stock classes on its 124 windows. The goal on the
touched share read 0.0149%. The clock trees are A0's, and the project's clock checks on B0 with the
run's parasitics gave::

  CHECK clock_slew PASS worst 65.0 ps at clkbuf_leaf_0_core_clk/A, SS func (limit 80 ps)
  CHECK clock_skew PASS worst 23.8 ps at SS shift, u_config.s_axil_rdata[20]$_DFFE_PP_/CLK to dec_s4[58]$_DFF_P_/CLK (limit 30 ps)

=================================  ==============  ==============
Figure                             Limit           B0
=================================  ==============  ==============
instances touched                  3%              20, 0.015%
hold-buffer area                   10%             1.89%
setup WNS                          0               +27.1 ps
hold WNS, 10 ps uncertainty        0               +5.5 ps
signal slew                        110 ps          103.8 ps
clock pin slew, all corners        80 ps           65.0 ps
=================================  ==============  ==============

Not checked
-----------

The kit has no antenna rules, so the sign-off's antenna check does not apply, and the script's own
antenna check found no violation on the rerouted nets. The hold-buffer share of the area is measured
only by the script. The DRC deck ran on 124 of the die's 620 windows. The SRAMs have typical-only
views, so paths, power and drop that rest on them are estimates. The ECO times both corners in one
session, and there a port's reference register is chosen over both corners: a session of FF alone
read the port path into ``u_input.land_data[67]`` at +2.3 ps, against over +5.9 ps in the ECO's
session, so the ECO did not pad it. The sign-off reads every port path at +5.5 ps or more.

The locked limits hold the A0 bars, and a configuration cannot tighten their clock entries, so the
sign-off's sdc check holds B0's constraints only to 5 ps of hold uncertainty and 150 ps of slew.
B0's 10 ps and 110 ps stand in its own constraints, which slack and electrical judge.
