Cataract-SCC interface
======================

Cataract-SCC takes pixels on an AXI4-Stream slave and sends the coded bitstream on an AXI4-Stream master, both on core_clk. An AXI4-Lite slave on cfg_clk holds the configuration and status registers. Each clock has its own asynchronous reset, and the scan ports serve the tester. On the three interfaces every output is driven by a register or is constant, and every input ends at a register, except the three ready inputs (m_axis_tready, s_axil_bready and s_axil_rready), which drive only the load enables of their own interface's output registers.

Ports
-----

Clocks, resets and test:

=========== ========= ===== ========= ==========================================================
port        direction width clock     meaning
=========== ========= ===== ========= ==========================================================
core_clk    input     1               core clock, 891 MHz (1.1223 ns)
cfg_clk     input     1               configuration clock, 445.5 MHz (2.2446 ns)
core_rst_n  input     1     none      reset of the core_clk domain, asynchronous, active low
cfg_rst_n   input     1     none      reset of the cfg_clk domain, asynchronous, active low
scan_en     input     1     none      scan shift enable, low in functional operation
scan_mode   input     1     none      scan test mode, low in functional operation
scan_in     input     16    both      scan chain inputs, chain ``i`` on bit ``i``
scan_out    output    16    both      scan chain outputs, chain ``i`` on bit ``i``
=========== ========= ===== ========= ==========================================================

Pixel input:

============== ========= ===== ======== =========================================================
port           direction width clock    meaning
============== ========= ===== ======== =========================================================
s_axis_tdata   input     120   core_clk four pixels, pixel ``4k + i`` of the block in bits
                                        ``30i + 29 : 30i`` of beat ``k``
s_axis_tvalid  input     1     core_clk a beat is offered
s_axis_tready  output    1     core_clk the beat offered in this cycle is taken
s_axis_tlast   input     1     core_clk on beat 15 of a frame's last block
s_axis_tuser   input     1     core_clk on beat 0 of a frame's first block
============== ========= ===== ======== =========================================================

Bitstream output:

============== ========= ===== ======== =========================================================
port           direction width clock    meaning
============== ========= ===== ======== =========================================================
m_axis_tdata   output    64    core_clk byte ``j`` of the frame's bitstream in bits
                                        ``8 (j % 8) + 7 : 8 (j % 8)`` of beat ``j / 8``
m_axis_tkeep   output    8     core_clk bytes that hold bits of the frame, all ones except on a
                                        frame's last beat
m_axis_tvalid  output    1     core_clk a beat is offered
m_axis_tready  input     1     core_clk the packetizer takes the beat offered in this cycle
m_axis_tlast   output    1     core_clk the frame's last beat
============== ========= ===== ======== =========================================================

Configuration:

=============== ========= ===== ======= ========================================================
port            direction width clock   meaning
=============== ========= ===== ======= ========================================================
s_axil_awaddr   input     12    cfg_clk write byte address
s_axil_awvalid  input     1     cfg_clk write address offered
s_axil_awready  output    1     cfg_clk write address taken
s_axil_wdata    input     32    cfg_clk write data
s_axil_wstrb    input     4     cfg_clk byte strobes, bit ``b`` for ``wdata[8b + 7 : 8b]``
s_axil_wvalid   input     1     cfg_clk write data offered
s_axil_wready   output    1     cfg_clk write data taken
s_axil_bresp    output    2     cfg_clk always 0 (OKAY)
s_axil_bvalid   output    1     cfg_clk write response offered
s_axil_bready   input     1     cfg_clk write response taken
s_axil_araddr   input     12    cfg_clk read byte address
s_axil_arvalid  input     1     cfg_clk read address offered
s_axil_arready  output    1     cfg_clk read address taken
s_axil_rdata    output    32    cfg_clk read data
s_axil_rresp    output    2     cfg_clk always 0 (OKAY)
s_axil_rvalid   output    1     cfg_clk read data offered
s_axil_rready   input     1     cfg_clk read data taken
=============== ========= ===== ======= ========================================================

The two responses are tied to OKAY, so s_axil_bresp and s_axil_rresp are constant.

Clocks
------

cfg_clk is divided outside the block from the source of core_clk, and its rising edges coincide with every other rising edge of core_clk. The two clocks are timed together and no synchronizer stands between them, so the two clock pins must arrive at the block within 20 ps of each other. The constraints add 20 ps of uncertainty between the clocks for this skew.

Pixel input
-----------

