Release 3.1 sign-off
====================

Run 60 is ``make signoff THREADS=8 JOBS=12 RECORD=1`` on a clean clone of
``0e65a27``, with ``build/`` linked to an empty folder, started at 10:04 and
ended after 234 minutes. It laid out and signed off three layouts,
each with the whole sign-off of the sign-off command and then the project's
own checks on the same layout: release 1.3 rebuilt from its release trees,
release 2.0 rebuilt from its release commit's tree, and release 3.1 of the
speed grade ``turtledove_hdr_140`` from the main line. All three layouts
gave SIGNOFF PASS, and one project step failed: the negative test of the
clock-arrival check against release 3.0. The check rejected all four means
of the shifted reference, but the test matched only a move of exactly
-0.200 ns, which holds on release 3.0's own layout alone (release 3.1's
means moved by -0.224 to -0.324 ns). ``b4ee3c0`` makes the test shift the
layout's own arrivals instead, and ``make check-clock-arrival-selftest
CHECKED=140`` passed in the same clone at that commit on run 60's layout.
The release run of release 3.1 on the fixed commit is run 61 (run record
27).

Layouts
-------

- Release 1.3: release 1.2's layout built by the tree of ``7328b01`` and
  the change of ``c4a8623``'s tree, 231 s with its hand-off set and power;
  the start DEF, the synthesized netlist and the final DEF matched the released
  checksums.
- Release 2.0: the tree of ``02848ee``, 212 s with its hand-off set and
  power; the synthesized netlist (``9337a0df...``) and the final DEF
  (``7e640003...``) matched the checksums of run 42.
- Release 3.1: ``rtl/`` with ``turtledove_hdr_140``'s top through the main
  line's flow, 244 s with its hand-off set and both power activities;
  final DEF ``e2dadeb9...``, the same file as runs 58 and 59. Global
  routing left 0 gcell edges over the real track capacity and
  1 over the adjusted capacity.

Sign-off
--------

The sign-off command (1.6d) gave::

    SIGNOFF PASS turtledove_hdr: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS turtledove_hdr_4k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS turtledove_hdr_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PARTIAL turtledove_hdr_140_rehearsal (not signed off): 9 passed; not run: lock, design, coverage, mutants, gatesim, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, faults, record
    SIGNOFF PARTIAL turtledove_hdr_140_rehearsal (not signed off): 8 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record
    SIGNOFF PARTIAL turtledove_hdr_140_rehearsal (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The three PARTIAL lines are the groups of the metal-only ECO rehearsal on
release 3.1's routed layout (logic, timing and routing), which run with
``--only`` and all passed. The DRC took 2,955 s, 3,497 s and 2,962 s at
twelve jobs, and the whole sign-off 2,960 s, 3,511 s and 2,974 s. With
``--record`` each wrote its figures to ``runs/signoff.csv``: the rows of
release 1.3 and release 2.0 came out as committed, and release 3.1's replace
the speed grade's rows of run 48.

Project checks
--------------

``make signoff`` ended with::

    failed steps: 140: arrival check rejects a reference 0.2 ns later
    97 passed, 1 failed

Besides the checks of release 3.0's run, the speed grade's part ran the
checks against release 3.0's views (pins, port timing, clock arrival, each
with its negative test), the power cause record with its negative test,
and the simulation checks at 7.142 ns, and release 1.3's part its power
cause record. The metal-only ECO rehearsal on release 3.1's routed layout
changed only metal and vias and passed its groups.

Figures of release 3.1
----------------------

=================================  =======================  =========================
Figure                             Target                   Run 60
=================================  =======================  =========================
setup, ``func``, slow              goal +0.10 ns            +0.456 ns
setup, ``shift``, slow             25 MHz                   +0.626 ns
hold, both modes, fast             goal +0.10 ns            +0.141 ns
pixel-clock insertion, slow        at most 2.7 ns           1.119-2.228 ns
mean arrival against release 3.0   within 0.15 ns           -0.124 to -0.024 ns
clock-tree pin transition, slow    at most 0.5 ns           0.269 ns
SRAM access, slow, derated         0.30 ns inside 7.142 ns  6.785 ns, 0.357 ns inside
static IR drop per rail            at most 3%               0.115%
full load, slow                    at most 32.83 mW         31.06 mW
partial load, slow                 at most 12.30 mW         11.62 mW
partial over full, slow (typical)  at most 38.0%            37.4% (37.7%)
idle over full, slow (typical)     at most 15%              9.6% (9.9%)
second activity, slow (typical)    at most 40%              37.8% (38.1%)
pins against release 3.0           same place and layer     545 of 545 same
die area                           at most 3,586,710 um2    3,586,702 um2
placed cells                       at most 60,000           50,343
coverage, lines and branches       90%                      100%, 99.7%
mutants, all and control           85% and 70%              86.7%, 100%
=================================  =======================  =========================
