Turtledove-HDR measurements
===========================

The layout is held to the targets of the specification that the sign-off
run does not measure: the floorplan and scan structure at every landing, and
the keep-out, the TopMetal2 spacing rule, the clock insertion delay and the
power ratios on the final layout. Each is a make target that prints its
figures and ends with a line ``NAME PASS`` or ``NAME FAIL``. It fails when a
target is missed and when it cannot run (missing tool or file, crash,
unread report or activity). Every target writes into ``build/checks_b/``.

=======================  ==================================  ============================  ========
Target                   Reads                               Negative test                 Run time
=======================  ==================================  ============================  ========
``check-floorplan``      CI flow's DEF, the flow's settings  ``check-floorplan-selftest``  1 s
``measure-keepout``      final DEF and GDS                   both selftests                5 s
``measure-tm2-spacing``  final GDS                           ``measurements-selftest``     4 s
``measure-clock-tree``   final DEF and SPEF, both modes      ``measurements-selftest``     9 s
``measure-power``        final netlist and SPEF, workload    ``measurements-selftest``     76 s
=======================  ==================================  ============================  ========

``make measurements`` runs the four measurements and fails if any fails. The
run times are at three threads after the flow has built its files. The
layout tool runs the Tcl scripts, and the GDS scripts use KLayout's Python
module. The file names are make variables (``FLOORPLAN_DEF``, ``FINAL_DEF``,
``FINAL_GDS``, ``FINAL_NETLIST``, ``FINAL_SPEF_SLOW``, ``FINAL_SPEF_FAST``).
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
first mode (``func``) at the slow corner it takes the late rising arrival,
derates included, at every flop and SRAM clock pin, and fails if a
``pix_clk`` pin is over 2.7 ns or a register clock pin has no clock. The
``cfg_clk`` figures are printed without a bar.

Clock slew is judged only where a constraint file sets
``set_max_transition`` with ``-clock_path``. Every pin that carries a clock,
the clock ports, buffers, gates and register clock pins, is then held to the
smallest such limit of that file, in every mode at both corners. No
constraint file sets one at present, and the output says so.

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

``scripts/measure_power.tcl`` reads the typical-corner Liberty, the netlist,
the extracted SPEF, the functional constraints with propagated clocks, and
each SAIF under the scope ``tb/dut``. It checks that each file covers its
window within one clock period and that every pin of every standard cell has
an activity from the file. Standard-cell power is the total of the report
less the macro and pad groups.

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

Negative tests
--------------

``make check-floorplan-selftest`` makes each bad layout from the CI flow's
DEF with ``tests/cases/bad_layouts/make_bad_layouts.tcl`` and passes only
when the check fails with the line that names the fault.
``make measurements-selftest`` does the same for the measurements. Its power
case reuses the activity of the last ``measure-power`` run.

===============================================================  ========================================
Bad input                                                        Rejected by
===============================================================  ========================================
previous code macro moved into the keep-out                      keep-out contents
``s_axis_tvalid`` on the south edge                              pin sides
delay macro mirrored, pins facing north                          orientation
chain 8 ending on the acknowledge synchronizer's first stage     chain 8
Metal4 wire of ``reg_ack`` in the keep-out                       keep-out contents
signal routing up to TopMetal1 in a copy of the flow's settings  routing layers
Metal3 wire 10 um into a keep-out (GDS)                          GDS keep-out, layer 30/0
TopMetal2 4 um beside a 6 um line over 100 um                    TopMetal2 spacing, one place at 4.000 um
global-placement DEF, no clock tree                              insertion delay, 35 to 54 ns
clock-path slew limit of 0.01 ns, same DEF                       clock slew, worst 43.6 ns
full-load window given as the idle one                           idle over full, 100%
===============================================================  ========================================

Results
-------

The measurements below come from ``make signoff`` on the layout of the
frozen RTL (run 12 in the run table), and the floorplan check from the
global-placement DEF of the same flow. Both negative tests passed.

========================  ============================================================  ======
Target                    Figure                                                        Result
========================  ============================================================  ======
Outline                   2188.32 x 1640.94 um, ratio 1.3336                            pass
Utilization at placement  51.6% (cells and macros over the core less the keep-out)      pass
Floorplan, other targets  macros, pins, north arm, routing layers, chains               pass
Keep-out, final DEF       nothing inside                                                pass
Keep-out, final GDS       nothing inside                                                pass
TopMetal2 spacing         43 polygons, none wider than 5 um                             pass
Insertion delay           ``pix_clk`` 1.484 to 2.162 ns, ``cfg_clk`` 1.125 to 1.138 ns  pass
Standard-cell power       full 40.49 mW, partial 15.48 mW, idle 4.95 mW
Idle over full            12.2%                                                         pass
Partial over full         38.2%                                                         pass
========================  ============================================================  ======

No constraint sets a slew limit on clock paths, so clock slew is not judged
here. The first routed layout missed four of these targets (utilization
56.9%, cells at the keep-out's edge, and both power ratios). The run records
give the figures and the changes that followed.
