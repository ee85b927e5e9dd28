Metal-only ECOs
===============

A metal-only ECO changes the function of the routed block by rewiring spare
cells, and leaves the base layers as they are: every cell, its place and the
fill. Each ECO is a change file in this folder. The layout stage
``flow/metal_eco.tcl`` applies it to the final database of release 1.2, of
the 4K derivative or of the speed grade (below), and writes the result to a
build folder of its own::

    make metal-eco ECO=eco/rehearsal.eco

The folder is ``build/turtledove_hdr_NAME``, where NAME is the change file's
name without its extension. It holds the same files as the main layout's
final stage: database, DEF, GDS, netlists with and without supply pins,
parasitics at the slow, typical and fast corners, and the timing reports.
Each ECO has its own sign-off configuration in ``signoff/``, whose
``[frozen]`` table names its start layout.

Released layouts
----------------

A released layout never follows ``rtl/``, the constraints or the flow on the
main line. Make rebuilds it from its release commit's own tree, which it
takes from the repository's history with ``git archive`` into the build
folder, and stops with a message where that commit is missing, as in a
shallow clone.

=======  ===================  ==================================================
Release  Tree                 Build
=======  ===================  ==================================================
1.2      commit ``7328b01``   ``build/release_1_2``, laid out by that tree's own
                              make file (``make base``)
1.3      commit ``c4a8623``   ``build/release_1_3``, with ``rtl/`` replaced by
                              release 1.2's RTL and ``prev_code_hold.patch``
                              applied forward (``make release-1.3``)
=======  ===================  ==================================================

Release 1.3's RTL must then equal the RTL of its freeze commit, ``07ef183``,
file by file. That tree's own synthesis script and constraints synthesize
it, and its own ``flow/metal_eco.tcl`` applies its ``prev_code_hold.eco`` to
release 1.2's final database, at eight threads, the thread count of both
releases. The tree's own scripts also write the hand-off views and
constraints. Three checksums hold the results to the released ones
(``BASE_DEF_SHA256``, ``RELEASE_SYNTH_SHA256`` and ``RELEASE_DEF_SHA256`` in
the Makefile): release 1.2's final DEF, release 1.3's synthesized netlist and
its final DEF. ``make release-checksum-selftest`` shows the check rejecting a
start DEF with one cell moved by one site.

Release 1.3's sign-off configuration, ``signoff/turtledove_hdr.toml``, reads
the design description ``designs/turtledove_hdr_release_1_3.json``, whose
RTL, specification, model and constraints are those of the release 1.3
tree, and the locked testbench. It keeps its own copy of the design's
settings (macros, modes, port budgets, crossings), so that a change of
``signoff/turtledove_hdr.common.toml`` for the main line leaves it as it is.
Its warnings are held to the dispositions of its own tree.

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

Comparison with the start
-------------------------

``make compare-gds`` compares the GDS of release 1.3 with that of its start,
and ``make compare-gds COMPARE_AFTER=build/turtledove_hdr_NAME/final.gds``
that of another ECO, layer by layer. It lists every layer with changed shapes and
their counts, as the release notes give them, and fails when a cell
placement, the contents of a cell, or a layer other than Metal1 to TopMetal2
and their vias differs. Metal1 inside the standard cells belongs to the
cells, so only the top cell's own Metal1 routing can change.

The 4K derivative
-----------------

The same stage makes a change in metal alone on the derivative's routed
layout, ``build/turtledove_hdr_4k``, with the derivative's design settings,
into ``build/turtledove_hdr_4k_NAME``::

    make metal-eco-4k ECO=eco/NAME.eco

Without ECO it takes ``rehearsal_4k.eco``, because a change file names the
gates and nets of one layout. The derivative has the released design's
spare cells, in the same clusters and under the same names. Its GDS
comparison takes the derivative's GDS as the start::

    make compare-gds COMPARE_BEFORE=build/turtledove_hdr_4k/final.gds \
        COMPARE_AFTER=build/turtledove_hdr_4k_NAME/final.gds

``make eco-rehearsal-4k`` runs the stage on ``rehearsal_4k.eco``, this
comparison, the warning check of the stage's logs and the sign-off groups
of ``signoff/turtledove_hdr_4k_rehearsal.toml`` as the released rehearsal
does, with ``SIGNOFF_JOBS`` jobs (4) on ``SIGNOFF_CORES`` for each run.
Its ``[frozen]`` table starts from the derivative's final DEF. The
rehearsal moves the NOR gate that drives
``u_core.u_reg_file.noise_write[0]`` to ``spare_reg_file_nor2_0``, 34 um
away, and touches two cells and five nets.

The speed grade
---------------

``make metal-eco-140 ECO=eco/NAME.eco`` makes a change in metal alone on the
speed grade's routed layout, ``build/turtledove_hdr_140``, into
``build/turtledove_hdr_140_NAME``, and takes ``rehearsal_140.eco`` without
ECO. ``make eco-rehearsal-140`` runs it on that file, compares the GDS with
the speed grade's own, checks the stage's warnings and runs the groups of
``signoff/turtledove_hdr_140_rehearsal.toml`` as the other rehearsals do.
The speed grade has the released spare cells under the same names. On
release 3.0's layout the rehearsal moved the NOR gate that drives
``u_core.u_row_cache.ring_write_ptr[1]`` to ``spare_row_cache_nor2_4``,
12 um away. A first choice in the register file, 37 um from its spare, left
one short that the router could not clear among the held wires, and the
stage stopped at extraction. Release 3.1's layout has other cell and net
names, and that gate stands 156 um from the spare, so the rehearsal now
moves the NOR gate that drives ``u_core.u_reg_file.noise_write[7]`` to
``spare_reg_file_nor2_0``, 19 um away (``scripts/eco_candidates.py`` on run
58's final DEF, the nearest pair over every NOR spare), and touches two
cells and five nets.

Release 1.3: the previous-code write of row 0
---------------------------------------------

``prev_code_hold.eco`` holds the previous-code macro's write in read row 0
(Turtledove-HDR specification, row caches). Its RTL change is
``prev_code_hold.patch``. It needs a zero detect of the 11 bits of
``u_row_cache.read_row``, four flops that delay it to the write, and the
gates that form the macro's write and enable. The spares of the frame
cluster stand about 230 um from the ``read_row`` flops, and those of the
row-cache cluster on the path of the inverted ``delay_write`` and
``mem_read`` nets from their flops to the macros.

========  =======================  ===================  =========================
Kind      Cells used               Spares in the two    Function
                                   clusters
========  =======================  ===================  =========================
nor2      7 frame, 1 row cache     16                   zero detect, write
nand2     3 frame, 1 row cache     16                   zero detect, enable
inv       2 frame, 1 row cache     12                   zero detect, write inverted
flop      4 frame                  16                   ``row_zero[1]`` to ``[4]``
buf8      2 row cache              6                    write and enable, about
                                                        1,000 um to the macro's
                                                        branches
========  =======================  ===================  =========================

The four flops take no reset, as in the RTL. Their reset pins join a tie net
of the registers without reset that had four loads, and their clocks two
leaf nets of the pixel clock's tree. The first flop's leaf has the later
arrival, so that no hop of the shift runs into a later clock. The new write
and enable drive the first cells of the macro's own branches of the write
and enable trees (``load_slew12124`` and ``rebuffer10761``), which leave the
nets shared with the accumulator delay macros. The flops' outputs take the
names of the RTL's registers, so the sign-off's equivalence check pairs them
by name. Writing zeros in row 0 instead needs the same flag and 16 gates on
the write data, more than the clusters hold. The change touches 23 cells and
51 nets.
