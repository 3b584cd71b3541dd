Release 1.3: withdrawn AXI4-Lite offers, the head table listed, shift reset reasons
===================================================================================

Release 1.3 mends the configuration slave, lists the head table's size as an open target, and gives
the shift constraints' reset exceptions their true reasons. The RTL change takes a new layout, built
by the unchanged flow with placer draw 2 from the new netlist, and B0 is made again on it.

Configuration slave
-------------------

``cat_config`` loaded ``write_taken`` from ``write_ready`` alone and ``read_taken`` from
``read_ready`` alone, while the address, data and strobe samples are taken in every cycle. A master
that dropped its valids in the ready cycle (``T + 2``), as a master does when it is reset with
cfg_rst_n, still had its offer carried out with the samples of that cycle: the register took the
data then on the bus in ``T + 4``, bvalid or rvalid rose in ``T + 4``, and a frame whose
configuration copy fell in ``T + 4`` was coded with that value until edge 3 of the reset cleared
it. The write is now done only when the port samples of both valids in the ready cycle are high, and
the read only when that of arvalid is (``write_done``, ``read_done``). The valids still end at their
port registers, and a transfer whose valids stay up keeps the timing of the interface's Transfers
section. No other unit takes a registered ready as a handshake: the pixel input takes a beat from
the samples of tvalid and tready of one cycle, and the packer's output registers load on
m_axis_tready.

The ``cfg_reset`` run gains a case. It first finds the frame's configuration copy at the ports: a cfg
reset is placed at a lead from the frame's first beat, and a search over the lead gives the first at
which the frame keeps the written values (47 core cycles). With ESC_THRESHOLD holding 100, a write of
2000 and a read are then offered at ``T``, cfg_rst_n falls at the start of ``T + 2`` with the valids
dropped and 0xABC on wdata, and the registers clear at the edge that ends ``T + 4``, one cycle after
the copy. The run checks that no response comes, that both ready cycles fell in ``T + 2`` with the
valids low, that neither offer was taken, and that the frame is coded with 100 or with 48. The
``config`` case gains a four-block screen under (100, 480, 3) and under the reset values, which the
case generator holds to code differently under 100, 48, 2000 and 2748. That check was seen to fail on
a screen without outlier pixels. Frames 0 to 2 of the case are byte-identical to before.

================================  ==========================================================  =========
RTL                               ``cfg_reset`` run                                           verdict
================================  ==========================================================  =========
commit 5f7347a's ``cat_config``   ERROR: response to an offer withdrawn at cfg_rst_n          FAIL
                                  (bvalid 1, rvalid 1)
same, that check printed only     ERROR: output beat 8 of the frame fits the bitstream of      FAIL
                                  neither frame 3 nor frame 4
commit 6fa04b3                    cfg reset: write and read withdrawn in their ready cycle,   PASS
                                  frame coded with the held value
================================  ==========================================================  =========

The three runs are the sign-off's bench check (``--only bench``) on copies of the working tree with
the new testbench and cases. The other eleven runs passed in each. The mutants check on the new RTL
drew the same 30 and 20 mutants, caught 27 and 18 of them, and left the same survivors (1, 9, 27,
99 and 107) under the same line numbers. Coverage stayed at 1,931 of 1,933 lines and 677 of 678
branches.

An offer raised in the very cycle in which cfg_rst_n falls and then kept up is accepted at
``T + 2`` and gets no response. The interface now says so, and a probe saw it with the fall at four
points of the cycle, but no testbench run drives it.

Head table
----------

The Memories requirement asks for 2,048 buckets in the two head banks. The design holds 1,024 and
writes the same word into both banks, so that the parse gets two lookups a cycle and meets the
96-cycle interval on its constructed worst case (``matcher-schedule``). Restoring 2,048 distinct
buckets needs a new matcher schedule and its own review before the RTL, so this release keeps the
table and lists the miss: the row ``head_buckets`` in ``signoff/pending``, a row of the README's
targets table and the integration notes.

Shift constraints
-----------------

The comments of the maximum delay and the hold false path from core_rst_n and cfg_rst_n in shift
mode said that each pin drove its domain's reset directly. In scan mode the synchronizer holds the
synchronized reset off, so each pin reaches only its synchronizer's first stage. The comments now
say that, and the exceptions are unchanged. B0's shift constraints source A0's.

First clean run (commit 2aec731)
--------------------------------