A block is 16 beats of four pixels in raster order. A frame starts with the block whose beat 0 carries s_axis_tuser and ends with the block whose beat 15 carries s_axis_tlast. Only one frame is in the block at a time.

The input is closed after reset and opens when the head table has been cleared. While open and outside a frame, it takes beats at one a cycle and drops every block whose beat 0 does not carry tuser. Blocks are counted in 16 beats from the first beat taken after the input opens, so the sender must start at beat 0 of a block. A block whose beat 0 carries tuser opens the frame, and its beats and those of the following blocks are kept. After the beat 15 that carries tlast the input closes again. When the frame's last block has left stage 4, the head table is cleared once more, and the input opens when both the clear has finished and the frame's last beat has left m_axis.

The clear writes the head table in cycles 2 to 257 and s_axis_tready rises in cycle 260, where cycle 0 is the first cycle after a core reset or the advance in which a frame's last block leaves stage 4. After a frame, s_axis_tready rises instead four cycles after the cycle in which the frame's last beat is taken on m_axis, if that is later.

s_axis_tuser is read only on beat 0 of a block while the input waits for a frame, and s_axis_tlast only on beat 15 of a block in a frame. tuser on a later block of an open frame and tlast on any other beat have no effect.

s_axis_tready is driven by a register and never depends on s_axis_tvalid in the same cycle. Two beats make one block buffer word, and within a frame the input takes a pair of beats and then holds tready low until that word has been written, so it takes at most two beats in four cycles. A complete block waits at the input until the pipeline takes it. While one block waits, all 16 beats of the next block can be taken, and tready then stays low until the waiting block has entered stage 1.

A word can be written from the second cycle after its second beat is taken, and tready rises in the cycle after the write, so tready is low for two cycles plus the cycles in which the write waits. The write waits for the palette unit's reads and the matcher's reads of its stage 2 block, which go ahead of it at the block buffer (see Shared resources). Counting an advance as cycle 0, these reads can take the block buffer in every cycle from 1 to 14, and at other times, while no complete block waits, in at most two consecutive cycles. tready is therefore low for at most 16 consecutive cycles between two beats of one block while no complete block waits, which happens when a word is ready in cycle 1 and written in cycle 15.

Bitstream output
----------------

The bitstream of each frame is the concatenation of its blocks' fields in block order, as the specification's section on the bitstream defines. A frame's last beat carries m_axis_tlast, and its unused bits are zero. The bitstreams of two frames never share a beat. m_axis_tvalid, once high, stays high with the beat unchanged until m_axis_tready is high, unless core_rst_n intervenes.

The bitstream depends only on the pixels and on the configuration that each frame copied. Any pattern of s_axis_tvalid and m_axis_tready gives the same bitstream. When m_axis_tready stays low, the packer stops, then the pipeline, and then the input with its tready low. No beat is lost or repeated.

Registers
---------

The registers are 32 bits wide. A register is selected by address bits 11:2, and bits 1:0 are ignored. Unused bits read 0, unmapped addresses read 0, and writes to them or to a read-only register have no effect. Every access ends with OKAY. For a write, each byte of the register whose strobe is low keeps its value.

============ ============= ====== ============ ===============================================================
address      name          access reset value  fields
============ ============= ====== ============ ===============================================================
0x000        ID            RO     0x53434331   constant
0x004        ESC_THRESHOLD RW     48           bits 11:0, escape threshold (SAD)
0x008        ROW_BLOCKS    RW     480          bits 9:0, blocks in a block row
0x00C        MAX_LINKS     RW     3            bits 2:0, chain links followed for each candidate position
0x010        STATUS        RO     0            bit 0, busy
0x014        FRAMES        RO     0            bits 15:0, frames whose last beat has left m_axis
0x018        BLOCKS        RO     0            bits 15:0 palette-coded blocks, bits 31:16 string-coded blocks
============ ============= ====== ============ ===============================================================

The RW registers reset with cfg_rst_n. STATUS, FRAMES and BLOCKS are kept in the core and reset with core_rst_n. Both counters of BLOCKS count a block when its coding is chosen in stage 3, before its bits leave m_axis. FRAMES counts a frame from the second core_clk cycle after the cycle in which its last beat is taken. FRAMES and BLOCKS wrap at 16 bits. STATUS.busy rises four core cycles after the cycle in which beat 15 of a frame's first block is taken, and stays 1 until the input opens for the next frame. It falls in the cycle in which s_axis_tready rises. It is also 1 during the clear after a core reset, from the second cycle after the reset.

Transfers
~~~~~~~~~

