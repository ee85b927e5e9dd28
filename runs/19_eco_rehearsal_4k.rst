Metal-only ECO rehearsal on the 4K derivative
=============================================

The metal-only ECO stage had only been run on the released layouts
(records 08 and 12). Before the derivative ``turtledove_hdr_4k`` can take a
fix in metal, the stage, the GDS comparison and a sign-off configuration
with a ``[frozen]`` table must work on its routed layout. The rehearsal
makes a change that keeps the function. The NOR gate ``_51607_`` drives the
D input of ``u_core.u_reg_file.noise_write[0]`` and lies 34 um from
``spare_reg_file_nor2_0`` in the register file's cluster of spares. Its
function moved to the spare, its inputs were tied low and its output was
left open. It is the nearest such gate to that spare, as listed by::

    python3 scripts/eco_candidates.py build/turtledove_hdr_4k/final.def spare_reg_file_nor2_0 --unit u_core.u_reg_file

The start is the derivative's layout from ``make layout-4k`` at eight
threads on the flow of commit ``5a35073``, which the merge of the
derivative's testbench leaves as it is (final DEF SHA-256
``7e640003...74f9``). ``flow/metal_eco.tcl`` is used unchanged. It sources
the flow's design settings, which take the derivative's macros from
``LAYOUT_DESIGN``, and its spare names, clusters and kinds are the same in
both designs. The stage took 23 s at eight threads::

    make eco-rehearsal-4k THREADS=8 CORES=7-14 SIGNOFF_CORES=8-14

runs ``make metal-eco-4k ECO=eco/rehearsal_4k.eco`` into
``build/turtledove_hdr_4k_rehearsal_4k``, the GDS comparison with the
derivative's own GDS, the warning check of the stage's logs and the three
sign-off runs of its configuration ``signoff/turtledove_hdr_4k_rehearsal.toml``
at four jobs each.

The derivative's GDS
--------------------

The first comparison stopped with ``before build/turtledove_hdr_4k/final.gds:
no such file``. The GDS merge knew only the released design's top cell and
SRAMs, so on the derivative's DEF it stopped at its check of the top cell.
KLayout exits with status 0 when a script calls ``sys.exit`` with a message,
so the merge printed nothing and ``make layout-4k`` ended without a GDS. The merge now takes its top cell and SRAMs from
``LAYOUT_DESIGN``, and each of its failures prints its message and ends with
status 1. A run with the released design's name on the derivative's DEF
fails with ``gds_merge: build/turtledove_hdr_4k/final.def has no cell
turtledove_hdr``. The 1080p respin's GDS from the changed merge compares
equal, layer by layer and cell by cell, to one from the merge before the
change (the files differ only in their time stamps).

Cells and nets
--------------

=========================  ===============  ==========================================
Cell                       Cell type        Change
=========================  ===============  ==========================================
``spare_reg_file_nor2_0``  sg13g2_nor2_1    A, B and Y joined to the gate's nets
``_51607_``                sg13g2_nor2_1    A and B tied low, Y left open
=========================  ===============  ==========================================

=========================  ==========================================================
Net                        Change
=========================  ==========================================================
``_25832_``                driven by the spare, to ``noise_write[0]``/D
``net4509``                spare's A in place of the gate's A
``net5141``                spare's B in place of the gate's B, six loads
``spare_reg_file_low_2``   lost the spare's two inputs (six loads left)
``spare_reg_file_low_12``  took the gate's two inputs (eight loads)
=========================  ==========================================================

The router
----------

The stage removed the wires of the five nets and held those of the other
50,121 signal nets. Detailed routing left one Metal1 violation after its
first pass and none after the second, with no antenna violation and no wiring
fault. The wire grew by 31 um (3,875,297 to 3,875,328 um) and the vias by
five (424,086 to 424,091). By the stage's own extraction, the slack through
the touched nets moved by at most 54 ps:

=================================  ====================  ====================
Net                                Start                 Rehearsal
=================================  ====================  ====================
``_25832_``, setup slow / hold     +4.937 / +0.873 ns    +4.890 / +0.887 ns
``net4509``, setup slow            +5.273 ns             +5.250 ns
``net5141``, setup slow / hold     +4.846 / +0.848 ns    +4.792 / +0.862 ns
=================================  ====================  ====================

Comparison with the start
-------------------------

