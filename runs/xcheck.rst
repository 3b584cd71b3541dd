Four-state reset check
======================

``make xcheck`` runs ``tb/reset_xcheck_tb.sv`` on the RTL in four states, with the RTL files in the
order of ``design.json`` and the models in ``macros/``. Both resets are held for their minimum length
of four ``cfg_clk`` cycles from an unknown start. After four more ``cfg_clk`` cycles for the
synchronizers, the 20 control output bits must be known in each of 400 ``core_clk`` cycles. The
target fails unless the simulator exits with 0 and the testbench prints ``XCHECK PASS``.

On the current RTL the check passes in under a second.

Bad input
---------

To see that the check fails, it was run once on a copy of ``rtl/`` in a temporary folder, in which the
reset of ``m_axis_tkeep`` was removed from the output registers of ``cat_pack_out.sv``::

  make xcheck BUILD=$tmp/build RTL_FILES="<design.json's list with rtl/ replaced by $tmp/rtl/>"

The simulator exited with 1 and make failed. The testbench reported the unknown bits in every
checked cycle, at first with all other control outputs known and low, then with ``s_axis_tready``
high::

  control output unknown after reset: 000xxxxxxxx000000000
  control output unknown after reset: 100xxxxxxxx000000000
  XCHECK FAIL

=================================  ================  ==============  ============
RTL                                Simulator exit    Unknown cycles  Result
=================================  ================  ==============  ============
as written                         0                 0               XCHECK PASS
``m_axis_tkeep`` reset removed     1                 400             XCHECK FAIL
=================================  ================  ==============  ============

Limits
------

The testbench holds every input idle after reset. A control register whose next value is known
while idle is set within a cycle of the reset's end and cannot be caught here without its reset.
For example, ``m_axis_tvalid`` loads ``available`` (low) in the first cycle, and ``s_axil_bvalid``
clears while ``s_axil_bready`` is high. The keep bits load only with a beat, so they stay unknown.
Missing resets of the first kind are left to the testbench's reset tests and to the mutants.
