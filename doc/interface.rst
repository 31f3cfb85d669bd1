Gemlik-VMS interface
====================

Gemlik-VMS (``gemlik_vms``) is configured over AHB-Lite, reads points and
writes intermediate runs over a 256-bit AXI4 manager port, and sends averaged
voxels in Morton order over a 128-bit AXI4-Stream port. This document gives
what you see at these ports and in the registers. The data formats and the
frame plan are in :doc:`plan`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_core_n``
     - in
     - 1
     -
     - core reset, asynchronous assertion, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 400 MHz, asynchronous to ``clk_core``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB-Lite reset, active low, deasserted synchronously
   * - ``mem_arvalid``, ``mem_arready``
     - out, in
     - 1
     - ``clk_core``
     - read address handshake
   * - ``mem_arid``
     - out
     - 6
     - ``clk_core``
     - 0 to 31 for refills and pass 1 quads, 32 for points
   * - ``mem_araddr``
     - out
     - 40
     - ``clk_core``
     - byte address, 32-byte aligned
   * - ``mem_arlen``
     - out
     - 8
     - ``clk_core``
     - beats minus one, at most 23
   * - ``mem_rvalid``, ``mem_rready``
     - in, out
     - 1
     - ``clk_core``
     - read data handshake
   * - ``mem_rid``, ``mem_rdata``, ``mem_rresp``, ``mem_rlast``
     - in
     - 6, 256, 2, 1
     - ``clk_core``
     - read data
   * - ``mem_awvalid``, ``mem_awready``
     - out, in
     - 1
     - ``clk_core``
     - write address handshake
   * - ``mem_awaddr``, ``mem_awlen``
     - out
     - 40, 8
     - ``clk_core``
     - write address and beats minus one
   * - ``mem_wvalid``, ``mem_wready``
     - out, in
     - 1
     - ``clk_core``
     - write data handshake
   * - ``mem_wdata``, ``mem_wstrb``, ``mem_wlast``
     - out
     - 256, 32, 1
     - ``clk_core``
     - write data
   * - ``mem_bvalid``, ``mem_bready``
     - in, out
     - 1
     - ``clk_core``
     - write response handshake
   * - ``mem_bresp``
     - in
     - 2
     - ``clk_core``
     - write response
   * - ``vox_tvalid``, ``vox_tready``
     - out, in
     - 1
     - ``clk_core``
     - voxel stream handshake
   * - ``vox_tdata``, ``vox_tlast``
     - out
     - 128, 1
     - ``clk_core``
     - voxel, and the frame's last voxel
   * - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 2, 1, 3, 12, 32, 1
     - ``hclk``
     - AHB-Lite subordinate inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - ``hclk``
     - AHB-Lite subordinate outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - interrupt, active high, level
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 43
     - both
     - scan chains: 0 and 1 on ``clk_core`` and 2 on ``hclk`` in the top, 3 to 10
       in ``u_lane0``, 11 to 18 in ``u_lane1``, 19 to 26 in ``u_lane2``, 27 to 34
       in ``u_lane3`` and 35 to 42 in ``u_voxel``

The AXI4 signals that are not ports take their defaults: every burst is INCR
with 32-byte beats, normal access, and write ID 0. The design issues no
narrow, wrapping or exclusive transfer.

Registers
---------

