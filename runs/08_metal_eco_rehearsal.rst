Metal-only ECO rehearsal
========================

The metal-only ECO stage (``flow/metal_eco.tcl``) was rehearsed once on the
routed layout of release 1.1, with a change that keeps the function. The
NOR gate ``_51710_`` drives the D input of ``u_reg_file.noise_write[19]``
and lies 58 um from ``spare_reg_file_nor2_0``, in the register file's block
of spares. Its function moved to the spare. The gate's output net moved to
the spare's output, the spare's inputs left their tie net for the gate's
input nets, and the gate's inputs were tied low with its output left open.
The change file is ``eco/rehearsal.eco``, and the result is a variant build
that the release does not use. ``make eco-rehearsal`` builds it and runs
its sign-off (run 20 in the run table)::

    make metal-eco ECO=eco/rehearsal.eco
    make check-warnings LOGS=build/turtledove_hdr_rehearsal/logs STAGES="metal_eco gds"
    signoff run signoff/turtledove_hdr_rehearsal.toml -j 4 --only logic,placement,bench,goals --out build/rehearsal_logic
    signoff run signoff/turtledove_hdr_rehearsal.toml -j 4 --only timing --out build/rehearsal_timing
    signoff run signoff/turtledove_hdr_rehearsal.toml -j 4 --only routing --out build/rehearsal_routing

The start is the final layout of the release build, taken as it stands. The
change file names the nets of that layout. An earlier form of it, written on
the first layout with spare cells (run 16), named input nets that the later
repair named otherwise, and the stage stopped on it with ``no net
net12285``.

Cells and nets
--------------

=========================  ===============  ==========================================
Cell                       Cell type        Change
=========================  ===============  ==========================================
``spare_reg_file_nor2_0``  sg13g2_nor2_1    A, B and Y joined to the gate's nets
``_51710_``                sg13g2_nor2_1    A and B tied low, Y left open
=========================  ===============  ==========================================

=========================  ==========================================================
Net                        Change
=========================  ==========================================================
``_25804_``                driven by the spare, to ``u_reg_file.noise_write[19]``/D
``_02661_``                spare's A in place of the gate's A
``net8216``                spare's B in place of the gate's B
``spare_reg_file_low_2``   lost the spare's two inputs and took the gate's two
=========================  ==========================================================

The tie is the nearest spare tie cell of the cluster with room for two more
loads, here the one that the spare left, so the tie net stays within the
kit's fanout limit of 8.

The router
----------

The stage removed the wires of the four nets and held the wires of the other
53,582 signal nets fixed. Detailed routing ended with no violation, no
antenna violation and no wiring fault. The total wire grew by 85 um
(3,564,718 to 3,564,803 um) and the vias by nine (428,448 to 428,457). At
three places the new wires stand at the LEF's spacing beside a clock net that
has a wider spacing rule, since the clock wires were held. The sign-off's
routing check holds such nets to the LEF's spacing.

A first route of a change of this kind without the held wires moved two
neighbouring nets to make way, a few microns each. The stage now holds every
other signal net during the route and gives each its own wire type back
afterwards, so that only the touched nets are rerouted.

Sign-off
--------

The rehearsal has its own configuration, ``signoff/turtledove_hdr_rehearsal.toml``,
with the same limits and the main configuration's entries. Its ``[frozen]``
table starts from the main layout and keeps its base layers, placement, clock
tree, ports, pins and pin order, outline and the TopMetal1 and TopMetal2
layers with their vias. Its own goals are no cell added, removed, resized or
moved, and at most six nets rerouted. The goals are judged in the run of the
logic group, together with the placement and bench checks, which give the
figures of the locked goals. Every check of the three runs passed::

    PASS  bench        16 of 16 items passed, 22 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  placement    3 of 3 items passed, 37 s
    PASS  crossings    7 of 7 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 78 s
    PASS  frozen       11 of 11 items passed, 138 s
    PASS  rtl          7 of 7 items passed, 332 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  slack        36 of 36 items passed, 184 s
    PASS  clocks       16 of 16 items passed, 342 s
    PASS  sdc          21 of 21 items passed, 342 s
    PASS  routing      6 of 6 items passed, 567 s

The frozen check counted no cell added, removed, resized or moved, and four
nets rerouted.

``make eco-rehearsal`` ran these on the release checkout after its
``make signoff`` (run 19), in 21 minutes at four threads. The same stage and
runs on run 18's identical layout gave the same figures. The touched nets'
slack was read with the sign-off's parasitics of the start and of the
rehearsal of run 18's layout, by the layout tool's timer. The worst setup path
through ``_25804_`` on the pixel clock starts at the register file's
acknowledge and ends at ``u_reg_file.noise_write[19]``.

==============================================  ===========  ===========
Figure (sign-off extraction)                    Start        Rehearsal
==============================================  ===========  ===========
setup through ``_25804_``, slow (``pix_clk``)   +4.037 ns    +3.991 ns
setup through ``_02661_``, slow                 +3.683 ns    +3.505 ns
setup through ``net8216``, slow                 +3.802 ns    +3.724 ns
hold through ``_25804_``, fast                  +0.952 ns    +0.974 ns
setup, ``func``, slow                           +0.708 ns    +0.708 ns
hold, fast (both modes)                         +0.109 ns    +0.109 ns
cells added, removed, resized, moved                         0, 0, 0, 0
nets rerouted                                                4
==============================================  ===========  ===========

Trial on release 1.0
--------------------

Before the layout with spares existed, the stage was tried on a copy of the
release 1.0 layout, where two NAND gates 21 um apart (``_26587_`` and
``_26793_``) swapped their functions. Six nets were rerouted, and the same
three runs, with the release's constraints and before the stage held the
other wires, passed with the worst slacks of the release (+0.458 ns setup,
+0.039 ns hold).

Not run and open
----------------

Only the logic, placement, bench and goals checks, the timing group and the
routing check were run on the rehearsal. Coverage, mutants, gate-level
simulation, macros, grid, antenna, power, drop, DRC and LVS were not. The
stage's own antenna check found no violation.

The ``[frozen]`` table names the start's DEF, not its database. The sign-off
tool cannot read the layout tool's database (a newer schema), and the DEF is
the same layout, written by the final stage beside the database.

The stage stops on a change line that names a missing cell, pin, net or
clock, or a spare of the wrong kind, and on two drivers, a load without a
driver or an input left open after the edits. Each of these was seen to stop
it once on a bad change file in the build folder.
