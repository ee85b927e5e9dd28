Metal-only ECOs
===============

A metal-only ECO changes the function of the routed block by rewiring spare
cells, and leaves the base layers as they are: every cell, its place and the
fill. Each ECO is a change file in this folder. The layout stage
``flow/metal_eco.tcl`` applies it to the final database of the main layout
and writes the result to a build folder of its own::

    make metal-eco ECO=eco/rehearsal.eco

The folder is ``build/turtledove_hdr_NAME``, where NAME is the change file's
name without its extension. It holds the same files as the main layout's
final stage: database, DEF, GDS, netlists with and without supply pins,
parasitics at the slow, typical and fast corners, and the timing reports.
Because the main layout is the start, make rebuilds it first when its sources
have changed. Give ``-o build/turtledove_hdr/final.odb`` to apply the ECO to
the layout as it stands. Each ECO has its own sign-off configuration in
``signoff/``, whose ``[frozen]`` table names the main layout as its start.

Spare cells
-----------

The layout flow places spare cells after placement, spread over the units, and
fixes them. A spare is named ``spare_CLUSTER_KIND_INDEX``, and its inputs are
tied to the tie cells ``spare_CLUSTER_tielo_INDEX`` and
``spare_CLUSTER_tiehi_INDEX`` on the nets ``spare_CLUSTER_low_INDEX`` and
``spare_CLUSTER_high_INDEX``. Its outputs are open. A spare flop has its
clock, data, scan and reset pins tied low, so it is held in reset without a
clock.

The clusters are ``lane0_code``, ``lane0_blend``, ``lane1_code``,
``lane1_blend``, ``reg_file``, ``reader``, ``writer``, ``output``,
``row_cache`` and ``frame``.

=====  ====================
Kind   Cell
=====  ====================
nand2  ``sg13g2_nand2_1``
nor2   ``sg13g2_nor2_1``
inv    ``sg13g2_inv_1``
mux2   ``sg13g2_mux2_1``
a21o   ``sg13g2_a21o_1``
buf2   ``sg13g2_buf_2``
buf8   ``sg13g2_buf_8``
flop   ``sg13g2_sdfrbpq_1``
=====  ====================

Change file
-----------

A change file holds one change a line, applied in order. A ``#`` starts a
comment. CELL, PIN and NET are names as the routed database gives them. The
names of synthesized gates and of the nets that the repair adds belong to one
layout, so a change file is written against the layout that it applies to,
and the stage stops on a name that the layout lacks.

==========================  ==================================================
Line                        Change
==========================  ==================================================
``spare CELL KIND``         Spare CELL takes a function of this kind. It must
                            be named as a spare of the kind, be the kind's
                            cell and drive nothing yet. A spare must be named
                            on such a line before any other line edits it.
``net NAME``                A new net, for a connection between two spares.
``disconnect CELL PIN``     The pin leaves its net.
``connect CELL PIN NET``    An open pin joins the net.
``tie CELL PIN 0|1``        An open pin joins the net of the nearest spare
                            tie cell of that value that has fewer than 8
                            loads. A tie cell without a net gets one, named
                            as the others.
``clock CELL PIN CLOCK``    An open pin joins the nearest leaf net of the
                            clock's tree with fewer than 8 loads and no clock
                            gate above it, which is how a spare flop gets its
                            clock.
==========================  ==================================================

A gate is replaced by a spare of its kind as follows: the spare's inputs leave
their tie nets and join the gate's input nets, the gate's output net moves to
the spare's output, and the gate's inputs are tied off, its output left open.
A spare flop takes its reset from the unit's reset net or from a high tie.

The stage reads the whole file before it edits anything, and stops on a line
that names a missing cell, pin, net or clock, or a spare of the wrong kind.
After the edits it stops on a net with two drivers, on a net with loads and
no driver, and on an input of a touched cell that is left open. A net that is
left with no pin is removed.

Only the wires of the touched nets are removed. The wires of every other
signal net are held fixed during the route, because the router would
otherwise move some of them to make way, so the touched nets are the only
ones rerouted. The router must cure antennas with metal alone, because a
diode would be a new cell, and the layout tool's hooks (``tools/``) ask it
for that. The stage places, moves and removes no cell, and the fill stays.
The spares and tie nets keep their dont_touch mark, which is lifted only
while they are edited. It prints the cells and nets that it touched, and the slack
through each net that the change file names, at the start and after
extraction.
