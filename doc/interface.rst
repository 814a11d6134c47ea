===================================
Zoom spectrum monitor: interface
===================================

This document gives everything that can be seen at the block's ports: the
ports, the register map, the trace record, and the outcome wherever two
requests meet on one address or resource. The arithmetic behind the figures
is in the specification (Zoom spectrum monitor: specification).

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 10 52

   * - Port
     - Dir
     - Bits
     - Clock
     - Use
   * - clk_core
     - in
     - 1
     - none
     - data path clock, 130 MHz
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low
   * - antN_tdata (N = 0 to 3)
     - in
     - 32
     - clk_core
     - antenna samples, I in 15:0, Q in 31:16
   * - antN_tvalid
     - in
     - 1
     - clk_core
     - sample valid; no back-pressure
   * - antN_tuser
     - in
     - 1
     - clk_core
     - overrange bit of the sample
   * - pclk
     - in
     - 1
     - none
     - APB clock, 50 MHz
   * - presetn
     - in
     - 1
     - async
     - APB reset, active low
   * - apb_psel
     - in
     - 1
     - pclk
     - APB select
   * - apb_penable
     - in
     - 1
     - pclk
     - APB enable
   * - apb_pwrite
     - in
     - 1
     - pclk
     - APB write
   * - apb_paddr
     - in
     - 12
     - pclk
     - APB byte address; bits 1:0 are ignored
   * - apb_pwdata
     - in
     - 32
     - pclk
     - APB write data
   * - apb_prdata
     - out
     - 32
     - pclk
     - APB read data
   * - apb_pready
     - out
     - 1
     - pclk
     - APB ready
   * - apb_pslverr
     - out
     - 1
     - pclk
     - APB error
   * - trace_tdata
     - out
     - 64
     - clk_core
     - trace record
   * - trace_tvalid
     - out
     - 1
     - clk_core
     - record valid
   * - trace_tlast
     - out
     - 1
     - clk_core
     - last record of a segment
   * - trace_tready
     - in
     - 1
     - clk_core
     - sink ready
   * - scan_en
     - in
     - 1
     - none
     - scan shift enable; 0 in functional mode
   * - test_mode
     - in
     - 1
     - none
     - test mode; bypasses the reset synchronizers
   * - scan_in
     - in
     - 24
     - clk_core
     - scan chain inputs (chain 23 on pclk)
   * - scan_out
     - out
     - 24
     - clk_core
     - scan chain outputs (chain 23 on pclk)

The antenna inputs follow AXI4-Stream without TREADY. The trace port follows
AXI4-Stream: a record moves in a cycle with ``trace_tvalid`` and
``trace_tready`` both high, and ``trace_tdata`` and ``trace_tlast`` hold while
``trace_tvalid`` is high and ``trace_tready`` low. The APB port follows APB3
with wait states (``apb_pready``) and errors (``apb_pslverr``).

Trace record
============

One record is one bin of one segment. The 384 records of a segment come in
ascending frequency, bins -192 to +191 about the tuned frequency, and the
last carries ``trace_tlast``.

======  ==========  ================================================
Bits    Field       Content
======  ==========  ================================================
31:0    sum         sum over the segment's summed frames of the bin's
                    24-bit power; 0 if no frame was summed
47:32   max         max-hold code of the bin's power; 0 if no frame
56:48   frames      number of frames summed (0 to 256)
61:57   entry       tuning table entry of the segment
63:62   channel     zoom channel
======  ==========  ================================================

Registers
=========

Registers are 32 bits wide at byte addresses, on clk_core behind the APB
bridge. Every register resets to 0 (ID is a constant). Unlisted addresses
and fields read 0, and writes to them are ignored, without an error. An
access completes with PSLVERR = 1 only while the core is in reset (see
Resets).

A register access completes at most 8 pclk cycles after the pclk edge that
samples its setup phase, also when it follows another access at once. An
access whose setup phase is sampled at one of the first four pclk edges after
presetn rises completes by the twelfth pclk edge after the rise (by the
eleventh if it is not a window access), since the APB side takes no access
before the fifth edge (two edges for the reset synchronizer and two for its
own synchronizers to refill). Its request and its acknowledge each cross two
synchronizer flip-flops, the register file takes two clk_core cycles (three
for a table read), and a new access starts only once the previous
acknowledge has cleared. A window access may take one slot (518 clk_core
cycles) more while frames run. After presetn abandons a window access while
frames run, the core side finishes that access, without an acknowledge,
before it takes another, so the next access that completes may also take one
slot more than the bounds above; a window access then takes no more than its
own bound.

Global registers
----------------

=======  ===========  ======  ====================================================
Address  Name         Access  Fields
=======  ===========  ======  ====================================================
0x000    ID           RO      0x5A534D00 + NUM_CHANNELS
0x004    STATUS       RO      [3:0] channel enabled, [11:8] readout pending
0x008    SKIP_COUNT   RO      reads 0 in the base revision (see Skipped frames)
0x010    PERF_CTRL    RW      [0] run; writing 1 clears both counters and starts them
0x014    PERF_CYCLES  RO      clk_core cycles while run is 1
0x018    PERF_BUSY    RO      cycles while run is 1 in which the FFT took a sample
                              of a non-empty frame
