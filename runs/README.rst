Runs
====

Each run of the layout flow that decided something. Timing is in ns at the
slow corner for setup and the fast corner for hold, on estimated wires up to
global route and on extracted wires after routing. Overflow is counted
against the real track capacity, with the count against the adjusted capacity
in brackets. DRC is the router's own count. Area is the standard-cell and
macro area over the core.

=====  ======================  =============  ==========  ======  ======  =========  =====  ============  =======
Run    Record                  Stage reached  WNS         TNS     Hold    Overflow   DRC    Area (util.)  Commit
=====  ======================  =============  ==========  ======  ======  =========  =====  ============  =======
1      01_first_synthesis      synthesis
2      02_clock_tree           clock tree     +0.106      0       +0.100                    63.4%         3d2ac2b
3      02_clock_tree           clock tree     +0.515      0       +0.100                    62%           3d2ac2b
4      03_route_to_final       final          +0.807      0       -0.289  0 (47)     0      62%           172aaa7
5      03_route_to_final       final          +0.608      0       +0.063  0 (47)     0      62%           3d4b67b
6      04_electrical           final          +0.666      0       +0.052  0 (0)      0                    e28b235
7      04_electrical           final          +0.541      0       +0.069             0      56%           6052b5f
8      04_electrical           final          +0.581      0       +0.047  0 (0)      0      56%           ee28007
9      04_electrical           final          +0.580      0       +0.054  0 (0)      0      56%           4c8e468
10     04_electrical           final          +0.596      0       +0.060  0 (0)      0      56%           9d4db44
11     06_signoff              sign-off       +0.595      0       +0.042  0 (3)      0      56.4%         b8ad57d
12     06_signoff              sign-off       +0.458      0       +0.039  0 (2)      0      56.4%         40040cb
13     07_closure              sign-off       +0.451      0       +0.120  0 (2)      0      56.8%         797aac4
14     07_closure              sign-off       +0.451      0       +0.120  0 (2)      0      56.8%         945923e
15     09_release_1_1          final          +0.581      0       +0.124             0      58%           e7887fa
16     09_release_1_1          sign-off       +0.555      0       +0.107  0 (1)      0      58%           e7887fa
17     09_release_1_1          sign-off       +0.708      0       +0.109  0 (5)      0      57.4%         98e2dea
18     09_release_1_1          sign-off       +0.708      0       +0.109  0 (5)      0      57.4%         47e2539
19     09_release_1_1          sign-off       +0.708      0       +0.109  0 (5)      0      57.4%         97000cc
20     08_metal_eco_rehearsal  ECO sign-off   +0.708      0       +0.109  0 (5)      0      57.4%         97000cc
21     11_release_1_2          final          +0.731      0       +0.128             0                    68b200b
22     11_release_1_2          final          +0.692      0       +0.138             0                    55d9968
23     11_release_1_2          final          +0.633      0       +0.138             0      54%           55d9968
24     11_release_1_2          final          +0.904      0       +0.145             0      54%           4b7c996
25     11_release_1_2          final          +0.494      0       +0.132             0      55%           4b7c996
26     11_release_1_2          final          +0.379      0       +0.134             0      55%           ce15d82
27     11_release_1_2          sign-off       +0.451      0       +0.132  0 (2)      0      54%           ec9638d
28     11_release_1_2          sign-off       +0.451      0       +0.132  0 (2)      0      54.4%         7328b01
29     12_metal_eco_1_2        ECO sign-off   +0.451      0       +0.132  0 (2)      0      54.4%         419f3b3
30     14_release_1_3          ECO logic      +0.451      0       +0.132  0 (2)      0      54.4%         f2a198a
31     15_respin_1_3           sign-off       +0.410      0       +0.141  0 (1)      0      54.5%         07ef183
32     14_release_1_3          ECO sign-off   +0.451      0       +0.132  0 (2)      0      54.4%         7f66cf9
33     14_release_1_3          ECO sign-off   +0.451      0       +0.132  0 (2)      0      54.4%         70d037e
34     14_release_1_3          ECO sign-off   +0.451      0       +0.132  0 (2)      0      54.4%         release
35     18_release_trees        ECO sign-off   +0.451      0       +0.132  0 (2)      0      54.4%         2544b28
36     16_clock_reach          sign-off part  +0.348      0       +0.131                    54.5%         e280de7
37     18_release_trees        sign-off part  +0.764      0       +0.141             0                    c52d213
38     18_release_trees        sign-off       +0.757      0       +0.142             0      54.6%         5a35073
39     17_floorplan_4k         sign-off part  +0.485      0       +0.138  0 (6)      0      54.2%         add1b41
40     19_eco_rehearsal_4k     ECO groups     +0.493      0       +0.136             0                    9b7fcee
41     20_signoff_4k           sign-off       +0.493      0       +0.136             0      54.2%         862016d
42     21_release_2_0          sign-off       +0.493      0       +0.136  0 (3)      0      54.2%         7779bea
43     22_trial_140            final          -0.029              +0.141                                  42feb3e
44     22_trial_140            final          -0.057                                                      83fba22
45     22_trial_140            final          +0.431      0       +0.141  0 (33)                          8ea5695
46     22_trial_140            final          +0.373      0       +0.141  0 (2)      0      52.65%        fdd5dc6
47     23_signoff_140          sign-off       +0.633      0       +0.133  0 (1)      0      55.2%         a171f2d
48     23_signoff_140          sign-off       +0.633      0       +0.133  0 (1)      0      55.2%         3d5d85d
49     24_release_3_0          sign-off       +0.633      0       +0.133  0 (1)      0      55.2%         7659f79
50     25_power_recovery_3_1   final                                                                      1ea3cf1
51     25_power_recovery_3_1   power record                                                               021261a
52     25_power_recovery_3_1   final                                                                      fa47dd4
53     25_power_recovery_3_1   final                                                                      77a0292
54     25_power_recovery_3_1   final                                                                      e4650ef
55     25_power_recovery_3_1   sign-off                                                                   f7e9c71
56     25_power_recovery_3_1   final                                                                      4d71451
57     25_power_recovery_3_1   final                                                                      81ab1a1
58     25_power_recovery_3_1   final                                                                      c5b5f28
59     25_power_recovery_3_1   sign-off       +0.456      0       +0.141                                  b4ce81b
60     26_release_3_1          sign-off       +0.456      0       +0.141  0 (1)      0      55.0%         0e65a27
61     27_release_3_1_final    sign-off       +0.456      0       +0.141  0 (1)      0      55.0%         dc13b69
=====  ======================  =============  ==========  ======  ======  =========  =====  ============  =======

