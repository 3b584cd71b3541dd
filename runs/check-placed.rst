Placed-design checks
====================

``make check-placed`` runs ``flow/check_placed.tcl`` on the placed database, with the slow-corner
Liberty and ``constraints/func.sdc``. It counts a fault for each of these, and fails if there is one:

- a warning while the constraints are read, such as an object list that matches nothing;
- an endpoint with neither a clocked check nor a max delay;
- a cell placement that the legality check rejects;
- a macro that is unplaced, reaches outside the core, overlaps another macro or has signal pins off
  the routing tracks of their layer;
- a supply pin without a net, or a supply net whose shapes are not all joined.

On the current tree the check finds no fault in 3 s. The endpoint check lists 18 data pins that no
clock reaches: the first stages of the two reset synchronizers and the 16 chain heads. Each is
bounded by the ``set_max_delay`` on ``core_rst_n``, ``cfg_rst_n`` or ``scan_in``, so a max path to it
is found and it counts as constrained.

Bad input
---------

To see that the check fails, it was run once on damaged copies in a temporary folder. In the copy of
the placed database one predictor bank was moved 1 nm up, one chain bank 20 um west onto its
neighbour and the block buffer 2 um west across the core edge, and the VDD pin of one input buffer
was disconnected. The copy of the constraints added a port that does not exist (``s_axis_tstrb``)
to the pixel-stream list and lost the two output delays of the bitstream::

  make check-placed OUT=$tmp FUNC_SDC=$tmp/func_bad.sdc -o $tmp/placed.def

It failed with 80 faults. The lines of the script::

  unconstrained: m_axis_tdata[0]
  unconstrained: m_axis_tvalid
  macro: u_bbuf.u_block_buffer.u_ram reaches outside the core
  macro: u_matcher.u_chain0.u_ram overlaps u_matcher.u_chain1.u_ram
  macro: u_mode.u_pred_row_start.u_ram has 100 pins off their tracks, such as rd_out[0]
  supply: input70/VDD is not connected
  placed design: 80 faults

The whole output is kept in ``tools/logs/check-placed-bad.txt``.

===================================  ==========================================================
Planted fault                        Reported
===================================  ==========================================================
``s_axis_tstrb`` in the constraints  1 constraint fault, the reader's warning
bitstream output delays removed      74 unconstrained ports (``m_axis_tdata``, ``m_axis_tkeep``,
                                     ``m_axis_tlast``, ``m_axis_tvalid``)
chain bank onto its neighbour        macro overlap, and the legality check failed on 684 cell
                                     overlaps
block buffer across the core edge    macro outside the core
predictor bank 1 nm up               100 pins off their M4 tracks
input buffer's VDD pin open          supply pin without a net
===================================  ==========================================================

Every planted fault was reported. The grid check of each supply net passed on the damaged copy,
because the grid's shapes were left whole, so only the query of every instance's supply pins
caught the open pin. The check reads the func constraints alone. The shift constraints are judged
by the early sign-off run, which covers both modes.
