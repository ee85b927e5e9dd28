Cells and power of release 1.1
==============================

Release 1.1 (run 19, commit ``97000cc``) places 53,492 standard cells for the
37,883 that synthesis maps. The tables below come from that build's stage
databases, final DEF and fast-corner extraction, read with ``make
layout-spend STAGE_LAYOUTS= FINAL_LAYOUT= THREADS=4`` on a copy of the build,
so nothing was rebuilt. Each stage database is dumped cell by cell and
compared with the one before. The final database is timed at the fast corner
with the functional constraints, as the flow times it, on the flow's own
min-RC extraction. Every table is checked to add up, and the run fails where
one does not.

Cells by stage and command
--------------------------

============  =====  =======  ==============  ============  ==============
Stage         Added  Removed  Master changed  Placed after  Fill and decap
============  =====  =======  ==============  ============  ==============
synthesis                                           37,883
floorplan         0        0               0        37,883               0
scan              0        0          11,676        37,883               0
pdn               0        0               0        37,883               0
global_place  9,377   -2,031             444        45,229               0
place         4,791   -2,738             992        47,282               0
spares          560        0               0        47,842               0
cts           3,688     -750             663        50,780               0
global_route    630        0             287        51,410               0
fill              0        0               0        51,410         113,999
route             0        0               0        51,410         113,999
eco           2,082        0             170        53,492         113,507
final             0        0               0        53,492         113,507
============  =====  =======  ==============  ============  ==============

The stages sum to 53,492 placed cells, the final DEF holds 53,492.

Within a stage the repair commands name their cells from one counter that
only rises, so the cells of each command follow those of the one before it.
Cells that a command adds and a later one of the same stage removes are not
seen. In the place stage 2,248 of the buffers of global placement were
removed, by the incremental placement's own repair, the SRAM pin cells and
repair_timing together, while the incremental placement added 1,846. The
clock-tree stage removed 528 more.

The scan stage swaps 11,676 flops for their scan twins and changes no count.

============  =======================================  =====
Stage         Command                                  Cells
============  =======================================  =====
global_place  timing-driven placement, repair_design   9,368
global_place  scan chain stitching: scan output gates      9
place         incremental placement, repair_design     1,846
place         SRAM pins: tie cells                     1,098
place         repair_timing                              562
place         repair_design                              468
place         port buffers                               454
place         SRAM pins: read-data buffers               320
place         repair_timing, hold                         34
place         scan output buffers                          9
spares        spare cells                                560
cts           clock tree synthesis                     2,651
cts           repair_timing, hold                        698
cts           repair_timing                              310
cts           repair_design                               14
cts           SRAM clock buffers                          12
cts           clock trunk                                  3
global_route  repair_design                              374
global_route  repair_timing, hold                        244
global_route  antenna repair                              12
eco           repair_timing, hold                      2,082
============  =======================================  =====

============  =============  ===============================================================
Stage         Cells removed  Of which
============  =============  ===============================================================
global_place          2,031  synthesized 2,031
place                 2,738  rebuffer 2,248, synthesized 490
cts                     750  rebuffer 528, fanout 95, synthesized 73, remap 28, load_slew 26
============  =============  ===============================================================

Of the 15,609 cells that the layout adds on balance, timing and electrical
repair holds 10,014, hold repair 3,058 and the clock trees 2,666. The rest
are the flow's own cells at the SRAM pins (1,418), the ports (454 and 18 for
scan), the spares (560), 12 antenna diodes and 3 tie cells that the repair
split off, less the 2,594 synthesized cells that the repair removed or
replaced.

Repair by reason
----------------

A repair cell is traced back through the buffers and inverters that the
layout added to the net that a synthesized cell or a port drives, its root.
The fanout floor of a root with L leaf loads is ceil((L - 8) / 7) buffers,
the fewest that keep every net at Liberty's fanout limit of 8. The cells of a
root up to its floor are counted as fanout, and the rest by the load of the
root's tree, with the leaf pins' capacitance from the slow Liberty and the
wire from the half-perimeter of each net of the tree at the placement
estimate's 0.173 fF/um:

* wire length, where the wire is more than twice the pin load;
* capacitance, where the pins are more than twice the wire;
* slew, where neither part holds two thirds of the load;
* SRAM inputs, on roots of 8 loads or fewer that reach an SRAM pin;
* setup, for the buffers and rebuilt gates that repair_timing names as its
  own (rebuffer, split, clone and remap in the range of repair_timing).

The split between slew, capacitance and wire length is an estimate from the
geometry of the final layout, not the reason that the repair gave, which the
layout does not keep. The fanout floor and the setup count are exact.

===================================================  ======
Reason                                                Cells
===================================================  ======
fanout floor, ceil((L - 8) / 7) per root of L loads   5,902
above the floor, more than 8 loads: slew              1,368
above the floor, more than 8 loads: capacitance         321
above the floor, more than 8 loads: wire length         446
above the floor, 8 loads or fewer: slew                  97
above the floor, 8 loads or fewer: capacitance           15
above the floor, 8 loads or fewer: wire length          595
above the floor, 8 loads or fewer: SRAM inputs          564
setup (repair_timing)                                   706
timing and electrical repair cells                   10,014
===================================================  ======

9,308 electrical repair cells sit on 1,722 roots, 935 of them with 8 loads
or fewer (1,271 cells). The floor sums to 5,912.

By the kind of root:

===============================  =====  ======  =====  =====  ===============
Root                             Roots   Loads  Cells  Floor  Above the floor
===============================  =====  ======  =====  =====  ===============
constant nets (tie cells)            4   7,343  1,299  1,046              253
scan enable                          1  11,977  2,133  1,710              423
resets                               1   4,336    779    619              160
other nets of more than 8 loads    781  21,567  3,826  2,527            1,299
nets of 8 loads or fewer           935   2,566  1,271      0            1,271
electrical repair                1,722  47,789  9,308  5,902            3,406
===============================  =====  ======  =====  =====  ===============

The 20 roots with the most cells follow, each with the unit of its driver
(or of the flops that feed its logic) and the signal that it carries:

========================  ======  =====  =====  =====================================================  ================================================================================================================================  ==============================
Root net                   Loads  Cells  Floor  Unit                                                   Signal                                                                                                                            Loads are
========================  ======  =====  =====  =====================================================  ================================================================================================================================  ==============================
scan_en                   11,977  2,133  1,710  several, most register file, banks and tables          port scan_en                                                                                                                      flop SCE 11,676, logic SCE 292
_02156_                    4,336    779    619  register port and reset synchronizers                  sg13g2_mux2_2 _28062_ of A0 flop u_reset_pix.held, A1 port pix_rst_n, S port test_mode                                            flop RESET_B 4,336
_26538_                    3,837    667    547  write-back FIFO and DRAM writer                        tie high cell _52444_ to RESET_B of flops without reset                                                                           flop RESET_B 3,837
net13772                   2,611    473    372  several, most row-cache word queues and SRAM wrappers  tie high cell rebuffer295_13772 to RESET_B of flops without reset                                                                 flop RESET_B 2,609, flop D 2
net13770                     886    157    126  several, most lane 0, blend path                       tie high cell rebuffer294_13770 to RESET_B of flops without reset                                                                 flop RESET_B 886
net9655                      210     49     29  write-back FIFO and DRAM writer                        sg13g2_a21oi_2 remap14861 of A1 inverted port m_axi_wready, A2 flop u_writer.m_axi_wvalid, B1 sg13g2_nor4_1 _31086_               logic A2 109, logic B1 85
_02824_                      133     31     18  row-cache word queues and SRAM wrappers                sg13g2_and2_1 _28730_ of A sg13g2_and2_1 _28729_, B inverted flop u_row_cache.head_ptr[0]                                         logic A 106, logic B2 9
_05218_                      128     29     18  write-back FIFO and DRAM writer                        sg13g2_nand2_1 _31124_ of A sg13g2_nor2_1 _31107_, B sg13g2_nor2_1 _31123_                                                        logic A1 119, logic B2 7
_00790_                      137     28     19  row-cache word queues and SRAM wrappers                sg13g2_or2_1 _26696_ of A flop u_row_cache.delay_write_entry[0], B flop u_row_cache.delay_write_entry[1]                          logic B2 117, logic A2 16
_05193_                      128     28     18  write-back FIFO and DRAM writer                        sg13g2_or3_1 _31099_ of A sg13g2_nand2_1 _31097_, B inverted flop u_writer.read_pointer[2], C flop u_writer.read_pointer[3]       logic B2 116, logic A2 12
_05266_                      128     28     18  write-back FIFO and DRAM writer                        sg13g2_nand2_1 _31172_ of A sg13g2_nor2b_1 _31140_, B sg13g2_nor2b_1 _31091_                                                      logic A1 107, logic B2 20
_05276_                      123     28     17  write-back FIFO and DRAM writer                        sg13g2_nand2_1 _31182_ of A sg13g2_nor2b_1 _31140_, B sg13g2_nor2_1 _31107_                                                       logic A1 115, logic B2 4
net7038                      143     28     20  several, most input stage and frame control            sg13g2_nand2_1 remap14857 of A inverted flop u_input.beat[0], B flop u_row_cache.head_ptr[1]                                      logic B2 136, logic A2 3
u_reg_port.xfer_wdata[4]     104     28     14  register port and reset synchronizers                  flop u_reg_port.xfer_wdata[4]                                                                                                     flop D 101, flop SCD 1
_02828_                      137     27     19  row-cache word queues and SRAM wrappers                sg13g2_or3_1 _28734_ of A flop u_row_cache.head_ptr[1], B inverted flop u_row_cache.head_ptr[0], C inverted flop u_input.beat[0]  logic A 115, logic A2 10
_05202_                      127     27     17  write-back FIFO and DRAM writer                        sg13g2_nand2_2 _31108_ of A sg13g2_nor2_1 _31092_, B sg13g2_nor2_1 _31107_                                                        logic A1 116, logic B2 7
_05226_                      114     27     16  write-back FIFO and DRAM writer                        sg13g2_and2_1 _31132_ of A sg13g2_nor2b_1 _31130_, B flop u_writer.read_pointer[0]                                                logic B2 107, logic A2 7
_05235_                      119     27     16  write-back FIFO and DRAM writer                        sg13g2_nor2b_1 _31141_ of A sg13g2_nand2_1 _31097_, B_N sg13g2_nor2b_1 _31140_                                                    logic B2 99, logic A1 12
_05251_                      128     27     18  write-back FIFO and DRAM writer                        sg13g2_nand2_2 _31157_ of A sg13g2_nor2b_1 _31091_, B sg13g2_and2_1 _31156_                                                       logic A1 120, logic B2 4
_05281_                      123     27     17  write-back FIFO and DRAM writer                        sg13g2_nand2_1 _31187_ of A sg13g2_nor2b_1 _31140_, B sg13g2_nor2b_1 _31113_                                                      logic B2 116, logic A2 5
========================  ======  =====  =====  =====================================================  ================================================================================================================================  ==============================

The same count on the global-placement DEF, where timing-driven placement has
made all 9,368 repair cells, gives the figures that the place stage starts
from. There the tie-high tree also fed the SRAM byte masks, and a tie-low
tree of 765 loads fed the SRAM test inputs. The place stage replaced both
with a tie cell at every SRAM pin, which left 2 of the tie-low net's 250
buffers.

===================================================  =====
Reason                                               Cells
===================================================  =====
fanout floor, ceil((L - 8) / 7) per root of L loads  5,907
above the floor, more than 8 loads: slew               865
above the floor, more than 8 loads: capacitance        483
above the floor, more than 8 loads: wire length        569
above the floor, 8 loads or fewer: slew                 60
above the floor, 8 loads or fewer: capacitance          12
above the floor, 8 loads or fewer: wire length         913
above the floor, 8 loads or fewer: SRAM inputs         559
setup (repair_timing)                                    0
timing and electrical repair cells                   9,368
===================================================  =====

9,368 electrical repair cells sit on 1,935 roots, 1,186 of them with 8 loads
or fewer (1,544 cells). The floor sums to 5,908.

===============================  =====  ======  =====  =====  ===============
Root                             Roots   Loads  Cells  Floor  Above the floor
===============================  =====  ======  =====  =====  ===============
constant nets (tie cells)            2   8,442  1,600  1,205              395
scan enable                          1  11,977  2,088  1,710              378
resets                               1   4,336    715    619               96
other nets of more than 8 loads    745  20,168  3,421  2,373            1,048
nets of 8 loads or fewer         1,186   3,035  1,544      0            1,544
electrical repair                1,935  47,958  9,368  5,907            3,461
===============================  =====  ======  =====  =====  ===============

