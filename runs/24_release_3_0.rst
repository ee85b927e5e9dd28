Release 3.0 sign-off
====================

Run 49 is ``make signoff THREADS=8 JOBS=12 RECORD=1`` on a clean clone of
``7659f79``, with ``build/`` linked to an empty folder, started at 04:14 and
ended after 191 minutes. It laid out and signed off three layouts, each
with the whole sign-off of the sign-off command and then the project's own
checks on the same layout: release 1.3 rebuilt from its release trees,
release 2.0 rebuilt from its release commit's tree, and the speed grade
``turtledove_hdr_140``. The release commit of release 3.0 adds only this
record, the row of ``runs/README.rst`` and the documents to ``7659f79``; no
file that the build, the flow or the checks read changed (``git diff
--stat 7659f79`` lists only ``README.rst``, ``doc/`` and ``runs/``). With
the documents of ``c6ac730`` in, the same clone's ``make handoff THREADS=8``
of the speed grade redid no stage of synthesis or layout (the power
windows alone, with the same figures), and the final DEF kept its
checksum.

Layouts
-------

- Release 1.3: release 1.2's layout built by the tree of ``7328b01`` with
  its own make file, and the change of ``c4a8623``'s tree, 204 s with its
  hand-off set and power. The start DEF (``3a69d19a...``), the synthesized
  netlist (``01dbb99c...``) and the final DEF (``9b7827a5...``) matched the
  released checksums.
- Release 2.0: the tree of ``02848ee`` with its own make file, 214 s with
  its hand-off set and power; the synthesized netlist (``9337a0df...``) and
  the final DEF (``7e640003...``) matched the checksums of run 42.
- Speed grade: ``rtl/`` with ``turtledove_hdr_140``'s top through the main
  line's flow, 182 s with its hand-off set and power; final DEF
  ``77b20a97...``, the same file as runs 47 and 48. Global routing left no
  gcell edge over the real track capacity and one over the adjusted
  capacity.

Sign-off
--------

The sign-off command (1.6d) gave SIGNOFF PASS on each layout::

    SIGNOFF PASS turtledove_hdr: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS turtledove_hdr_4k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS turtledove_hdr_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its DRC took 2,592 s, 3,409 s and 2,612 s at twelve jobs, and the whole
sign-off 2,602 s, 3,415 s and 2,621 s. With ``--record`` each wrote
its figures to ``runs/signoff.csv``; the rows came out byte for byte as
those already committed (runs 34, 42 and 48), so the file is unchanged.

Project checks
--------------

``make signoff`` ran 89 steps and ended with::

    failed steps: none
    89 passed, 0 failed

==============================  =====  ============================================
Part                            Steps  Longest steps
==============================  =====  ============================================
release 1.3                     26     whole sign-off 2,602 s, layout from the
                                       trees with hand-off set 204 s
release 2.0                     28     whole sign-off 3,415 s, layout from its
                                       tree with hand-off set 214 s
main line                       8      equivalence self-test 52 s, write-delay
                                       proof 54 s
speed grade                     27     whole sign-off 2,621 s, metal-only ECO
                                       rehearsal 966 s, layout 182 s
==============================  =====  ============================================

Every step passed, each check beside its negative test, among them the
step that failed in run 48, ``release: measurements reject bad layouts``,
which builds the main line's placed layout with its own design's settings
since ``ed772ba``. On the speed grade these were the views read back, the
cells by unit and layout step, scan shift through every chain, the
four-state reset check, the SRAM pin check from power-up, the previous-code
check, keep-out, TopMetal2 spacing and the clock tree, decaps, shift-mode
power and drop, the SRAM access check, the port paths, the power split and
the warnings of every stage, and last the metal-only ECO rehearsal.

Figures of the speed grade
--------------------------

Timing, drop, size, coverage and mutants are the sign-off command's; clock,
power, SRAM access and shift-mode figures the project's measurements on
the same layout. They equal run 47's.

=============================================  ===============  ===============
Figure                                         Specification    Run 49
=============================================  ===============  ===============
setup, ``func``, slow                          goal +0.10 ns    +0.633 ns
setup, ``shift``, slow                         25 MHz           +0.827 ns
hold, both modes, fast                         goal +0.10 ns    +0.133 ns
insertion, slow, flops and SRAMs               at most 2.7 ns   1.386-2.355 ns
clock-tree pin transition, slow                at most 0.5 ns   0.288 ns
SRAM clock-to-output, slow, derated            below 7.142 ns   6.776-6.781 ns
static IR drop                                 at most 3%       0.109%
full load, standard cells, slow (typical)                       32.19 mW (38.25)
idle over full load, slow (typical)            at most 15%      12.7% (13.2%)
one beat in four over full, slow (typical)     at most 40%      39.3% (39.6%)
shift-mode static drop, slow, worst rail       at most 3%       0.059%
placed cells                                   at most 60,000   50,864
utilization                                                     55.2%
coverage, lines and branches                   90%              100%, 99.7%
mutants, all and control                       85% and 70%      86.7%, 95%
=============================================  ===============  ===============

The SRAM figure is that of the five 512x64 macros; the 512x16 macro reads
in 6.602 ns derated.

The metal-only ECO rehearsal on the speed grade's routed layout (``make
eco-rehearsal-140``, 966 s) moved the row cache's NOR gate to
``spare_row_cache_nor2_4`` as in run 48. The GDS comparison found only
Metal1 to Metal4 and Via1 to Via3 changed and no cell placement changed,
and the rehearsal's own configuration passed its logic, placement, bench
and goals, timing and routing groups, at the start layout's setup
(+0.633 ns) and hold (+0.133 ns) by the sign-off's timing group. The sign-off
command marks each of these partial runs ``SIGNOFF PARTIAL``, as the
rehearsal runs only those groups.
