Release 1.3: the previous-code write of row 0 in metal alone
============================================================

The SRAM pin check of release 1.2 found ``u_row_cache.u_prev_code`` written
with unknown data at 32 clock edges in row 0 of the first frame after
power-up. Each delay write of read row 0 stores the codes of row -1, read
from pixel and code delay words that nothing has written, and that word is
read again only in row 1, where the motion window takes row 0's codes
instead. Two fixes were weighed on release 1.2's layout:

=====================================  ======================================  ==============================
Fix                                    What it changes                         Cells
=====================================  ======================================  ==============================
Hold the write in read row 0           the previous-code words of row 0 keep   zero detect of ``read_row``
                                       older contents, which no beat uses      (12 gates), four flops to the
                                                                               write, 3 gates and 2 drivers
Write zeros in read row 0              the same words hold zeros               the same flag, and 16 AND
                                                                               gates on the write data
=====================================  ======================================  ==============================

The spare clusters hold 8 NAND, 8 NOR, 6 inverters, 3 AND-OR gates and 8
flops each, so the 16 gates on the write data do not fit in the two clusters
in reach, and the write is held. The RTL change is commit ``07ef183``, and
``eco/prev_code_hold.eco`` makes it on the routed layout of release 1.2 from
21 spare cells (``eco/README.rst``).

The start layout
----------------

``make base`` rebuilt release 1.2's layout in ``build/turtledove_hdr_1_2``
from ``rtl/`` with ``eco/prev_code_hold.patch`` taken off a copy, at eight
threads, in 85 s. Its final DEF has the SHA-256 checksum of run 28's::

    3a69d19ac8298a146eb9ba0bdaed17fd7f35fe697bc0c2271bd3545638f62870  build/turtledove_hdr_1_2/final.def

The rule checks that checksum on every build. It rejected two trial flows
with a reach on the clusters of the gated trees (record 15), whose layouts
differed from release 1.2's.

Trials
------

Three versions of the change file ran on the start layout (run 30), each
in about 30 s, and were judged by the logic, placement, bench and goals
groups and by the timing group of the sign-off:

#. Flops in both clusters, their reset pins on the clusters' high ties.
   The frozen check counted the two tie cells, which had no connection in
   the start's netlist, as 2 cells added, and the four new clock sinks as
   changes of the clock tree.
#. All four flops in the frame cluster, reset pins on the nearest tie net of
   the registers without reset that had room (four loads). The fourth flop
   took a leaf of the clock tree 0.09 ns later than the other three's, and
   the hop into it read +0.082 ns of hold at the fast corner in the flow's
   timing.
#. The first flop on that later leaf and the other three on the earlier one,
   so that no hop runs into a later clock. Every hop of the shift has at
   least +0.17 ns of hold at the fast corner. This is the change file.

The four flops join two leaf nets of the clock tree, which the frozen check
lists as changes of the tree's sinks; the configuration names them under
``except`` with that reason. The stage touched 23 cells and 51 nets, held
the wires of the 49,020 other signal nets and ended with no router
violation and no antenna. The wire grew by 5,325 um (3,816,392 to 3,821,717
um) and the vias by 203. The DEF is the same at three and at eight threads.

Sign-off
--------

``make signoff THREADS=8 RECORD=1`` ran on the working checkout (run 32, 39
minutes, the sign-off's DRC 36 of them), on a clean checkout of ``70d037e``
(run 33, 44 minutes) and on a clean checkout of the release commit (run
34), each clean checkout with ``build/`` linked to an empty folder, so that
the start layout, the ECO and the hand-off set were built from the committed
files. All three gave SIGNOFF PASS with 30 checks passed and the same
sign-off record (``runs/signoff.csv`` was left unchanged by runs 33 and 34).
Run 32 failed the cell count, fixed below, and run 33 the warning check's
negative test, whose bad logs were made from a build that a clean checkout
had not made yet (``6e5fcd7`` takes the start layout's logs). Run 34 passed
every project check. The sign-off's figures of run 32 against run 28's::

    PASS  frozen       12 of 12 items passed, 250 s
    PASS  equiv        6 of 6 items passed, 148 s
            equiv registers 11680 of 11680 registers' next states proved equal to the synthesised netlist
    PASS  rtl          7 of 7 items passed, 535 s
            note: not a full proof: 399 of 36839 compare points rest on 20000 random cycles
    PASS  goals        7 of 7 items passed (cells added, removed, resized, moved 0; nets rerouted 51, at most 51)
    PASS  drc          3 of 3 items passed, 2152 s
    SIGNOFF PASS turtledove_hdr: 30 passed; not applicable: rebuilt, levels, faults, record

The equivalence check proves every point against the synthesized netlist
of the new RTL. The RTL check's 399 open points are the registers after the
lanes' multipliers and scaling (``gen_lane[N].u_code`` and
``gen_lane[N].u_blend``), the same 399 as in run 28, and none lies in the
row cache.

=========================================  ==============  ==============
Figure                                     Run 28 (1.2)    Run 32 (1.3)
=========================================  ==============  ==============
setup, ``func``, slow                      +0.451 ns       +0.451 ns
setup, new path into ``u_prev_code``       (none)          +4.450 ns
setup, ``shift``, slow                     +1.695 ns       +1.695 ns
hold, both modes, fast                     +0.132 ns       +0.132 ns
hold of the four ECO flops, fast                           +0.173 ns
pixel-clock insertion, slow                1.315-2.319 ns  1.315-2.319 ns
clock-pin transition, slow                 0.317 ns        0.317 ns
static IR drop                             0.093%          0.093%
full load, standard cells, slow            26.65 mW        26.69 mW
idle over full load, slow (typical)        11.5% (11.9%)   11.6% (12.0%)
one beat in four, slow (typical)           38.2% (38.4%)   38.2% (38.5%)
power, typical, workload, with SRAMs       69.08 mW        68.95 mW
SRAM power in it                           29.36 mW        29.18 mW
placed cells                               48,963          48,963
registers                                  11,676          11,680
wire                                       3,816,392 um    3,821,717 um
=========================================  ==============  ==============

In the workload the previous-code macro takes 13,440 writes against 15,360,
so the SRAMs draw 0.17 mW less. The standard cells draw 0.04 mW more at the
slow corner for the 21 spares that now switch and the longer wires.

The project's own checks passed on the ECO layout: the SRAM pin check on
the final netlist (728 previous-code writes, none with an unknown pin) and
its self-test, the previous-code check on the twelve testbench runs and its
self-test, scan shift through all nine chains, the four-state reset check on
the RTL and the final netlist, the views read back, cells by unit and layout
step, the warnings of the synthesis, the 14 stages of the start and the six
stages of the ECO folder, the keep-out, TopMetal2, clock tree and decap
measurements, the GDS comparison with release 1.2 and every negative test.
The GDS comparison found changed shapes on Metal1 to Metal5 and Via1 to Via4
only (release notes, release 1.3).

The cell count now takes the layout steps from the synthesized netlist of
the start, since the release layout's cells come from release 1.2's
synthesis. Against the new RTL's synthesis it failed in run 32, with 44
cells of no known kind, and passed once given the start's netlist.

Not run
-------

The four spare flops of the change are on no scan chain, so the scan shift
check does not reach them and no scan pattern tests the zero flag. The
sign-off's DRC did not check density, as in the earlier releases.

