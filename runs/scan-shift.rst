Scan shift on the final netlist
===============================

``make scan-shift`` writes the netlist of the final layout with ``flow/write_netlist.tcl`` and traces
the chains in the same database with ``flow/scan_chains.tcl``. The trace follows each chain back
from ``scan_out[i]`` through the scan inputs, across buffers and inverters, to ``scan_in[i]``. It
fails unless every scan flop is on exactly one chain, chain 0 holds only ``cfg_clk`` flops and chains
1 to 15 only ``core_clk`` flops. It writes the chain table and one probe for each flop, turned to the
polarity of ``scan_in``, for ``tb/scan_shift_tb.sv``.

The testbench holds ``scan_en`` and ``scan_mode`` high and both reset pins inactive, and runs both
clocks at 10 ns from an unknown state. It shifts random bits into all 16 chains for twice the
longest chain (2,538 cycles), so the first pattern is loaded and then shifted out by the second.
From the cycle in which a chain has filled, every bit at its ``scan_out`` is compared with the bit
that entered the chain as many cycles earlier, inverted where the chain inverts. Every flop is
compared in every cycle once its bit is known. An unknown or wrong bit is an error that names the
chain and the bit. The target fails unless the simulator exits with 0 and the testbench prints its
pass line. The simulation is limited to 600 s.

The run was made on a copy of the current final layout, with a build folder of its own::

  make scan-shift BUILD=$tmp/build OUT=$copy -o $copy/final.def

The whole target took 6.7 s, of which about 4 s were the simulation on four threads, and peaked at
845 MB. The trace found no fault, and the testbench passed::

  chain  0  cfg_clk     102 flops  non-inverting
  chain  1  core_clk   1268 flops  non-inverting
  chain  2  core_clk   1269 flops  inverting
  ...
  chain 15  core_clk   1269 flops  inverting
  scan chains: 16 chains, 19131 flops

  SCANSHIFT PASS chains=16 flops=19131 cycles=2538

The netlist that the sign-off command writes from the same layout passed as well, with another seed.

Bad input
---------

To see that the check fails, the target was run on damaged copies, each in its own build folder.
A damaged netlist or chain table was written into that folder and kept with ``-o``, and a damaged
database was given as ``OUT``. In the first copy the scan input of flop 600 of chain 7
(``u_mode.u_reuse.kept[380]``) was left open. The simulator exited with 1 and make failed::

  chain 7: flop 600 (probe 8313) holds x, expected 1 (cycle 601)
  chain 7: flop 601 (probe 8314) holds x, expected 1 (cycle 602)
  SCANSHIFT FAIL wrong_bits=1074346

=====================================================  ============================================
Input                                                  Result
=====================================================  ============================================
as written                                             ``SCANSHIFT PASS``, 0 wrong bits
netlist, scan input of chain 7 flop 600 open           ``SCANSHIFT FAIL``, 1,074,346 wrong bits
netlist, flops 100 and 101 of chain 3 swapped          ``SCANSHIFT FAIL``, 2,365 wrong bits
chain table, chain 0 given 101 flops instead of 102    ``SCANSHIFT FAIL``, 1,256 wrong bits
database, scan input of chain 7 flop 600 disconnected  trace stopped, the flop has no scan input
database missing                                       netlist writer stopped, make failed
=====================================================  ============================================

The swap of ``u_ctrl.frame_cfg[22]`` and ``u_palette.g_lane[3].u_lane.pixel_measured[25]`` leaves
every ``scan_out`` bit right, because a pure shift does not see the order of flops, so only the
probes caught it. The short table was caught at ``scan_out[0]``, one cycle early (``chain 0:
scan_out bit 2 is 0, expected 1``).

Limits
------

The cells run without their timing, so the shift paths' hold and the ``scan_en`` tree are left to
sign-off timing in shift mode. Capture is not simulated. With ``scan_en`` high every flop takes its
scan input and every clock gate is open, so the functional inputs, the gates' enables and the
reset bypass of ``scan_mode`` do not reach the chains. The kit models only the R cells, and the L
and SL cells run on renamed copies of them. The trace and the netlist come from the same database,
so a fault of the netlist writer shows only where the probes or the compiler disagree with it.