Run 2 had a pixel-clock latency of 2.59 to 4.48 ns and was not routed. Run 4
had SRAM clocks behind a clock gate, and its hold figure came from a timer
without the extraction. Run 5 met timing at sign-off and failed its
electrical limits. Runs 6 to 10 are on the larger outline of ``e28b235``.
Run 6 carried the first SRAM pin cells before they were committed, and its
SRAM clock pins broke the slew limit. Runs 6 to 8 were synthesized from RTL
edits that were committed later, one of them in another form. Run 10 had
every timing, electrical and layout group of the sign-off passed, with DRC
and LVS not run. Runs 11 and 12 are whole sign-off runs, with figures from
the sign-off's own extraction (setup at the slow corner, hold at the fast
corner, both modes). Run 12 is the layout of the frozen RTL (``5355cfe``)
and gave SIGNOFF PASS. Run 13 is the same RTL and outline with max- and
min-RC extraction and hold repaired to 0.1 ns after routing, and also gave
SIGNOFF PASS. Run 14 is ``make signoff RECORD=1`` on a clean checkout of the
release commit, whose layout equals run 13's, and signs off release 1.0.

Run 15 is the first layout with spare cells, decaps and transition limits, and
ran the flow of ``e7887fa`` with the two-drive buffer still in the clock
tree's list. Its figures are the flow's own, and its insertion delay missed
the specification. Run 16 passed the sign-off's logic and timing groups and
its DRC. Run 17 keeps rows in the mouth beside the keep-out, and its whole
sign-off failed only the record of release 1.0's figures. Run 18 is
``make signoff RECORD=1`` on a clean checkout of ``47e2539``, whose layout
equals run 17's, and passed the whole sign-off and every check of the
project's own. Run 19 is the same on the release commit, with the same
layout, and signs off release 1.1. Run 20 is the metal-only ECO rehearsal on
run 19's layout, a variant build outside the release, judged by its own
configuration's logic, timing and routing groups, with its goals.

Runs 21 to 27 recover cells and power on the frozen outline, each with one
change set added to the one before (record 11), built from working trees
between the commits named, at four threads up to run 23 and at eight from
run 24. Their figures are the flow's own, but run 27's timing, which is that
of the sign-off's timing groups, and its layout equals run 28's. Run 26
carries the RTL of ``ce15d82``, which adds ten clock gates. Run 28 is ``make
signoff RECORD=1`` on a clean checkout of the release commit and signs off
release 1.2. Run 29 is the metal-only ECO rehearsal on run 28's layout,
judged by its own configuration's logic, timing and routing groups, with its
goals.

Run 30 covers the three trial versions of the change file of release 1.3
on the rebuilt layout of release 1.2 (record 14), each judged by the logic,
placement, bench and goals groups and the timing group of the sign-off, from
working trees before ``f2a198a``. Its figures are those of the last version,
which is the committed one. Run 31 is the RTL of ``07ef183`` laid out
through the whole flow as a respin, with the whole sign-off of its own
configuration, which fails the clock transition at the typical corner (record
15); its configuration was committed in ``629ea2a``. Run 32 is ``make signoff
THREADS=8 RECORD=1`` on the working checkout at ``7f66cf9``. Its one failed
step, the cell count, was fixed and run again on the same layout, and the
previous-code steps that the release commit adds to the script ran on their
own. Run 33 is ``make signoff RECORD=1`` on a clean checkout of ``70d037e``.
Its layout and sign-off record equal run 32's, and of the project's checks
only the warning check's negative test failed, because on a clean checkout
it took its logs from a build that was not yet made (fixed in ``6e5fcd7``).
Run 34 is the same on a clean checkout of the release commit, whose layout
equals run 32's, and signs off release 1.3. The overflow of runs 30 and 32 to 34 is
the start layout's, since the ECO stage does not route globally. Record 13
times the clock-gate enables of runs 19, 28 and 32 and their worst setup
paths on their final layouts, and adds no run of its own.