The slave accepts a write only when it has seen both awvalid and wvalid, and then takes the address and the data in the same cycle with awready and wready high together. A master that offers one of them waits until it offers the other. The slave accepts the next write only after the previous write response has been taken, and the next read only after the previous read data have been taken. Reads and writes are independent of each other.

Let ``T`` be the first cfg_clk cycle in which a master offers a transfer on an idle channel, which for a write is the first cycle with both awvalid and wvalid high. The transfer then goes as follows:

=========================================== ===========
event                                       first cycle
=========================================== ===========
awready and wready high, for one cycle      ``T + 2``
written register holds the new value        ``T + 4``
bvalid high                                 ``T + 4``
arready high, for one cycle                 ``T + 2``
rvalid high, with the data                  ``T + 4``
=========================================== ===========

A channel is idle from the cycle in which its previous response is taken, so transfers back to back keep the same timing.

A read returns the value that the register holds in the cycle after the read's address was taken. A read and a write of one register that are accepted in the same cycle therefore return the value from before the write. A read accepted in any later cycle returns the new value.

STATUS, FRAMES and BLOCKS are sampled from the core in the last core_clk cycle of that cfg_clk cycle.

Configuration of a frame
~~~~~~~~~~~~~~~~~~~~~~~~

The core copies ESC_THRESHOLD, ROW_BLOCKS and MAX_LINKS when a frame's first block enters stage 1, and codes the whole frame with that copy. A write whose response has been given before the frame's first beat is taken applies to that frame. The copy is taken after the first block's beat 15 has been taken and before the first beat of the frame's third block is taken, or, in a frame of one or two blocks, before m_axis_tvalid first rises for the frame. A write that takes effect between these points applies to this frame or to the next one, and a test must not depend on which. Every later write applies to the next frame.

Pipeline and interval
---------------------

After the input, blocks move through stages 1 to 4 together. The pipeline advances when every stage has finished its block and either a complete block waits at the input and the palette unit has read its seeds, or the frame's last block is still in stages 1 to 4, in which case empty slots advance behind it. Two advances are never in consecutive cycles. At the ports this has the following effects:

- In steady state the input takes one block per interval. The interval is the work time of the slowest stage, 96 core cycles at LANES = 4 while m_axis_tready is high.
- A block's bits leave m_axis while the block is in stage 4, which it reaches at the third advance after it entered stage 1. The last blocks of a frame advance without new input behind them.

Shared resources
----------------

Several requests can meet on one memory or port inside the block. None of them changes the bitstream.

Block buffer
  The palette unit and the string matcher read the block buffer's single port, and the input writes it. In each cycle the palette unit's read goes first, then the matcher's read of a row of its stage 2 block, then the input's write, and then the matcher's read of a row of its stage 1 block. The order is free, because a slot is written only while no stage holds a block in it. Of the eight slots, one takes the block being written, one the block that waits and four the blocks in stages 1 to 4. The reads can delay the input's writes, which shows as s_axis_tready low for longer, but no write can lengthen an interval, because every unit's end is fixed from the advance.

Head, chain and history banks
  Lookups and chain walks of block ``n`` and the inserts and history write-back of block ``n - 1`` share these banks in one interval. Every lookup of block ``n`` is made before the first insert of block ``n - 1``. The parse of block ``n`` reads links and history only of positions ``64n - 4095`` to ``64n - 65``, while the write-back of block ``n - 1`` writes positions ``64n - 64`` to ``64n - 1`` (all modulo 4,096), so no word is both read and written in one interval. The budgets on lookups, inserts, links and compare beats are counts. The order of accesses inside an interval is therefore free, and stalls do not change the result. The head-table clear runs only while the input is closed and the pipeline is empty, so it meets no lookup or insert.

Bitstream backpressure
  While m_axis_tready is low the packer holds its beat, and the pipeline does not advance until the packer has finished its block. The input then fills as described above and holds s_axis_tready low. The bitstream is the same as without backpressure.

Resets
------

Each reset passes a two-flop synchronizer and is then used as a synchronous reset of its own domain. The clock gates take the synchronized reset as an enable, so the registers behind them are reset at the same edges as the others.

========================= ===================================================== =====================================================
part                      core_rst_n alone                                      cfg_rst_n alone
========================= ===================================================== =====================================================
pixel input               Closed with tready low. The waiting block and the     Unaffected.
                          partial one are lost. After the reset the input
                          opens when the head table has been cleared, and
                          counts blocks from the first beat that it takes.
