Sign-off of the 4K derivative
=============================

The derivative's layout of the main line's flow, after the scan-enable tree
is built again behind the moved clock gates (run record 18), was laid out
by ``make handoff CHECKED=4k THREADS=8`` from an empty build folder into
``build/turtledove_hdr_4k`` (final DEF ``7e640003...``, the same as in two
earlier builds of the same flow), with its hand-off set and power, and then
signed off whole on the working checkout with its own configuration,
``signoff/turtledove_hdr_4k.toml``, at twelve jobs with ``--record`` (run
41), on commit ``862016d``. The project's checks ran on the same layout.

Sign-off
--------

The sign-off command gave SIGNOFF PASS (56 minutes at twelve jobs, of which
the DRC took 51)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed, 660 s
    PASS  ir           2 of 2 items passed, 893 s
    PASS  lvs          11 of 11 items passed, 1181 s
    PASS  drc          3 of 3 items passed, 3076 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS turtledove_hdr_4k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The bench passed its twelve runs and the three of the extra bench on the RTL,
and gatesim its runs on both netlists. The mutant check caught 26 of 30 over
all modules and 19 of 20 in control logic, and coverage was 100% of lines
and 99.7% of branches. The sign-off's own figures are the first rows of the
derivative in ``runs/signoff.csv``.

Project checks
--------------

Every project check and its negative test passed on the layout (``make
CHECKED=4k``, 21 steps): the warnings of every stage against their
dispositions, scan shift through the nine chains (eight of 1,453 or 1,454
flops on ``pix_clk``, 81 on ``cfg_clk``), the four-state reset check on the
RTL and the netlist, the SRAM pin check on ``stalls_resets_4k``, the
previous-code check and the row cache's write delay on the derivative's
testbench, keep-out in the DEF and the GDS, TopMetal2 spacing, the clock
tree, decaps, shift-mode power and drop, and the floorplan check with the
outline, the die area and the passage. The views read back and the cell
count, which read the sign-off's reports, ran after it.

=============================================  ===============  ===============  ===============
Figure                                         Specification    Run 38           Run 41
                                                                (1080p respin)   (4K)
=============================================  ===============  ===============  ===============
setup, ``func``, slow                          +0.20 ns         +0.757 ns        +0.493 ns
setup, ``shift``, slow                                          +1.684 ns        +1.686 ns
hold, both modes, fast                         +0.10 ns         +0.142 ns        +0.136 ns
clock-pin transition, typical                  at most 150 ps   95.9 ps          105.0 ps
clock-tree pin transition, slow                at most 0.5 ns   0.297 ns         0.314 ns
insertion, slow, flops and SRAMs               at most 2.7 ns   1.112-2.237 ns   1.411-2.410 ns
port skew, ``pix_clk``, slow                                    0.194 ns         0.237 ns
static IR drop                                 at most 3%       0.105%           0.098%
idle over full load, slow (typical)            at most 15%      11.7% (12.1%)    12.2% (12.6%)
one beat in four over full, slow (typical)     at most 40%      38.4% (38.6%)    35.9% (36.2%)
full load, standard cells, typical                              31.61 mW         31.52 mW
sign-off power, workload                                        68.94 mW         77.97 mW
shift mode, standard cells, typical, whole                      19.22 mW         20.21 mW
shift mode, first tenth of the chains                           26.57 mW         27.23 mW
static drop in shift mode, worst rail                           0.053%           0.050%
pixels a cycle (workload)                      2.0              2.0              2.0
output latency                                 at most 18       17               17
die area                                       at most 4.8 mm2  3.59 mm2         4.77 mm2
utilization                                                     54.6%            54.2%
placed cells                                   at most 60,000   49,196           50,031
synthesized cells                                               37,647           37,795
wire                                                            3,775 mm         3,875 mm
=============================================  ===============  ===============  ===============

Not run: ``make signoff`` from a clean checkout with the derivative's
section, which would sign off the three layouts in one run on the last
commit. A clean run of it was started at ``825dfaf`` and stopped in release
1.3's DRC so that the derivative's whole sign-off could run within the
session. The equivalence of the derivative's netlists with its RTL rests on
the sign-off's own checks, and ``power-split`` and the layout-step spend
report were not run on it.