Run 35 is release 1.3 rebuilt from its release trees on the working
checkout, with its whole sign-off from the configuration that reads only the
trees (record 18). Run 36 is the four trials of the clock leaves by location
on the respin of release 1.3's RTL, the last signed off in its timing,
layout and logic groups (record 16). Run 37 is the respin of the
parameterized RTL on that flow, whose sign-off failed the slew of nine
scan-enable pins at the slow corner and was stopped before its DRC, and its
WNS and hold are those of the flow's own final report. Run 38 is ``make
signoff THREADS=8 RECORD=1`` on a clean clone of ``5a35073``, which signs off
release 1.3 from its trees and the respin (record 18). Its overflow was not
recorded. Run 39 is the first layouts of the 4K derivative, trial 0 with the
released macro rule, which failed the macro placement, and trial A, signed
off in its timing, layout and logic groups (record 17). Run 40 is the
metal-only ECO rehearsal on the derivative's layout, judged by its own
configuration's logic, placement, bench, goals, timing and routing groups
(record 19). Run 41 is the derivative's layout of the main line's flow with
its whole sign-off, which passed, and the project's checks on it, on the
working checkout (record 20). Its overflow was not recorded. A clean
``make signoff`` of the three layouts at ``825dfaf`` was stopped in release
1.3's DRC to leave time for it, and has no run number. Run 42 is ``make signoff
THREADS=8 JOBS=12 RECORD=1`` on a clean clone of ``7779bea``, which signs
off the 4K part as release 2.0, release 1.3 rebuilt from its trees and the
respin, each with SIGNOFF PASS and every project check (record 21). Its row
gives the 4K part; release 1.3 came out as run 34 (+0.451, +0.132, 0 (2))
and the respin as run 38 (+0.757, +0.142, overflow 0 (1), 54.6%).

Runs 43 to 46 are the speed grade's trial at 7.142 ns, from the released RTL
to its frozen RTL (record 22), with the flow's final figures; run 45 ran at
four threads, and the TNS, hold and overflow that are blank were not
recorded. Run 46's area is the floorplan check's starting utilization. Run
47 is the speed grade's layout after the writer's reset fix, signed off on
the working checkout, with the sign-off's setup and hold (record 23); its
sign-off failed only the mutant check, before the speed grade's malformed
case and release check, and the record, which had no row yet.
Run 48 is ``make signoff THREADS=8 JOBS=12 RECORD=1`` on a clean clone of
``3d5d85d``: SIGNOFF PASS on the three layouts, and one project check of
release 1.3 failed by a make-file fault, since fixed (record 23). Its row
gives the speed grade.
Run 49 is the same command on a clean clone of ``7659f79``, the release run
of release 3.0: SIGNOFF PASS on the three layouts and every project check
passing (record 24). Its row gives the speed grade, whose final DEF is that
of runs 47 and 48.

Run 50 is ``make release-3.0 THREADS=8``, release 3.0 rebuilt from its
release commit's tree with run 49's checksums, and run 51 the power cause
record of release 3.0's and release 1.3's layouts (record 25). Runs 52 to
54 and 56 to 58 lay out release 3.1's fixes one change set a run with the
flow and settings of release 3.0, for the power measurement (record 25);
their power figures are in the record. Runs 55 and 59 are ``make
signoff-140`` on the working checkout, on run 54's and run 58's layouts,
each stopped in DRC with every earlier group passing; run 59's row gives the
sign-off's setup and hold of run 58's layout, from ``signoff run --only
slack`` on the same layout. Run 60 is ``make signoff THREADS=8 JOBS=12
RECORD=1`` on a clean clone of ``0e65a27`` (record 26): SIGNOFF PASS on the
three layouts, and one project step failed, the clock-arrival check's
negative test, fixed in ``b4ee3c0``. Its row gives the speed grade, whose
final DEF is that of runs 58 and 59. Run 61 is the same command on a clean
clone of ``dc13b69``, the release run of release 3.1 (record 27): SIGNOFF
PASS on the three layouts and all 98 project steps passing, on the final DEF
of run 60.

``layout.png`` shows run 34, which looks as run 28, and ``layout_4k.png`` the
4K part's final DEF of runs 41 and 42, the same file in both, and
``layout_140.png`` the speed grade's final DEF of run 47 and
``layout_140_3_1.png`` that of run 58
(``scripts/layout_picture.py`` on the final DEF; drawn again from run 42's
DEF, the picture came out byte for byte the same).