``make compare-gds`` with the derivative's GDS before and the rehearsal's
after passed. Only the top cell's routing on Metal1 to Metal3 and Via1 and
Via2 changed, every changed shape belongs to one of the five nets, and all
204,844 cell placements and 280 cells are the same::

    layer                         shapes before     after  only before  only after  allowed
    Metal1 drawing (8/0)                 260627    260626           16          15  yes
    Metal2 drawing (10/0)                667239    667250           40          51  yes
    Via1 drawing (19/0)                  243588    243588            3           3  yes
    Via2 drawing (29/0)                  235307    235312           16          21  yes
    Metal3 drawing (30/0)                390617    390627           29          39  yes
    nets of the changed top-cell shapes: 5 (_25832_, net4509, net5141, spare_reg_file_low_12, spare_reg_file_low_2)
    GDS COMPARE PASS: only metal and via layers differ

Sign-off
--------

The configuration includes the derivative's locked limits and repeats the
settings of ``signoff/turtledove_hdr_4k.toml`` as it stands after the
merge of the derivative's testbench. Its ``[frozen]`` table starts from the
derivative's final DEF and keeps the base layers, placement, clock tree,
ports, pins and pin order, outline and the TopVia1 to TopMetal2 layers. Its
goals are no cell added, removed, resized or moved and at most five nets
rerouted. The groups ran as for the released rehearsal, pinned to seven
cores at four jobs, each with its own output folder (``build/rh4k_logic``,
``build/rh4k_timing``, ``build/rh4k_routing``)::

    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  bench        16 of 16 items passed, 40 s
    PASS  placement    3 of 3 items passed, 47 s
    PASS  crossings    7 of 7 items passed, 75 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  frozen       11 of 11 items passed, 151 s
    PASS  rtl          7 of 7 items passed, 324 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  slack        36 of 36 items passed, 177 s
    PASS  electrical   19 of 19 items passed, 176 s
    PASS  clocks       16 of 16 items passed, 298 s
    PASS  routing      6 of 6 items passed, 508 s

The timing group also passed parasitics, corners, exceptions, constrained
and sdc. The rtl check proved all but 398 of 36,938 compare points, the
blend multipliers' partial products, which rest on 20,000 random cycles.
The same timing group on the start layout gave the same figures to the
picosecond:

==============================================  ==============  ==============
Figure (sign-off)                               Start           Rehearsal
==============================================  ==============  ==============
setup, ``func``, slow                           +0.493 ns       +0.493 ns
setup, ``shift``, slow                          +1.686 ns       +1.686 ns
hold, both modes, fast                          +0.136 ns       +0.136 ns
pixel-clock mean arrival, slow                  2.032 ns        2.032 ns
clock-pin transition, typical                   105.0 ps        105.0 ps
wire capacitance, slow                          613.778 pF      613.799 pF
bench pixels a cycle, frame gap                                 2, 1,429 cycles
cells added, removed, resized, moved                            0, 0, 0, 0
nets rerouted                                                   5
==============================================  ==============  ==============

Warning check
-------------

The warning check of the stage's logs failed on one class that has no
disposition::

    FAIL metal_eco: class DRT-9860 has no disposition: metal_eco.log:69: [WARNING DRT-9860] 1 net(s) miss the layers or lengths of set_net_routing (first: pix_clk_trunk_net_1); report_net_routing lists them.

It comes from the start layout. The trunk net ``pix_clk_trunk_net_1`` has a
Metal4 jog of 0.84 um between two Metal5 runs at x = 702.24 um, and the same
line stands in the derivative's own detail-route and ECO logs, whose
warnings have not been checked yet (record 17). The stage holds that wire as
it is, so the line repeats. ``make eco-rehearsal-4k`` stops at this check
until the class has a disposition, and the sign-off runs above were started
by hand with the target's commands.

The 1080p layouts
-----------------

``make respin`` from an empty build folder, after the merge and the changes
above, gave the final DEF of the main line at ``5a35073``
(SHA-256 ``5cf261fe...ae00``). The released rehearsal, ``make metal-eco
ECO=eco/rehearsal.eco`` on release 1.2's layout, gave the final DEF of the
rehearsal kept with release 1.2's build (``128d12e3...b9``), and its GDS
comparison and warning check passed. Its sign-off was not run.

Not run
-------

The rehearsal's DRC, LVS, antenna, grid, macros, power, IR drop, coverage,
mutants and gate-level simulation were not run, as for records 08 and 12,
since the base layers are frozen and the change is in metal alone. The
stage's own antenna check found no violation.
