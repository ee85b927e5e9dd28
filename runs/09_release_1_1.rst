Spare cells, decaps and transition limits
=========================================

Runs 15 to 19 build release 1.1 from the frozen RTL (``5355cfe``) and the
frozen outline. The flow gained a spare-cell stage between placement and the
clock tree (ten clusters of 56 cells), decaps in the fill stage, and
transition limits in both modes' constraints (0.5 ns on clock pins, 1.263 ns
elsewhere). Synthesis gave the same netlist as release 1.0, because the new
limits change nothing that it maps.

Clock tree
----------

Run 15 was the first layout with all three changes, and its insertion delay
at the slow corner grew from 1.34 to 2.16 ns in the flow's final report of
release 1.0 to 1.83 to 2.73 ns, over the specification's 2.7 ns. Two trial
builds, one with the spares and decaps alone (1.59 to 2.34 ns after the
tree) and one with the limits alone (1.33 to 2.27 ns), showed that neither
change moves the tree by itself, and that the placement it is built on
decides the deepest branch. That branch ran through two-drive buffers with
five clock loads::

     2    0.052    0.060    0.141    0.991 ^ clkbuf_2_2__f_pix_clk_trunk_net_2/X (sg13g2_buf_8)
     ...
     3    0.060    0.066    0.160    1.593 ^ clkbuf_leaf_62_pix_clk_trunk_net_2/X (sg13g2_buf_8)
     5    0.136    0.435    0.433    2.026 ^ clkbuf_5_4_0_pix_clk_trunk_net_2/X (sg13g2_buf_2)
     1    0.011    0.069    0.278    2.304 ^ clkbuf_6_7_0_pix_clk_trunk_net_2/X (sg13g2_buf_2)
     5    0.098    0.095    0.175    2.480 ^ clkbuf_7_2__f_pix_clk_trunk_net_2/X (sg13g2_buf_8)
     8    0.044    0.151    0.249    2.729 ^ clkbuf_leaf_112_pix_clk_trunk_net_2/X (sg13g2_buf_2)

The first of them gave a 0.435 ns edge, close to the new 0.5 ns limit, and
the two together 0.71 ns of delay. The tree builder now takes buffers of four
drives and more. In run 16 the flow read 1.85 to 2.39 ns, and the project's
measurement on the extracted layout 2.04 to 2.39 ns with a worst clock edge
of 0.31 ns at the slow corner.

Decaps
------

The fill stage placed 18,340 decaps in run 16 (beside the clock tree's
buffers and gates, then among the lanes), 608 pF at 1.2 V. The fill stage had
left them out on the assumption that they break rule M1.b, which was never
measured in this flow. The sign-off's DRC of run 16's GDS, placed before
detailed routing, found nothing::

    PASS  drc          3 of 3 items passed, 2487 s

Run 16 also passed the sign-off's logic and timing groups: setup +0.555 ns
(``func``, slow), +1.699 ns (``shift``, slow), hold +0.107 ns (fast), with
the electrical check holding every pin to the new limits.

Reset port
----------

Run 16's repair warned, in placement, the tree, global routing and the ECO
stage, that switching neighbours could move the ``cfg_rst_n`` port net by
0.63 to 0.72 of the supply. The net ran 225 um on Metal2 from its pin in the
40 um mouth between the north arm's halo and the keep-out to its port buffer,
because the floorplan dropped row pieces under 80 um and the mouth had no
rows, and it ends at the asynchronous clears of the configuration reset
synchronizer. The floorplan now keeps row pieces of 30 um and more, the
register port's buffers stand next to their pins, and run 17 shows no such
warning. Its whole sign-off passed every check but ``record``, whose setup
slack had moved beyond 2% of release 1.0's::

    PASS  drc          3 of 3 items passed, 2522 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       24 of 25 items passed, 0 s
            fail setup_slack_ns: 0.70833, recorded as 0.45121 (within 0.167)

==================================  ============  ============  ============
Figure                              Run 14 (1.0)  Run 16        Run 17
==================================  ============  ============  ============
setup, func, slow                   +0.451 ns     +0.555 ns     +0.708 ns
setup, shift, slow                  +1.312 ns     +1.699 ns     +1.866 ns
hold, fast                          +0.120 ns     +0.107 ns     +0.109 ns
pix_clk insertion, slow             1.574-2.280   2.042-2.385   1.844-2.479
worst clock edge, slow              0.326 ns      0.310 ns      0.296 ns
placed cells                        51,918                      53,492
decaps                              0             18,340        17,864
full load, typical                  40.63 mW      41.85 mW      41.42 mW
idle / full, slow and typical       11.9, 12.2%   12.5, 12.8%   12.4, 12.7%
partial / full, slow and typical    38.1, 38.2%   38.4, 38.6%   38.3, 38.5%
==================================  ============  ============  ============

Run 16's insertion and clock edge are the project's measurement on the flow's
extraction. The others are on the final layouts with the sign-off's timing,
and the power is the project's measurement. Full-load power rose with the
larger clock buffers.

Runs 18 and 19, the release
---------------------------

``make signoff THREADS=8 RECORD=1`` on a clean checkout of ``47e2539``, with
``build/`` linked to an empty folder, rebuilt the layout from RTL, ran the
whole sign-off and the project's own checks in 45 minutes (2,673 s). The
final DEF equals run 17's byte for byte, so every layout figure is the same::

    PASS  slack        36 of 36 items passed, 139 s
    PASS  mutants      2 of 2 items passed, 737 s
    PASS  lvs          11 of 11 items passed, 833 s
    PASS  drc          3 of 3 items passed, 2366 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS turtledove_hdr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    18 passed, 0 failed

Coverage rose to 942 of 942 lines and 333 of 334 branches with the random
starts of the power-up runs, and the mutant check caught 29 of 30 and 18 of
20 with the same three survivors. The project's checks added the
disposition of every warning class of the 18 stage logs, the proof of the
output queue's index and the decap count. DRC ran the kit's main and extra
rules without density, and the SRAMs are black boxes in LVS.

The ECO rehearsal's make target then failed on the goals, which need the
figures of the locked goals from placement and the bench in the same run,
and the next commit judged them in one run with the logic group. Run 19 is
the same ``make signoff THREADS=8 RECORD=1`` on a clean checkout of
``97000cc``, which adds that change and the documents, and signs off release
1.1. It took 51 minutes (3,050 s, DRC 2,747 s), gave SIGNOFF PASS with 29
checks passed and "18 passed, 0 failed", and its final DEF and renewed
record equal run 18's.
