Turtledove-HDR interface
========================

This is what is seen at the ports and registers of ``turtledove_hdr``, of
its derivative for 4K frames, ``turtledove_hdr_4k``, and of its speed grade
for 1080p120, ``turtledove_hdr_140``. Both have the ports and registers of
``turtledove_hdr`` and differ only where this description says so. The
arithmetic that turns input pixels and accumulator words into results is in
the specification (Turtledove-HDR specification, arithmetic).

Ports
-----

Every output is driven from a flop through a buffer at its pin, and every
input goes first to a flop or to logic that ends in flops of its own clock.

=====================  =====  ======  =========  ==============================================
Port                   Dir    Width   Clock      Function
=====================  =====  ======  =========  ==============================================
pix_clk                in     1                  pixel clock, 120 MHz (140 MHz in ``turtledove_hdr_140``)
pix_rst_n              in     1       async      pixel-domain reset, active low
cfg_clk                in     1                  configuration clock, 50 MHz
cfg_rst_n              in     1       async      configuration-domain reset, active low
s_axis_tdata           in     32      pix_clk    pixel ``2j`` in bits 11:0, ``2j+1`` in 27:16
s_axis_tvalid          in     1       pix_clk
s_axis_tready          out    1       pix_clk
s_axis_tuser           in     1       pix_clk    start of frame, on the first beat
s_axis_tlast           in     1       pix_clk    end of row, on the last beat of each row
m_axis_tdata           out    48      pix_clk    value' of column ``2j`` in 23:0, ``2j+1`` in 47:24
m_axis_tvalid          out    1       pix_clk
m_axis_tready          in     1       pix_clk
m_axis_tuser           out    1       pix_clk    on the first beat of a frame's output
m_axis_tlast           out    1       pix_clk    on the last beat of each output row
m_axi_ar*              out            pix_clk    araddr[31:0], arlen[7:0], arvalid; arready in
m_axi_r*               in             pix_clk    rdata[127:0], rresp[1:0], rlast, rvalid; rready out
m_axi_aw*              out            pix_clk    awaddr[31:0], awlen[7:0], awvalid; awready in
m_axi_w*               out            pix_clk    wdata[127:0], wlast, wvalid; wready in
m_axi_b*               in             pix_clk    bresp[1:0], bvalid; bready out
reg_req                in     1       cfg_clk    access request, four-phase
reg_we                 in     1       cfg_clk    1 for a write
reg_addr               in     12      cfg_clk    byte address
reg_wdata              in     32      cfg_clk
reg_ack                out    1       cfg_clk    access done
reg_rdata              out    32      cfg_clk    read data, valid while reg_ack acknowledges a read
test_mode              in     1                  bypasses the reset synchronizers
scan_en                in     1                  scan shift enable
scan_in                in     9                  chains 0 to 7 on pix_clk, 8 on cfg_clk
scan_out               out    9
=====================  =====  ======  =========  ==============================================

The AXI4 signals that the block holds constant are not ports. Their values
are given in the integration notes (Turtledove-HDR integration notes).

Pixel input
-----------

``s_axis`` is AXI4-Stream. A beat is transferred at a rising edge of
``pix_clk`` where ``s_axis_tvalid`` and ``s_axis_tready`` are both high. A
frame is ``H`` rows of ``W / 2`` beats. Its first beat has ``tuser`` high,
and the last beat of each row has ``tlast`` high. ``s_axis_tready`` is
registered. A two-entry skid buffer stands behind it, so that up to two beats
can be transferred after the block decides to stall.

A frame is started when its first beat, with ``tuser``, is at the head of the
input and the previous frame has drained: its last output beat has entered
the output FIFO, the response to its last write has arrived, and the last
beat of every read burst that it issued has arrived. At that point
the pending bank is copied to the active bank if ``COMMIT`` is set
(registers). If the active bank then has ``ENABLE`` clear, or a setting out of
range, the whole frame is accepted and dropped. No DRAM request is issued for
it, no output beat is produced, and ``STATUS.DROP_DISABLED`` if
``ENABLE`` is clear, and otherwise ``STATUS.DROP_RANGE``, is set. Beats are
then dropped up to the next beat with ``tuser``.