coding pipeline           Emptied. The frame in progress is lost.               Unaffected. A frame in progress keeps its copy of
                                                                                the configuration. A frame that copies it later
                                                                                takes the reset values, unless they are written
                                                                                again first.
bitstream output          m_axis_tvalid low. A frame that was cut short has no  Unaffected.
                          tlast beat.
RW registers              Keep their values.                                    Return to their reset values.
AXI4-Lite channels        Unaffected.                                           All readies, bvalid and rvalid low. A transfer that
                                                                                was accepted and not yet answered gets no response.
STATUS, FRAMES, BLOCKS    Cleared. STATUS.busy is 1 during the clear.           Unaffected.
========================= ===================================================== =====================================================

Both resets together do both. No port accepts a transfer while the logic behind it is in reset.

Each reset must be held low for at least four cycles of its own clock, which is 4.49 ns for core_rst_n and 8.98 ns for cfg_rst_n. An edge that comes close to either end of the pulse can read either level, so a pulse of four cycles is read low by at least three edges of the synchronizer's first flop, and the synchronized reset is then high for at least three cycles. In the first of these cycles every clock gate opens, because its latch takes the reset as an enable while the clock is low. The edge that ends that cycle resets the gated stage registers together with all other registers of the domain.

Counting the first rising edge that reads the pin low as edge 1, the registers of the domain take their reset values at edge 3. The ports that are then reset are the readies, the valids and the status values of that domain. A transfer that completes before edge 3 belongs to the state that the reset clears. In particular m_axis_tvalid falls at edge 3 even when m_axis_tready is low, which withdraws the beat.

Counting the first rising edge that reads the pin high again as edge 1, the logic leaves reset at edge 2, and the cycle that starts at edge 2 is the first cycle after the reset. All registers still hold their reset values in that cycle. An AXI4-Lite transfer offered in it is accepted in its third cycle, as in the table under Transfers. A beat offered on s_axis waits, because s_axis_tready stays low until the head-table clear has finished, as given under Pixel input.

Requests that meet
------------------