The registers are 32 bits wide at word addresses. Byte and halfword writes
update only the bytes that HSIZE and HADDR select. Reserved bits read as 0,
and so do unmapped addresses (0x040 and up).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x474D5601
     - design identifier
   * - 0x004
     - ``CTRL``
     - W
     - 0
     - bit 0 START; reads as 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 BUSY, bit 1 DONE, bit 2 ERROR, bits 6:4 CODE
   * - 0x00C
     - ``IRQ_PENDING``
     - RW1C
     - 0
     - bit 0 frame done, bit 1 frame failed
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bit 0 frame done, bit 1 frame failed
   * - 0x014
     - ``POINT_ADDR_LO``
     - RW
     - 0
     - bits 31:5 of the point buffer address
   * - 0x018
     - ``POINT_ADDR_HI``
     - RW
     - 0
     - bits 39:32, in bits 7:0
   * - 0x01C
     - ``POINT_COUNT``
     - RW
     - 0
     - ``N`` in bits 23:0
   * - 0x020
     - ``SCRATCH0_LO``
     - RW
     - 0
     - bits 31:5 of scratch buffer 0
   * - 0x024
     - ``SCRATCH0_HI``
     - RW
     - 0
     - bits 39:32, in bits 7:0
   * - 0x028
     - ``SCRATCH1_LO``
     - RW
     - 0
     - bits 31:5 of scratch buffer 1
   * - 0x02C
     - ``SCRATCH1_HI``
     - RW
     - 0
     - bits 39:32, in bits 7:0
   * - 0x030
     - ``ORIGIN_XY``
     - RW
     - 0
     - origin x in 15:0, y in 31:16, signed
   * - 0x034
     - ``ORIGIN_Z``
     - RW
     - 0
     - origin z in 15:0, signed
   * - 0x038
     - ``SCALE``
     - RW
     - 0x0100
     - scale in 15:0, 8 fraction bits
   * - 0x03C
     - ``PARAM``
     - RO
     - ``RUN_DEPTH``
     - run depth in 7:0

STATUS codes:

.. list-table::
   :header-rows: 1

   * - CODE
     - Meaning
   * - 0
     - no error
   * - 1
     - START with a point count of zero
   * - 2
     - SLVERR response on the memory port
   * - 3
     - DECERR response on the memory port
   * - 4
     - core reset while a START was pending or a frame ran

``irq`` is high while any bit is set in both ``IRQ_PENDING`` and
``IRQ_ENABLE``.

AHB-Lite behaviour
~~~~~~~~~~~~~~~~~~

The address phase is decoded from the pins. Every access completes with zero
wait states and OKAY, except for the configuration hold below. IDLE and BUSY
transfers get a zero-wait OKAY. Read data is driven in the first cycle of the
data phase. Revision A answers writes to read-only or unmapped addresses with
OKAY and ignores them. Revision B answers them with the two-cycle ERROR
response (HREADYOUT low with HRESP high, then both high).

A write of 1 to START while STATUS.BUSY is 0 and the point count is not zero
starts a frame. STATUS.BUSY is set in the same cycle and DONE, ERROR and CODE
are cleared. From the START write until the core domain's acknowledge of its
copy of the configuration returns, or the handshake is abandoned, a write to
any register from 0x014 to 0x038 is held with HREADYOUT low, so the frame
always uses the values present at START. A write whose address phase comes
with the START write's data phase is held for at most seven ``hclk`` cycles,
also for a START just after a core reset, whose sequencer first wakes for
eight ``clk_core`` cycles. Reads and writes to other registers are not held.

A START write while BUSY is 1 is ignored and the running frame is not
affected. A START write with a point count of zero clears DONE and sets ERROR
with CODE 1 and the failed bit of ``IRQ_PENDING``. A START write while
``rst_core_n`` is low clears DONE and sets ERROR with CODE 4 and the failed
bit. A START write whose data phase ends in the first three ``hclk`` cycles
after ``rst_core_n`` rises either gets that answer or starts the frame.

Frame
~~~~~

A frame reads the points, runs the passes of the frame plan and sends one
voxel for each distinct code in ascending code order, the last one with
``vox_tlast``. When the last voxel has been accepted and every write response
has arrived, BUSY falls, DONE is set and the done bit of ``IRQ_PENDING`` is
set.

The voxel stream obeys AXI4-Stream: once ``vox_tvalid`` is high, it and
``vox_tdata`` hold until ``vox_tready``. Back-pressure on the stream or on any
memory channel slows the frame and loses nothing.

