Power recovery of the speed grade
=================================

Release 3.0 of ``turtledove_hdr_140`` read 39.3% partial over full load at
the slow corner and 39.6% at typical (run 49), under the 40% limit by less
than a layout's spread. This record finds where the partial-load power above
its expected value goes (run 51), and judges four fixes at their causes,
each laid out by the same flow and settings as release 3.0 (runs 52 to 58).
Every power figure is standard-cell power from the testbench's workload
(``workload_140``) on the routed netlist with extracted wires, in mW.

=====  ===========  ===========================================================
Run    Commit       What it did
=====  ===========  ===========================================================
50     ``1ea3cf1``  ``make release-3.0 THREADS=8``: release 3.0 rebuilt from
                    the tree of ``be14630`` in 166 s, synthesized netlist
                    (``10e75b45...``) and final DEF (``77b20a97...``) equal to
                    run 49's, hand-off views byte-identical
51     ``021261a``  ``make power-causes`` on release 3.0's layout (run 49's,
                    ``CHECKED=140``) and on release 1.3's (``CHECKED=release``),
                    the tables read again by the script of ``26fc054``
52     ``fa47dd4``  the shared stage valids alone, ``make handoff CHECKED=140
                    THREADS=8``
53     ``77a0292``  with the reader's capture on the handshake
54     ``e4650ef``  with the gated row and credit registers
55     ``f7e9c71``  ``make signoff-140`` on run 54's layout, stopped in DRC
56     ``4d71451``  the lanes' stage valids without their keep attribute, no
                    change of logic
57     ``81ab1a1``  with the gated flag chains, release 3.1's RTL freeze
58     ``c5b5f28``  the pins placed from release 3.0's table, release 3.1's
                    layout
59     ``b4ce81b``  ``make signoff-140`` on run 58's layout, stopped in DRC
=====  ===========  ===========================================================

Beats in each window
--------------------

A unit's expected partial load is its idle power plus its load-dependent
part scaled by the beats that it handles, not by the nominal one beat in
four. The beats are counted at the ports on the same netlist run as the
activity (``tb/power/beat_counts.sv`` around the workload testbench). The
full window holds the frame gaps and row ends, and the partial window a frame
whose row 0 blends nothing and whose last flush falls after the window, so
the input side scales by 0.297 and the output side by 0.272.

=======  ======  ===========  ============  ==========  ===========
Window   Cycles  Input beats  Output beats  Read beats  Write beats
=======  ======  ===========  ============  ==========  ===========
full     28,366       23,040        22,065      11,520       11,028
partial  31,783        7,678         6,715       3,840        3,356
idle      2,801            0             0           0            0
=======  ======  ===========  ============  ==========  ===========

Cause record of release 3.0 (run 51)
------------------------------------

The clock trunk is every clock buffer that no gate drives, the SRAM clock
buffers included. Gated leaves are the buffers below the gates. A register
is ungated where its clock pin is reached from the trunk without a gate.

==================  =======  =======  ==========  =======  ===================
Group, slow corner  Cells    Full mW  Partial mW  Idle mW  Partial over full %
==================  =======  =======  ==========  =======  ===================
clock trunk             203    2.679       2.679    2.679                100.0
clock gates             304    0.755       0.625    0.463                 82.8
gated leaves          1,994    4.987       1.417    0.005                 28.4
registers, gated     11,391   15.133       4.266    0.036                 28.2
registers, ungated      494    1.249       1.336    0.869                107.0
combinational       155,314    7.388       2.319    0.025                 31.4
sum                 169,700   32.190      12.642    4.077                 39.3
==================  =======  =======  ==========  =======  ===================

At typical the same groups read 3.286, 0.835, 1.749, 4.883, 1.601 and 2.788
mW of partial load, 15.142 mW in all (39.6%). The gated leaves and gated
registers run at 28.2% to 28.4%, which is the beats' scale, and the
combinational logic slightly above it. The trunk is a constant 2.679 mW, and
the 494 ungated flops draw more at partial load than at full load.

=================================  ======  =======  ==========  =======  ===========  =========
Unit, slow corner                  Beats   Full mW  Partial mW  Idle mW  Expected mW  Excess mW
=================================  ======  =======  ==========  =======  ===========  =========
register file, banks and tables    none      1.392       1.377    1.365        1.365     +0.012
write-back FIFO and DRAM writer    output    3.019       1.082    0.330        1.060     +0.022
output queue                       output    2.056       0.747    0.167        0.680     +0.067
row-cache queues, SRAM wrappers    input     6.535       2.609    0.822        2.521     +0.087
lane 0, code path                  input     2.386       0.849    0.142        0.809     +0.040
lane 0, blend path                 output    4.206       1.352    0.191        1.282     +0.070
lane 1, code path                  input     2.347       0.772    0.049        0.732     +0.040
lane 1, blend path                 output    4.122       1.303    0.162        1.238     +0.065
motion window                      input     1.151       0.550    0.149        0.447     +0.102
result packing                     output    0.566       0.380    0.247        0.334     +0.046
DRAM reader                        read      2.028       0.683    0.167        0.720     -0.037
input stage and frame control      input     0.522       0.270    0.108        0.231     +0.039
gain stages, four                            1.459       0.437    0.016        0.426     +0.011
rest                                         0.400       0.232    0.162        0.227     +0.005
sum                                         32.190      12.642    4.077       12.073     +0.569
=================================  ======  =======  ==========  =======  ===========  =========