Between frames, a beat without ``tuser`` is accepted and dropped. While the
active bank runs, such a beat sets ``STATUS.FRAME_ERROR``.

Malformed frames
~~~~~~~~~~~~~~~~

The input stage counts columns and rows against the active frame size. Three
faults are detected at the beat where they show:

- ``tlast`` early: ``tlast`` high on a beat that is not the last of its row.
- ``tlast`` late: ``tlast`` low on the last beat of a row.
- ``tuser`` in mid-frame: ``tuser`` high on any beat but the first.

The offending beat is not processed. The frame then ends as if its height
were the number of complete rows received, ``k``:

- Rows 0 to ``k-2`` have already been blended normally. Row ``k-1`` is
  blended in full. Its window uses the codes of the partial row ``k`` for
  the columns that were received (``n`` beats, so columns below ``2n``), and
  treats row ``k`` as missing (the code of row ``k-1``) from column ``2n``
  on. With ``n = 0`` this is the ordinary last-row rule.
- The output carries rows 0 to ``k-1``, each with its ``tlast``, and rows 0
  to ``k-1`` are written back to DRAM. With ``k = 0`` there is no output and
  no write. Rows from ``k`` on keep their old contents in DRAM.
- Read data of the rows beyond ``k``, prefetched or still in flight, is
  discarded. Every read burst that was issued is still accepted in full.
- ``STATUS.FRAME_ERROR`` is set.

A beat with ``tuser`` in mid-frame is a ``tuser`` fault whatever its
``tlast``. A beat with ``tuser`` that caused the fault is not dropped: it is
held at the input and starts the next frame once this one has drained. After
the other faults the offending beat and those after it are dropped up to the
next beat with ``tuser``, and set no status bit.

Output stream
-------------

``m_axis`` carries the blended rows 0 to ``H-1`` of each frame that runs, in
order, ``W / 2`` beats a row. ``tuser`` is high on the first beat of row 0,
and ``tlast`` on the last beat of every row. ``m_axis_tvalid`` and the data
come from a register, and a beat stays on the port until it is taken. The
output FIFO holds 24 beats, and the input stalls rather than overflow it.

Latency
~~~~~~~

The latency of an output column is counted in ``pix_clk`` cycles from the
rising edge at which the input beat that completes it was accepted to the
rising edge after which the output beat is first presented (``tvalid`` high).
The beat that completes column ``c`` of row ``r`` is the input beat that
carries row ``r+1``, column ``c+1``, or column ``c`` for the last column of a
row.

The latency is at most 18 cycles for every column of rows 0 to ``H-2`` when
``m_axis_tready`` is high from the acceptance of the beat to the presentation
of the output, every output beat still ahead of it at that acceptance met
the same condition (a beat queued behind one that ``m_axis_tready`` held
waits for it), and the next input beat of the same row, if there is one, is
accepted at most 5 cycles after the beat that carries the column, and the
DRAM answers every read at a steady latency of at most about 90 cycles (105
in ``turtledove_hdr_140``) from its address to its first beat, as in the
throughput condition below. Write responses held for hundreds of cycles fill
the write-back FIFO, and beats already taken into the skid buffer then wait
for admission beyond the bound. A read answered later than the rows before
it take, as at a frame start whose first row returns early, holds the input
at the start of its row, and beats already taken into the skid buffer then
wait for admission beyond the bound. A longer pause in a row delays column ``2j`` beyond the bound, because that column
leaves in the same beat as column ``2j+1``, which waits for the code of column
``2j+2``. The last row of a frame is blended in the flush pass and is not
bound.

Throughput
~~~~~~~~~~

With ``s_axis_tvalid`` and ``m_axis_tready`` held high and the DRAM answering
every read at a steady latency of at most about 90 cycles (105 cycles,
750 ns, in ``turtledove_hdr_140``) from its address to its first beat, the
block accepts one beat (two pixels) every cycle from the first beat of
row 1 to the last beat of the frame. Before row 0 the block waits for the
prefetch of the first row, and after the last row it spends one row time on
the flush pass. The gap between the last input beat of a frame and the first
of the next fits the 1080p60 blanking, and in ``turtledove_hdr_140`` the
129,867 cycles that a 1080p120 frame leaves at 140 MHz.

