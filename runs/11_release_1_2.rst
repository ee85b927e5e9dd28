Cells and power recovered
=========================

Runs 21 to 27 take the causes of record 10 (``10_cells_and_power.rst``)
back on the frozen outline: the buffer trees above the fanout floor, the
binary clock trees behind the gates, the hold buffers on scan hops between
gates' trees, and the clock power that runs in every window. Each change
set was built as a full layout from RTL and judged there, on the flow's own
extraction, and on the power measurement of the same layout where the
change was about power. The builds were made from working trees between the
commits named below, each with the one change set added, and their figures
are the flow's unless the sign-off is named.

===  ==========================================  =======  ======  =====  =====  ======  ======  =====  =========  =========
Run  Change set, added to the run before         Threads  Cells   Hold   Clock  Setup   Hold    Full   Idle %     Partial %
                                                                  cells  bufs.  slow    fast    mW     slow/typ.  slow/typ.
===  ==========================================  =======  ======  =====  =====  ======  ======  =====  =========  =========
19   release 1.1, sign-off figures               8        53,492  3,058  2,651  +0.708  +0.109  34.37  12.4/12.7  38.3/38.5
21   scan chains ordered after the tree, SRAM    4        52,491  2,119  2,651  +0.731  +0.128
     clocks five levels up
22   gated trees at the floor, smaller root      4        51,429  1,830  1,960  +0.692  +0.138  27.29  15.0/15.7  40.8/41.2
     leaves
23   scan-enable tree, constant ties, shared     4        49,348  1,245  1,967  +0.633  +0.138  27.19  15.1/15.8  40.9/41.3
     SRAM ties, chains grouped by gate
24   root tree of five levels, smaller leaves    8        49,546  1,542  1,943  +0.904  +0.145  26.84  13.7/14.2  39.9/40.3
     at gates and SRAMs
25   one tie a functional SRAM pin, copying      8        49,417    994  1,955  +0.494  +0.132  26.89  13.9/14.4  40.0/40.4
     gates on their sources' leaf, hold by
     delay cells
26   RTL: ten gates for registers that loaded    8        49,008    957  1,972  +0.379  +0.134  26.85  11.9/12.4  38.5/38.8
     through enables
27   reset left to the repair, control cells     8        48,963    994  1,954  +0.338  +0.133  26.65  11.5/11.9  38.2/38.4
     built again after placement
===  ==========================================  =======  ======  =====  =====  ======  ======  =====  =========  =========

Run 21 was built from commit ``68b200b`` with the scan order added, runs 22
to 24 from the working trees that became commits ``55d9968`` (run 23 is that
commit) and ``4b7c996``, run 24 with gates that copy moved up the tree, a
step that run 25 replaced, run 25 at ``4b7c996``, run 26 at ``4b7c996`` with
the RTL of ``ce15d82``, and run 27 at ``ec9638d``, where the sign-off's
timing groups read setup +0.451 ns and hold +0.132 ns. A change of the
placement moves the hold buffers by a few hundred, so the cell counts carry
that much noise.

Clock trees behind the gates
----------------------------

The tree builder gave every gate a binary tree of sg13g2_buf_16, 16 to 18
buffers for 64 registers, and sized 2,483 of the 2,651 tree buffers so. The
flow now builds the trees behind the gates itself (``flow/gated_trees.tcl``):
the registers of a gate are cut into clusters of at most eight by halving
along the longer side, a sg13g2_buf_4 leaf stands at each cluster's centre,
and one sg13g2_buf_8 beside the gate drives the leaves, with the gate moved
to their middle. Run 22 has 1,778 buffers behind the gates for 2,447, and
full-load power at the slow corner fell from 34.37 to 27.29 mW.

