Sign-off of the speed grade
===========================

Run 47 is the layout of commit ``a171f2d``, the frozen RTL with the writer's
reset fix, by ``make layout THREADS=8`` and ``make handoff`` on the working
checkout into ``build/turtledove_hdr_140`` (final DEF ``77b20a97...``),
signed off whole with ``signoff/turtledove_hdr_140.toml`` at eight jobs.
The project's checks ran on the same layout.

Closure after the freeze
------------------------

The first whole sign-off of the frozen layout (run 46) could not run its
mutant check: with no mutant on, the ``resets`` run from a random start timed
out with two beats accepted. Sweeping the simulator's seed showed the same on
the RTL itself, 3 of 40 seeds on the speed grade and 6 of 40 on ``rtl/`` at
its defaults, and the same 6 seeds failed on release 2.0's RTL. A probe
showed the writer's entry count at 9 after both resets, so ``write_idle``
stayed low and no frame started. The count clears on an asynchronous reset,
but its clock gate was closed in reset, and a simulation that starts with
the synchronized reset already low gives the flop no reset edge. Opening the
gate in reset, as the slot gate beside it already did, passes 150 seeds on
both tops (``a171f2d``).

The mutant check then caught 23 of 30 over all modules, under the bar of 26.
The speed grade's own malformed case, ``malformed_140``, took the place of
the released one in the twelve runs and caught three more survivors, and the
testbench copy took the 4K testbench's check of the configuration port's
release, which caught a fourth (Turtledove-HDR verification, speed grade's
testbench). The check gave 26 of 30 and 19 of 20 in control logic on commit
``0103dab``; run 47's own sign-off ran before these commits and failed the
mutant group at 23 of 30.

=============================================  ===============  ===============
Figure                                         Run 46           Run 47
=============================================  ===============  ===============
setup, ``func``, slow (flow's final report)    +0.373 ns        +0.556 ns
setup, ``func``, slow (sign-off)                                +0.633 ns
setup, ``shift``, slow (sign-off)                               +0.827 ns
hold, both modes, fast (sign-off)              +0.141 ns        +0.133 ns
worst port group, final                        +0.457 ns        +0.616 ns
global route, gcell edges over capacity        0 (2)            0 (1)
=============================================  ===============  ===============

Run 47's worst setup path is lane 0's noise-code product (``inverse_sigma_s4``
to ``scaled_high_s5``), and its worst port path ``m_axi_wready`` into the
writer's credit count.

Sign-off
--------

Every group of the sign-off command passed on run 47 apart from the mutant
check, which ran on the twelve runs as they stood before ``malformed_140``,
and the record, which had no row of the speed grade yet (53 minutes at
eight jobs)::

    PASS  slack        36 of 36 items passed, 231 s
    PASS  clocks       16 of 16 items passed, 499 s
    PASS  power        4 of 4 items passed, 706 s
    PASS  ir           2 of 2 items passed, 911 s
    PASS  lvs          11 of 11 items passed, 1251 s
    FAIL  mutants      1 of 2 items passed, 1270 s
    PASS  drc          3 of 3 items passed, 3207 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s

Project checks
--------------

Every project check and its negative test passed on run 47 (30 steps), the
warnings check after a second run: its first run failed on RSZ-9973 at a
delay-row macro of the speed grade, which the released disposition covered
only under the 1080p part's instance names (``fda4b01``). The steps were the
proofs of the output queue's index and the row cache's write delay, the
equivalence of the placed netlist and its negative test, the floorplan
check (52.65% at the start of placement), the warnings of every stage, scan
shift through the nine chains, the four-state reset and SRAM checks, the
previous-code check, keep-out, TopMetal2 spacing, the clock tree, decaps,
shift-mode power and drop, the SRAM access check (512x64 macros at 6.776 to
6.781 ns derated, 0.361 ns or more inside the period; 512x16 at 6.602 ns),
the port paths, the power split and the cells by layout step.

=============================================  ===============  ===============
Figure                                         Specification    Run 47
=============================================  ===============  ===============
insertion, slow, flops and SRAMs               at most 2.7 ns   1.386-2.355 ns
clock-tree pin transition, slow                at most 0.5 ns   0.288 ns
clock-pin transition, typical                                   101.0 ps
static IR drop                                 at most 3%       0.109%
full load, standard cells, slow (typical)                       32.19 mW (38.25)
idle over full load, slow (typical)            at most 15%      12.7% (13.2%)
one beat in four over full, slow (typical)     at most 40%      39.3% (39.6%)
shift-mode static drop, slow                   at most 3%       0.059%
placed cells                                   at most 60,000   50,864
=============================================  ===============  ===============

The power ratios are measured with the workload clocked at the speed grade's
own 7.142 ns. Run 46's first measurement took the testbench's default of
8.333 ns and read 32.82 mW at full load, 13.6% idle and 39.9% partial at the
typical corner, against 37.55 mW, 11.8% and 38.7% at 7.142 ns.

The partial-load ratio lies 0.4 points under its limit at the typical
corner.

Clean-checkout run
------------------

Run 48 is ``make signoff THREADS=8 JOBS=12 RECORD=1`` on a clean clone of
``3d5d85d``, with ``build/`` linked to an empty folder, in 211
minutes. It rebuilt release 1.3 from its release trees and release 2.0 from
its tree, each held to its checksums, and laid out the speed grade with the
same final DEF as run 47 (``77b20a97...``). The sign-off command gave SIGNOFF
PASS on each of the three layouts (30, 29 and 29 checks), and its record
added the speed grade's first rows to ``runs/signoff.csv``::

    SIGNOFF PASS turtledove_hdr: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS turtledove_hdr_4k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS turtledove_hdr_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The speed grade's figures equal run 47's (setup +0.633 ns, shift +0.827 ns,
hold +0.133 ns, 50,864 placed cells, IR drop 0.109%), and its mutant check
caught 26 of 30 over all modules and 19 of 20 in control logic. Of the
project's steps, 88 passed and one failed: ``release: measurements
reject bad layouts``. That step needs the main line's placed layout, which
in a clean checkout it builds first, and the flow ran with the settings of
release 1.3's design, which the release checks export, so the floorplan
stopped on the speed grade's netlist::

    [ERROR ORD-2010] No module turtledove_hdr has been read.

Commit ``ed772ba`` gives every stage of the main line's layout its own
design's settings. On a clean clone the same floorplan fails without it and
builds with it. Because the make files changed after ``3d5d85d``, the
release run is to be made again on the last commit.

The last step of run 48 is the metal-only ECO rehearsal on the speed
grade's layout (``make eco-rehearsal-140``, 20 minutes). The change file
moves the NOR gate that drives ``u_core.u_row_cache.ring_write_ptr[1]`` to
``spare_row_cache_nor2_4``, 12 um away, and the ECO stage routed it among
the held wires with no violation. The GDS comparison found only Metal1 to
Metal4 and Via1 to Via3 changed, and the rehearsal's own configuration
passed its logic, placement, bench and goals, timing and routing groups
with no cell added, removed, resized or moved and five nets rerouted, at
the start layout's setup (+0.633 ns) and hold (+0.133 ns). A first change
file in the register file, 37 um from its spare, left a short that the
router could not clear among the held wires, and the stage stopped at its
extraction, so it was replaced before the run.
