Turtledove-HDR integration notes
================================

``turtledove_hdr`` is one hard macro with a pixel-clock datapath between an
AXI4-Stream input and output, a 128-bit AXI4 master to the accumulator
buffer in DRAM, and a register port on its own clock. Its ports are listed
in the interface description (Turtledove-HDR interface, ports). This
document gives what the SoC must provide around it.

Placement
---------

The macro is a 2,188.32 x 1,640.94 um rectangle (3,590,902 um2) and is placed
in orientation N only, because the pin sides and the keep-out below assume
it. Its pins lie on the edges by interface:

=============  ======================================================
Edge           Pins
=============  ======================================================
west           pixel input stream, ``pix_clk``, ``pix_rst_n``, ``test_mode``,
               ``scan_en``, ``scan_in``, ``scan_out``
east           output stream, below the keep-out
south          AXI4 master
north          register port, ``cfg_clk``, ``cfg_rst_n``, west of the keep-out
=============  ======================================================

A 250 x 250 um square at the north-east corner of the outline is kept free
for the SoC's video PLL. The block has no cell, wire, via or supply strap in
it on any layer, and the LEF abstract blocks it on every routing and cut
layer, so the SoC places the PLL there and routes nothing of its own over
it through the macro. The rest of the outline is blocked on Metal1 to
TopMetal2, apart from the pins.

Supply
------

``VDD`` and ``VSS`` are the block's TopMetal2 straps, 2.2 um wide and
horizontal, 75.6 um apart on each net (``VDD`` from y = 61.64 um, ``VSS`` from
y = 23.84 um). They run from 10.08 um inside the west edge to 10.08 um inside
the east edge, and end 2 um short of the keep-out in its rows. The SoC grid
must join every strap of both nets at its ends or along its length on
TopMetal2. The static drop inside the block is 0.093% of the supply at the
workload's power with every strap fed ideally (whole sign-off run 34), so the
drop of the SoC grid up to the straps adds to it, and the sum must stay within
the specification's 3% on each rail.

The standard cells draw the power below on the testbench's workload (project
power measurement on the final layout of run 34, activity from a simulation
without cell delays, so glitches are left out). The slow corner's ratios are
the specification's figures. The six SRAMs come on top and are reported
apart, as estimates.

=======================  =========  ===========  ========  ===========  ==============
Corner                   Full load  Partial      Idle      Idle / full  Partial / full
=======================  =========  ===========  ========  ===========  ==============
slow, 1.08 V, 125 C      26.69 mW   10.20 mW     3.09 mW   11.6%        38.2%
typical, 1.20 V, 25 C    31.62 mW   12.17 mW     3.79 mW   12.0%        38.5%
=======================  =========  ===========  ========  ===========  ==============

Partial load is one valid input beat in four, and idle is the clock running
with no valid input. The fill stage places 16,964 decaps (563 pF at 1.2 V)
beside the clock tree and among the lanes.

Clocks
------

===========  =========  ===========  ==================================================
Clock        Frequency  Period       Use
===========  =========  ===========  ==================================================
``pix_clk``  120 MHz    8.333 ns     pixel streams, DRAM master, register file
``cfg_clk``  50 MHz     20 ns        register port, asynchronous to ``pix_clk``
===========  =========  ===========  ==================================================

Both clocks must run whenever either reset is asserted or released. At
other times either clock may stop, and an access or a frame in progress
waits for it. The
register handshake crosses between the two clocks inside the block, so the
SoC needs no relation between them. In scan shift both clocks run at 40 ns
(25 MHz).

The insertion delay from the clock pin to the block's flops and SRAM clock
pins, measured on the extracted layout of layout run 34 (the project's
clock-tree measurement), is what the sensor front end must be matched to:

