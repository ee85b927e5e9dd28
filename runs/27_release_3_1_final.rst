Release 3.1 release run
=======================

Run 61 is ``make signoff THREADS=8 JOBS=12 RECORD=1`` on a clean clone of
``dc13b69``, with ``build/`` linked to an empty folder, started at 22:13 and
ended after 178 minutes. Against run 60's commit it carries the fixed
negative test of the clock-arrival check, the floorplan's die-area bound
read from the design's limits (the speed grade's goal of 3,586,710 um2 in
place of the 3,900,000 um2 that the flow's settings held), a negative test
of that bound, and documents. It laid out and signed off the same three
layouts as run 60, each with the whole sign-off of the sign-off command and
then the project's own checks on the same layout. All three gave SIGNOFF
PASS, and every project step passed. This record and the documents on top
of it change no file that the build or the checks read.

A first start of the same command on ``06675c7``, which listed the limits
file among the inputs shared by every stage, stopped after 76 s in its first
step: release 1.3's metal ECO takes those inputs from its own release tree,
which has no limits of the speed grade (``sha256sum:
build/release_1_3/signoff/turtledove_hdr_140.limits.toml: No such file or
directory``). The limits file became an input of the floorplan stage alone,
and the run was started again from an empty folder.

Layouts
-------

- Release 1.3: release 1.2's layout built by the tree of ``7328b01`` and
  the change of ``c4a8623``'s tree, 176 s with its hand-off set and power;
  the start DEF, the synthesized netlist and the final DEF matched the
  released checksums.
- Release 2.0: the tree of ``02848ee``, 156 s with its hand-off set and
  power; the synthesized netlist and the final DEF matched the checksums of
  run 42.
- Release 3.1: ``rtl/`` with ``turtledove_hdr_140``'s top through the main
  line's flow, 163 s with its hand-off set and both power activities;
  final DEF ``e2dadeb9...``, the same file as runs 58, 59 and 60. The
  floorplan check read ``die area 3586702 um2 (goal at most 3586710)``.

Sign-off
--------

The sign-off command (1.6d) gave::

    SIGNOFF PASS turtledove_hdr: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS turtledove_hdr_4k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS turtledove_hdr_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the three groups of the metal-only ECO rehearsal on release 3.1's
routed layout (logic, timing and routing), run with ``--only``, each gave
SIGNOFF PARTIAL (not signed off) with every group that ran passing, as in
run 60. The DRC took 2,391 s, 2,643 s and 2,364 s at twelve jobs, and the
whole sign-off 2,398 s, 2,645 s and 2,373 s. With ``--record`` each wrote
its figures to ``runs/signoff.csv``, and the file came out as committed
from run 60.

Project checks
--------------

``make signoff`` ended with::

    failed steps: none
    98 passed, 0 failed

The clock-arrival check's negative test, the step that failed in run 60,
passed: the check rejected the layout's own arrivals made 0.2 ns later.

Figures of release 3.1
----------------------

The layout is the file of run 60, and every figure of run record 26 came
out the same: setup ``func`` +0.456 ns and ``shift`` +0.626 ns at the slow
corner, hold +0.141 ns at the fast one; partial over full load 37.4% slow
(37.7% typical), partial 11.615 mW and full 31.055 mW slow, idle 9.6%
(9.9%); the second activity 37.8% (38.1%); die area 3,586,702 um2 against
the goal of at most 3,586,710 um2.