========  ======  =====  =====  =============================================  ======================================================================================  =======================================
Root net   Loads  Cells  Floor  Unit                                           Signal                                                                                  Loads are
========  ======  =====  =====  =============================================  ======================================================================================  =======================================
scan_en   11,977  2,088  1,710  several, most register file, banks and tables  port scan_en                                                                            flop SCE 11,676, logic SCE 292
_26538_    7,677  1,350  1,096  several, most write-back FIFO and DRAM writer  tie high cell _52444_ to RESET_B of flops without reset                                 flop RESET_B 7,332, SRAM A_BM 336
_02156_    4,336    715    619  register port and reset synchronizers          sg13g2_mux2_1 _28062_ of A0 flop u_reset_pix.held, A1 port pix_rst_n, S port test_mode  flop RESET_B 4,336
_26537_      765    250    109  row-cache word queues and SRAM wrappers        tie low cell _52443_                                                                    SRAM A_BIST_DIN 336, SRAM A_BIST_BM 336
========  ======  =====  =====  =============================================  ======================================================================================  =======================================

The scan enable, the pixel reset and the tie-high nets carry 4,209 of the
9,308 electrical repair cells. The scan enable (11,977 loads) and the pixel
reset after the test-mode multiplexer (4,336 loads) switch and must meet the
slew limit over the whole core. The tie-high nets reach the reset pins of the
flops without reset (7,334 loads in three nets, after the repair split the
tie cell) and hold 1,297 buffers, 252 above the floor, on nets that never
switch. Next come the read selects of the write-back FIFO and the
row-cache entry selects (110 to 140 loads each), about ten cells above their
floor each. The 935 roots of 8 loads or fewer hold 1,271 cells, most of them
on long nets and on the SRAM data inputs of the north arm.

Hold cells
----------

Each hold cell is put in the class of the worst fast-corner hold path through
it. The skew is the capture clock's arrival at the capture pin less the
launch clock's arrival at the launch flop's clock pin, as the hold check
takes them (early launch, late capture, with the timing derates), less the
common-path credit. A path from an input port starts at the port's
arrival, which is the clock arrival at the reference register of its budget.

====================================  ==========  =========  ========  ========  ========  ========
Endpoint class                        Hold cells  Skew mean  Skew 10%  Skew 50%  Skew 90%  Skew max
====================================  ==========  =========  ========  ========  ========  ========
SRAM inputs                                  550      0.012    -0.085     0.028     0.062     0.085
input ports (DRAM and register port)          56      0.061     0.048     0.063     0.066     0.109
scan shift (flop to next SCD)              1,666      0.076     0.055     0.071     0.102     0.182
register to register                         580      0.088     0.070     0.086     0.105     0.180
output ports                                 206      0.101     0.078     0.093     0.124     0.124
hold cells                                 3,058
====================================  ==========  =========  ========  ========  ========  ========

The SRAM inputs need hold cells with almost no skew (0.012 ns on average),
because the SRAM's hold time at the fast corner is 0.39 ns, where a flop's
is about -0.1 ns. The output ports' budget counts from the clock arrival at
the register nearest the mean, and the output registers are clocked about
0.1 ns before it.

The scan-shift class is the largest, 1,666 cells. Every scan hop (a flop's
``Q`` to the next flop's ``SCD``) is timed in the functional mode, because
the scan-enable case analysis does not disable the ``SCD`` checks. The hops
by the clock tree of their two flops:

=============  ======  ====================  ==========  =========  ========  ========  ========  ========
Scan hop         Hops  Hops with hold cells  Hold cells  Skew mean  Skew 10%  Skew 50%  Skew 90%  Skew max
=============  ======  ====================  ==========  =========  ========  ========  ========  ========
within a leaf   3,315                     0           0      0.000    -0.000     0.000     0.001     0.003
across leaves     994                     3           4      0.008     0.004     0.007     0.013     0.182
across gates    7,332                 1,514       1,662      0.041     0.013     0.039     0.073     0.158
scan hops      11,641                 1,517       1,666
=============  ======  ====================  ==========  =========  ========  ========  ========  ========

No hop within a leaf net needs a hold cell, and only 4 hold cells sit on the
994 hops between leaves of one gate's subtree. The 7,332 hops between two
clock gates' subtrees (or between a gate's subtree and the ungated tree) see
0.041 ns of skew on average, against the 0.1 ns margin that the ECO stage
repairs to, and take 1,662 of the 1,666 scan hold cells. The chains are
stitched by location after global placement, which takes no account of the
gate that clocks a flop.

