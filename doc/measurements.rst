Turtledove-HDR measurements
===========================

The layout is held to the targets of the specification that the sign-off
run does not measure: the floorplan and scan structure at every landing, and
the keep-out, the TopMetal2 spacing rule, the clock insertion delay and
transition, the power ratios, the decaps and, for the speed grade, the SRAM
access on the final layout. Each is a make target that prints its figures
and ends with a line ``NAME PASS`` or ``NAME FAIL``. It fails when a target
is missed and when it cannot run (missing tool or file, crash, unread report
or activity). The port-path report gives figures without a verdict. Every
target measures the layout that ``CHECKED`` selects (Turtledove-HDR
equivalence, scan and reset checks), the speed grade by default, and writes
into ``build/measure_140/`` or ``build/measure_release/``.

=======================  ==================================  ================================  ========
Target                   Reads                               Negative test                     Run time
=======================  ==================================  ================================  ========
``check-floorplan``      CI DEF, flow settings, die goal     ``check-floorplan-selftest``      1 s
``measure-keepout``      final DEF and GDS                   both selftests                    5 s
``measure-tm2-spacing``  final GDS                           ``measurements-selftest``         4 s
``measure-clock-tree``   final DEF and SPEF, both modes      ``measurements-selftest``         9 s
``measure-power``        final netlist and SPEF, workload    ``measurements-selftest``         71 s
``measure-decaps``       final DEF, the kit's SPICE netlist  a DEF without decaps              2 s
``check-sram-access``    final layout and slow SPEF          ``check-sram-access-selftest``    5 s
``report-port-paths``    final or placed layout              none, it gives no verdict         4 s
``power-causes``         measure-power's activity, netlist   ``power-causes-selftest``         45 s
=======================  ==================================  ================================  ========

``make measurements`` runs the first four measurements and fails if any
fails. The
run times were taken after the flow had built its files, at four threads for
the clock tree and power, at two for the SRAM access and the port paths and
at three for the others. The
layout tool runs the Tcl scripts, and the GDS scripts use KLayout's Python
module. The file names are make variables (``FLOORPLAN_DEF``, ``FINAL_DEF``,
``FINAL_GDS``, ``FINAL_NETLIST``, ``FINAL_SPEF_SLOW``, ``FINAL_SPEF_FAST``,
``FINAL_SPEF_TYPICAL``). ``make signoff`` runs the power measurement as part of
``make handoff``, which copies its reports into the hand-off set, and the
others after the sign-off.
Setting ``FLOORPLAN_LAYOUT`` or ``FINAL_LAYOUT`` empty measures the files as
they stand instead of rebuilding them.

Floorplan check
---------------

``make check-floorplan`` reads the DEF that global placement writes, which
is the last file of the CI flow, and the flow's Tcl files (``flow/*.tcl``
and the layout hooks). ``scripts/check_floorplan.tcl`` judges the targets
below, and ``scripts/measure_keepout.tcl`` (next section) the keep-out's
contents.

=====================  =========================================================================
Target                 Bar
=====================  =========================================================================
Outline                die width over height within 0.1% of 4:3
Utilization            standard cells and macros over the core less the keep-out, 52% within one
                       percentage point, counting the cells of the netlist at the start of
                       placement (cells that placement adds for timing are printed apart)
Keep-out blockages     a placement blockage and an obstruction on every routing layer, each
                       covering the 250 x 250 um square at the north-east corner of the die
Macros                 two prefetch and two delay macros (512x64) and the east arm's 512x64 and
                       512x16, found by instance name as the floorplan script finds them
Orientation            signal pins of the north arm facing south and of the east arm facing west,
                       taken from where the pins lie in the placed macro
North arm              60 um between the rows and between the columns, within one row height
                       (3.78 um) above it, the outer row within one row height of the north core
                       edge, and a mouth of at least 60 um to the keep-out
East arm               within one row height of the east core edge, below the keep-out
Pin sides              every signal port on its edge: ``s_axis_*``, ``pix_*``, ``test_mode``,
                       ``scan_en``, ``scan_in``, ``scan_out`` west (``pix_clk`` within 10 um of
                       the middle), ``m_axis_*`` east below the keep-out, ``m_axi_*`` south,
                       ``reg_*`` and ``cfg_*`` north in the mouth, all on Metal5 or below