The table gives the outcome wherever two requests meet at a port, a register or the block buffer, and the run of the top-level testbench (plusarg ``+test=``) that shows it. Where the outcome is free, a test must accept either order.

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - requests
     - outcome
     - testbench run
   * - A read and a write of one register, accepted in the same cycle
     - The read returns the value from before the write. A read accepted in a later cycle returns the new value.
     - ``registers``, with the read placed from one cycle before to one cycle after the write, and at least once in the same cycle
   * - Reads and writes of different registers, and transfers back to back
     - Independent. Every transfer keeps the timing under Transfers, counted from the cycle in which its channel became idle.
     - ``registers`` (writes interleaved with reads of ID), and every run checks the timing of each transfer
   * - A register write answered before a frame's first beat is taken
     - It applies to that frame.
     - every run that codes frames, ``frames`` with a new configuration before each of its back-to-back frames, and ``registers`` with ESC_THRESHOLD taking its value one core cycle before the first beat
   * - A register write that takes effect between a frame's first beat and its configuration copy
     - The order is free, and the write applies to this frame or to the next.
     - ``registers``, with ESC_THRESHOLD taking its value in the cycle of the first beat, 32 and 33 cycles later and one cycle before the first beat of the third block, and either bitstream accepted
   * - A register write that takes effect after the copy
     - The frame in progress is coded with its copy. The next frame takes the new value unless the register is written again first.
     - ``registers``, with ESC_THRESHOLD taking its value in the cycle in which the first beat of the third block is taken and the next frame coded with nothing written in between, and ``backpressure``, with all three RW registers written once 48 beats of a frame of four or more blocks have been taken (there the next frame's own configuration is written over them)
   * - cfg_rst_n during a frame, after the copy
     - The frame keeps its copy.
     - ``cfg_reset``, at beat 48 of a frame and with the registers cleared in the cycle in which the first beat of the third block is taken
   * - cfg_rst_n before a frame's copy
     - The frame takes the reset values, unless they are written again first. A reset that clears the registers between the frame's first beat and the copy meets the copy as a write does, so the frame takes either the reset or the written values.
     - ``cfg_reset``, with the registers cleared one cycle before the first beat and 32 and 33 cycles after it with either bitstream accepted, and a frame coded with the values written again after a reset
   * - cfg_rst_n while a write and a read are open
     - A transfer already accepted is never answered, and an offer that the master keeps up is accepted after the reset as a new transfer. An offer withdrawn before its ready is no transfer. Its ready can still come at ``T + 2``, but no register changes and no response is given. An offer raised in the cfg_clk cycle in which cfg_rst_n falls can be accepted at ``T + 2`` and then gets no response. An offer raised after edge 1 is never accepted before the first cycle after the reset. The readies, bvalid and rvalid are low from edge 3.
     - ``cfg_reset``, with offers withdrawn at the reset, among them a write of ESC_THRESHOLD (2000, with 100 held) and a read offered at ``T`` and withdrawn as cfg_rst_n falls at the start of ``T + 2``, with 0xABC then driven as write data and a four-block frame's configuration copy in ``T + 4`` (47 core cycles after its first beat), which get no response and leave the frame coded with 100 or 48, and with a write and a read of ESC_THRESHOLD offered one to five cfg_clk cycles after cfg_rst_n falls and kept up (once with the write address offered before the reset), which are accepted together at ``T + 2`` and read the reset value. No run keeps up an offer raised in the cycle in which cfg_rst_n falls.
   * - core_rst_n, cfg_rst_n or both in any cycle of a read or a write
     - With core_rst_n alone the transfer completes as without the reset. With cfg_rst_n a response not taken before edge 3 is withdrawn or never given, and the RW registers return to their reset values.
     - ``reset_both``, with the reset placed in every core cycle from the first valid to three cycles after the response
   * - An AXI4-Lite transfer offered in the first cycle after a reset
     - Accepted at ``T + 2``. After cfg_rst_n the RW registers read their reset values.
     - ``cfg_reset``, ``reset_both``
   * - core_rst_n in mid-frame, with m_axis_tready low
     - m_axis_tvalid falls at edge 3. The frame and its waiting and partial blocks are lost, the RW registers keep their values, and STATUS, FRAMES and BLOCKS are cleared.
     - ``core_reset``
   * - An s_axis beat offered in the first cycle after core_rst_n
     - It waits with s_axis_tready low until the head table has been cleared, and is then taken as beat 0 of a block.
     - ``core_reset``
   * - The s_axis sender going on in mid-block after core_rst_n, with part of a block taken before the reset
     - The first beat taken after the reset is beat 0 of a block, so the input is out of step with the sender by the beats of the block that were taken before the reset. The rest of the block is dropped as a block without tuser, and so is every later frame, because its tuser beat no longer falls on a beat 0. The sender is back in step once it has sent that many more beats, or after another core_rst_n.
     - ``core_reset``, with the reset 3 to 12 beats into block 4 to 7 of a frame, a whole frame dropped after the rest of the block, and a frame coded once the missing beats have been sent
   * - Gaps in s_axis_tvalid and m_axis_tready low, alone or together
     - The bitstream is unchanged, and no beat is lost or repeated. A full input holds s_axis_tready low.
     - ``backpressure``, ``matcher``, ``random``, ``frames``
   * - m_axis_tready low on a frame's last beat while the next frame is offered
     - The input stays closed until that beat has left m_axis and the head table has been cleared.
     - ``backpressure``, ``frames``
   * - The input's write and the stages' reads at the block buffer in one cycle
     - The order is free. Either can wait, and the bitstream is unchanged.
     - every run that codes frames, ``workload`` with a beat offered in every cycle
   * - s_axis_tuser on a later block of an open frame, or s_axis_tlast on a beat other than 15
     - No effect.
     - ``random``
   * - Blocks without s_axis_tuser while the input waits for a frame
     - They are dropped.
     - ``frames``, with such a block before the first frame and before about half of the others
   * - A read of STATUS, FRAMES or BLOCKS in the cycle in which the core changes it
     - The read returns the value held in the last core_clk cycle of the cfg_clk cycle after its address was taken.
     - ``registers``, with that cycle placed from one cycle before to one cycle after FRAMES counts a frame and after STATUS.busy falls, and ``reset_both``, from one cycle before to one cycle after core_rst_n clears FRAMES and BLOCKS, and in the cycle in which STATUS.busy rises after the reset and the one before. BLOCKS counts at no port event, so its counting is checked only when the core is idle.

Scan
----

The scan ports are for the tester. With scan_mode high, the output of both reset synchronizers is bypassed and both resets are held inactive, because the synchronizer flops are in the chains and shift test data. With scan_en high, every clock gate is on, so all registers shift. Chain 0 holds the cfg_clk registers and chains 1 to 15 the core_clk registers. In shift mode both clocks run at 100 MHz. The chains are stitched after placement, so in the RTL scan_out is tied low and scan_in is unused. In functional operation scan_en and scan_mode must be held low.