The ratios rose with it, because full load fell while idle did not: idle
15.0% and partial load 40.8% at the slow corner. The part that runs in every
window was then cut at its causes. The tree from the root had nine levels
with buffers at most 400 um apart, and with 1,000 um five (run 24 against
23: idle clock power 3.01 to 2.64 mW). Its leaves take the smallest size
that keeps their edges within the aim, 0.3 ns where they drive only gates.
The 560 registers that no gate clocked drew 1.05 mW of their own and about
as much again of the tree. Of them 157 load only now and then through an
enable, and ``ce15d82`` gives them ten gates (run 26: idle 11.9%, partial
38.5% at the slow corner).

Hold
----

Record 10 found the hold buffers on scan hops between the trees of two
gates, where the clock paths share little and the on-chip variation of the
rest costs about 50 ps. The chains keep their flops and ports, and after the
tree each is ordered again (``flow/scan_reorder.tcl``): the flops behind one
gate follow each other, and the groups are walked from near to near with a
penalty on a step to a group whose clock is not 20 ps earlier. Scan-shift
hold buffers fell from 1,639 to 144 (run 23). The chain hops grew from about
25 to 50 mm a chain. The active banks of the register file copy the pending
ones straight, and their gates now hang on one leaf with the gates that they
copy from. The repair strung up to three sg13g2_buf_1 on a path, and with
only delay cells allowed the ECO stage of the same routed database added 466
cells for 1,233.

Fanout nets
-----------

``scan_en`` and the tie nets of the flops without reset are built by the
flow from the placed loads (``flow/control_nets.tcl``): a tie cell for every
eight loads within 150 um, and for ``scan_en`` a tree whose every leaf drives
eight loads at most, with a sg13g2_buf_16 at the middle of its top level.
They are built once before the timing-driven placement, so that it times and
places them as nets of eight, and again after the incremental placement,
which moved some of their registers by hundreds of microns. The pixel reset
was built so too in runs 23 to 26, but a tree by location put 6 ns on its
longest recovery path, and it is left to the repair again. The SRAM inputs
kept a tie cell each; only the BIST data, mask and address pins, which the
macro ignores while its BIST enable is low, share one (468 tie cells for
1,098).

Release
-------

Run 28 is ``make signoff RECORD=1`` on a clean checkout of the release
commit ``7328b01``, in 50 minutes at eight threads, and its final DEF equals
run 27's. The sign-off gave::

    PASS  drc          3 of 3 items passed, 2712 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS turtledove_hdr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the project's checks "19 passed, 1 failed", the failure being the SRAM
pin check from power-up, which is listed in ``signoff/pending``.

==================================  ===========  ===========
Figure                              Run 19       Run 28
==================================  ===========  ===========
placed cells                        53,492       48,963
synthesized cells                   37,883       37,666
clock tree buffers                  2,651        1,954
hold cells                          3,058        994
timing and electrical repair        10,014       6,425
tie cells (SRAM pins, control)      1,098        1,427
full load, slow                     34.37 mW     26.65 mW
idle / full, slow (typical)         12.4 (12.7)  11.5 (11.9)
partial / full, slow (typical)      38.3 (38.5)  38.2 (38.4)
setup, ``func``, slow               +0.708 ns    +0.451 ns
setup, ``shift``, slow              +1.866 ns    +1.695 ns
hold, fast, both modes              +0.109 ns    +0.132 ns
pixel-clock insertion, slow         1.844-2.479  1.315-2.319
clock-pin transition, slow          0.296 ns     0.317 ns
static drop                         0.134%       0.093%
wire length                         3,565 mm     3,816 mm
==================================  ===========  ===========

Setup at the slow corner is 0.26 ns lower, and its worst paths are the blend
lanes' multipliers, which the change sets did not touch. The wire is 7%
longer, most of it the longer scan hops.

Not run or not checked
----------------------

The trial runs' figures are the flow's, not the sign-off's. The skew of the
reordered scan chains was judged by the hold cells it leaves, and the longer
scan wires' cost in power is inside the measured totals. Glitch power is
still left out.
