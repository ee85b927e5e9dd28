Turtledove-HDR integration notes
================================

``turtledove_hdr`` is one hard macro with a pixel-clock datapath between an
AXI4-Stream input and output, a 128-bit AXI4 master to the accumulator
buffer in DRAM, and a register port on its own clock. Its ports are listed
in the interface description (Turtledove-HDR interface, ports). This
document gives what the SoC must provide around it.

Clocks
------

===========  =========  ===========  ==================================================
Clock        Frequency  Period       Use
===========  =========  ===========  ==================================================
``pix_clk``  120 MHz    8.333 ns     pixel streams, DRAM master, register file
``cfg_clk``  50 MHz     20 ns        register port, asynchronous to ``pix_clk``
===========  =========  ===========  ==================================================

Both clocks must run whenever either reset is asserted or released. The
register handshake crosses between the two clocks inside the block, so the
SoC needs no relation between them. In scan shift both clocks run at 40 ns.

Resets
------

``pix_rst_n`` and ``cfg_rst_n`` are active low. They may be asserted at any
time, in any order, and may overlap. Each must be held low for at least
160 ns, which covers eight ``cfg_clk`` and nineteen ``pix_clk`` cycles, with
both clocks running. Release is synchronized inside the block.

A pixel-domain reset clears the datapath, the FIFOs, ``STATUS`` and both
register banks, so ``CONTROL.ENABLE`` reads 0 afterwards and every frame is
dropped until software has programmed the block again. It also abandons any
AXI transaction in progress. The AXI interconnect (or the port of the DRAM
controller) that serves the block must therefore be reset by the same
``pix_rst_n``, so that no response of an abandoned transaction reaches the
block after its reset.

A configuration-domain reset clears the register port only. An access in
progress may or may not have been performed, and the requester must be
reset with ``cfg_rst_n`` or must repeat the access.

``test_mode`` and ``scan_en`` are tied to 0 in functional use.

AXI4 master
-----------

The signals of the AXI4 master that the block holds constant are not ports.
They take the values below at the interconnect.

=====================================  ===============  ========================================
Signal                                 Value            Meaning
=====================================  ===============  ========================================
``ARID``, ``AWID``                     0                a single ID, responses come in order
``ARSIZE``, ``AWSIZE``                 ``3'b100``       16 bytes a beat, the full bus width
``ARBURST``, ``AWBURST``               ``2'b01``        INCR
``ARLOCK``, ``AWLOCK``                 0                normal access
``ARCACHE``, ``AWCACHE``               ``4'b0011``      normal non-cacheable bufferable
``ARPROT``, ``AWPROT``                 ``3'b000``       unprivileged, secure, data
``ARQOS``, ``AWQOS``                   0                no QoS
``ARREGION``, ``AWREGION``             0                one region
``ARUSER``, ``AWUSER``, ``WUSER``      0                not used
``WSTRB``                              ``16'hFFFF``     every byte of every beat is written
=====================================  ===============  ========================================

``RID`` and ``BID`` must be 0, and ``RUSER`` and ``BUSER`` are not used. The
interconnect must return read data in the order of the requests.

Read bursts have up to 16 beats and never cross a 256-byte boundary. Write
bursts have up to 4 beats and never cross a 64-byte boundary. At full rate
the block reads and writes 8 bytes a cycle each (960 MB/s each way at
120 MHz). Up to four read bursts are in flight, which covers a read latency
of about 90 cycles. A longer latency stalls the input. An error response
sets ``STATUS.READ_ERROR`` or ``STATUS.WRITE_ERROR``, and the data is used
as returned.

Accumulator buffer
------------------

The buffer holds a 32-bit word for every pixel, at ``ACC_BASE + y *
ROW_STRIDE + 4 * x``. ``ACC_BASE`` and ``ROW_STRIDE`` are multiples of 256
bytes, and ``ROW_STRIDE`` is at least ``4 * W``, so a buffer takes ``H *
ROW_STRIDE`` bytes (8,294,400 bytes at 1,920 x 1,080 with the smallest
stride). The block never writes the bytes between ``4 * W`` and
``ROW_STRIDE`` of a row. Software must clear or seed the buffer before it
enables the block, because the first frame blends with whatever it holds.
Nothing else may write the buffer while frames run.

Streams
-------

The input must send whole frames, with ``tuser`` on the first beat and
``tlast`` on the last beat of each row. A frame that breaks these rules is
ended early and the next ``tuser`` starts a new one (Turtledove-HDR
interface, malformed frames). After the last row the block spends about one
row time on a flush pass with ``s_axis_tready`` low, so the source must
buffer at least one row of the sensor's output or have that much blanking.
``m_axis_tready`` held low stalls the input once the 24-beat output FIFO is
full.

Programming
-----------

Every register resets to 0. An alpha table of zeros leaves the accumulator
unchanged, and a noise table of zeros gives motion code 0 everywhere, so
software must write every setting and both tables after each pixel-domain
reset. The register port serves one access at a time with a four-phase
handshake (Turtledove-HDR interface, registers).

To start the block:

#. Clear or seed the accumulator buffer in DRAM.
#. Write ``FRAME_SIZE``, ``EXPOSURE``, ``SAT_THRESHOLD``, ``ACC_BASE`` and
   ``ROW_STRIDE``.
#. Write the 32 entries of ``NOISE_TABLE`` and the 64 entries of
   ``ALPHA_TABLE``.
#. Write ``CONTROL`` = 0x3 (``ENABLE`` and ``COMMIT``).
#. Start the input stream.

The settings are copied to the active bank at the start of the next frame,
and ``COMMIT`` reads 0 once the copy has been made. To change settings while
frames run, write any group of them, then write ``CONTROL`` = 0x3. No frame
uses part of a group, because nothing is copied until ``COMMIT`` is written.
To stop the block at a frame boundary, write ``CONTROL`` = 0x2, and the
following frames are dropped with ``STATUS.DROP_DISABLED``. A frame with a
setting out of range is dropped with ``STATUS.DROP_RANGE``, without any DRAM
access. The error bits of ``STATUS`` are sticky and are cleared by writing 1.
``STATUS.BUSY`` reads 0 when no frame is in progress or draining, which is
the time to move the buffer or read it out.