===========  ======================  ======================  ===============
Clock        Slow corner             Fast corner             Pin load
===========  ======================  ======================  ===============
``pix_clk``  1.315 to 2.319 ns       0.577 to 0.966 ns       19.6 fF (slow)
``cfg_clk``  0.729 to 0.746 ns       0.314 to 0.326 ns       22.2 fF (slow)
===========  ======================  ======================  ===============

The specification limits the ``pix_clk`` insertion delay to 2.7 ns at the
slow corner. Each clock pin drives one buffer, and the pin loads are those of
the Liberty models. The ``pix_clk`` flops alone span 1.734 to 2.319 ns at the
slow corner and 0.739 to 0.966 ns at the fast one. The SRAM clock pins
(1.315 to 1.466 ns, slow) lead every flop by design, and the clock gates
are clocked earlier still (Turtledove-HDR measurements, results). Every clock
pin sees an edge within 0.5 ns (0.317 ns at most, slow).

Port timing
-----------

The budgets below are the time that the SoC takes outside the block, out of
each clock period. They count from the mean clock arrival at the block's
registers (1.94 ns for ``pix_clk`` and 0.70 ns for ``cfg_clk`` at the slow
corner, whole sign-off run 34), not from the clock pin, so that the SoC's
clock, delayed as the block's insertion delay, launches and captures at the
boundary. Inputs are driven by an ``sg13g2_buf_1`` and outputs see 20 fF. The
minimum delay is 0 on every port.

=====================  ==========  =============  =====================
Interface              Edge        ``func``       ``shift`` (40 ns)
=====================  ==========  =============  =====================
pixel input stream     west        3.3 ns         10 ns
output stream          east        3.3 ns         10 ns
AXI4 master            south       4.6 ns         10 ns
register port          north       10 ns          10 ns
scan inputs            west        3.3 ns         10 ns
=====================  ==========  =============  =====================

The constraints of both modes are handed off with every figure resolved
(``turtledove_hdr_func.sdc`` and ``turtledove_hdr_shift.sdc``). The Liberty
models give the block's own setup, hold and clock-to-output at each port.
Their check arcs are written without the 5% on-chip variation that the
block's sign-off applies, so the setup and hold of the inputs read from the
models are up to 0.10 ns wider than the sign-off's flat figures, and the
outputs up to 0.13 ns narrower (Turtledove-HDR measurements, hand-off views
read back).

Resets
------

``pix_rst_n`` and ``cfg_rst_n`` are active low. They may be asserted at any
time, in any order, and may overlap. Each must be held low for at least
160 ns, which covers eight ``cfg_clk`` and nineteen ``pix_clk`` cycles, with
both clocks running. Release is synchronized inside the block. At power-up
the two resets may also be asserted and released in any order, each held for
at least that time. The outputs of each domain are undefined until its first
reset.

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

Test
----

Full scan has nine chains, and every flop of the design is on one of them.
The 80 spare flops, held in reset with their clocks tied low, are on none:

=====  ===========  ================  =================  ==============
Chain  Clock        Input             Output             Flops
=====  ===========  ================  =================  ==============
0-7    ``pix_clk``  ``scan_in[7:0]``  ``scan_out[7:0]``  1,449 or 1,450
8      ``cfg_clk``  ``scan_in[8]``    ``scan_out[8]``    81
=====  ===========  ================  =================  ==============

In shift both clocks run at 25 MHz with ``test_mode`` and ``scan_en`` at 1
and both resets released. ``test_mode`` bypasses the reset synchronizers, and
``scan_en`` sets the test enable of every clock gate. ``scan_out`` is low while
``scan_en`` is 0. In functional use ``test_mode`` and ``scan_en`` must be
tied to 0. ``test_mode`` selects each reset port in place of its
synchronizer, so it should change only while both resets are asserted, and
both domains must be reset after test before functional use.