The excess above the units' expected loads is 0.569 mW at slow, 1.77 points
of the ratio (0.657 mW and 1.72 points at typical), of which 0.318 mW is in
registers, 0.179 mW in combinational logic and 0.071 mW in the clock. The
rest of the 39.3% is the expected load of 37.5%, so no fix of activity alone
can take the ratio below that, and the nominal estimate of 34.5% counted
neither the window arithmetic nor the idle floor.

The clock gates whose enable is open longest beyond their unit's beats at
partial load, from every gate's duty in the partial window (the gate's
output high time over the clock's):

=============================================  =====  =====  =============  ==============
Gate                                           Flops  Duty   Beats a cycle  Above beats mW
=============================================  =====  =====  =============  ==============
``u_reader.gen_data[1].u_gate_capture``           64  0.235          0.121          0.0461
``u_reader.gen_data[0].u_gate_capture``           64  0.235          0.121          0.0401
``u_row_cache.u_gate_address``                    27  0.363          0.242          0.0166
``u_row_cache.gen_operand[0].u_gate_blend``       40  0.275          0.242          0.0102
``u_row_cache.gen_operand[1].u_gate_blend``       40  0.275          0.242          0.0097
``u_row_cache.gen_stage[1].u_gate``               24  0.275          0.242          0.0058
``u_window.gen_stage[1].u_gate``                  16  0.275          0.242          0.0045
``u_reader.gen_data[*].u_gate_forward``           64  0.127          0.121          0.0074
=============================================  =====  =====  =============  ==============

Every other gate opens exactly with its stage's beats. All 304 gates drive
9 to 64 flops.

=====================================  =============  ==========  =======
Flops clocked from the trunk, slow     Ungated flops  Partial mW  Idle mW
=====================================  =============  ==========  =======
row-cache queues and SRAM wrappers                86       0.302    0.212
result packing                                    49       0.183    0.116
motion window                                     31       0.147    0.074
lanes 0 and 1, blend paths                        32       0.200    0.076
lanes 0 and 1, code paths                         20       0.111    0.048
DRAM reader                                       34       0.091    0.081
input stage and frame control                     28       0.083    0.066
register port (cfg_clk)                           83       0.074    0.074
writer, output queue, register file               51       0.144    0.121
=====================================  =============  ==========  =======

Sixty trunk leaves of ``sg13g2_buf_4`` drive 333 of these flops, five or six
each, for 0.544 mW at every load. Release 1.3 measured the same way reads
38.2% at slow, with 1.79 points of excess above its units' expected loads,
a trunk of 1.894 mW (155 cells) and 483 ungated flops at 1.128 mW partial
and 0.739 mW idle: the speed grade carries the same causes, with a trunk of
203 cells that costs 0.47 mW more than release 1.3's scaled to 140 MHz. The
4K part is left out, because its locked workload has no partial frame of the
same height (its four-row partial frame blends three rows inside the
window).

Causes and their expected gains
-------------------------------

1. Four copies of the same stage-valid chains. Both code lanes and the row
   cache each kept a six-stage chain of the real beats beside the motion
   window's, and both blend lanes and the window kept chains of the blend
   valid beside the result's twelve stages (48 flops on the trunk). At one
   beat in four each flop rises and falls with every beat, which it never
   does at full rate, and the lanes' chains need trunk leaves of their own.
   Expected gain about 0.3 mW of partial load and 0.1 mW at idle.
2. The reader's capture register loads on every cycle with
   ``m_axi_rvalid``, taken or not, and the DRAM model holds a refused beat
   for several cycles: its gates are open twice as often as beats are taken.
   Expected gain 0.09 mW of partial load.
3. Registers that change only at events stay on the free clock: the row
   cache's read and last row (22 flops, once a row) and the reader's ring
   credit and in-flight counts (21 flops, at an issue, a release or a taken
   beat). Expected gain about 0.1 mW at every load.
4. The result's valid and flag chains (49 flops) and the motion window's
   valid, real, first-column and last chains (24 flops) stay on the free
   clock although they only shift zeros while no beat is in flight.
   Expected gain about 0.15 mW at idle and little at partial load, where a
   beat is always in flight.

The row cache's address gate (0.017 mW above its beats, three stages of 9
flops behind one gate) and the combinational excess of the row cache's
operand selects and the output queue's counts (0.12 mW together) are left,
since they would need a gate for each 9-flop stage or a change on the
deepest paths for a few hundredths of a mW.

Like-for-like pairs
-------------------

