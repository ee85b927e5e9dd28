Turtledove-HDR specification
============================

Turtledove-HDR is a recursive temporal HDR accumulator for a surveillance
camera SoC. Each short-exposure frame is normalized to the accumulator's
scale, compared with the accumulated frame held in DRAM, and blended into it
with a weight that falls where the two disagree. Pixels that reach the
saturation threshold leave the accumulator unchanged and age it. The blended
accumulator is written back to DRAM and streamed out.

The block is one flat macro, ``turtledove_hdr``, in IHP SG13G2. It runs at a
120 MHz pixel clock, processes two pixels a cycle, and contains six
single-port SRAMs. A second macro from the same RTL, ``turtledove_hdr_4k``,
takes frames up to 4,096 x 2,160 with 1,024-word row caches (derivative for
4K frames, below), and a third, ``turtledove_hdr_140``, is the 1080p part at
a 140 MHz pixel clock for 1080p120 (speed grade for 1080p120, below). What is seen at the ports and registers is given in the
interface description (Turtledove-HDR interface), and this document gives the
arithmetic, the structure and the physical plan.

Frames and pixels
-----------------

A frame has ``W`` columns and ``H`` rows. ``W`` is a multiple of 4 from 64 to
1920, and ``H`` runs from 2 to 1080. In ``turtledove_hdr_4k`` ``W`` runs up to
4,096 and ``H`` up to 2,160. Pixel ``(y, x)`` is in row ``y`` and
column ``x``. An input beat carries columns ``2j`` and ``2j+1`` of one row,
and an output beat carries the same two columns of the blended row.

Numbers are unsigned unless stated. ``Ux.y`` is an unsigned fixed-point
number with ``x`` integer and ``y`` fractional bits. ``>>`` is an arithmetic
shift right (floor), so ``(v + 2^(k-1)) >> k`` rounds half up, also for
negative ``v``. ``clamp(v, lo, hi)`` limits ``v`` to the range.

Accumulator word
~~~~~~~~~~~~~~~~

Each pixel has a 32-bit accumulator word in DRAM.

========  ===========  ==================================================
Bits      Field        Meaning
========  ===========  ==================================================
23:0      ``value``    accumulated intensity, U16.8
27:24     ``age``      frames for which the pixel has been held saturated
31:28     ``motion``   motion bin of the last blend, 0 to 15
========  ===========  ==================================================

The first frame blends with whatever the buffer holds, so software clears or
seeds the buffer before it enables the block.

Arithmetic
----------

The settings named here are registers of the active bank (interface
description, registers). ``p`` is a raw pixel, bits 11:0 of its 16-bit
container; bits 15:12 are ignored.

Gain normalization
~~~~~~~~~~~~~~~~~~

The exposure ratio ``G`` is U5.11. The normalized pixel is U16.8::

    n(p) = min((p * G + 4) >> 3, 2^24 - 1)

Saturation
~~~~~~~~~~

``T`` is the 13-bit saturation threshold. A pixel is saturated when
``p >= T``. A threshold of 0 saturates every pixel and 4096 or more none.

Inverse sigma
~~~~~~~~~~~~~

The noise table has 32 entries, each a U4.12 base ``B[i]`` and a signed
16-bit slope ``S[i]``. For an accumulator value ``A`` (U16.8) the segment is
``s = A[23:19]`` and the fraction ``f = A[18:8]`` (11 bits). The inverse
sigma, U4.12, is::

    isig(A) = clamp(B[s] + ((S[s] * f + 1024) >> 11), 0, 65535)

Noise code
~~~~~~~~~~

For pixel ``(y, x)`` with raw value ``p`` and the previous frame's
accumulator value ``A`` at the same place::

    q(y, x) = min(15, (|n(p) - A| * isig(A) + 2^19) >> 20)

The difference is 24 bits wide and the product 40 bits.

Motion measure
~~~~~~~~~~~~~~

The motion sum ``M(y, x)`` is the sum of the nine codes ``q`` in the 3x3
window centred on ``(y, x)``. A window position outside the frame takes the
code of the nearest pixel inside it, so row ``-1`` reads row 0, row ``H``
reads row ``H-1``, column ``-1`` reads column 0 and column ``W`` reads column
``W-1``. ``M`` runs from 0 to 135. The motion bin is::

    m(y, x) = min(15, M(y, x) >> 3)

When a frame ends early (interface description, malformed frames), the rows
that follow the last complete row are treated as missing in the same way
from the column at which input stopped.

Blend
~~~~~

For pixel ``(y, x)`` with raw value ``p``, accumulator word ``{motion, age,
A}``, and motion bin ``m``, the alpha table entry ``a`` (U0.10) is the one at
index ``4 * m + (age >> 2)``. Then:

- Not saturated: ``d = n(p) - A`` (signed, 25 bits),
  ``value' = A + ((a * d + 512) >> 10)``, ``age' = 0``.
- Saturated: ``value' = A``, ``age' = min(15, age + 1)``.
- In both cases ``motion' = m``.