The clean-checkout ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` of commit 2aec731 ran alone in
59 minutes. Synthesis gave 71,451 cells (71,438 by the sign-off's count), 576 more than release
1.2.1's netlist for a change of a few gates: the synthesis result moves with small changes of its
input. A0's whole sign-off ended in SIGNOFF PASS with 27 checks passed, and every project check
passed but the polarity count, which stays open under its row. B0's ended in SIGNOFF FAIL on one pin::

  FAIL  electrical   11 of 13 items passed, 506 s
        fail slew/func/SS: 1 pins over; worst u_bbuf.u_block_buffer.u_read_gate.u_icg/SE 0.1101 ns (at most 0.11)
        fail slew/shift/SS: 1 pins over; worst u_bbuf.u_block_buffer.u_read_gate.u_icg/SE 0.1101 ns (at most 0.11)

The pin is the scan enable of the block buffer's read-data clock gate, on a branch of the scan_en
tree. The flow repairs that tree once, after global routing, to B0's 110 ps on the router's
estimates and without margin, and the routed net read 110.1 ps. The B0 ECO times the layout under
the functional constraints, whose case analysis holds scan_en and scan_mode at 0, and the timer
gives the pins of a constant net no slew. So the ECO's repair left the net alone and its own slew
figure read 105.5 ps at another pin, and the projected B0 change, which reads slews under the mode's
case analysis too, had counted 0 nets over 110 ps.

Both now lift the case analysis of scan_en and scan_mode while they repair or read slews, and set it
again for timing (commits 0d84d22 and 7164419). On the routed A0 database of this run the ECO then
read 107.8 ps at that pin on the flow's extraction, inserted 2 buffers in 2 nets and 1 hold buffer,
and the sign-off's electrical check on that B0 passed with 101.9 ps at SS (``--only electrical``).
The projection reported 1 net over 110 ps at SS in both modes and 4 instances to touch.

A0's flow still repairs the scan_en tree without a margin. The one net is left to B0, since a new
A0 layout for it was not worth its cost.

Second clean run (commit 7164419)
---------------------------------

The clean-checkout ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` of commit 7164419 ran alone in
60 minutes and exited 0. Its netlist, final DEF and final database are identical (``cmp``) to the
first run's, so A0 is the same layout. Both whole sign-offs ended in SIGNOFF PASS::

  SIGNOFF PASS cataract: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cataract_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The project's checks on A0 and, for the clock checks, on B0::

  CHECK clock_slew PASS worst 73.8 ps at clkbuf_2_1_0_core_clk/A, SS func (limit 80 ps)
  CHECK vt_share PASS 5.8% SLVT, 5922 of 102679 logic cells (fillers, taps and SRAMs not counted) (limit 35%)
  CHECK outline PASS utilization 52.9% (limit 53 +/- 1%), height to width 1.599, -0.04% off 1.6 (limit 0.1%), die 184.356 x 294.840 um, 54356 um2
  CHECK polarity FAIL 3603 inverters restore a register's polarity (limit 2000)
  CHECK polarity OPEN listed in signoff/pending as polarity_inverters
  CHECK clock_skew PASS worst 9.1 ps at SS func, u_config.esc_threshold[8]$_DFFE_PP_/CLK to u_ctrl.frame_cfg[21]$_DFFE_PP_/CLK (limit 20 ps)
  CHECK b0_projection PASS 4 instances to touch (1 nets over 110 ps, 3 endpoints under 10 ps of hold slack), 0.00% of 102692 (limit 3%), hold buffers 3.4% of standard-cell area (limit 10%)
  SCANSHIFT PASS chains=16 flops=21931 cycles=2912
  XCHECK PASS

The ECO's own figures::

  A0 start: max signal slew 107.8 ps at u_bbuf.u_block_buffer.u_read_gate.u_icg/SE
  B0 routed: max signal slew 103.8 ps at rebuffer8546/A
  B0 instances added 3, resized 0, moved 0 (largest move 0.000 um), removed 0
  B0 hold buffers 8876 cells, 542.0 um2 of 15902.1 um2 standard cells, 3.41% (limit 10%)

``make handoff`` then wrote both revisions' views and summaries in 2.5 minutes. The sign-off's RTL
check left 1 of its 67,301 compare points (``u_mode.palette_base[8]``) to 20,000 random cycles, where
release 1.2.1's netlist left none, and passed.

Figures
-------

=================================  ======================  ======================
figure                             release 1.2.1           release 1.3
=================================  ======================  ======================
synthesized cells (sign-off)       70,862                  71,438
placed instances, A0               101,952                 102,679
setup WNS, SS, A0 and B0           +37.7 ps                +39.0 ps
hold WNS, A0, FF and SS            +7.6 ps, +14.2 ps       +9.7 ps, +14.9 ps
hold WNS, B0, FF (10 ps)           +4.9 ps                 +4.7 ps
signal slew, A0                    103.9 ps                110.1 ps
signal slew, B0                    101.2 ps                101.9 ps
clock-pin slew                     74.2 ps                 73.8 ps
skew between the clocks, SS        11.2 ps                 9.1 ps
mean core_clk arrival, SS          384.6 ps                461.9 ps
power, workload at TT              58.01 mW                57.73 mW
static drop, VDD and VSS           0.77%, 0.80%            0.77%, 0.81%
standard-cell area                 15,818 um2              15,902 um2
utilization                        52.7%                   52.9%
polarity inverters                 3,651                   3,603
B0 cells added                     3                       3
B0 hold buffers                    3.49%                   3.41%
=================================  ======================  ======================

Every slack, power and drop figure rests on the typical-only SRAM views and is an estimate. The
mean clock arrival at the port registers rose by 77 ps at SS with the new tree, while the skew at the
port registers and between the clocks stayed inside their bars. The cause of the longer insertion
was not looked into.

Not run in this release: a testbench run that keeps up an offer raised in the cycle in which
cfg_rst_n falls, and any attempt at 2,048 distinct head buckets.