=======  ===========  ======  ====================================================

Channel registers
-----------------

Channel c (0 to NUM_CHANNELS - 1) has its registers at 0x100 * (c + 1).

======  ==========  ======  ======================================================
Offset  Name        Access  Fields
======  ==========  ======  ======================================================
0x00    CTRL        RW      [0] enable, [5:4] antenna, [10:8] decimation code d:
                            D = 8 * 2^d; codes 5 to 7 act as 4
0x04    FRAMES      RW      [7:0] frames per segment F, minus 1
0x08    SETTLE      RW      [15:0] settling samples S (output samples)
0x0C    OFFSETS     RW      [4:0] number of table entries in the sweep, minus 1
0x10    CH_STATUS   RO/W1C  [0] enabled (RO), [1] overrange seen, [2] frame
                            dropped, [3] segment lost; bits 3:1 are sticky and
                            cleared by writing 1
0x14    DROPPED     RO      [15:0] frames dropped, saturating; cleared on enable
0x18    LOST        RO      [15:0] segments lost, saturating; cleared on enable
0x80    TABLE[0]    RW      [31:0] tuning word (phase increment per input sample)
..      ..
0xFC    TABLE[31]   RW
======  ==========  ======  ======================================================

The tuning word shifts frequency ``inc / 2^32`` times the input sample rate
down to zero.

Window
------

Window word n (0 to 255) is at 0x800 + 4n, bits 15:0, read and write. Its
content is undefined after rst_core_n.

Skipped frames
--------------

Revision zsm_eco leaves every frame marked overrange out of its segment's
sums and frame count, while the max-hold still takes it (specification,
Revision zsm_eco). SKIP_COUNT counts these skipped frames over all channels.
In the base revision the register is not implemented, reads 0 and ignores
writes.

=======  ===========  ======  ====================================================
Address  Name         Access  Fields in revision zsm_eco
=======  ===========  ======  ====================================================
0x008    SKIP_COUNT   RO/WC   [7:0] frames skipped on any channel, saturating at
                              255; any write clears it, whatever the data
=======  ===========  ======  ====================================================

rst_core_n also clears the count. The outcome of a skip or a read in the
cycle of a clearing write or an increment is given in the specification
(Revision zsm_eco).

When requests meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Write to CTRL, FRAMES, SETTLE or OFFSETS of an enabled channel
     - While the channel is enabled, FRAMES, SETTLE, OFFSETS and the antenna and decimation fields of CTRL ignore writes, and a CTRL write takes only its enable bit. Settings are fixed for the whole run. A write of enable 1 to an enabled channel changes nothing.
   * - Write to a running channel's TABLE
     - Applied at once. The entry is used by every segment whose tuning word is read after the write, which is read one segment ahead (specification, Sequencer and retune). A write in the cycle of that read is seen by the next read.
   * - Enable of a channel
     - Its front end, its DROPPED and LOST counters and its frame buffer clear, and it starts with the next valid sample of its antenna, at segment 0 and table entry 0.
   * - Disable of a channel
     - Its front end stops at once and frames waiting in its buffer are discarded. A frame already taken finishes, an open segment is abandoned without a readout, and a pending readout completes. Frames of the old run finish within 2,000 cycles, before a new run's first frame is ready.
   * - Window access while frames run
     - The access waits until no frame is being read (up to one slot, see Registers). Every frame uses one window throughout. An access waiting at a slot decision leaves that slot without a frame, so accesses while channels run delay frames and, at full load, can drop them.
   * - Readout against the next segment's frames
     - The next segment's frames wait in the frame buffer until the readout's last beat. Frames that wait too long are dropped and counted.
   * - Two-port macro, one address on both ports
     - Never happens. The frame buffers, FFT delays and banks keep their read and write addresses apart (specification, Data path).
   * - Frames ready on several channels
     - Round-robin, one frame per 512-cycle slot. An empty frame that closes a segment goes first.
   * - APB access during rst_core_n
     - PSLVERR = 1 and PRDATA = 0, and a write has no effect.
   * - APB access under way when rst_core_n falls
     - Completes with PSLVERR = 1, except that one ending within 3 pclk cycles after the fall may complete normally with its data from before the reset, because the core side answered it before the reset.
   * - APB access in the first cycle after rst_core_n rises
     - rst_core_n is asynchronous to pclk. An access whose setup phase is sampled at the first pclk edge after rst_core_n rises completes with PSLVERR = 1, one sampled at the sixth edge or later completes normally, and one in between may do either.
   * - APB access during presetn
     - Not served, PREADY is 0.
   * - APB access in the first cycle after presetn rises
     - Completes normally, with wait states.
   * - Resets released apart
     - If rst_core_n rises before presetn or with it, an access in the first pclk cycle after presetn rises completes normally, with wait states. If presetn rises first, the rows for rst_core_n rising apply.
   * - presetn during an access
     - The access is abandoned. A write that the core side had already performed stays applied.

Resets
======

Both resets are asynchronous, active low, and must be held for at least 4
periods of pclk and 4 of clk_core with both clocks running. What each does
alone is given in the specification (Clocks, resets and modes).