The SRAMs' BIST ports are tied inactive inside the block (``A_BIST_EN`` and
the other BIST inputs at 0), their bit masks to all ones, and ``A_DLY`` to 1.
The block delivers no memory BIST, no scan compression and no test patterns.
The SRAMs are outside the scan chains, so their contents are not tested by
scan.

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
120 MHz). At most 64 words in at most eight read bursts are in flight, which
covers a steady read latency of at most about 90 cycles from a read's
address to its first beat. A longer latency stalls the
input. An error response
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
following frames are dropped with ``STATUS.DROP_DISABLED``. An enabled frame
with a setting out of range is dropped with ``STATUS.DROP_RANGE``, without any DRAM
access. The error bits of ``STATUS`` are sticky and are cleared by writing 1.
``STATUS.BUSY`` reads 0 when no frame is in progress or draining (a dropped
frame is not in progress), which is
the time to move the buffer or read it out.

Hand-off views
--------------

``make handoff CHECKED=release`` builds the set below into
``build/release_1_3/build/turtledove_hdr_prev_code_hold/handoff/`` from a
clean checkout. The slow corner is 1.08 V and 125 C with max-RC
parasitics, the fast corner 1.32 V and -40 C (SRAMs at -55 C, their nearest
view) with min-RC parasitics.

==============================  ===============  ==========================================
File                            Corner           Made and checked
==============================  ===============  ==========================================
``turtledove_hdr.gds``          none             routed layout merged with the kit's cell
                                                 and SRAM layouts; DRC and LVS of the
                                                 sign-off
``turtledove_hdr.lef``          none             abstract of the final database, with the
                                                 keep-out blocked on every layer; outline
                                                 and pin sides read back by
                                                 ``make check-views``
``turtledove_hdr_slow.lib``     slow             timing model written from the slow SPEF
                                                 in a session with only slow libraries;
                                                 port slacks read back against the
                                                 sign-off's
``turtledove_hdr_fast.lib``     fast             as the slow model, from the fast SPEF
``turtledove_hdr.v``            none             gate netlist; equivalence of the flow's
                                                 netlists with the RTL, and the sign-off's
                                                 gate-level bench
``turtledove_hdr_power.v``      none             the same netlist with supply pins
``turtledove_hdr_slow.spef``    slow, max RC     extraction of the final layout
``turtledove_hdr_fast.spef``    fast, min RC     extraction of the final layout
``turtledove_hdr_func.sdc``     both             functional constraints as the final
                                                 database resolves them
``turtledove_hdr_shift.sdc``    both             scan-shift constraints, likewise
``power/power_*.rpt``           typical, slow    standard-cell and macro power of the
                                                 full, partial and idle windows of the
                                                 workload at each corner, with a summary
                                                 of the ratios
==============================  ===============  ==========================================

The flow's extraction scales the capacitance of its one nominal model by 1.12
for max RC and by 0.88 for min RC, as the sign-off does with its own
extraction, so the two SPEF files differ in capacitance and share their
resistance. The constraint files name the block's internal clock pins as the
reference of the port budgets, so they serve timing of the flat netlist, and
an integrator who times the Liberty models applies the budgets above instead.

Every warning that synthesis, the layout stages, the view writing and the GDS
merge give for the block has a written disposition in the flow's warnings
table (``tools/warnings.rst``), and the block's sign-off fails on a warning
without one.

The 4K part
-----------

``turtledove_hdr_4k`` is integrated as ``turtledove_hdr`` is, with the same
ports, pin edges, clocks, resets, port budgets, test ports, AXI4 master and
register map, and with its own hand-off set under the names
``turtledove_hdr_4k*``, which ``make release-2.0`` builds by release 2.0's
own tree in ``build/release_2_0/build/turtledove_hdr_4k/handoff/``.
It differs as follows.

=============================  ==================================================
Item                           ``turtledove_hdr_4k``
=============================  ==================================================
outline                        2,520.96 x 1,890.42 um (4,765,673 um2),
                               orientation N only
keep-out                       250 x 250 um at the north-east corner, as in
                               ``turtledove_hdr``
frames                         ``W`` a multiple of 4 from 64 to 4,096, ``H``
                               from 2 to 2,160