Each run lays out the RTL of its commit with release 3.0's flow and
settings at eight threads, so that it pairs with run 49. The figures are
``measure-power``'s, in mW and at the slow corner unless marked.

===========================  ======  ======  ======  ======  ======  ======  ======
Figure                       Run 49  Run 52  Run 53  Run 54  Run 56  Run 57  Run 58
                             3.0     fix 1   + 2     + 3     attr.   + 4     pins
===========================  ======  ======  ======  ======  ======  ======  ======
full load                    32.190  31.397  31.171  31.409  31.202  31.022  31.055
partial load                 12.642  12.009  11.884  11.710  11.786  11.621  11.615
idle                          4.077   3.736   3.605   3.317   3.462   3.022   2.976
partial over full            39.3%   38.2%   38.1%   37.3%   37.8%   37.5%   37.4%
partial over full, typical   39.6%   38.6%   38.4%   37.6%   38.1%   37.8%   37.7%
idle over full               12.7%   11.9%   11.6%   10.6%   11.1%    9.7%    9.6%
idle over full, typical      13.2%   12.3%   12.0%   10.9%   11.5%   10.1%    9.9%
===========================  ======  ======  ======  ======  ======  ======  ======

The shared stage valids take 1.1 points off at slow (1.0 at typical), the
capture on the handshake 0.1 (0.2), the gated row and credit registers 0.8
in run 54. Run 56 changes no logic against run 54, only the keep attribute
of wires that the first fix had made, and reads 0.5 points more at both
corners, which is the spread between layouts of the same logic, so the
third fix's own gain lies between 0.3 and 0.8 points. The gated flag chains
take 0.3 points off run 56, and placing the pins from release 3.0's table
0.1 more. Against release 3.0 the four fixes take 1.9 points off at both
corners on release 3.1's layout (run 58): 39.3% to 37.4% at slow and 39.6%
to 37.7% at typical. Full load falls by 3.5% and idle by 1.10 mW.

==================  ========  ==========  =======  ========  ==========  =======
Group, slow         Run 49                         Run 58
------------------  -----------------------------  -----------------------------
                    Full mW   Partial mW  Idle mW  Full mW   Partial mW  Idle mW
==================  ========  ==========  =======  ========  ==========  =======
clock trunk            2.679       2.679    2.679     1.967       1.967    1.967
clock gates            0.755       0.625    0.463     0.766       0.636    0.466
gated leaves           4.987       1.417    0.005     5.066       1.567    0.005
registers, gated      15.133       4.266    0.036    15.198       4.504    0.036
registers, ungated     1.249       1.336    0.869     0.794       0.635    0.477
combinational          7.388       2.319    0.025     7.263       2.307    0.025
==================  ========  ==========  =======  ========  ==========  =======

The trunk loses 61 of its 203 cells and 0.71 mW, and the flops on the trunk
fall from 494 to 330. The excess above the units' expected loads reads
0.659 mW on run 58 (2.12 points at slow, 2.16 at typical) against 0.569 mW
on run 49, since the gated chains' leaves and flops now count with the
load-dependent power and stay open at partial load, where a beat is always
in flight, while their idle power has left the floor that the expected
loads start from.

The second activity, ``workload_140_motion`` (panning scene, 16% to 19% of
the pixels saturated), reads 39.7% at slow and 40.05% at typical on release
3.0's layout, over the limit, and 37.8% and 38.1% on run 58's.

Sign-off of the layouts
-----------------------

Run 55 signed off run 54's layout on the working checkout with every group
passing up to LVS and was stopped in DRC, after the project's warning check
had failed on the new gates' count and on kept wires that the first fix
had merged; run 56 removes the attribute and ``9f8a3c5`` gives the new
count and the clock tree's gate span. Run 59 signed off run 58's layout
with ``make signoff-140`` on ``b4ce81b``: every project step before the
sign-off passed, and every group of the sign-off up to LVS, before it was
stopped in DRC to start the release run. Its groups on run 58's layout:

=========================================  ===============================
Figure                                     Run 58 (59)
=========================================  ===============================
setup, ``func``, slow                      +0.456 ns
setup, ``shift``, slow                     +0.626 ns
hold, both modes, fast                     +0.141 ns
``pix_clk`` arrival at the flops, slow     1.778 to 2.228 ns, mean 2.032
``pix_clk`` arrival at the SRAMs, slow     1.119 to 1.524 ns, mean 1.352
clock-tree pin transition, slow            0.269 ns
SRAM access, slow, derated                 6.785 ns, 0.357 ns inside
worst clock-gate enable, slow              +0.414 ns
mutants, all and control                   86.7%, 100%
=========================================  ===============================

A metal-only ECO rehearsal on run 58's routed layout (``make
eco-rehearsal-140``) moves the NOR gate that drives
``u_core.u_reg_file.noise_write[7]`` to a spare 19 um away. Only metal and
via layers changed (GDS compare), and its logic, timing and routing groups
pass.