DRAM master
-----------

The accumulator of pixel ``(y, x)`` is at ``ACC_BASE + y * ROW_STRIDE +
4 * x``, four pixels to a 128-bit beat, pixel ``4k`` in bits 31:0 and ``4k+3``
in bits 127:96. Row addresses are summed modulo 2^32.

Reads
~~~~~

Each row is read in bursts of 16 beats, and the last burst of a row has the
remaining ``(W / 4) mod 16`` beats if that is not zero. No burst crosses a
256-byte boundary. Rows are read in order from row 0, at most 64 words in at
most eight bursts are in flight (80 words in ten bursts in
``turtledove_hdr_140``), and the reader stays at most 512 words (1,024 in
``turtledove_hdr_4k``) ahead of the words read from the prefetch row, which
is at most 515 (1,027) beyond the words whose beats have been taken at
``s_axis``. At one word every two cycles, sixty-four words cover a steady
read latency of at most about 90 cycles and eighty words one of 105 cycles,
also where short bursts at the row ends leave fewer
words in each burst (Turtledove-HDR specification, speed grade for
1080p120).
``m_axi_rready`` is registered. Read data is used as returned, and a
response other than OKAY sets ``STATUS.READ_ERROR``.

Writes
~~~~~~

Each row is written in bursts of 4 beats, and the last burst of a row has the
remaining ``(W / 4) mod 4`` beats if that is not zero. No burst crosses a
64-byte boundary. A burst's address is issued once all its words are in the
write-back FIFO, and its data follows in order, no earlier than the cycle
after its address is first valid, and may be taken while the address waits
for ``m_axi_awready``. At most 32 bursts await
their response. ``m_axi_bready`` is registered. A response other than OKAY sets ``STATUS.WRITE_ERROR``.

Ordering
~~~~~~~~

Within a frame, every read of a row comes before the write of that row,
because the row is read before its pixels arrive and written after they are
blended. The first read of a frame is issued only after the write response
of every write of the frames before it has arrived, so a frame always reads
what the previous frame wrote.

Registers
---------

The register port is on ``cfg_clk``. The requester raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds them until ``reg_ack``
is high. It then drops ``reg_req``, and the block drops ``reg_ack``. A new
request may start once ``reg_ack`` is low. ``reg_rdata`` is valid while
``reg_ack`` acknowledges a read, and has no defined value at a write before
the first read after power-up. Accesses are 32 bits wide and
``reg_addr[1:0]`` is ignored. A write to an address that is not listed is ignored, and a read of
one returns 0. Unused bits read 0.

The settings, the noise table and the alpha table each have a pending bank,
which the port writes and reads, and an active bank, which the frame uses.
The pending bank is copied to the active bank at the start of a frame if
``COMMIT`` is set, and ``COMMIT`` is then cleared.

=====  ==============  ======  ===========================================================
Addr   Name            Access  Fields
=====  ==============  ======  ===========================================================
0x000  CONTROL         RW      0 ENABLE (banked), 1 COMMIT (write 1 to request the copy;
                               reads 1 until the copy is made; writing 0 does nothing)
0x004  STATUS          W1C/RO  0 DROP_DISABLED, 1 DROP_RANGE, 2 FRAME_ERROR, 3 READ_ERROR,
                               4 WRITE_ERROR (sticky, write 1 to clear); 8 RUNNING (active
                               bank enabled and in range), 9 BUSY (a frame in progress or
                               draining; a dropped frame is not in progress)
                               (read only)
0x008  FRAME_SIZE      RW      10:0 width ``W``, 26:16 height ``H`` (banked); 12:0 and
                               27:16 in ``turtledove_hdr_4k``
0x00C  EXPOSURE        RW      15:0 exposure ratio ``G``, U5.11 (banked)
0x010  SAT_THRESHOLD   RW      12:0 threshold ``T`` (banked)
0x014  ACC_BASE        RW      31:0 byte address of pixel (0, 0) (banked)
0x018  ROW_STRIDE      RW      31:0 bytes from one row to the next (banked)
0x100  NOISE_TABLE[i]  RW      15:0 base ``B[i]``, U4.12; 31:16 slope ``S[i]``, signed;
                               at 0x100 + 4i for i from 0 to 31 (banked)
