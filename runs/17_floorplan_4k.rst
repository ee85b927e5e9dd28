Floorplan of the 4K derivative
==============================

The derivative ``turtledove_hdr_4k`` is laid out by the same stage scripts
as the 1080p part, with settings chosen by the design's name: its 1,024-word
macros, the ``u_core`` scope of its units, an outline derived from its own
netlist, and a north arm placed from the east arm so that a passage stays
between the two. ``make layout-4k`` runs the stage rules into
``build/turtledove_hdr_4k``, ``make ci-flow-4k`` stops after global
placement, and ``make check-floorplan-4k`` with its negative test holds the
placed design to the floorplan targets. The netlist from ``make synth-4k``
has 37,795 standard cells and the six macros, with 11,709 registers and 302
clock gates. At eight
threads on eight cores the flow took 98 s from synthesis to the GDS, and a
second run from a clean build folder gave the same final DEF (SHA-256
``eca38d1b...41ab``).

Outline
-------

The outline follows the released rule, a 4:3 rectangle whose core less the
keep-out is filled to 52% by standard cells at their scan-flop area and the
macros. The floorplan script derives it from the netlist, since the
derivative's RTL is not frozen, and stops if the die exceeds the
4,800,000 um2 of the specification.

==========================================  ==================
Item                                        Value
==========================================  ==================
standard cells, flops at scan-flop area     1,002,483 um2
five 1024x64 and one 1024x16 SRAM           1,399,404 um2
sum over 0.52, core less keep-out           4,619,013 um2
core margin                                 10 um
keep-out inside the core, 240 x 240 um      57,600 um2
die, height on the row grid, 4:3            2,520.96 x 1,890.42 um
die area                                    4,765,673 um2
starting utilization (floorplan check)      52.14%
==========================================  ==================

The die leaves 34,327 um2 (0.7%) under the limit, so cell growth of about
1.8% of the cell area would push the outline past it.

Macro placement
---------------

The released rule ends the north arm 60 um west of the keep-out. With the
derivative's macros, which turned are 336.46 um wide against the keep-out's
250 um, that rule failed at the floorplan (trial 0)::

    [ERROR MPL-0041] Couldn't place u_core.u_row_cache.gen_macros.u_prev_code.u_macro. Found overlap with
    other macros: u_core.u_row_cache.gen_macros.u_acc_delay_low.u_macro u_core.u_row_cache.gen_macros.u_prefetch_low.u_macro.

The east arm is now placed first against the east core edge, and the north
arm ends both halos and a passage of 90 um west of it (trial A). The
register port pins stay in the mouth between the north arm and the
keep-out. Lower-left corners, in um:

=============================  ===========  ===========  ===========
Macro                          x            y            Orientation
=============================  ===========  ===========  ===========
``u_acc_delay_high`` (outer)   414.72       1,538.46     R0
``u_acc_delay_low`` (outer)    1,259.52     1,538.46     R0
``u_prefetch_high`` (inner)    414.72       1,141.56     R0
``u_prefetch_low`` (inner)     1,259.52     1,141.56     R0
``u_pixcode_delay`` (east)     2,174.40     536.76       R270
``u_prev_code`` (east)         2,174.40     1,383.48     R270
=============================  ===========  ===========  ===========

The floorplan check measured 60.44 um between the rows, 60.32 um between
the columns, a mouth of 226.96 um between the arm and the keep-out, and a
passage of 90.40 um between the halos (130.40 um between the macros). The
outer row is 3.74 um below the core edge, the east arm 0.02 um from the east
core edge with its top at 1,620.28 um, 20 um below the keep-out. All 543
signal ports are on their edges, and the check passed every item. Its
negative test rejects the released design's five bad layouts, made from the
derivative's DEF, and its routing-layer setting, and one bad layout of its
own, the north arm moved 40 um east::

    passage                50.40 um between the halos of u_core.u_row_cache.gen_macros.u_acc_delay_low.u_macro
                           and u_core.u_row_cache.gen_macros.u_pixcode_delay.u_macro (at least 90), 90.40 um between the macros  FAIL

The units were placed by the timing-driven placer as in the released
layout: the blend paths of both lanes in the west (register centres at
x = 496 and 702 um), the code paths in the east near the register port and
the row-cache wrappers (x = 1,733 to 1,743 um), the register file, the DRAM
reader, the writer and the output queue in the south half, and the
row-cache word queues below the north arm (y = 1,019 um). The 560 spare
cells stand in the released design's ten clusters, at the register centres
of their units, and the clock root is at the core's centre (1,260.5,
945.4 um), fed by a trunk of four buffers from the middle of the west edge.

Placement and global route
--------------------------