Routing layers         a signal layer range set, and no layer above Metal5 named on any line of
                       the settings that sets routing layers or a net's layers
Scan chains            nine chains traced through the netlist from ``scan_in`` to ``scan_out``:
                       0 to 7 on ``pix_clk``, 8 on ``cfg_clk`` (clock traced back through
                       buffers and clock gates), lengths of chains 0 to 7 within one flop of each
                       other, every scan flop on exactly one chain, and no chain ending on the
                       first stage of a synchronizer or crossing
=====================  =========================================================================

A first stage is the register ``meta`` of either synchronizer wrapper, or a
flop whose data input is driven straight from a flop of the other clock.
The check fails if it finds none, since it could not then judge the chain
ends.

Keep-out and utilization
------------------------

``scripts/measure_keepout.tcl`` reads a DEF and reports the utilization with
the keep-out taken off the core (fill, decap, tap and antenna cells left out)
without a bar, because the 52% target applies at the start of placement and
is judged by the floorplan check. It fails when any cell, port pin, signal
wire or via, or supply wire or via, on any layer, overlaps the keep-out.

``scripts/measure_keepout_gds.py`` reads the final GDS and fails when any
shape of any layer, through the whole cell hierarchy, overlaps the keep-out.
Only the die outline layer (the ``DIEAREA`` entry of the kit's layer map) is
left out. The keep-out is placed from the die outline, or from the extent of
the top cell where the GDS has none, and the output says which.

TopMetal2 spacing
-----------------

``scripts/measure_tm2_spacing.py`` applies the kit's recommended rule TM2.bR
to the final GDS: 5 um between TopMetal2 lines where one is wider than 5 um
and they run side by side for more than 50 um. The drawing layer of
TopMetal2 is taken from the kit's layer map (134/0). The layer is merged
over the whole hierarchy, so power straps, rings and pins are included. The
parts of lines wider than 5 um are found by shrinking and growing the layer
by 2.5 um, and every TopMetal2 edge that faces such a part closer than 5 um,
with a projection over 50 um, is reported with its distance and place.

Clock tree
----------

``scripts/measure_clock_latency.tcl`` reads the final DEF, the constraints
of one mode and the SPEF of one corner, with propagated clocks, in one
session for each mode and corner (``MEASURE_MODES``, slow and fast). In the
first mode (``func``) at both corners it takes the late rising arrival,
derates included, at every flop and SRAM clock pin, and fails if a register
clock pin has no clock or, at the slow corner, a ``pix_clk`` pin is over
2.7 ns. The fast corner's range and the ``cfg_clk`` figures are printed
without a bar, for the integration notes.

The SRAM clocks join the register tree above the flops' leaf nets, so the
range over all sinks starts at the SRAMs and says little about the skew
among the flops. The same session therefore prints the range and spread
of each kind of sink on its own: the flops, the SRAM clock pins (each SRAM's
arrival listed), and the clock pins of the clock gates. It also gives the
lead of the SRAM clocks over the flops, from the latest SRAM against the
earliest flop to the earliest SRAM against the latest flop. These figures
have no bar.

Clock slew is judged only where the constraints set ``set_max_transition``
with ``-clock_path``. Each such call is recorded as the constraints are read,
so a limit given through a variable, over several lines or in a sourced file
is found with its value and clocks resolved. As in the timer, a later limit
replaces an earlier one for the same clock and edge, and a limit that names
no clock is taken for every clock. The check fails if the constraint file
names a clock-path limit that no recorded call gave. Every pin that carries
a limited clock, the clock ports, buffers, gates and register clock pins, is
held to its clock's limit for the rising and the falling slew, in every mode
at both corners. Where no constraint sets such a limit, the output says so.

Without a SPEF the wires are estimated from the placement, and the output
says so. That served only while the routed layout did not exist.

Power
-----

``make measure-power`` simulates the testbench's workload
(``+test=workload``) on the final netlist, with delay-free cell models
written from the slow-corner Liberty, the latch-and-AND model of the clock
gate that the scan testbench brings, and the kit's functional SRAM models.
The run must end with ``BENCH PASS``, and it prints the window figures
``full_from_ns`` to ``idle_to_ns``. Three further runs of the same workload
then write the activity of every net and cell pin under the ``dut``
instance as SAIF, each from the start of its window to its end, where the
run is stopped. The testbench writes no file.

``scripts/measure_power.tcl`` reads one corner's Liberty of the standard
cells and SRAMs, the netlist, that corner's extraction, the functional
constraints with propagated clocks, and each SAIF under the scope
``tb/dut``. It runs once at the typical corner (1.20 V, 25 C, nominal RC)
and once at the slow corner (1.08 V, 125 C, max RC), at which the
specification sets its targets, from the same three activity files. It
checks that each file covers its window within one clock period and that
every pin of every standard cell has an activity from the file.
Standard-cell power is the total of the report less the macro and pad
groups. Each window's report opens with its window, activity file, corner,
Liberty files and parasitics.

=========  ======================================================  ===========================
Corner     Window reports                                          Summary
=========  ======================================================  ===========================
typical    ``power_full.rpt``, ``power_partial.rpt``,              ``power_summary_typical.rpt``
           ``power_idle.rpt``
slow       ``power_full_slow.rpt``, ``power_partial_slow.rpt``,    ``power_summary_slow.rpt``
           ``power_idle_slow.rpt``
=========  ======================================================  ===========================

``power_summary.rpt`` joins both summaries, each with the three figures and
the two ratios. ``make measure-power`` fails when a ratio misses its limit at
either corner.

======================  ======
Ratio                   Limit
======================  ======
idle over full          15%
partial over full       40%
======================  ======

The SRAM models give no activity, so the macros' own figures are estimates
and take no part in the ratios. Without a SPEF the placed design is read
from ``FINAL_DEF`` with wires estimated from the placement, and the output
says so.

The speed grade has a second activity, the case ``workload_140_motion``,
with the frames, windows and DRAM latencies of ``workload_140`` and other
scene data. Its scene pans by 7 pixels a frame over the accumulator and
holds bands at and just below the saturation threshold, so that 16 to 19%
of the pixels are saturated, another 17% lie within 200 codes below the
threshold, and the mean motion bin is 10.5 to 13.5 of 15 (about 4 in
``workload_140``). Saturated pixels hold their accumulator words, and the
motion bins select the blend weights, so such a scene loads the lanes
differently from the calm workload, and the partial-load ratio must hold
for both. The same runs and script measure it into
``power/workload_140_motion/``, which holds the same reports and its own
``power_summary.rpt``. ``make measure-power`` fails when a ratio of either
activity misses its limit at either corner. The hand-off set and the power
split take the first activity's reports alone. With both activities the
measurement took 141 s on three cores.

``m_axis_tready`` stays high in both activities. The testbench draws its
ready stalls over the whole run, and the block takes an input beat only
while the output stage has room for its result, so every stall in a
full-rate frame costs an input cycle once the few spare entries are used.
A copy of the case with 1% of stalls fell to 1.9826 pixels a cycle and
broke the 18-cycle latency bound in its full frames. A partial window with
stalls therefore needs a testbench that stalls only outside the full-rate
frames.

Power against the beats
-----------------------

``make power-causes`` sets each unit's power against the beats that it
handles in each window, from the activity of the last ``measure-power``
run. ``tb/power/beat_counts.sv`` wraps the workload testbench and counts, at
the falling edge before each rising edge inside a window, the handshakes of
the input stream, the output stream, the read data and the write data. It
runs on the same netlist with the same case and takes the windows from the
workload log. ``scripts/measure_power.tcl`` then measures both corners again
with a table of every instance, and each window's report must equal that of
``measure-power``.

``scripts/power_causes.py`` gives each cell its unit as the power split does
and puts it in one of six groups: the clock trunk (every clock buffer that no
gate drives, the SRAM clock buffers among them), the clock gates, the gated
leaves (the buffers below a gate), the registers that a gate clocks, the
registers that the trunk clocks, and the combinational cells. A unit's
expected partial load is its idle power plus its load-dependent part (full
less idle) scaled by its beats a cycle in the partial window over those in
the full window. The input stage, the row cache, the code lanes and the
motion window count input beats, the blend lanes, the result packing, the
output queue and the writer output beats, the reader read beats, and the
register file and the register port none. The excess is the measured
partial load less the expected one, split into clock, registers and
combinational logic.

Every clock gate's duty in the partial window is the high time of its gated
clock over that of its clock, from the SAIF, and is set against its unit's
beats a cycle. The power of the gate, its leaves and its flops, scaled by
the share of the duty above the beats, ranks the 20 gates listed, and
``power/causes/gates.tsv`` holds every gate. The last table gives the flops
that the trunk clocks, by unit. The record fails when the beat log lacks a
window, when a gate has no activity in the SAIF, or when the groups do not
add up to the report's standard-cell power within 0.1%. Its negative test
gives it a beat log without the partial window.

Decaps
------

``make measure-decaps`` counts the decap cells of the final DEF by kind and
simulates each kind's capacitance between its supply pins from the kit's
SPICE netlist at the typical corner (1.2 V), from the imaginary part of the
supply current at 1 MHz. ``sg13g2_decap_8`` gives 35.5 fF and
``sg13g2_decap_4`` 17.9 fF. It fails on a DEF without decaps, as the
release 1.0 layout showed, and on a simulation without a result.

SRAM access
-----------

The macros' datasheet gives a one-cycle access, and the Liberty models state
no minimum period, so the sign-off does not hold the SRAMs to the pixel
clock (Turtledove-HDR specification, speed grade for 1080p120). ``make
check-sram-access`` runs ``scripts/check_sram_access.tcl`` on the final
layout with the slow SPEF and the functional constraints of the checked
layout, at the slow corner. For every data pin of every macro it reads the
delay from ``A_CLK`` at the clock slew and output load of the routed layout,
takes the worst rising or falling arc of the macro, adds the 5% late derate
and compares the result with the ``pix_clk`` period of the constraints. A
macro passes when it ends before the period. The check fails when a macro
has no data pin, when a pin does not give both arcs, and when no macro is
found. ``make check-sram-access-selftest`` appends a ``pix_clk`` of 6.5 ns
to a copy of the constraints and passes only when all six macros fail.

The check was run on a trial layout of the speed grade at 7.142 ns (run 43),
on its final layout of run 47, and on the final layout of release 2.0 with a
7.142 ns clock appended to that tree's constraints. The table gives the
worst macro of each kind, with its clock slew and delays in ns and its load
in fF.

========================  =======================  ======  =====  =====  ========  ======  ======
Layout                    Macro                    Slew    Load   Delay  Derated   Margin  Result
========================  =======================  ======  =====  =====  ========  ======  ======
speed grade, trial        512x64, five             0.058   10.34  6.460  6.783     0.359   pass
speed grade, trial        512x16                   0.054   7.03   6.283  6.597     0.545   pass
speed grade, run 47       512x64, five             0.057   9.58   6.458  6.781     0.361   pass
speed grade, run 47       512x16                   0.054   8.57   6.287  6.602     0.540   pass
release 2.0               1024x64, five            0.062   11.41  7.329  7.695     -0.553  fail
release 2.0               1024x16                  0.055   8.38   7.161  7.519     -0.377  fail
========================  =======================  ======  =====  =====  ========  ======  ======

The five 512x64 macros of the trial lie within 6 ps of each other. The
negative test on the same trial layout failed all six macros at 6.5 ns, the
512x64 by 0.28 ns and the 512x16 by 0.10 ns.

Port paths
----------

``make report-port-paths`` runs ``scripts/report_port_paths.tcl`` at the
slow corner in the ``func`` mode of the checked layout's constraints. It
groups the signal ports by bus and prints, for each group, the worst setup
path from or to it beside its budget, and then the worst path between
registers into each unit, by the instance of its endpoint. It ends with the
number of groups with a negative slack and gives no verdict, because the
sign-off judges the same paths. ``PORT_LAYOUT`` names the layout, by
default the final one with its slow SPEF. With ``PORT_SPEF`` empty and a
placed database (``PORT_LAYOUT=build/turtledove_hdr_140/place.odb``) the
wires are estimated from the placement and the clocks are ideal, so that
the port paths can be held to their budgets from the first placement on
(Turtledove-HDR specification, speed grade for 1080p120).

Negative tests
--------------

``make check-floorplan-selftest`` makes each bad layout from the CI flow's
DEF with ``tests/cases/bad_layouts/make_bad_layouts.tcl`` and passes only
when the check fails with the line that names the fault.
``make measurements-selftest`` does the same for the measurements. Its power
case reuses the activity of the last ``measure-power`` run and is judged at
both corners.

===============================================================  ========================================
Bad input                                                        Rejected by
===============================================================  ========================================
previous code macro moved into the keep-out                      keep-out contents
``s_axis_tvalid`` on the south edge                              pin sides
delay macro mirrored, pins facing north                          orientation
chain 8 ending on the acknowledge synchronizer's first stage     chain 8
Metal4 wire of ``reg_ack`` in the keep-out                       keep-out contents
signal routing up to TopMetal1 in a copy of the flow's settings  routing layers
die grown by 6% in area, 4:3 on the row grid (3,803,493 um2)     die area, against the goal of the limits
Metal3 wire 10 um into a keep-out (GDS)                          GDS keep-out, layer 30/0
TopMetal2 4 um beside a 6 um line over 100 um                    TopMetal2 spacing, one place at 4.000 um
global-placement DEF, no clock tree                              insertion delay, 21.1 to 37.2 ns
clock-path slew limit of 0.01 ns through a variable, same DEF    clock slew, worst 37.1 ns
clock-path slew limit in a branch that never runs, same DEF      limit not recorded as it was read
full-load window given as the idle one                           idle over full, 100%, at the
                                                                 typical and the slow corner
second activity's full window given as the partial one           partial over full, 100%, at the
                                                                 typical and the slow corner
===============================================================  ========================================

Results
-------

The measurements below come from ``make signoff`` on a clean checkout of the
release 1.3 commit (run 34 in the run table), on the layout of its metal-only
ECO, and the floorplan check from the global-placement DEF of the flow on the
same RTL. Every negative test passed. The figures of releases 1.0 to 1.2
(runs 14, 19 and 28) are in the release notes.

========================  ============================================================  ======
Target                    Figure                                                        Result
========================  ============================================================  ======
Outline                   2188.32 x 1640.94 um, ratio 1.3336                            pass
Utilization at placement  52.1% (cells and macros over the core less the keep-out)      pass
Floorplan, other targets  macros, pins, north arm, routing layers, chains               pass
Keep-out, final DEF       nothing inside                                                pass
Keep-out, final GDS       nothing inside                                                pass
TopMetal2 spacing         43 polygons, none wider than 5 um                             pass
Insertion delay, slow     ``pix_clk`` 1.315 to 2.319 ns, ``cfg_clk`` 0.729 to 0.746 ns  pass
Insertion delay, fast     ``pix_clk`` 0.577 to 0.966 ns, ``cfg_clk`` 0.314 to 0.326 ns
Clock-pin transition      0.317 ns at the slow corner, 0.138 ns at the fast one         pass
Idle / full, slow         11.6%                                                         pass
Partial / full, slow      38.2%                                                         pass
Idle / full, typical      12.0%                                                         pass
Partial / full, typical   38.5%                                                         pass
Decaps                    16,964 cells, 563.3 pF at 1.2 V
========================  ============================================================  ======

Standard-cell power of the three windows, in mW:

=======================  ======  =======  =====  ============  ===============
Corner                   Full    Partial  Idle   Idle / full   Partial / full
=======================  ======  =======  =====  ============  ===============
slow, 1.08 V, 125 C      26.69   10.20    3.09   11.6%         38.2%
typical, 1.20 V, 25 C    31.62   12.17    3.79   12.0%         38.5%
=======================  ======  =======  =====  ============  ===============

The slow corner draws about 16% less in each window, because the lower
supply lowers the internal and switching energy. Leakage rises about
fivefold at 125 C but stays near 3% of the idle figure, so the ratios move by
only a few tenths of a point. Against release 1.1 the full load fell by
7.7 mW at the slow corner, most of it in the trees behind the clock gates,
and idle by 1.2 mW with the shorter tree from the root and the ten new
gates (``runs/11_release_1_2.rst``). Release 1.3 adds 0.04 mW at the slow
corner for the 21 spares of its ECO and their wires.

Late rising arrivals of ``pix_clk`` at each kind of sink, in ns, ``func``
mode:

============================  ===============  =======  ===============  =======
Sinks                         Slow             Spread   Fast             Spread
============================  ===============  =======  ===============  =======
11,599 flops                  1.734 to 2.319   0.585    0.739 to 0.966   0.227
6 SRAM clock pins             1.315 to 1.466   0.151    0.577 to 0.654   0.077
302 clock gates               1.147 to 1.617   0.471    0.501 to 0.713   0.212
SRAM lead over the flops      0.268 to 1.004            0.086 to 0.389
============================  ===============  =======  ===============  =======

=========================  ==========  ==========
SRAM                       Slow        Fast
=========================  ==========  ==========
``u_pixcode_delay``        1.315       0.582
``u_prefetch_low``         1.317       0.577
``u_prefetch_high``        1.357       0.584
``u_prev_code``            1.366       0.607
``u_acc_delay_high``       1.417       0.610
``u_acc_delay_low``        1.466       0.654
=========================  ==========  ==========

The 81 ``cfg_clk`` flops span 0.729 to 0.746 ns at the slow corner and
0.314 to 0.326 ns at the fast one. The 76 spare flops that the ECO leaves
unused have their clock pins tied low and are left out, and the four that it
uses are among the flops. The SRAM clocks join the tree from the root near
its root, and every SRAM clock leads every flop, by 0.268 to 1.004 ns at the
slow corner. The sign-off's timing, which includes the two-cycle SRAM reads
and the setup into the SRAM inputs, passes with it.

Both modes limit the clock-pin transition to 0.5 ns, and the measurement
reads every pin of the tree (16,230 of them in run 34) at both corners in
both modes.
Run 14 had no such limit. With it added to copies of its constraints, the
worst was 0.326 ns at the slow corner and 0.125 ns at the fast one. The first
routed layout missed four of these targets (utilization 56.9%, cells at the
keep-out's edge, and both power ratios). The run records give the figures
and the changes that followed.

Hand-off views read back
------------------------

``make check-views`` reads the hand-off views back as an integrator does,
with ``scripts/check_views.tcl`` in a fresh session of the layout tool for
each corner. The session reads the kit's technology LEF and the macro's LEF,
and holds the LEF's size to the die of the final DEF (``LAYOUT_DEF``), which
must be the frozen outline where the design settings fix one, and every signal pin to the
edge of its interface, by the rule table of the floorplan check. East pins
must lie below the keep-out and north pins west of it, and no shape may lie
outside the die. The pins of the LEF and of the corner's Liberty model are
compared by name and direction with the ports of the signed-off layout.

The Liberty model is then read into a wrapper netlist that ties every pin of
``turtledove_hdr`` to a top port of the same name, and the functional
constraints are read at that boundary with the clocks propagated and the
corner's standard-cell library for the input drivers. A black box has no
register to which a budget can be referred, so every budget that the
constraints count from the mean clock arrival is moved by the mean arrival
that the sign-off reports for the same clock and corner: input delays are
made later by it and output delays earlier. The views' slacks and the
sign-off's then count from the same instant. Budgets counted from the clock
edge stay as they are.

The check fails when a view cannot be read, a port is missing from a view or
has another direction, a pin is on the wrong edge, past the keep-out or
outside the die, the size differs from the outline, or the worst setup or
hold slack of an interface's inputs or outputs is negative. ``VIEWS_DIR``
names the views and ``SIGNOFF_REPORTS`` the sign-off's timing reports of the
functional mode. The sign-off's port figures are printed beside the views'
and are not judged. For inputs they are the worst over the endpoints whose
worst path starts at an input of the interface, because the sign-off records
one path for each endpoint. ``make check-views-selftest`` writes views with
``m_axis_tvalid`` on the west edge and a slow model without ``m_axi_bvalid``
(``tests/cases/bad_views/make_bad_views.tcl``), and passes only when the
check fails with a line naming each fault::

      pins           543 ports signed off, 543 in the LEF, 542 in the Liberty {m_axi_bvalid missing from the slow Liberty}  FAIL
      pin sides      543 signal pins, 1 misplaced {m_axis_tvalid on west at (0.00, 245.18)}  FAIL

The views below are those of the hand-off set of run 19, and the sign-off
figures come from the same run. Both corners passed in under a second each.
The LEF's size, the 543 ports and their sides were found correct at both
corners. The mean arrivals were 2.047 ns (``pix_clk``) and 0.949 ns
(``cfg_clk``) at the slow corner and 0.900 ns and 0.415 ns at the fast
corner.

Slacks are in ns. Slow corner (``slow_1p08V_125C``, max RC):

=============  =======  ===========  ==============  ==========  =============
Interface      Ports    Setup views  Setup sign-off  Hold views  Hold sign-off
=============  =======  ===========  ==============  ==========  =============
pixel input    inputs   1.743        1.648           0.716       0.657
pixel input    outputs  3.262        3.379           1.088       1.178
output stream  inputs   1.400        1.317           0.850       0.762
output stream  outputs  2.124        2.257           0.889       0.971
DRAM master    inputs   0.814        0.721           0.449       0.361
DRAM master    outputs  2.300        2.415           0.497       0.578
register port  inputs   7.066        7.015           0.681       0.647
register port  outputs  8.045        8.099           0.707       0.752
=============  =======  ===========  ==============  ==========  =============

Fast corner (``fast_1p32V_m40C``, min RC):

=============  =======  ===========  ==============  ==========  =============
Interface      Ports    Setup views  Setup sign-off  Hold views  Hold sign-off
=============  =======  ===========  ==============  ==========  =============
pixel input    inputs   3.544        3.505           0.267       0.221
pixel input    outputs  4.246        4.289           0.336       0.383
output stream  inputs   3.480        3.446           0.318       0.272
output stream  outputs  3.859        3.905           0.269       0.313
DRAM master    inputs   2.367        2.329           0.164       0.118
DRAM master    outputs  3.038        3.083           0.175       0.217
register port  inputs   8.509        8.483           0.227       0.213
register port  outputs  8.886        8.911           0.247       0.266
=============  =======  ===========  ==============  ==========  =============

The views and the sign-off differ by up to 0.13 ns, in both directions.
Inputs read 0.01 to 0.10 ns wider in the views, because the timer writes the
model's setup and hold margins without the 5% derates, and a derate at the
boundary does not reach a check arc. Outputs read 0.03 to 0.13 ns narrower,
because the budgets are moved by the sign-off's mean arrival while the
model's clock-to-output times come from the flow's own extraction, whose
capacitance is about 2% above the sign-off's. In run 14 the register port's
input hold read 0.08 to 0.24 ns narrower in the views, while its input
buffers stood 230 um from the pins at the end of unbuffered port nets. In
run 19, with the buffers at the pins, it reads 0.01 to 0.03 ns wider like
the other inputs, so the long port nets were the likely cause, although the
difference was never broken down path by path.

The check does not judge the pin layers, the bound of the north pins to the
mouth beside the north arm, the supply pins or the keep-out obstructions of
the LEF, the timing of the reset, scan and test ports, or the shift mode.

The 4K derivative
-----------------

The measurements of release 2.0 are those of its release tree. ``make
release-2.0-TARGET`` runs them by that tree's own make with ``CHECKED=4k``,
on the derivative's layout that the tree builds in
``build/release_2_0/build/turtledove_hdr_4k``, with its 1,024-word macros
taken from the design settings. The power is measured again by this make
with ``CHECKED=4k`` on the same layout, for its split by group and unit. The
power measurement runs the derivative's testbench (``tb_4k``) and its
workload case ``workload_4k``, whose full-rate frames are 4,096 pixels wide.
The floorplan check of the derivative is ``make check-floorplan-4k``, which
CI runs on the 4K part of ``rtl/``, and ``make
release-2.0-check-floorplan-4k`` on release 2.0. It holds the outline that the
floorplan derives from the netlist to 4:3, its area to the die goal of the
specification (4,765,680 um2 on the main line, 4,800,000 um2 in release
2.0's tree) and the starting utilization to 52%, and these three bars
are the rule by which the outline is derived, so no further check repeats
the derivation.

The figures below come from ``make layout-4k`` at eight threads on the
merge of the derivative's testbench (final DEF SHA-256 ``7e640003...74f9``,
the final DEF of release 2.0), with ``make handoff CHECKED=4k`` and the
measurements run after it in that checkout. Every negative test passed on
the derivative's files.

========================  ============================================================  ======
Target                    Figure                                                        Result
========================  ============================================================  ======
Outline                   2,520.96 x 1,890.42 um, ratio 1.3335, 4,765,673 um2           pass
Utilization at placement  52.14% (cells and macros over the core less the keep-out)      pass
Floorplan, other targets  macros, pins, both arms, passage 90.40 um, routing layers,     pass
                          chains
Keep-out, final DEF       nothing inside                                                pass
Keep-out, final GDS       nothing inside                                                pass
TopMetal2 spacing         51 polygons, none wider than 5 um                             pass
Insertion delay, slow     ``pix_clk`` 1.411 to 2.410 ns, ``cfg_clk`` 0.962 to 0.984 ns  pass
Insertion delay, fast     ``pix_clk`` 0.633 to 1.035 ns
Clock-pin transition      0.314 ns at the slow corner, 0.126 ns at the fast one         pass
Idle / full, slow         12.2%                                                         pass
Partial / full, slow      35.9%                                                         pass
Idle / full, typical      12.6%                                                         pass
Partial / full, typical   36.2%                                                         pass
Decaps                    18,702 cells, 621.2 pF at 1.2 V
========================  ============================================================  ======

Standard-cell power of the three windows, in mW:

=======================  ======  =======  =====  ============  ===============
Corner                   Full    Partial  Idle   Idle / full   Partial / full
=======================  ======  =======  =====  ============  ===============
slow, 1.08 V, 125 C      26.56   9.54     3.23   12.2%         35.9%
typical, 1.20 V, 25 C    31.52   11.43    3.98   12.6%         36.2%
=======================  ======  =======  =====  ============  ===============

Late rising arrivals of ``pix_clk`` at the slow corner, ``func`` mode, were
1.932 to 2.410 ns at the 11,628 flops, 1.411 to 1.657 ns at the six SRAM
clock pins (``u_prefetch_high`` first, ``u_acc_delay_low`` last) and 1.222
to 1.728 ns at the 302 clock gates, so the SRAM clocks lead the flops by
0.275 to 0.999 ns. The latest flop is 0.29 ns inside the 2.7 ns cap. The 80
spare flops have their clock pins tied low and are left out. The worst
clock-pin transition of the 16,713 pins of the tree is the same in both
modes.

Shift-mode power and the static drop at that power, from the scan shift of
60,080 ns on the final netlist and its first 5,800 ns:

=========  ======  ========  =========  =======  =======
Corner     Window  Cells mW  Macros mW  VDD      VSS
=========  ======  ========  =========  =======  =======
slow       whole   16.84     1.89       0.043%   0.044%
slow       early   23.00     5.48       0.048%   0.050%
typical    whole   20.21     2.44       0.042%   0.043%
typical    early   27.23     7.13       0.046%   0.048%
=========  ======  ========  =========  =======  =======

The views of the derivative's hand-off set passed at both corners with its
543 ports on their edges and the LEF's size equal to the die of the final
DEF. Its worst port slacks in the views were 0.584 ns (setup, DRAM master
inputs) and 0.502 ns (hold, DRAM master outputs) at the slow corner, and
0.156 ns (hold, DRAM master outputs) at the fast one, with mean arrivals of
2.032 ns and 0.886 ns of ``pix_clk``.

The speed grade
---------------

``CHECKED=140``, the default, measures the speed grade's layout in
``build/turtledove_hdr_140`` with the constraints of the main line, whose
pixel period is 7.142 ns for that top. The power measurement runs the speed
grade's testbench (``tb_turtledove_hdr_140.sv``, top ``tb``) and its
workload case ``workload_140``, at a read latency of 106 cycles and write
responses of 70, with ``pix_clk`` at the speed grade's own 7.142 ns
(``+period_ns``, taken from its design description), since the testbench
clocks it at 8.333 ns unless told, and the ratios keep their limits. The
floorplan check holds the frozen outline, 2,186.88 x 1,640.10 um, to 4:3,
its area to the specification's goal of at most 3,586,710 um2 and the starting
utilization to 52% within one point (52.65% on run 47). Beside the released
measurements the speed grade has the SRAM access check and the port-path
report (above).

On release 3.0's layout (run 49) the two activities give the standard-cell
power below, in mW.

=========================  =======  =====  =======  =====  ============  ===============
Activity                   Corner   Full   Partial  Idle   Idle / full   Partial / full
=========================  =======  =====  =======  =====  ============  ===============
``workload_140``           slow     32.19  12.64    4.08   12.7%         39.3%
``workload_140``           typical  38.25  15.14    5.03   13.2%         39.6%
``workload_140_motion``    slow     30.67  12.18    4.08   13.3%         39.7%
``workload_140_motion``    typical  36.47  14.60    5.03   13.8%         40.05%, fail
=========================  =======  =====  =======  =====  ============  ===============

The second activity misses the partial-load limit at the typical corner.
Its full load is 1.52 mW lower at the slow corner, 0.71 mW of it in the
registers and 0.75 mW in the logic, while the clock tree draws nearly the
same. Its partial load falls by only 0.46 mW, so the ratio rises. The first
activity's reports equal those of run 49 byte for byte.