``FRAME_SIZE``                 width in bits 12:0, height in bits 27:16
memories                       five ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` and one
                               ``RM_IHPSG13_1P_1024x16_c2_bm_bist``, inside the
                               macro
DRAM reads                     at most 1,024 words ahead of the words read
                               from the prefetch row, which is at most 1,027
                               beyond the words whose beats have been taken
scan chains                    eight on ``pix_clk`` of 1,453 or 1,454 flops and
                               one on ``cfg_clk`` of 81
=============================  ==================================================

The pins stand on the released edges, on Metal2 and Metal4 on the north
and south edges and on Metal3 and Metal5 on the east and west edges, at
these spans of the final layout (from the lower-left corner of the outline,
in um, read from the final DEF of run 42):

=====  ====  ======================  ==============================================
Edge   Pins  Span                    Pins
=====  ====  ======================  ==============================================
west   58    y 564.5 to 998.8        pixel input stream, ``pix_clk`` (at 945.4),
                                     ``pix_rst_n``, ``test_mode``, ``scan_en``,
                                     ``scan_out``
west         y 1.7 to 2.9            ``scan_in[1]`` to ``scan_in[8]``
west         y 1,885.4 to 1,888.7    ``scan_in[0]`` and the unread bits 12 to 15
                                     and 28 to 31 of ``s_axis_tdata``
east   52    y 111.7 to 247.8        output stream, below the keep-out
south  352   x 352.8 to 1,662.7      AXI4 master
north  81    x 2,044.8 to 2,269.9    register port, ``cfg_clk``, ``cfg_rst_n``,
                                     west of the keep-out
=====  ====  ======================  ==============================================

A setting written for ``turtledove_hdr``, with the bits outside its fields
at 0, keeps its meaning, and ``ROW_STRIDE`` must be at least ``4 * W`` as
before. The supply straps keep the released width, pitch
and offsets across the wider outline. The clock insertion delay at the slow
corner is 1.932 to 2.410 ns at the flops, 1.411 to 1.657 ns at the SRAMs
and 0.962 to 0.984 ns on ``cfg_clk`` (0.843 to 1.035 ns and 0.408 to
0.421 ns at the fast corner), measured on the derivative's final layout by
the project's clock measurement.

The standard cells of the 4K part draw the power below on the derivative's
workload, frames 4,096 and 2,688 pixels wide (project power measurement on
its final layout, activity from a simulation without cell delays).

=======================  =========  ===========  ========  ===========  ==============
Corner                   Full load  Partial      Idle      Idle / full  Partial / full
=======================  =========  ===========  ========  ===========  ==============
slow, 1.08 V, 125 C      26.56 mW   9.54 mW      3.23 mW   12.2%        35.9%
typical, 1.20 V, 25 C    31.52 mW   11.43 mW     3.98 mW   12.6%        36.2%
=======================  =========  ===========  ========  ===========  ==============

The frame gap between the last input beat of a frame and the first of the
next is 1,429 cycles, and the cycles that a full-rate frame takes beyond one
a beat are 4,128, both far within the 1,957,120 cycles of blanking of 2,688 x
1,520 at 30 frames/s and the 3,852,800 of 3,840 x 2,160 at 15 frames/s at
120 MHz.

The speed grade
---------------

``turtledove_hdr_140`` is the 1080p part for 1080p120 sensors. It is
integrated as ``turtledove_hdr`` is, with the same ports, pin edges,
``cfg_clk``, reset rules, port budgets in nanoseconds, test ports, AXI4
master, register map and frame limits, and with its own hand-off set in
``build/turtledove_hdr_140/handoff/`` under the names
``turtledove_hdr_140*`` (``make handoff``). It differs as follows.

=============================  ==================================================
Item                           ``turtledove_hdr_140``
=============================  ==================================================
``pix_clk``                    140 MHz, 7.142 ns in functional use, 40 ns in
                               scan shift
frames                         up to 1,920 x 1,080 at 120 frames/s, 1,036,800
                               input beats in the 1,166,667 cycles of a frame
minimum reset                  160 ns, 22 ``pix_clk`` cycles
DRAM reads                     at most 80 words in at most ten bursts in flight,
                               which cover a steady read latency of 105 cycles
                               (750 ns) at the port from a read's address to
                               its first beat
DRAM traffic at full rate      8 bytes a cycle each way, 1,120 MB/s each way
=============================  ==================================================

The port budgets keep their values in nanoseconds (port timing, above), so
the SoC's share of each period is the same as for ``turtledove_hdr`` and the
block's own share is 1.19 ns shorter. A read latency beyond the cover above
can stall the input. The write side is sized for write responses of 70
cycles, at which at most 9 of the 32 bursts that may await a response wait
at full rate, and the speed grade's testbench cases use that response.

The macro is a 2,186.88 x 1,640.10 um rectangle (3,586,702 um2), the
outline that the released rule gives from the speed grade's first synthesis
(Turtledove-HDR specification, speed grade for 1080p120), with the L of
SRAMs around the 250 x 250 um keep-out at the north-east corner. It is placed
in orientation N only. The supply straps keep the released width, pitch and
offsets, ending 10.08 um inside the west and east edges. The pins stand on
the edges of the placement table above, on the same layers as those of the
4K part, at these spans of the final layout (from the lower-left corner of
the outline, in um, read from the final DEF of run 47):

=====  ====  ======================  ==============================================
Edge   Pins  Span                    Pins
=====  ====  ======================  ==============================================
west   58    y 643.9 to 1,125.2      pixel input stream, ``pix_clk`` (at 820.3),
                                     ``pix_rst_n``, ``test_mode``, ``scan_en``,
                                     ``scan_out``
west         y 1.7 to 4.6            ``scan_in``, and the unread bits 14, 15 and
                                     28 to 31 of ``s_axis_tdata``
west         y 1,638.4               the unread bits 12 and 13 of
                                     ``s_axis_tdata``
east   52    y 228.9 to 289.0        output stream, below the keep-out
south  352   x 293.3 to 1,537.4      AXI4 master
north  81    x 1,877.3 to 1,933.0    register port, ``cfg_clk``, ``cfg_rst_n``,
                                     west of the keep-out
=====  ====  ======================  ==============================================

The clock insertion delay at the slow corner is 1.866 to 2.355 ns at the
flops, 1.386 to 1.570 ns at the SRAMs and 0.750 to 0.784 ns on ``cfg_clk``
(0.794 to 1.007 ns, 0.597 to 0.690 ns and 0.329 to 0.338 ns at the fast
corner), and every clock-tree pin sees an edge within 0.288 ns at the slow
corner, measured on the final layout of run 47 by the project's clock
measurement. The scan chains are eight on ``pix_clk`` of 1,465 or 1,466
flops and one on ``cfg_clk`` of 81.

The standard cells draw the power below on the speed grade's workload,
clocked at 7.142 ns (project power measurement on the final layout of run
47, activity from a simulation without cell delays).

=======================  =========  ===========  ========  ===========  ==============
Corner                   Full load  Partial      Idle      Idle / full  Partial / full
=======================  =========  ===========  ========  ===========  ==============
slow, 1.08 V, 125 C      32.19 mW   12.64 mW     4.08 mW   12.7%        39.3%
typical, 1.20 V, 25 C    38.25 mW   15.14 mW     5.03 mW   13.2%        39.6%
=======================  =========  ===========  ========  ===========  ==============

The partial load lies 0.4 points under its limit of 40% at the typical
corner. The SRAMs read within 0.36 ns of the period at the slow corner with
the late derate (Turtledove-HDR measurements, SRAM access), so the speed
grade has no margin for a faster pixel clock.

Release 3.1 of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.1 is integrated exactly as release 3.0: the same ports, function,
latency, register map, outline, memories, keep-out, supply straps, clocks,
resets, test ports and port budgets, and every LEF pin at the same place on
the same layer (``make check-pins`` against release 3.0's table). Its
hand-off set has the same names. What the SoC sees change is the clock
arrival, the port timing of the models and the power, all measured on the
final layout of run 58, which runs 60 and 61 rebuilt.

The mean ``pix_clk`` arrival moves by -0.048 ns at the flops and -0.124 ns
at the SRAMs at the slow corner (2.032 and 1.352 ns), and by -0.024 and
-0.056 ns at the fast corner (0.859 and 0.587 ns), within 0.15 ns of release
3.0's. The insertion delay is 1.778 to 2.228 ns at the flops and 1.119 to
1.524 ns at the SRAMs at the slow corner (0.746 to 0.930 ns and 0.481 to
0.662 ns at fast), and every clock-tree pin sees an edge within 0.269 ns.
The model's earliest clock-tree path at the slow corner is 0.261 ns
shorter.

The port timing of the models follows the placement of the port registers,
so many arcs move by more than 0.15 ns (873 at the slow corner and 164 at
the fast one, out of 2,082). The table gives, for each interface, the
largest change that takes margin from the SoC: a larger setup or hold
requirement at an input, a later late delay or an earlier early delay at an
output (``make check-port-timing``, values in ns from release 3.0 to release
3.1). The other changes give the SoC margin. Every port path of release 3.1
meets its budget in the sign-off.

===================  ==============================  =========================  =========================
Interface            Arc                             Slow corner                Fast corner
===================  ==============================  =========================  =========================
AXI4 master inputs   setup, ``m_axi_rdata``          -0.600 to +0.095 (+0.695)  -0.289 to +0.063 (+0.352)
AXI4 master inputs   setup, ``m_axi_arready``        -0.601 to -0.042 (+0.559)  -0.291 to +0.039 (+0.330)
AXI4 master outputs  early delay, ``m_axi_wlast``    3.162 to 2.770 (-0.393)    within 0.15
AXI4 master outputs  late delay, ``m_axi_wdata``     4.110 to 4.296 (+0.186)    within 0.15
output stream        early delay, ``m_axis_tdata``   3.432 to 2.774 (-0.658)    1.346 to 1.119 (-0.227)
output stream        late delay, ``m_axis_tdata``    4.817 to 4.992 (+0.175)    within 0.15
input stream         setup, ``s_axis_tdata``         -0.343 to -0.036 (+0.307)  within 0.15
input stream         early delay, ``s_axis_tready``  3.150 to 2.747 (-0.402)    1.260 to 1.097 (-0.163)
register port        setup, ``reg_wdata``            0.596 to 0.930 (+0.334)    within 0.15
register port        hold, ``reg_req``               0.041 to 0.344 (+0.303)    within 0.15
register port        early delay, ``reg_rdata``      2.026 to 1.406 (-0.620)    0.775 to 0.570 (-0.205)
resets and scan      setup, ``scan_in``              1.147 to 1.633 (+0.486)    -0.246 to 0.000 (+0.245)
resets and scan      setup, ``pix_rst_n``            1.312 to 1.617 (+0.305)    0.505 to 0.668 (+0.163)
===================  ==============================  =========================  =========================

The standard cells draw less power (project power measurement on the final
layout of run 58, workload ``workload_140``):

=======================  =========  ===========  ========  ===========  ==============
Corner                   Full load  Partial      Idle      Idle / full  Partial / full
=======================  =========  ===========  ========  ===========  ==============
slow, 1.08 V, 125 C      31.06 mW   11.62 mW     2.98 mW   9.6%         37.4%
typical, 1.20 V, 25 C    36.85 mW   13.89 mW     3.65 mW   9.9%         37.7%
=======================  =========  ===========  ========  ===========  ==============

The SRAMs read within 0.357 ns of the period at the slow corner with the
late derate, as in release 3.0.