Each read ID from 0 to 31 has at most one read request outstanding. A request
that would cross a 4 KB boundary goes out as two bursts with its ID, back to
back, and both can be outstanding together. Reads with ID 32 are issued only
in pass 0. Responses with different IDs may arrive in any order or
interleaved. Writes use one ID and their
responses arrive in order. No burst crosses a 4 KB boundary. A pass starts
only after every write response of the previous pass.

On an SLVERR or DECERR in any R beat or B response, the frame stops. The
design issues no new AR or AW, completes each accepted write burst with WSTRB
zero, and waits for every outstanding response. If the last pass had started,
the stream is closed by a voxel whose count is zero, with ``vox_tlast``. The
frame then ends with ERROR and CODE 2 (SLVERR) or 3 (DECERR), whichever came
first, and the failed bit of ``IRQ_PENDING``. Where an R beat and a B
response with errors are taken in the same cycle, the R beat's code counts. A
new START may follow at once.

The memory port stops within two cycles. Counting the cycle in which the port
takes the failing response as cycle 0, no AR or AW is first presented in cycle
2 or later, and every W beat first presented in cycle 2 or later carries WSTRB
zero, until the next frame starts. A request presented earlier holds until it
is taken, and every AW that is presented gets its whole burst. A W beat is
presented only once the AW of its burst has been presented.

The last pass can still have reads open after its last voxel, since a quad read
fetches whole quads and the beats of a partly filled quad carry no entry. The
last pass ends only once every read of it has answered, so an error in such a
beat also ends the frame with ERROR and its CODE. Once the last voxel has
formed, the stream is not closed again, because that voxel cannot be withdrawn
and a second ``vox_tlast`` would start a false frame. With the stream free, an
R error taken at the port from 20 cycles before ``vox_tvalid`` rises with the
last voxel on counts as coming after it, and one taken earlier closes the
stream with the voxel of count zero in place of the last voxel. A stream that
holds earlier voxels back lets the last voxel form before ``vox_tvalid`` can
rise, so the window can then begin earlier. Holding only the last voxel does
not move it. A last pass that merges refills has no entry-free beat, so an R
error in it always comes before its last voxel.

Resets
~~~~~~

``rst_core_n`` resets the core domain: the memory port and the voxel stream
are idle (every valid low) while it is asserted and until the partitions have
been reset, about 12 cycles after its release. The system must reset the
memory interconnect port and the stream sink with it, so no response is left
in flight. A core reset while a START is pending or a frame runs ends that
frame: BUSY falls and ERROR is set with CODE 4 and the failed bit. The
registers on ``hclk`` keep their values.

``hresetn`` resets the ``hclk`` domain: every register returns to its reset
value and ``irq`` is low. An access in the first cycle after its release is
answered normally. An ``hclk`` reset during the START handshake, before the
core domain has taken the configuration and confirmed it three cycles later,
abandons the start. An ``hclk`` reset during a frame does not disturb the
frame. STATUS.BUSY then reads 1 until the frame ends, and the end sets DONE or
ERROR and ``IRQ_PENDING`` as usual. A frame that ends while ``hresetn`` is
still asserted is not reported: STATUS and ``IRQ_PENDING`` read 0 after the
release.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Entries with equal codes
     - summed into one voxel; their order in the scratch buffers is free
   * - Read responses with different RIDs
     - any order and any interleaving is accepted
   * - Refill requests of several leaves
     - served in the order the voxel partition receives them; the order is free
   * - START while BUSY
     - ignored, the frame runs on
   * - Configuration write during the START handshake
     - held until the copy is acknowledged; applies to the next frame
   * - Configuration write during a frame
     - taken at once; applies to the next frame
   * - IRQ_PENDING clear in the cycle that sets the same bit
     - the bit stays set
   * - Core reset and ``hclk`` reset together
     - each domain resets as above; no frame is pending afterwards, and STATUS
       then reads 0 or ERROR with CODE 4 (which one is free)