After the placement stage's repair, with scan flops, clock gates, the 5%
derates and the setup uncertainty on ideal clocks, the slow corner had
+0.817 ns in ``pix_clk``, no negative slack, +5.784 ns in ``cfg_clk`` and
+1.788 ns on the register-port crossings, against a target of no worse than
-0.417 ns (5% of the period). The worst paths start at the AXI4
input ``m_axi_arready``, whose 4.6 ns budget leaves the read credit and
burst counts of the DRAM reader about 3.5 ns, as in the released design.
Next come the blend multipliers
(``gen_lane[1].u_blend.weighted_low_s10``, +0.883 ns)::

    u_core.u_reader.credit[10]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)    7.721    6.904    0.817 (MET)
    u_core.u_reader.credit[9]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)    7.742    6.892    0.850 (MET)
    u_core.u_reader.beats_due[6]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    7.711    6.839    0.871 (MET)
    u_core.gen_lane[1].u_blend.weighted_low_s10[24]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.733    6.849    0.883 (MET)

Global routing ended with no edge over the real capacity::

    [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (2073.6, 1123.2) (2102.4, 1152.0) um: 86% of what detailed routing can fill; 0.0% of the die is above 100%.

``make congestion-map-4k`` draws the share of each gcell's free tracks that
the global routes use, by direction. The inner row's column gap is full on
Metal2 and Metal4 over its whole height (375 of its 376 gcells), as it is in
the released layout, because about half of the outer row's nets leave the
channel through it. The channel between the rows has 216 of 2,034 gcells
full, the passage 117 of 2,520, at its south end below the inner row and
along the north arm's east edge, and the mouth none. The five gcells over
the adjusted capacity (105%) lie at the passage's south end (x = 2,045 to
2,081 um, y = 1,138 um) and at the foot of the column gap. Horizontal wires
fill 9 gcells of 63,780. Detailed routing ended with no violation.

Results
-------

Figures are the flow's own, from the same flow on the 1080p respin
(``make respin`` on this branch, whose final DEF equals that of main) and on
the derivative, with estimated wires up to global route and extracted wires
after routing.

==============================================  ====================  ====================
Figure                                          1080p respin          4K derivative
==============================================  ====================  ====================
die                                             2,188.32 x 1,640.94   2,520.96 x 1,890.42
macro area                                      795,821 um2           1,399,404 um2
utilization at global placement                 52.09%                52.14%
setup at placement, ``pix_clk``, slow           +1.124 ns             +0.817 ns
global route, edges over adjusted capacity      0                     6
global route, setup slow / hold fast            +0.891 / +0.069 ns    +0.558 / +0.059 ns
after repair on global routes                   +0.901 / +0.100 ns    +0.555 / +0.100 ns
insertion delay, slow, SRAMs to flops           1.006 to 2.229 ns     1.273 to 2.422 ns
final, setup slow / hold fast                   +0.764 / +0.141 ns    +0.471 / +0.137 ns
detailed-route violations                       0                     0
placed cells                                    49,555                50,029
==============================================  ====================  ====================

The derivative's sign-off groups on its final layout, run as
``signoff run signoff/turtledove_hdr_4k.toml --only ...``, gave:

==============================================  ====================
Figure (sign-off)                               4K derivative
==============================================  ====================
setup, ``func``, slow                           +0.485 ns
setup, ``shift``, slow                          +1.508 ns
hold, both modes, fast                          +0.138 ns
pixel-clock mean arrival, slow                  2.033 ns
clock-pin transition, typical                   103.6 ps
port skew                                       0.252 ns
==============================================  ====================

The early run on the placed DEF passed lock, constrained, exceptions and
sdc. The timing groups passed: slack, clocks, electrical, sdc, constrained,
exceptions, corners and parasitics. So did size, structure, equiv,
crossings, placement, macros, grid, antenna and routing, the last with no
violation, open or short in 3,912 mm of wire. The goals group failed only
because no bench measures ``bench_pixels_per_cycle`` yet, and its die-area
goal passed (4,765,673 um2, at most 4,800,000). The sign-off counts 37,795
synthesized and 50,029 placed standard cells, and 54.2% of the core filled
by cells and macros.

The worst setup path at the slow corner runs through the blend multiplier
of lane 1 (``alpha_s9`` to ``weighted_low_s10``), logic that the floorplan
does not stretch. By the flow's extraction, the worst SRAM read, from
``u_acc_delay_low``, reaches its capture flop with 7.50 ns to spare in the
two-cycle window after 7.68 ns of clock-to-output with the late derate, the
writes into the far macro ``u_acc_delay_high`` keep 2.01 ns, the output
stream 2.07 ns, and the latest clock pin is 0.28 ns inside the 2.7 ns cap.

Not run
-------

No bench exists for the derivative yet, so the sign-off's design, bench,
coverage, mutants, gatesim, rtl, power and IR-drop groups and the project's
power ratios were not run, and neither were DRC, LVS, frozen, rebuilt,
levels, faults and record. The project's own checks that name the released
design's macros or read its build folder (the clock tree measurement, scan
shift, the four-state checks, the warning dispositions and the views) were
not run on the derivative. Its outline is derived and not frozen.