Because ``a`` is below 1, ``value'`` lies between ``A`` and ``n(p)`` and
needs no clamp. The new word ``{motion', age', value'}`` is written back, and
``value'`` is the output pixel.

Data flow
---------

Rows stream in from the west. While row ``r+1`` arrives, the block computes
the noise code of each of its pixels (the code path) and, one row behind,
blends row ``r`` (the blend path), whose 3x3 window of codes is then
complete. Row 0 produces no output while it arrives. After the last row the
block blends it in a flush pass, during which ``s_axis_tready`` is low.

An output beat carries columns ``2j`` and ``2j+1``, and the window of column
``2j+1`` needs the code of row ``r+1``, column ``2j+2``, which comes in the
next input beat. The blend path therefore runs one beat behind the code path.
The last output beat of a row is completed in the next admission slot, which
is the first beat of the next row when rows come back to back, or else the
first cycle without an accepted beat, so that no cycle is lost at a row end.

Admission
~~~~~~~~~

Admission is the only stall point. A beat is accepted only when its
accumulator word (prefetch row) and delay-row words have already been read
into registers, and the output FIFO and write-back FIFO have room for
everything in flight. The pipeline behind the input therefore never stalls.
An output FIFO entry is reserved from the admission decision until the beat
leaves the port, and a write-back word for every two beats in flight.

Sizing of the queues:

- Output FIFO: 24 beats. A beat holds its entry for about 17 cycles at full
  rate, so at least 17 beats plus the two skid entries are needed.
- Write-back FIFO: 16 words of 128 bits. About 10 words are reserved at full
  rate, and a whole 4-beat burst must still fit.

Lane pipeline
~~~~~~~~~~~~~

The parameter ``LANES`` sets the number of lanes, each processing one pixel a
cycle. The value is 2, and it stays 2 although the block is larger than first
estimated (size, below). Two lanes give the sustained two pixels a cycle, and
only that rate takes a 1080p60 input, 1,036,800 beats in the 2,000,000 cycles
of a frame. One lane would limit the part to 1080p30. The partial-load power
target, one valid beat in four, stands for 1080p30 on two lanes. The
row-cache word layout and the motion window are also written for two lanes,
and ``LANES = 1`` is not implemented.

=========  ==========================================  =====================================
Stage      Code path, row r+1                          Blend path, row r, one beat behind
=========  ==========================================  =====================================
1          input register, saturation compare          row-cache words held in registers
2 to 3     gain product, round, saturate, table read   the same product for the delayed pixel
4          difference with the accumulator,
           inverse-sigma interpolation
5 to 6     difference times inverse sigma, code
7          column sums and the 3x3 sum
8                                                      alpha table read, difference
9                                                      alpha times difference, as a sum
                                                       word and a carry word
10                                                     the rounded step
11                                                     accumulator plus step
12                                                     result register (the sum, or the
                                                       accumulator held if saturated),
                                                       written to both FIFOs
13                                                     output register
=========  ==========================================  =====================================

The multipliers are 12x16 (gain, two a lane), 16x11 (interpolation), 24x16
(noise code) and 10x25 (blend). Operands are isolated by the clock-gated
input registers of each multiplier, so no gating logic sits on the multiplier
paths. The saturation flag is registered in stage 1 and travels with the
pixel, so every clock-gate enable is a flop output.

Row caches
----------

Each row cache word holds four pixels. Each SRAM is read and written in
alternate cycles.

==========================  ==========================================  =========================================
Row cache                   Macros                                      Contents of a word
==========================  ==========================================  =========================================
Accumulator prefetch row    two ``RM_IHPSG13_1P_512x64_c2_bm_bist``     four accumulator words of the rows ahead
Accumulator delay row       two ``RM_IHPSG13_1P_512x64_c2_bm_bist``     four accumulator words of row r
Pixel and code delay row    one ``RM_IHPSG13_1P_512x64_c2_bm_bist``     four raw pixels and their codes, row r
Previous code row           one ``RM_IHPSG13_1P_512x16_c2_bm_bist``     four codes of row r-1
==========================  ==========================================  =========================================

The prefetch row is a ring of 512 words that the DRAM reader fills ahead of
the input. The delay rows are read for row ``r`` before the same address is
written for row ``r+1``, and every read is issued ahead of the beat that needs
it. A 512-word row holds 2,048 pixels, so widths up to 1,920 fit. Below 24
pixels a row's first word would be read back before it is written, and the
lower limit of 64 leaves margin. Bit masks are tied high, the BIST inputs low
and ``A_DLY`` high.

Each delay write of a word also stores in the previous code row the codes
that the pixel and code delay row just gave for it. In read row 0 these are
the codes of row -1, which the motion window never uses, because row 1
takes row 0's codes in their place. The previous code row therefore takes
no write in read row 0. A flag of ``read_row == 0``, shifted through four
flops to line up with the write, holds its write enable, so that after
power-up no macro is written from delay words that nothing has written. The
accumulator delay rows are written in every row.

The parameterized row cache selects the 512-word wrappers or the 1,024-word
ones (``RM_IHPSG13_1P_1024x64_c2_bm_bist``, ``RM_IHPSG13_1P_1024x16_c2_bm_bist``)
by the size of its ring, in a generate block, so the macros stand at
``u_row_cache.gen_macros.u_*.u_macro`` in both parts of the main line. Release
1.3's RTL has them at ``u_row_cache.u_*.u_macro``.

The SRAM's clock-to-output time is 6.5 ns at the slow corner, which leaves
under 1 ns for a single-cycle read. Reads never come in consecutive cycles
and a plain write does not change ``A_DOUT``, so each wrapper captures read
data two edges after the read, and the constraints set a two-cycle setup
multicycle (hold at one cycle) on the ``A_DOUT`` pins alone. An assertion in
the wrapper checks that no read or write-through follows a read in the next
cycle.

Clocks and modes
----------------

=============  ==========  =====================================  ==========
Clock          Port        Mode ``func``                          Mode ``shift``
=============  ==========  =====================================  ==========
Pixel          pix_clk     8.333 ns, setup uncertainty 0.25 ns    40 ns
Configuration  cfg_clk     20 ns, asynchronous to pix_clk,        40 ns
                           setup uncertainty 0.6 ns
=============  ==========  =====================================  ==========

The speed grade ``turtledove_hdr_140`` runs ``pix_clk`` at 7.142 ns in
``func`` (speed grade for 1080p120, below). Hold uncertainty is 0.05 ns on
both clocks. Both modes are timed at
``slow_1p08V_125C`` with maximum RC and at ``fast_1p32V_m40C`` with minimum
RC, with 5% early and late derates on cells and nets. In ``shift``,
``test_mode`` and ``scan_en`` are held at 1.

Both modes limit transitions to 0.5 ns at every clock pin and to 1.263 ns at
every other pin. The kit's delay tables are indexed by input transition at
0.0186, 0.0966, 0.174, 0.329, 0.641, 1.263 and 2.507 ns, and a transition
beyond 1.263 ns is read from the tables' last and widest segment, where the
interpolation is coarsest, so the data limit is the last index but one. The
flops' setup, hold and clock-to-output tables have their first two indices at
0.0186 and 0.516 ns, and a clock pin held within 0.5 ns is read from the first
segment, where the flops were characterized most finely, with little skew
added by the slope of the edge. The tree builder aims at 0.2 ns, and its
buffers have four drives or more, because a two-drive buffer with five clock
loads gave 0.43 ns edges. Both limits hold at both corners.

The clock-domain crossings are the request and acknowledge of the register
port, the address, data and read data that they qualify, and the reset of
each domain as seen by the other. Each single-bit crossing goes through a
two-flop synchronizer. The qualified buses are bounded by
``set_max_delay -ignore_clock_latency`` of one pixel clock period.

Clock gating and scan
---------------------

Integrated clock gates (``sg13g2_slgcp_1``, test enable on ``scan_en``) gate
every pipeline stage of each lane by its valid, the blend multiplier's
operand and product registers also by the saturation flag, each FIFO entry by
its write, and each register-file word by its write strobe. The result
register after the hold multiplexer is gated by valid alone, because a
saturated pixel must still load its old value with the age incremented.
Beyond the lanes, the DRAM reader's and writer's address, count and data
registers, the output data register, the row-cache address registers and the
register file's strobes and read data are gated by enables that are high only
in the cycles in which they load. The reader's input register loads on the
read handshake (``m_axi_rvalid`` and ``m_axi_rready``), because
``m_axi_rready`` stays high through the whole read latency, and the port's
4.6 ns budget leaves time for the gate's setup. Gates drive between 9 and 64
flops. Behind each gate the flops are cut into clusters of at most eight,
each with a leaf buffer at its centre, and the leaves hang on one buffer
beside the gate, which stands at the middle of its leaves, so that every
clock net drives at most the kit's eight loads with the fewest buffers. A
gate most of whose flops copy the flops of other gates (the active banks of
the register file) hangs on the same leaf of the tree from the root as the
gates that it copies from. At idle the flops
that still see the clock are the valid and control flops of every unit, the
occupancy and credit counters, and the row-cache read schedule.

To reduce the clock power that is spent in every cycle at idle and at partial
load, the registers below are gated by exactly the condition under which they
load, and take their next value without an enable multiplexer.

============  ==================================  =====  =======================================
Unit          Registers                           Flops  Loads on
============  ==================================  =====  =======================================
input stage   ``head_data``, ``head_user``,          26  a pop with a beat behind it, or a push
              ``head_last``                              into an empty head
input stage   ``second_data``, ``second_user``,      26  a push while the head is held or the
              ``second_last``                            second entry moves up
input stage   ``row``, ``beat``                      21  frame start or an admitted slot
output queue  ``write_select``                       23  a push into the queue
DRAM writer   ``write_slot``                         16  a write-back push
row cache     ``read_word``                           9  frame start or a read issue
row cache     ``ring_read_ptr``                       9  frame start or a prefetch-ring read
row cache     ``ring_write_ptr``                      9  frame start or a prefetch-ring write
row cache     ``ring_written``                        9  frame start or a ring write before the
                                                         first row is complete
row cache     ``pixcode_write_address``               9  frame start or a pixel and code write
============  ==================================  =====  =======================================

The gates of the registers with a reset are also open while the reset is
asserted. A simulation can start with the synchronized reset already low, and
such a register then takes its reset value only on a clock edge. Some of these
enables come from ports or from flops on another gated clock. The skid buffer
loads on the input handshake (``s_axis_tvalid``), and the output queue's write
select moves on a push, which depends on ``m_axis_tready`` through the bypass
to the output register. The counter gate of the input stage and the read-word
and ring-read gates of the row cache take the admission of a beat
(``slot_valid``), which reads the gated skid buffer and counters, and each
entry gate of the output queue and the write-back FIFO takes its own bit of
the gated write select.

Full scan uses eight chains on ``pix_clk`` (``scan_in[7:0]``) and one on
``cfg_clk`` (``scan_in[8]``), stitched by location after global placement.
Once the clock tree stands, each chain is ordered again with the same flops
and ports: the flops behind one gate follow each other, and the groups are
walked from near to near, stepping where it can to a group whose clock comes
at least 20 ps earlier, so that shift paths meet hold without buffers. No
chain ends on the first stage of a synchronizer. In ``test_mode`` the reset
synchronizers are bypassed.

Spare cells
-----------

Spare cells in the base layers let a later fix be made in metal alone. They
stand in ten clusters, each at the centre of the registers of one unit that a
fix might touch: the code path and the blend path of each lane, the register
file, the DRAM reader, the DRAM writer with its write-back FIFO, the output
queue, the row-cache wrappers, and the frame control with the input stage.
Every cluster holds the same cells.

==========  ====================  =======  =================================
Kind        Cell                  Count    Use
==========  ====================  =======  =================================
nand2       ``sg13g2_nand2_1``    8        any small logic
nor2        ``sg13g2_nor2_1``     8        any small logic
inv         ``sg13g2_inv_1``      6        inversion
mux2        ``sg13g2_mux2_1``     3        select, hold or bypass
a21o        ``sg13g2_a21o_1``     3        AND-OR term
buf2        ``sg13g2_buf_2``      3        buffering
buf8        ``sg13g2_buf_8``      3        buffering a long or loaded net
flop        ``sg13g2_sdfrbpq_1``  8        a register, with reset and scan
tielo       ``sg13g2_tielo``      13       ties the spare inputs low
tiehi       ``sg13g2_tiehi``      1        unloaded, for a fix that needs a one
==========  ====================  =======  =================================

A cell is named ``spare_<cluster>_<kind>_<index>``, for example
``spare_lane1_blend_mux2_2``, and the clusters are ``lane0_code``,
``lane0_blend``, ``lane1_code``, ``lane1_blend``, ``reg_file``, ``reader``,
``writer``, ``output``, ``row_cache`` and ``frame``. A tie net is named
``spare_<cluster>_low_<index>``. Every input of a spare is tied low by a tie
cell of its cluster that has at most eight loads, and every output is left
open. A spare flop has its clock, data, scan data, scan enable and reset
inputs tied low, so that it is held in reset with its output low and loads no
clock net. It is on no scan chain.

In a fix, a spare flop takes its clock from the nearest leaf net of the clock
tree that has fewer than eight loads, the kit's fanout limit, and its reset
from the reset net of the unit whose register it joins. The fix's own sign-off
then times the new clock pin with the rest of the tree. A spare gate's inputs
are moved from the tie net to the nets of the function, and the gate that it
replaces is tied off in the same way. The metal-only ECO stage makes such a
change from a short change file and leaves the cells, their places and the
fill unchanged.

The spares are inserted by a stage of their own after placement and before
the clock tree, legalized with the other cells and then fixed. The spare gates,
the tie cells and the tie nets are marked so that timing repair neither sizes
nor removes them. The spare flops carry no such mark, because the tree builder
refuses a marked register, but they are fixed and have no timing path.

Size
----

The requirements estimated about 30,000 placed cells with two lanes. The
RTL of release 1.2 (commit ``ce15d82``) synthesizes to 37,666 standard cells,
of which 11,676 are flops and 302 clock gates, and its layout places 48,963
cells with the spare cells (run 28 of the layout runs, release 1.2, built
from a clean checkout). These measured figures are the planned size. The
RTL of release 1.3 (commit ``07ef183``) adds four flops and synthesizes to
37,647 cells, and its release layout is release 1.2's with 21 spares put to
use, so it places the same 48,963 cells. The specification's ceiling is
60,000 cells.

The cells of each unit come from a second synthesis of the same RTL and
constraints that keeps every module but optimizes across their borders, so
that it contains the cells of the flat netlist grouped by module. The flow's
netlist is not taken from it. Both netlists have the same number of cells of
every type except ``sg13g2_buf_1`` (1,065 more in the counting synthesis), so
the two differ in buffering alone, and those 1,065 cells are taken off in one
row. The flops of each unit equal the registers that bear its instance name
in the flat netlist. Gates are the clock gates.

========================================  =======  ======  =====
Unit                                        Cells   Flops  Gates
========================================  =======  ======  =====
register file, banks and tables             6,108   3,705    133
write-back FIFO and DRAM writer             5,459   2,354     39
output queue                                2,708   1,235     25
row-cache word queues and SRAM wrappers     3,304   1,452     35
lane 0, code path                           4,038     275      6
lane 0, code path gain stage                1,121      66      2
lane 0, blend path                          2,656     628     16
lane 0, blend path gain stage               1,107      66      2
lane 1, code path                           4,026     275      6
lane 1, code path gain stage                1,118      66      2
lane 1, blend path                          2,666     628     16
lane 1, blend path gain stage               1,120      66      2
motion window                                 494     153      7
result packing                                119     113      1
DRAM reader                                 1,481     410      7
input stage and frame control                 311     101      3
register port and reset synchronizers         269      83      0
top level                                     626       0      0
buffering of the counting synthesis        -1,065
flat synthesis                             37,666  11,676    302
========================================  =======  ======  =====

A lane holds 8,922 cells (lane 0) or 8,930 (lane 1), 1,035 of them flops.
The storage outside the lanes, in the register file, the write-back FIFO, the
output queue and the row-cache word queues, holds 8,746 flops, three quarters
of the total.

The layout adds the cells below. The sign-off counts as placed cells every
standard cell of the final layout but fill, decap and tap cells, so antenna
diodes count and the 119,984 fill and decap cells (16,964 decaps) and six
SRAMs do not. The layout scripts and the layout tool name each added cell by
its kind, and synthesized cells that the repair removes or replaces are
missing from the final layout.

================================================  =======
Layout step                                         Cells
================================================  =======
synthesized standard cells                         37,666
synthesized cells removed or replaced by repair    -2,578
tie cells at SRAM inputs                              468
buffers at SRAM read-data pins                        320
port buffers                                          420
scan output buffers and gates                          18
tie cells of the constant nets                        959
buffers of the scan-enable tree                     1,723
spare cells                                           420
tie cells of the spare cells                          140
clock tree buffers                                  1,954
clock trunk buffers                                     3
SRAM clock buffers                                     12
timing and electrical repair                        6,425
hold repair                                           994
antenna diodes                                         19
tie cells split by the repair, one a load               0
placed cells                                       48,963
================================================  =======

The trees behind the clock gates and the scan-enable tree stand at the
kit's fanout floor of eight loads a net, the tie cells of the constant nets
serve eight loads each within 150 um, and the hold cells are delay cells.
Where the cells of release 1.1's layout went, and what release 1.2 took back,
are in the run records 10 and 11. The spare cells and their tie cells are
1.1% of the placed cells. Both tables are rebuilt by
``scripts/count_cells.py`` from the counting synthesis, the flat netlist and
the final DEF, and the script fails unless the layout steps sum to the
sign-off's placed cells.

Floorplan
---------

The outline is a 4:3 rectangle whose core, less the keep-out, is filled to
52% by standard cells and macros at the start of placement. The outline was
fixed from the netlist of commit ``5355cfe``, where the RTL was first
frozen, and the RTL of release 1.2 (``ce15d82``) keeps it at 52.1%:

==========================================  ==================
Item                                        Value
==========================================  ==================
standard cells, flops at scan-flop area     1,001,396 um2
five 512x64 and one 512x16 SRAM             795,821 um2
sum over 0.52, core less keep-out           3,456,187 um2
core margin                                 10 um
keep-out inside the core, 240 x 240 um      57,600 um2
die, height on the row grid, 4:3            2,188.32 x 1,640.94 um
starting utilization                        52.0%
==========================================  ==================

A change of the RTL after the freeze needs a reason from a report, a review
finding or a failing test. Flops are counted at the area of their scan
equivalents, because they are swapped before placement starts. The floorplan script prints the derivation
from each netlist and keeps the frozen outline.

The PLL keep-out is a 250 x 250 um square at the north-east corner, with
placement and routing blockages on every layer. The six macros form an L
around it. The north arm holds the four accumulator macros in two rows of two
against the north core edge, pins facing south, with the prefetch pair in the
inner row. The rows stand 60 um apart so that the outer row's pins have a
channel, which opens to the core through a 60 um gap between the two columns
of the arm and through a mouth of at least 60 um between the arm and the
keep-out. The mouth also takes the register port pins. The east arm holds the
pixel and code delay row and the previous code row, rotated so that their
pins face west, stacked against the east core edge below the keep-out.
Macros keep a 20 um halo.

Each 512x64 macro is 784.48 um wide, so the north arm needs two macros, the
60 um gap, the 60 um mouth, the 250 um keep-out, a 20 um halo and the core
margin, 1,968.96 um of die width against the 2,188.32 um of the outline.

Pins are placed by interface: the pixel input, ``pix_*`` and test ports on
the west edge, the output stream on the east edge below the keep-out, the
DRAM master on the south edge, and the register port and ``cfg_*`` on the
north edge in the mouth. The lanes lie in the middle of the core from west to
east, the register file beside them, the DRAM reader and writer along the
south edge and the output stage at the east.

Derivative for 4K frames
------------------------

``turtledove_hdr_4k`` has the ports of ``turtledove_hdr`` and instantiates it
as ``u_core`` with the parameters ``MAX_WIDTH`` of 4,096 and ``MAX_HEIGHT``
of 2,160, whose defaults of 1,920 and 1,080 give the released design. The
arithmetic, the lanes, the DRAM engine, the register file and every timing
and power target are those of the released design. Each count is as wide as
the largest value that it holds, not as the address that it feeds. A row of
4,096 pixels fills the 1,024-word row cache exactly, so the word counts need
11 bits where the address needs 10, and the row counters run one past the
flush row.

=======================================================  ==============  ==============  ===========================
Count                                                    Released        Derivative      Width
=======================================================  ==============  ==============  ===========================
``FRAME_SIZE`` width field, frame width                  11 bits         13 bits         ``$clog2(MAX_WIDTH+1)``
``FRAME_SIZE`` height field, row counters, ``read_row``  11 bits         12 bits         ``$clog2(MAX_HEIGHT+2)``
beat counters                                            10 bits         11 bits         ``$clog2(MAX_WIDTH/2)``
row words, the reader's and writer's word counts         9 bits          11 bits         ``$clog2(MAX_WIDTH/4+1)``
row-cache addresses, ring pointers                       9 bits          10 bits         ``$clog2(MAX_WIDTH/4)``
ring count, the reader's credit                          10 bits         11 bits         address bits + 1
the reader's rows left                                   11 bits         12 bits         as the height field
=======================================================  ==============  ==============  ===========================

The burst, in-flight, FIFO and reservation counts, the DRAM addresses and
the lanes do not depend on the frame size. The derivative synthesizes to
37,795 standard cells, of which 11,709 are flops (29 more, the extra bits
of the table) and 302 clock gates. Its RTL freeze is commit ``f50a53c``,
since its placement showed no path that the RTL had to mend (run record
17). Up to release 2.0 the synthesized netlist of ``rtl/`` at its defaults
was proved equal to that of release 1.3's RTL register by register, with no
point left open. That proof is retired with the speed grade (below).

The 1,024-word macros are 784.48 x 336.46 um and 236.8 x 336.46 um, 1.40 mm2
in all. Their clock-to-output time at the slow corner is 7.3 to 7.4 ns, and
the two-cycle capture leaves about 9 ns for the clock offset and the wires
from the macro pins to the capture flops.

The outline follows the released rule from the derivative's netlist:

==========================================  ==================
Item                                        Value
==========================================  ==================
standard cells, flops at scan-flop area     1,002,483 um2
five 1024x64 and one 1024x16 SRAM           1,399,404 um2
sum over 0.52, core less keep-out           4,619,013 um2
core margin                                 10 um
keep-out inside the core, 240 x 240 um      57,600 um2
die, height on the row grid, 4:3            2,520.96 x 1,890.42 um
die area (at most 4,765,680 um2)            4,765,673 um2
starting utilization                        52.1%
==========================================  ==================

Turned to face west, the east arm's macros are 336.46 um wide, 86 um more
than the keep-out, so the released rule, a mouth of 60 um beside the
keep-out, would make the north arm overlap the east arm (Turtledove-HDR
design review, D1). The east arm is placed first, against the east core
edge below the keep-out, and the north arm ends two halos and a passage of
at least 90 um west of it. The passage carries the register port, the outer
row's east exits and the pins of the upper east macros. The lower-left
corners of the macros are, in um:

=======================  ======================  ===========
Macro                    Corner                  Orientation
=======================  ======================  ===========
``u_acc_delay_high``     414.72, 1,538.46        R0
``u_acc_delay_low``      1,259.52, 1,538.46      R0
``u_prefetch_high``      414.72, 1,141.56        R0
``u_prefetch_low``       1,259.52, 1,141.56      R0
``u_pixcode_delay``      2,174.40, 536.76        R270
``u_prev_code``          2,174.40, 1,383.48      R270
=======================  ======================  ===========

The channel between the rows is 60.4 um, the gap between the columns
60.3 um, the passage 90.4 um between the halos and the mouth 227 um. The
pins stand on the released edges, and the clock root at the core's centre,
because the insertion delay over the larger die is the derivative's main
clock risk.

Speed grade for 1080p120
------------------------

``turtledove_hdr_140`` serves sensors that deliver 1,920 x 1,080 pixels at
120 frames/s. It is the 1080p part at a 140 MHz pixel clock, a top with the
ports of ``turtledove_hdr`` that instantiates it as ``u_core`` with the
released frame limits and more DRAM reads in flight. The arithmetic, the
frames, the six SRAMs, the registers and the interfaces are those of the
released design. It is the layout of the main line, described by
``designs/turtledove_hdr_140.json`` and judged by
``signoff/turtledove_hdr_140.toml`` with the locked limits of
``signoff/turtledove_hdr_140.limits.toml``.

=========================  ===========  ======================
Parameter of ``u_core``    Released     ``turtledove_hdr_140``
=========================  ===========  ======================
``LANES``                  2            2
``MAX_WIDTH``              1,920        1,920
``MAX_HEIGHT``             1,080        1,080
``READ_WORDS_IN_FLIGHT``   64           80
``READ_BURSTS_IN_FLIGHT``  8            10
=========================  ===========  ======================

Clock and targets
~~~~~~~~~~~~~~~~~

=============  ==========  =====================================  ==========
Clock          Port        Mode ``func``                          Mode ``shift``
=============  ==========  =====================================  ==========
Pixel          pix_clk     7.142 ns, setup uncertainty 0.25 ns    40 ns
Configuration  cfg_clk     20 ns, asynchronous to pix_clk,        40 ns
                           setup uncertainty 0.6 ns
=============  ==========  =====================================  ==========

Every other target of the released design holds in the same units: the
hold uncertainty of 0.05 ns, the port budgets in nanoseconds (3.3 ns for
both streams, 4.6 ns for the AXI4 master, 10 ns for the register port),
scan shift at 25 MHz, the insertion delay of at most 2.7 ns, the output
bound of 18 ``pix_clk`` cycles, the keep-out, the signal layers, the static
drop of 3% and the two power ratios from testbench activity, with the
partial load at one valid beat in four. Full-load power grows about in
proportion to the clock.

A frame of 1,920 x 1,080 is 1,036,800 input beats at two pixels a beat. At
120 frames/s a frame lasts 1,166,667 cycles of 140 MHz, which leaves
129,867 cycles (11.1%) for input gaps, the flush pass and the frame change.
The released workload measured a frame gap of 1,045 cycles (Turtledove-HDR
verification, results), and the speed grade's sign-off holds the frame gap
of every run to 129,867 cycles.

DRAM reads and writes
~~~~~~~~~~~~~~~~~~~~~

The SoC's DRAM answers reads in 750 ns, a time fixed in nanoseconds. At
120 MHz that is about 90 cycles, which the released reader covers. At
140 MHz it is 105 cycles at the port, and every cycle that the block adds
by registering an AXI input comes on top. The limits on reads in flight are
therefore parameters of ``turtledove_hdr``, whose defaults keep the released
64 words in eight bursts, and the reader's counts of words due and bursts
outstanding are as wide as their largest values.

At two pixels a cycle the block takes one 128-bit word every two cycles. A
16-beat burst is issued only while at most ``READ_WORDS_IN_FLIGHT`` - 16
words are due, so wherever the reader waits on that limit at least 64 words
stay in flight, which is 128 cycles of input (48 words and 96 cycles with
the released limits). Rows of 68 pixels give the shortest bursts, one of 16
words and one of 1 word a row. Nine such bursts hold 69 words, so ten bursts
never stop the reader before the word limit does, while eight would stop it
with as few as 52 words due. In the simulator, on the RTL of commit
``ecd88db``, the speed grade's reader keeps 2.0 pixels a cycle in tall frames from 68 to 1,920 pixels wide up to a steady read
latency of 128 cycles at the port, about 20 cycles beyond the 105 cycles,
where the released limits fall to 1.83 pixels a cycle at 106 cycles.

The writer keeps at most 32 write bursts awaiting their response, and the
write data channel drains the 16-word write-back FIFO without waiting for
responses. At full rate a row gives one 4-beat burst every 8 cycles, so a
write response of 70 cycles leaves at most 9 bursts waiting, and 32 bursts
cover a response of 256 cycles. The released sizes of both FIFOs therefore
stand (data flow, admission).

Port paths
~~~~~~~~~~

At 7.142 ns a path between registers has about 6.7 ns after uncertainty and
setup, 1.19 ns less than at 120 MHz, while the port budgets stay in
nanoseconds. An AXI4 input leaves 2.29 ns of the period after its budget and
the setup uncertainty, and a stream input 3.59 ns. Every ready and valid
input (``s_axis_tvalid``, ``m_axis_tready``, ``m_axi_arready``,
``m_axi_rvalid``, ``m_axi_awready``, ``m_axi_wready`` and ``m_axi_bvalid``)
therefore reaches only the data input of a register, a register's enable or
a clock gate's enable, through at most one gate and a buffer tree. Every
select, count and admission term that it meets there is formed from flops,
for both outcomes of the handshake where needed, and the input only chooses
between them. Where that costs a cycle of DRAM latency, the reads in flight
cover it. The flops of the output register stand at the east pins on a
clock leaf near the mean arrival, and every port path is held to its budget
from the first placement on (Turtledove-HDR measurements, port paths).

The rule covers ``m_axis_tready`` as well. In release 1.3's RTL it reaches
the output FIFO's free test, which drives the enable and the select of the
48-bit output register. At 8.333 ns that path was the worst of the main
line's layout in run record 16, at +0.348 ns, which is -0.84 ns at
7.142 ns. The clock gate of the reader's data registers, enabled by
``m_axi_rvalid``, had +1.306 ns at 120 MHz (run record 13) and keeps about
+0.12 ns at 140 MHz, so its enable is registered or the gate stands near the
pins.

The lane pipeline keeps its stages, because the released part already
leaves some outputs 18 cycles after their input beat. The gain comes from
balancing logic between the existing stages, from synthesis at the shorter
period and from placement. In the blend path, the alpha table is read in
stage 8 beside the difference, from the motion window's register and the
age of stage 7, so that the 10x25 product can start in stage 9. There it is
reduced by carry-save adders to a sum word and a carry word, with only the
rounding carry of the ten low bits propagated; stage 10 adds the two words
into the rounded step and stage 11 adds the step to the accumulator. The
alpha tables change only when a frame starts, with every lane empty, so the
earlier read gives the same entry. Every change for speed is made in
``rtl/`` and keeps the results bit-exact against the model.

SRAM access
~~~~~~~~~~~

The SRAMs set the ceiling of the pixel clock. The macros' datasheet gives a
one-cycle access, so each macro must finish an access within one period,
although its read data is captured two edges later. The Liberty models
state no minimum period, so the sign-off does not check it, and the
project's SRAM access check holds every macro's clock-to-output at the slow
corner, with the 5% late derate and at its routed clock slew and load,
below the period (Turtledove-HDR measurements, SRAM access).

On a trial layout of the speed grade the check read the 512x64 macros at
6.46 ns, 6.78 ns with the derate, which leaves 0.36 ns within 7.142 ns, and
the 512x16 macro at 6.28 ns, 6.60 ns with the derate. The 1,024-word macros
of the 4K part read 7.32 to 7.33 ns on the final layout of release 2.0,
7.69 to 7.70 ns with the derate, so they cannot run at 140 MHz, and there
is no 4K speed grade.

Floorplan
~~~~~~~~~

The floorplan keeps the released L of macros, the keep-out and the pin sides
(floorplan, above). The outline follows the released rule, a 4:3 rectangle
whose core, less the keep-out, is filled to 52% by standard cells at their
scan-flop area and macros, applied to the speed grade's own first synthesis
at 7.142 ns. Synthesis at the shorter period takes more area, and the die is
limited to 3,586,710 um2. The flow derives the
outline from each netlist until the speed grade's RTL is frozen, and keeps
the frozen outline from then on.

Releases and the main line
~~~~~~~~~~~~~~~~~~~~~~~~~~

The released layouts do not follow ``rtl/`` or the flow on the main line.
Release 1.3 is built from its release trees, and release 2.0 from
the tree of its release commit ``02848ee`` by that tree's own make. Each is
held to the checksums of its synthesized netlist and final DEF, and release
1.3 also to that of its start layout. The respin of ``rtl/`` at 120 MHz is
retired, because ``turtledove_hdr_140`` now lays out the main line's RTL for
the 1080p part.

The proof that ``rtl/`` at its defaults equals release 1.3's RTL is retired
with the respin (Turtledove-HDR design review, G2). It guarded the build of
release 1.3 from the main line's RTL, which no longer happens, and the
speed grade's balanced stages and registered ports change the registers and
the cycle timing of ``rtl/`` by design. The released designs are held by
their trees and checksums. The speed grade's RTL is held by the locked
testbench, bit-exact against the model, and by the sign-off's equivalence
of its netlists with that RTL. ``rtl/`` at its defaults and the 4K part of
``rtl/`` stay under their locked testbenches in CI, and the 4K part also
goes through global placement there.

Power grid and clock tree
-------------------------

Standard-cell rails are on Metal1, and the core grid is on TopMetal1
(vertical) and TopMetal2 (horizontal). Over the SRAMs, Metal5 straps cross
their Metal4 supply pins and TopMetal1 joins them to the grid; over the
turned macros of the east arm, whose Metal4 pins run parallel to Metal5,
TopMetal1 straps cross the pins. The block's
supply pins are its TopMetal2 straps. A TopMetal2 strap is at most 5 um wide,
or keeps 5 um from any parallel strap that runs beside it for over 50 um. No
strap enters the keep-out. Signals use Metal1 to Metal5. The static drop
stays within 3% on each rail at the workload's power.

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) are placed in the fill
stage, before detailed routing, first in the gaps beside every clock buffer
and clock gate, where the supply current comes in the sharpest edges, and then
in every gap among the lanes' cells, which switch most at full load. Plain
fill takes the rest of the rows. Decaps count neither as placed cells nor in
the utilization.

