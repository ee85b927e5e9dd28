Released layouts from their release trees
=========================================

Make rebuilt release 1.2's layout from ``rtl/`` with the change patch of
release 1.3 taken off a copy, with the flow on the main line. No change of
the flow or of ``rtl/`` could land without moving release 1.2's layout,
which the respin's clock fix (run record 15) and the parameterized RTL of
the derivative both need. Each released layout is now built from its
release commit's own tree, which make takes from the repository's history
into the build folder (``eco/README.rst``).

Release trees
-------------

``build/release_1_2`` is ``git archive 7328b01``, and its own make file lays
the layout out (``make gds`` at eight threads). ``build/release_1_3`` is
``git archive c4a8623`` with ``rtl/`` replaced by release 1.2's RTL and
``eco/prev_code_hold.patch`` applied forward with no fuzz. The result must
equal the RTL of ``07ef183`` file by file, and that tree's own synthesis
script, constraints, ECO stage and view scripts then build release 1.3 at
eight threads. The first build, on the working checkout at ``2544b28``, gave
every released file again:

=======================================  ===================  ===========
File                                     SHA-256              Released in
=======================================  ===================  ===========
release 1.2 final DEF                    ``3a69d19a...``      run 28
release 1.3 synthesized netlist          ``01dbb99c...``      run 34
release 1.3 final DEF                    ``9b7827a5...``      run 34
=======================================  ===================  ===========

The hand-off views and constraints of release 1.3 (LEF, Liberty at slow and
fast, netlists, SPEF, both modes' constraints) were byte-identical to run
34's, and so were the power reports at both corners (31.619 mW full load at
typical, idle 12.0% and one beat in four 38.5%; 26.686 mW at slow, 11.6% and
38.2%). The checksums are now part of the make rules, and ``make
release-checksum-selftest`` shows the start check rejecting a start DEF
with one cell moved by one site::

    release 1.2 final DEF: build/release_checksum/final.def is not the released one (sha256 3a69d19ac8298a146eb9ba0bdaed17fd7f35fe697bc0c2271bd3545638f62870)

Release 1.3's sign-off configuration now keeps its own copy of the design's
settings, reads ``designs/turtledove_hdr_release_1_3.json`` (the tree's RTL,
specification, model and constraints, and the locked testbench) and the
tree's synthesis, and holds its warnings to its own tree's dispositions.
Its whole sign-off on the working checkout (run 35, six jobs) gave::

    PASS  frozen       12 of 12 items passed, 311 s
            note: clock_tree: frozen.except allows 4 changes
    PASS  drc          3 of 3 items passed, 2709 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS turtledove_hdr: 31 passed; not applicable: rebuilt, levels, faults

and every project check of the release passed on it: views read back, cells
by unit, scan shift through the nine chains, the four-state reset and SRAM
pin checks, the previous-code check, keep-out, TopMetal2, clock tree,
decaps, shift-mode power, the GDS comparison and each negative test.

The respin of the parameterized RTL
-----------------------------------

With the clock leaves of run record 16 and the parameterized ``rtl/`` at its
defaults (commit ``c52d213``), the respin (run 37, final DEF
``eadce28d...``) failed one check of its sign-off before the DRC, which was
stopped once the cause was found::

    FAIL  electrical   17 of 19 items passed, 142 s
            fail slew/func/slow_1p08V_125C: 9 pins over; worst u_reader.gen_data[1].u_gate_forward.u_icg/SCE 1.279 ns (at most 1.263), u_writer.u_gate_fifo.u_icg/SCE 1.278 ns (at most 1.263)

The nine pins hang on one leaf of the scan-enable tree,
``control_tree_12_806``, an ``sg13g2_buf_1`` at x = 1,301 um that drove six
flops beside it and the test enables of three clock gates at x = 636,
1,110 and 1,481 um. The tree is built from the placed loads at the
placement stage, and the clock tree stage then moves each gate to the
middle of its registers, so the gates' pins had left the leaf's cluster.
The flow's own extraction kept the slew just inside the limit, so its
repair, which leaves the dont_touch tree alone, saw nothing. The clock tree
stage now builds the scan-enable tree again from the gates' new places,
before its repair (``5a35073``). The placement stage's database is the same
as before the change. On that layout the electrical, slack and clocks groups
passed (setup +0.757 ns ``func`` slow, hold +0.142 ns fast, clock-pin edge
95.9 ps at typical).