0x200  ALPHA_TABLE[i]  RW      9:0 alpha, U0.10, at 0x200 + 4i for i from 0 to 63 (banked)
=====  ==============  ======  ===========================================================

Reads of banked registers return the pending bank. Every register resets to
0. Bits outside the fields must be written 0, so that a setting
written for ``turtledove_hdr`` keeps its meaning in ``turtledove_hdr_4k``,
whose wider ``FRAME_SIZE`` fields take bits 12:11 and 27.

A setting is in range when ``W`` is a multiple of 4 from 64 to 1920 (4,096
in ``turtledove_hdr_4k``), ``H`` is from 2 to 1080 (2,160), ``ACC_BASE`` and ``ROW_STRIDE`` are multiples of 256, and
``ROW_STRIDE`` is at least ``4 * W``.

Requests that meet
~~~~~~~~~~~~~~~~~~

============================================  ===================================================
Case                                          Outcome
============================================  ===================================================
a register write and the bank copy in the     the copy takes the pending bank as it was before
same ``pix_clk`` cycle                        the write, and the write then lands in the pending
                                              bank; a ``COMMIT`` written in that cycle stays set
                                              for the next frame
software writes a group of settings           none of them is used until ``COMMIT`` is written,
                                              so a frame never starts with half a group
a read of a table entry while a frame runs    returns the pending entry; the frame uses the
                                              active one
a status event and a write of 1 to clear it   the bit stays set
in the same cycle
two accesses                                  never meet: the port serves one at a time
DRAM read of a row against the write of the   the read comes first (ordering above)
same row in one frame
DRAM reads of a frame against the previous    the reads wait for every write response of the
frame's writes                                previous frame
============================================  ===================================================

Resets
------

``pix_rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released
through two-flop synchronizers in their own domains. Each must be held low for
at least 160 ns, which is eight ``cfg_clk`` cycles and nineteen ``pix_clk``
cycles (22 in ``turtledove_hdr_140``), with both clocks running. The two resets may be asserted in any order
and may overlap. At power-up they may also be asserted and released in any
order, each for at least this minimum length. A domain has no defined state
before its first reset, so its outputs are undefined until then.

A pixel-domain reset clears the pipeline, the FIFOs, the status and both
banks, so ``ENABLE`` is clear afterwards. It drops ``s_axis_tready``,
``m_axis_tvalid`` and every AXI valid and ready. Outstanding AXI
transactions are abandoned, so the interconnect shares this reset
(integration notes). After release the block waits for a beat with
``tuser``. A register access in flight when the reset is asserted completes
as if it had been performed either just before the reset or just after it,
depending on how far the handshake had gone. In the first case its read data
is the value from before the reset and a written value is then cleared. In
the second case the access is held while the register file is in reset and is
performed against the cleared banks once it leaves reset. ``reg_ack`` is
never raised for an access that was not performed, and the read data always
belongs to the access that it acknowledges.

A configuration-domain reset clears the register port. An access in progress
is abandoned: it is either performed once, with the address and data that the
requester gave, or not at all, and ``reg_ack`` stays low. After release the
port accepts a new request once the acknowledge of the abandoned one, if any,
has fallen.

The release of ``cfg_rst_n`` passes through the two flops of the port's
reset synchronizer, so the port takes no request before the third rising
edge of ``cfg_clk`` after the release. A request raised at the first edge
after the release is therefore taken one edge later than a request raised
while the port runs, and its ``reg_ack`` comes at least one ``cfg_clk``
cycle (20 ns) later than that of the fastest access made while the port
runs.

Test
----

``test_mode`` bypasses the reset synchronizers, so that the reset ports act
directly. ``scan_en`` shifts the scan chains and enables every clock gate.
Both are 0 in functional use. The chains are stitched after placement and
ordered again after the clock tree, and
each ``scan_out`` is the last flop of its chain ANDed with ``scan_en``, so it
is 0 whenever ``scan_en`` is 0 (in the RTL it is tied to 0).