``pix_clk`` enters at the middle of the west edge and runs on a Metal5 trunk
with double width and spacing to the centre of the core, where the tree
starts. The tree from the root to the clock gates, the ungated flops and the
SRAMs has five levels, with buffers up to 1,000 um apart, and its leaves are
the smallest buffers that keep the edges at their loads within 0.2 ns (0.3 ns
where they drive clock gates alone), because this part of the tree runs in
every window, idle included. The insertion delay at the slow corner is at
most 2.7 ns to every flop and SRAM clock pin. The SRAM clocks join the tree
near its root and lead the flops to help the read path, and each SRAM clock
pin has a buffer just beyond its halo.

Every leaf of a clock tree serves at most eight loads within a reach of
300 um of half perimeter, which keeps the edge of an ``sg13g2_buf_4`` leaf at
about 0.11 ns at the typical corner and 0.17 ns at the slow one. The trees
behind the clock gates cut each gate's registers by location, the tree
builder's sink clusters keep to the same diameter, a gate joins its sources'
leaf only where that leaf stays within the reach, and a leaf of clock gates
that spans further is split with a copy of its buffer. The scan-enable tree
is built again after the gates have moved to the middle of their registers.
Release 1.3's layout comes from the flow of release 1.2 and predates these
rules.

Power
-----

Standard-cell power at idle (clock running, no valid input) must be at most
15% of full load, and at one valid beat in four at most 40%. The clock trunk,
the gates and the ungated control flops are budgeted at 8% of full load, and
everything else scales with valid beats. The SRAMs are idle without valid
input.