Clean checkout
--------------

``make signoff THREADS=8 RECORD=1`` on a clean clone of ``5a35073``, with
``build/`` linked to an empty folder, is run 38 (97.5 minutes). It rebuilt
both releases from their trees with the same three checksums (163 s with
the hand-off set and the power), signed off release 1.3 (43.5 minutes) and
the respin (41.4 minutes), and ran the project's checks on both::

    SIGNOFF PASS turtledove_hdr: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS turtledove_hdr_respin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    49 passed, 4 failed

The four failed steps were the views read back and their negative test on
both layouts: the view check read the die size from a line of the
floorplan script that the derivative's design settings had removed
("no die_width in the floorplan script"). The check now takes the die from
the final DEF (``f185ed6`` and the merge ``20a7b93``). The four steps, run
again in the same clone at ``1e687d7`` on run 38's layouts and sign-off
reports, passed (VIEWS PASS at both corners of both layouts). The record
run renewed the respin's rows of ``runs/signoff.csv`` and left release
1.3's unchanged.

=============================================  ===============  ==============  ==============
Figure                                         Specification    Run 31          Run 38
                                                                (respin, 1.2    (respin)
                                                                flow)
=============================================  ===============  ==============  ==============
setup, ``func``, slow                          +0.20 ns         +0.410 ns       +0.757 ns
setup, ``shift``, slow                                          +1.920 ns       +1.684 ns
hold, both modes, fast                         +0.10 ns         +0.141 ns       +0.142 ns
clock-pin transition, typical                  at most 150 ps   159.1 ps        95.9 ps
clock-tree pin transition, slow                at most 0.5 ns   not measured    0.297 ns
insertion, slow, flops and SRAMs               at most 2.7 ns   not measured    1.112-2.237 ns
port skew, ``pix_clk``, slow                                    0.297 ns        0.194 ns
static IR drop                                 at most 3%       0.098%          0.105%
idle over full load, slow (typical)            at most 15%      not measured    11.7% (12.1%)
one beat in four over full, slow (typical)     at most 40%      not measured    38.4% (38.6%)
full load, standard cells, typical                              not measured    31.61 mW
sign-off power, workload                                        68.97 mW        68.94 mW
shift mode, standard cells, typical, whole                      not measured    19.22 mW
shift mode, first tenth of the chains                           not measured    26.57 mW
static drop in shift mode, worst rail                           not measured    0.053%
placed cells                                   at most 60,000   49,070          49,196
wire                                                            3,756 mm        3,775 mm
=============================================  ===============  ==============  ==============

The leaf report on run 38's layout (``make report-clock-leaves
CHECKED=respin``, on its extraction) gives the largest leaf of the gated
trees as 299.6 um (``clkbuf_gate_101_net_6``) and the worst register clock
pin as 0.096 ns at typical and 0.154 ns at slow (run 31: a gated leaf of
1,082 um, 159 ps and 262 ps). The widest leaf of the tree builder,
``clknet_leaf_29_pix_clk_trunk_net_2`` (584 um, an ``sg13g2_buf_4``), drives
seven clock gates alone, five of the register file's pending alpha banks and
two more, and its edge at the gates is 0.133 ns at typical and 0.212 ns at
slow. It is a leaf of gates whose net above had no room for a copy, the
case that run record 16 leaves open, and it drives no register.

The shift-mode power comes from the scan shift simulation at 25 MHz from a
random two-state start (``make measure-shift-power``), over the whole shift
and over its first tenth, where the chains still hold nine tenths of their
random start, as a test pattern would. Its activity has no cell delays, so
glitches are left out, and no test pattern was run. The scan shift passed
through the nine chains (1,449 or 1,450 flops each, and 81 on ``cfg_clk``),
the four row-0 flag flops among them, since the respin synthesizes them from
the RTL. The four-state reset check, the SRAM pin check, the previous-code
check, the keep-out, TopMetal2 and decap measurements and the warnings'
dispositions passed on the respin too, with every negative test.

Not run: a sign-off of the respin after ``5a35073``. The later commits
change the flow for the derivative, and the respin's final DEF at
``1e687d7`` is the same as run 38's (``5cf261fe...``).