Clock tree
----------

=============  =======  =======
Clock buffer   pix_clk  cfg_clk
=============  =======  =======
sg13g2_buf_16    2,477        9
sg13g2_buf_4       101        0
sg13g2_buf_8        67       12
buffers          2,645       21
clock gates        292        0
leaf nets        1,715       13
sinks           11,601       81
=============  =======  =======

The gated trees are built first and one gate at a time. The floor of a gate
with S sinks is one buffer behind the gate and a fanout-8 tree below it, the
sum of ceil(S / 8), ceil(S / 64) and so on down to one (9 for 64 sinks).

======================  =====  ======  =======  =====  ================
Sinks per gate          Gates   Sinks  Buffers  Floor  Buffers per gate
======================  =====  ======  =======  =====  ================
9 to 16                    75     813      286    225  3 to 7
17 to 32                   62   1,821      392    296  4 to 16
33 to 63                   88   4,194      853    654  6 to 18
64                         67   4,288      916    603  11 to 18
gated                     292  11,116    2,447  1,778
ungated tree and trunk            485      198
======================  =====  ======  =======  =====  ================

==================  =========  ======
Sinks per leaf net  Leaf nets   Sinks
==================  =========  ======
1                           6       6
2                          46      92
3                          64     192
4                          84     336
5                         168     840
6                         198   1,188
7                         245   1,715
8                         904   7,232
all                     1,715  11,601
==================  =========  ======

===========================  ===  ===  ===  ====
Gate placement (um)          10%  50%  90%   max
===========================  ===  ===  ===  ====
gate to its sinks' centroid   42  163  377  1059
sinks' half-perimeter        107  417  888  1382
===========================  ===  ===  ===  ====

The tree builder splits the sinks of a gate in halves down to its leaves, so
a gate of 64 sinks gets 11 to 18 buffers, most of them sg13g2_buf_16, where
its floor is 9. Half the 1,715 leaf nets are full (904 with 8 sinks) and
the other 811 hold 4,369 sinks, where 1,451 full leaves would take all
11,601. A gate stands a median 163 um from the centroid of its sinks, whose
half-perimeter is 417 um at the median and up to 1,382 um, so the flops of
one enable are spread wide and their tree is long.

Power
-----

Standard-cell power of run 19 at the slow corner (1.08 V, 125 C), from the
release's own measurement (``make measure-power``: the workload simulated on
the final netlist, extracted parasitics), split by ``make power-split``. A
cell goes to the unit under whose instance path it stands, else to the unit
of most of its loads. The groups sum to the measured totals.

================================  =======  ========  ==========  =======
Group                               Cells   Full mW  Partial mW  Idle mW
================================  =======  ========  ==========  =======
clock network                       2,958    14.295       6.332    3.144
flops                              11,756    14.099       4.948    1.083
combinational logic of synthesis   23,321     2.877       0.891    0.015
repair buffers                     10,014     2.253       0.764    0.005
hold buffers                        3,058     0.296       0.087    0.002
rest                              115,892     0.552       0.155    0.004
sum                               166,999    34.373      13.177    4.254
================================  =======  ========  ==========  =======

The clock network is 41.6% of full load. Of it the 2,483 sg13g2_buf_16 of
the tree take 11.584 mW in the full window, a third of all standard-cell
power, and 0.796 mW at idle, where their gates are shut. The 101
sg13g2_buf_4 and 67 sg13g2_buf_8 of the tree draw 0.913 and 0.824 mW in
every window, the 292 gates 0.753 mW full and 0.389 mW idle.

Flops take 12.696 mW of internal power in the full window, mostly at their
clock pins. The 560 registers that no gate clocks draw 1.443 mW full, 1.390
mW partial and 1.048 mW idle.

