Metal-only ECO rehearsal
========================

The metal-only ECO stage (``flow/metal_eco.tcl``) was rehearsed once on the
routed layout with spare cells, with a change that keeps the function. The
NOR gate ``_51710_`` drives the D input of ``u_reg_file.noise_write[19]``
and lies 65 um from the register file's block of spares. Its function moved
to ``spare_reg_file_nor2_0``. The gate's output net moved to the spare's
output, the spare's inputs left their tie net for the gate's input nets, and
the gate's inputs were tied low with its output left open. The change file is
``eco/rehearsal.eco``, and the result is a variant build that the release does
not use::

    make metal-eco ECO=eco/rehearsal.eco -o build/turtledove_hdr/final.odb THREADS=4

The start is the final layout of the main flow with spare cells, decaps and
the transition limits, taken as it stands. The stage, the change file and the
sign-off configuration were laid on a checkout of ``main`` at ``32f3c14``,
whose constraints the start was built with.

Cells and nets
--------------

=========================  ===============  ==========================================
Cell                       Cell type        Change
=========================  ===============  ==========================================
``spare_reg_file_nor2_0``  sg13g2_nor2_1    A, B and Y joined to the gate's nets
``_51710_``                sg13g2_nor2_1    A and B tied low, Y left open
=========================  ===============  ==========================================

=========================  =====  ==================================  =================
Net                        Loads  Change                              Wire (um), DEF
=========================  =====  ==================================  =================
``_25804_``                1      driven by the spare                 32.7 to 38.5
``_25778_``                5      spare's B for the gate's B          341.6 to 381.5
``net12285``               2      spare's A for the gate's A          108.2 to 174.4
``spare_reg_file_low_2``   6      lost the spare's two inputs         38.8 to 32.0
``spare_reg_file_low_12``  8      took the gate's two inputs          45.7 to 58.3
=========================  =====  ==================================  =================

The tie was the nearest spare tie cell of the cluster with room for two more
loads, so the tie net stays within the kit's fanout limit of 8.

The router
----------

The stage removed the wires of the five nets and held the wires of the other
53,879 signal nets fixed. Detailed routing left one Metal1 violation in its
first iteration and none from the second on, with no antenna violation and
no wiring fault. The total wire grew by 117 um (3,587,780 to 3,587,897 um, with Metal5
110 um shorter and Metal3 142 um longer) and the vias by one (429,324 to
429,325). At two places the new wires stand at the LEF's spacing beside a
clock net that has a wider spacing rule, since the clock wires were held. The
sign-off's routing check holds such nets to the LEF's spacing.

A first route of the same change without the held wires moved two
neighbouring nets to make way (``spare_reg_file_low_11`` and
``u_reader.gen_data[0].forward_half[31]``, a few microns each). The stage now
holds every other signal net during the route and gives each its own wire
type back afterwards, so that only the touched nets are rerouted.

Sign-off
--------

The rehearsal has its own configuration, ``signoff/turtledove_hdr_rehearsal.toml``,
with the same limits and the main configuration's entries. Its ``[frozen]``
table starts from the main layout and keeps its base layers, placement, clock
tree, ports, pins and pin order, outline and the TopMetal1 and TopMetal2
layers with their vias. Each group ran on its own::

    signoff run signoff/turtledove_hdr_rehearsal.toml -j 4 --only logic --out build/rehearsal_logic
    signoff run signoff/turtledove_hdr_rehearsal.toml -j 4 --only timing --out build/rehearsal_timing
    signoff run signoff/turtledove_hdr_rehearsal.toml -j 4 --only routing --out build/rehearsal_routing

Every check of the three runs passed::

    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  equiv        6 of 6 items passed, 67 s
    PASS  crossings    7 of 7 items passed, 76 s
    PASS  frozen       11 of 11 items passed, 134 s
    PASS  rtl          7 of 7 items passed, 331 s
    PASS  parasitics   3 of 3 items passed, 189 s
    PASS  electrical   19 of 19 items passed, 189 s
    PASS  corners      12 of 12 items passed, 190 s
    PASS  slack        36 of 36 items passed, 190 s
    PASS  constrained  19 of 19 items passed, 324 s
    PASS  exceptions   3 of 3 items passed, 324 s
    PASS  clocks       16 of 16 items passed, 324 s
    PASS  sdc          21 of 21 items passed, 325 s
    PASS  routing      6 of 6 items passed, 528 s

The frozen check counted no cell added, removed, resized or moved, and five
nets rerouted. Equivalence proved every output and all 11,676 registers
equal to the synthesized netlist. The routing check found no open among the
53,910 signal nets, no short and no rule violation.

The touched path's slack was read with the sign-off's parasitics of the start
and of the rehearsal. Its worst setup path is the register port's address
crossing into ``u_reg_file.noise_write[19]``, bounded by the crossing's
``set_max_delay`` of one pixel clock period. The longer wires to the spare
add 0.076 ns to the inverter that drives ``_25778_`` and 0.031 ns to the NOR
gate::

    Startpoint: u_reg_port.xfer_addr[9]$_DFFE_PP_ (clocked by cfg_clk)
    Endpoint: u_reg_file.noise_write[19]$_DFF_PP0_ (clocked by pix_clk)
       0.430    3.455 ^ _51683_/X (sg13g2_and2_1)
       0.482    3.937 v _51684_/Y (sg13g2_inv_1)
       0.272    4.209 ^ spare_reg_file_nor2_0/Y (sg13g2_nor2_1)
       0.001    4.209 ^ u_reg_file.noise_write[19]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
       8.333    8.333   max_delay
                3.749   slack (MET)

==============================================  ===========  ===========
Figure (sign-off extraction)                    Start        Rehearsal
==============================================  ===========  ===========
setup through ``_25804_``, slow (crossing)      +3.863 ns    +3.749 ns
setup through ``_25804_``, slow (``pix_clk``)   +4.447 ns    +4.342 ns
hold through ``_25804_``, fast                  +0.899 ns    +0.933 ns
setup, ``func``, slow                           +0.5547 ns   +0.5547 ns
setup, ``shift``, slow                          +1.6994 ns   +1.6994 ns
hold, fast (both modes)                         +0.1075 ns   +0.1075 ns
wire capacitance, slow                          557.40 pF    557.45 pF
cells added, removed, resized, moved                         0, 0, 0, 0
nets rerouted                                                5
==============================================  ===========  ===========

The start's figures are those of a timing run of the main configuration on
the same DEF and constraints.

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

Only the logic and timing groups and the routing check were run on the
rehearsal. The function group (bench, gate-level simulation, coverage,
mutants), placement, macros, grid, antenna, power, drop, DRC and LVS were not.
The stage's own antenna check found no violation, and the route gave the
same DEF with and without the router's option that cures antennas with metal
alone.

The ``[frozen]`` table names the start's DEF, not its database. The sign-off
tool cannot read the layout tool's database (a newer schema), and the DEF is
the same layout, written by the final stage beside the database.

The stage stops on a change line that names a missing cell, pin, net or
clock, or a spare of the wrong kind, and on two drivers, a load without a
driver or an input left open after the edits. Each of these was seen to stop
it once on a bad change file in the build folder.
