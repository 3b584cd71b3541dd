Floorplan check on a bad layout
===============================

``flow/check_floorplan.py`` holds a placed DEF and the flow settings to the floorplan and scan
targets. To see that it catches faults, it was run once on ``tests/cases/floorplan_bad``, a small
DEF with a square core, the block buffer's pins against the west edge, a head bank turned by 90
degrees, a data pin on the north edge and the clock on the east edge, one scan chain that ends on a
reset synchronizer's first stage and a signal wire on M8::

  python3 flow/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
    --config flow/config.mk --outline tests/cases/floorplan_bad/outline.mk

It exited with 1. The lines that matter::

  FAIL outline 1.6:1
    core is 100.01 x 100.01 um, height to width 1.000 against 1.6
  FAIL utilization 22.6% (53% once routed)
  FAIL macro pins face open channels
    u_bbuf.u_block_buffer.u_ram faces the core's west edge
    u_matcher.u_head0.u_ram is turned (E); its pins must stay on a vertical edge
  FAIL pin sides and the frozen south order
    cfg_clk is not on the west edge
    s_axis_tvalid is not on the south edge
  FAIL 1 scan chains over 1 scan flops
    chain 0 ends on the synchronizer stage u_cfg_reset.sync_n[0]$_DFF_P_
  FAIL signal routing on M1 to M7
    a signal wire uses M8
  2 passed, 6 failed

Every planted fault was reported. The two checks that passed (macros inside the core and apart,
halos clear) had no fault planted. On the placed layout of the full design the same command
(``make check-floorplan``) passes all eight checks.