============================================  ========  ==========  =======
Unit                                           Full mW  Partial mW  Idle mW
============================================  ========  ==========  =======
row-cache word queues and SRAM wrappers          7.093       2.800    0.928
lane 1, blend path                               4.958       1.521    0.201
lane 0, blend path                               4.900       1.487    0.165
write-back FIFO and DRAM writer                  3.304       1.325    0.563
lane 0, code path                                2.503       0.826    0.085
lane 1, code path                                2.468       0.801    0.064
output queue                                     2.050       0.792    0.248
DRAM reader                                      1.525       0.542    0.150
motion window                                    1.351       0.554    0.120
register file, banks and tables                  0.964       0.933    0.916
the rest                                         3.257       1.596    0.814
sum                                             34.373      13.177    4.254
============================================  ========  ==========  =======

The register file's power is its clock network in every window (0.880 mW):
the tree from the root to its 133 gates, which runs whatever the gates do.

Causes and predicted gains
--------------------------

The figures below are readings of the tables, not results of a changed
layout. None of the changes was built or run.

==========================================  ===========  ===========  ==============
Cause                                       Cells now    Predicted    Predicted gain
==========================================  ===========  ===========  ==============
buffer trees on the tie-high nets           1,300        917          383
scan enable tree above its floor            2,133        1,710        423
pixel reset tree above its floor            779          619          160
gated clock trees above their floor         2,447        1,778        669
scan hops between clock gates' subtrees     1,662 hold   about 70     about 1,590
==========================================  ===========  ===========  ==============

Constant nets. The flops without reset have their ``RESET_B`` tied high
through 1,297 buffers and three tie cells. A constant needs no buffer, only
one tie cell for every 8 loads, placed among them as the place stage does at
the SRAM pins: 917 tie cells for 7,334 loads, 383 cells fewer and no repair
on them.

Scan enable and reset. Both trees hold 583 cells above their floor. A tree
built to the floor by location, as a clock tree is, predicts at most that
gain. The scan enable is constant in the functional mode and switches only
in the shift mode at 25 MHz, so its tree can be slower than the repair makes
it. The reset meets recovery and removal checks at the pixel clock, so its
160 cells are the less certain gain.

Gated clock trees. The trees behind the gates hold 669 buffers above the
floor of full fanout-8 trees, 313 of them behind the 67 gates of 64 sinks.
The tree above the gates and the ungated sinks take 198 more. Built to the
floor with full leaves, the gated trees predict 669 fewer clock buffers, nine
in ten of them sg13g2_buf_16, which switch every cycle. Gates placed at the
centroid of their sinks, and sinks of one gate placed together, would also
shorten the leaf nets and the tree above them.

Scan hops. Hold cells sit on the hops between gate subtrees and nowhere
else, 0.23 per such hop. Chains stitched gate group by gate group would
cross between subtrees about 300 times (292 gates, the ungated flops and 9
chains) instead of 7,332. At the present rate that predicts about 70 hold
cells for the present 1,662, and shorter ECO work.

Clock power. The tree builder sizes nearly every buffer sg13g2_buf_16, which
drives eight register pins with a 50 ps edge against an aim of 200 ps and
has four times the input capacitance and internal power of sg13g2_buf_4. A
tree to the floor with sg13g2_buf_4 leaves predicts most of the 11.6 mW of
those buffers back in the full window, where the gates are open, and little
at idle.

Power ratios. Idle and partial load keep the power that runs in every
window: the tree from the root to the gates and to the 560 ungated
registers, the gates themselves, and those registers (about 4.25 mW of
idle). Full load falls with the gated trees, so the ratios rise unless that
part falls too. With the partial window's share of the gated power (0.30),
partial load stays within 40% only while the ungated part is under about a
sixth of the gated part.

The remaining repair (1,299 cells above the floor on other nets of more than
8 loads, and 1,271 on nets of 8 loads or fewer) and the other hold classes
(550 at the SRAM inputs, 580 register to register, 262 at the ports) hold no
single cause that the tables show, and no gain is predicted for them.

Not run or not checked
----------------------

The layout was not rebuilt, and no sign-off group was run. The timing run
uses the flow's own fast extraction of the final layout, not the sign-off's.
The reasons slew, capacitance and wire length are estimated from the
geometry and the Liberty pin capacitance. The predicted gains were not tried.
