Trial of the speed grade
========================

The speed grade ``turtledove_hdr_140`` is ``turtledove_hdr`` at its 1080p
parameters inside a top with the released ports, laid out by the main line's
flow at a pixel period of 7.142 ns (``make layout``, eight threads, into
``build/turtledove_hdr_140``). Four runs decided its RTL and outline. Every
timing figure is a setup slack in ns at the slow corner in ``func``, with
scan flops, clock gates, OCV and uncertainty: at placement with estimated
wires and ideal clocks, on the final layout with extracted wires and the
clock tree. Port figures come from ``make report-port-paths`` on the placed
or final database (Turtledove-HDR measurements, port paths), which also
gives the worst register path of each unit.

=====  ==========  ===========================================================
Run    Commit      What it laid out
=====  ==========  ===========================================================
43     ``42feb3e`` the released RTL (release 2.0's, ``f50a53c``) inside the
                   speed grade's top, the first synthesis at 7.142 ns
44     ``83fba22`` the reader's reads in flight raised to 80 words in ten
                   bursts (``ecd88db``), no port-path fix yet
45     ``8ea5695`` every port-path fix of the reader, writer, output and input
                   stages (``24dbf3b`` to ``d56fca2``) and the decap fix of
                   the fill stage, at four threads
46     ``fdd5dc6`` the frozen RTL: the blend path balanced across stages 8 to
                   11 (``b33b3ee``), on the frozen outline, at eight threads
=====  ==========  ===========================================================

Outline
-------

The first synthesis at 7.142 ns (run 43) gave 37,699 standard cells. The
released rule, a 4:3 die whose core less the keep-out is filled to 52% by
the standard cells at their scan-flop area and the macros, gives the
outline that the RTL freeze (``fdd5dc6``) fixes in the flow's settings.

==========================================  ==================
Item                                        Value
==========================================  ==================
standard cells, flops at scan-flop area     999,430 um2
five 512x64 and one 512x16 SRAM             795,821 um2
die, height on the row grid, 4:3            2,186.88 x 1,640.10 um
die area                                    3,586,702 um2 (at most 3,900,000)
core less keep-out                          3,448,046 um2
starting utilization, run 46                52.65% (52% within 1 point)
==========================================  ==================

The frozen RTL synthesizes to 38,873 cells (11,805 registers, 304 clock
gates) and 1,019,715 um2 of cells at the start of placement, which the rule
would give 2,197.44 x 1,648.08 um; the floorplan check holds it to the
frozen outline at 52.65%.

Worst paths by class
--------------------

=============================  =========  =========  =========  =========
Path                           Run 43     Run 43     Run 46     Run 46
                               placed     final      placed     final
=============================  =========  =========  =========  =========
``m_axi_arready``              +0.296     +0.037     +1.618     +1.026
``m_axi_awready``              +0.318     +0.089     +1.638     +1.210
``m_axi_wready``               +0.530     +0.341     +0.558     +0.457
``m_axi_rvalid``               +0.533     +0.277     +1.474     +0.721
``m_axis_tready``              +0.671     +0.731     +0.883     +1.168
blend path, worst lane                    +0.466                +0.373
worst of the layout            +0.296     -0.029     +0.537     +0.373
=============================  =========  =========  =========  =========

In run 43 every AXI ready drove counts and selects of its unit through
several gates: ``m_axi_arready`` reached the reader's discard flag, which
the flow's final report gave as the worst path of the layout at -0.029 ns
(the port-path report's own session read the same path at +0.037 ns). The
worst register path was the blend product of lane 1, from ``alpha_s9`` to
``weighted_high_s10`` (+0.466 ns; lane 0 +0.514). Run 44 raised the reads
in flight alone and ended at -0.057 ns on the same ``m_axi_arready`` path.

The fixes of runs 45 and 46 follow the port-path rule of the specification.
A burst is issued only into an empty address register, so
``m_axi_arready`` and ``m_axi_awready`` drive only their valid flops; the
read channel is registered behind a capture register whose clock gate
``m_axi_rvalid`` enables alone (the figure of runs 45 and 46 is that gate's
enable); the writer's next values are formed both ways from flops and
``m_axi_wready`` selects between them; the output stage writes every beat
at its queue's tail, so ``m_axis_tready`` only decides the load. Run 45 ended
at +0.431 ns (the gain product of lane 1's code path) with hold +0.141 ns,
every port group at +0.619 ns or more (``m_axi_wready`` +0.619,
``m_axi_rvalid`` +0.647, ``m_axis_tready`` +0.853) and global routing over
the adjusted capacity on 33 gcell edges, none over the real capacity.

Run 46 adds the balanced blend path. The alpha table is read in stage 8,
the product is kept as a sum and a carry word in stage 9, and stages 10 and
11 are single 24-bit additions. Its worst path is now stage 11 of lane 0,
``acc_s10`` to ``sum_s11``, a 24-bit ripple-carry adder that synthesis built
for area (+0.373 ns), and lane 1's worst is its code path (+0.408 ns). The
layout's worst slack is 0.058 ns below run 45's; both are above the goal of
+0.10 ns. At placement the worst register path was lane 0's code path
(+0.537 ns), and no port group came within 0.55 ns of its budget. Hold at
the fast corner was +0.141 ns, global routing left 2 gcell edges over the
adjusted capacity and none over the real capacity, and detailed routing
ended with no violation.

SRAM access
-----------

``make check-sram-access`` reads each macro's clock-to-output at the slow
corner with the 5% late derate, at its routed clock slew and load, against
the period.

==============  ===================  ===================
Macro           Run 43               Run 46
==============  ===================  ===================
512x64 (five)   6.455 to 6.460 ns,   6.456 to 6.457 ns,
                6.78 derated,        6.779 to 6.780
                0.359 ns or more     derated, 0.362 ns
                left                 or more left
512x16          6.286 ns, 6.60       6.282 ns, 6.596
                derated, 0.541 left  derated, 0.546 left
==============  ===================  ===================
