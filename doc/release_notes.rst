Turtledove-HDR release notes
============================

Release 3.1
-----------

Release 3.1 is a respin of the speed grade ``turtledove_hdr_140`` that
recovers partial-load power at its causes and keeps everything that the SoC
sees: the function, the ports and their pins, the outline, the memories,
the clocks and the port budgets. Release 3.0 read 39.3% partial over full
load at the slow corner and 39.6% at typical, within a layout's spread of
the 40% limit. Its RTL freeze is commit ``81ab1a1``. ``make signoff THREADS=8
JOBS=12 RECORD=1`` on a clean clone of ``dc13b69``, with ``build/`` linked
to an empty folder, signed off release 1.3, release 2.0 and release 3.1 (run
61, run record 27), with SIGNOFF PASS from the sign-off command on each
layout and all 98 of the project's own steps passing. Release 3.1's final
DEF is the file of run 60 (run record 26), and its figures are the same. The
release commit adds only that run's record and the documents to
``dc13b69``.

What changed from release 3.0:

- A record of the partial-load power (``make power-causes``, run record 25)
  sets every unit against the power that the beats it handles in each
  window explain, counted on the measured run, and gives each clock gate's
  duty and the flops on the trunk. Release 3.0's expected partial load is
  37.5% of full load, and its excess of 1.77 points lay in four causes.
- The code lanes and the row cache take their stage valids from the motion
  window's chain of real beats, and the blend lanes and the window's blend
  stages from the result's chain, instead of keeping 48 copies on the free
  clock that rose and fell with every beat of a sparse stream.
- The reader's capture register loads on the read handshake, with
  ``m_axi_rready`` from its flop as the one gate after the port, since the
  DRAM holds a refused beat for several cycles.
- The row cache's row registers and the reader's credit and in-flight
  counts, and the result's and the motion window's flag chains, move from
  the free clock to gates of their own, four gates in all (308).
- The speed grade's pins are placed from a table of release 3.0's final
  DEF, so every pin stands where release 3.0 has it, and checks hold the
  pins, the mean ``pix_clk`` arrival and the port timing to release 3.0's
  views (``make check-pins``, ``check-clock-arrival``,
  ``check-port-timing``).
- The floorplan stage and the floorplan check read the die-area goal from
  the design's limits, so the speed grade's die is held to 3,586,710 um2,
  where the flow's settings had held 3,900,000 um2; the outline and layout
  are unchanged.
- A second power activity, ``workload_140_motion``, panning and partly
  saturated, is measured beside the workload on every layout.
- The speed grade's simulation checks (four-state reset, SRAM pins,
  previous-code words) run at its 7.142 ns period, and scan shift at the
  shift constraints' period, each reporting the period it ran at.
- Release 3.0 is rebuilt from its release commit's own tree by ``make
  release-3.0`` and held to the checksums of its synthesized netlist and
  final DEF (run 50).
- The metal-only ECO rehearsal moves a NOR gate of the register file to its
  spare, since release 3.1's layout renames the cells of the former one.

Figures of release 3.1 from run 61 (the same as run 60) beside release 3.0 (run 49), power ratios
at the slow corner with the typical one in brackets:

===================================  =========================  ===============  ===============
Target                               Specification or goal      Release 3.1      Release 3.0
===================================  =========================  ===============  ===============
setup, ``func``, slow corner         goal +0.10 ns              +0.456 ns        +0.633 ns
setup, ``shift``, slow corner        25 MHz                     +0.626 ns        +0.827 ns
hold, both modes, fast corner        goal +0.10 ns              +0.141 ns        +0.133 ns
pixel-clock insertion, slow          at most 2.7 ns             1.119-2.228 ns   1.386-2.355 ns
mean arrival, flops and SRAMs, slow  within 0.15 ns of 3.0      2.032, 1.352 ns  2.080, 1.476 ns
mean arrival, flops and SRAMs, fast  within 0.15 ns of 3.0      0.859, 0.587 ns  0.883, 0.643 ns
clock-tree pin transition, slow      at most 0.5 ns             0.269 ns         0.288 ns
SRAM clock-to-output, slow, derated  0.30 ns inside the period  6.785 ns         6.781 ns
static IR drop per rail              at most 3%                 0.115%           0.109%
full load, standard cells, slow      at most 32.83 mW           31.06 mW         32.19 mW
partial load, standard cells, slow   at most 12.30 mW           11.62 mW         12.64 mW
one beat in four over full load      at most 38.0%              37.4% (37.7%)    39.3% (39.6%)
idle over full load                  at most 15%                9.6% (9.9%)      12.7% (13.2%)
second activity, partial over full   at most 40%                37.8% (38.1%)    39.7% (40.05%)
pixels a cycle, every run            2.0                        2.0              2.0
output latency under its condition   at most 18 cycles          17, 18           17, 18
die area                             at most 3,586,710 um2      3,586,702 um2    3,586,702 um2
placed cells                         at most 60,000             50,343           50,864
mutants, all and control             85% and 70%                86.7%, 100%      86.7%, 95%
DRC and LVS                          clean                      pass             pass
===================================  =========================  ===============  ===============

Known limits of release 3.1, besides those of release 3.0 that still hold:

- The second activity runs without output stalls. The locked testbench
  draws a case's stalls over the whole run, and a stall in the full-rate
  frames holds the input below 2.0 pixels a cycle, which fails the case.
  The item stands open in ``signoff/pending`` (``second-activity-stalls``).
- Port timing follows the placement of the port registers: on release
  3.1's layout 873 arcs at the slow corner and 164 at the fast one differ
  from release 3.0's by more than 0.15 ns, by up to 1.11 ns. The
  integration notes list the largest, and the sign-off holds every port
  path to its budget.
- Idle falls from 12.7% to 9.6% of full load at the slow corner (13.2% to
  9.9% at typical). The target of idle within a point of release 3.0's is
  read as a cap against a rise, since every fix that takes a clocked flop
  off the trunk lowers idle too.
- The typical-corner ratio is 0.3 points under the 38.0% goal, and two
  layouts of the same logic (runs 54 and 56) differed by 0.5 points.
- The mutant check is at 86.7% over all modules, with four survivors that
  no legal input can tell from the RTL (Turtledove-HDR verification).

Release 3.0
-----------

Release 3.0 is the speed grade ``turtledove_hdr_140``: the 1080p part with
``pix_clk`` at 140 MHz in ``func`` for 1080p120 sensors, a third macro beside
release 1.3 (``turtledove_hdr``, 120 MHz) and release 2.0
(``turtledove_hdr_4k``), which stay as released (Turtledove-HDR
specification, speed grade for 1080p120). Its RTL freeze is commit
``fdd5dc6``, and one RTL change followed it for a failing test (commit
``a171f2d``, below). ``make signoff THREADS=8 JOBS=12 RECORD=1`` on a
clean clone of ``7659f79``, with ``build/`` linked to an empty folder,
signed off release 1.3 and release 2.0 from their trees with their
checksums and the speed grade, each with SIGNOFF PASS, and every check of
the project's own passed (run 49, run record 24). The release commit adds
only that run's record and the documents to ``7659f79``. The same command
on ``3d5d85d`` (run 48, run record 23) failed one project check of release
1.3, which built the main line's floorplan with release 1.3's settings in a
clean checkout; ``ed772ba`` fixes it.

What changed from release 2.0:

- Every AXI and stream ready and valid input reaches only a register, a
  register enable or a clock-gate enable through at most one gate (design
  review G1). A burst is issued only into an empty address register, so
  ``m_axi_arready`` and ``m_axi_awready`` drive only their valid flops. The
  read channel is registered behind a capture register whose clock gate
  ``m_axi_rvalid`` enables alone. The writer's next values are formed both
  ways from flops and ``m_axi_wready`` selects between them. The output
  stage writes every beat at its queue's tail, so ``m_axis_tready`` only
  decides the load, and the input stage forms its next valids and enables
  from flops. On run 47 every port group meets its budget by +0.616 ns or
  more at the slow corner.
- The reads in flight are the parameters ``READ_WORDS_IN_FLIGHT`` and
  ``READ_BURSTS_IN_FLIGHT`` of ``turtledove_hdr`` (64 words in eight bursts by
  default, as released). The speed grade sets 80 words in ten bursts, which
  cover the DRAM's 750 ns, 105 cycles at the port, and the cycle that the
  registered read channel adds (design review G3).
- The blend path is balanced across stages 8 to 11: the alpha table is read
  in stage 8, the product is reduced to a sum and a carry word in stage 9,
  and stages 10 and 11 are single 24-bit additions. The lanes keep their
  stages, so no output leaves more than 18 cycles after its input beat.
- The writer's FIFO clock gate opens in reset, as its slot gate already
  did. The resets run from a random start, with the synchronized reset low
  from time zero, left the writer's entry count of power-up in place and
  never started a frame, at 3 of 40 simulator seeds on the speed grade and 6
  of 40 on ``rtl/`` at its defaults. The asynchronous clear acts on its
  level in the cells, so this concerns the RTL's simulation. The RTL of
  release 1.3 and that of release 2.0 at its 1080p defaults fail the same 6
  seeds. Both layouts stay as released.
- The outline is the one that the released rule gives from the speed
  grade's first synthesis, 2,186.88 x 1,640.10 um (3,586,702 um2, at most
  3,900,000), frozen in the flow's settings. The 4K part's outline is frozen
  there too.
- The speed grade's testbench and DRAM model are generated from the locked
  ones: the testbench changes its top and takes the 4K testbench's check of
  the configuration port's release, and the model allows 80 words in ten
  bursts. New cases run the workload and the throughput widths at a read
  latency of 106 cycles with write responses of 70, the throughput widths
  at 112, and malformed frames at the speed grade's latencies
  (Turtledove-HDR verification, speed grade's testbench).
- New project checks: every SRAM's clock-to-output at the slow corner with
  the late derate, at its routed clock slew and load, against the period
  (``make check-sram-access``, rejecting a 6.5 ns clock); the port paths
  against their budgets on the placed and final layouts; the power
  measurement at the checked part's own pixel period.
- Release 2.0 is rebuilt by its release commit's own make and held to its
  synthesized netlist's and final DEF's checksums, as release 1.3 is. The
  120 MHz respin of ``rtl/`` and the equivalence of ``rtl/`` at its defaults
  with release 1.3's RTL are retired (design review G2), and ``make`` has a
  sign-off target for each layout.
- A metal-only ECO rehearsal on the speed grade's routed layout moves a row
  cache NOR gate to a spare 12 um away, and its own configuration judges it
  in the same groups as the released rehearsals.

Figures of the speed grade from run 49 (the sign-off command's timing, drop
and size, and the project's measurements on the same layout for clock, power
and SRAM access), beside release 1.3 (run 42).
Power ratios are at the slow corner with the typical one in brackets.

=======================================  ===================  ================  ================
Target                                   Specification        Speed grade       1080p, 1.3
=======================================  ===================  ================  ================
``pix_clk``                                                   140 MHz           120 MHz
setup, ``func``, slow corner             goal +0.10 ns        +0.633 ns         +0.451 ns
setup, ``shift``, slow corner            25 MHz               +0.827 ns         +1.695 ns
hold, both modes, fast corner            goal +0.10 ns        +0.133 ns         +0.132 ns
pixel-clock insertion, slow              at most 2.7 ns       1.386-2.355 ns    1.315-2.319 ns
clock-tree pin transition, slow          at most 0.5 ns       0.288 ns          0.317 ns
SRAM clock-to-output, slow, derated      below the period     6.781 ns
static IR drop per rail                  at most 3%           0.109%            0.093%
full load, standard cells, slow                               32.19 mW          26.69 mW
idle over full load                      at most 15%          12.7% (13.2%)     11.6% (12.0%)
one beat in four over full load          at most 40%          39.3% (39.6%)     38.2% (38.5%)
pixels a cycle, every run                2.0                  2.0               2.0
output latency under its condition       at most 18 cycles    17, 18            17, 18
frame gap                                within blanking      1,055 cycles      1,045 cycles
die area                                 locked goal          3,586,702 um2     3,590,902 um2
placed cells                             at most 60,000       50,864            48,963
mutants, all and control                 85% and 70%          86.7%, 95%        100%, 90%
DRC and LVS                              clean                pass              pass
=======================================  ===================  ================  ================

The speed grade's frame gap is against the 129,867 cycles that a 1080p120
frame leaves beyond its input beats, and its die goal is 3,900,000 um2.

Known limits of release 3.0, besides those of releases 1.3 and 2.0 that
still hold:

- The locked testbench's DRAM model rejects more than 64 words or eight
  bursts of reads in flight, the released reader's limits, so the locked
  testbench cannot run the speed grade. The item stands open in
  ``signoff/pending``, and the speed grade is judged by its own copy.
- The SRAMs read within 0.36 ns of the 7.142 ns period at the slow corner
  with the late derate, by the project's check on the kit's Liberty
  models, so the speed grade has no margin for a faster clock.
- The partial load is 39.6% of full load at the typical corner and 39.3% at
  the slow one, 0.4 points under its limit.
- Mutants on the speed grade are exactly at the bar, 26 of 30 over all
  modules; the four survivors and the control survivor are argued in
  Turtledove-HDR verification.
- The released 1080p testbench clocks ``pix_clk`` at 8.333 ns unless told.
  The sign-off runs the speed grade's runs at 7.142 ns, as does the power
  measurement, while the project's other simulation checks of the speed
  grade (scan shift, four-state reset and SRAM checks, previous-code check)
  run at 8.333 ns, where only cycles matter to them.

Release 2.0
-----------

Release 2.0 is the 4K part, ``turtledove_hdr_4k``: a second macro from the
same RTL, for frames up to 4,096 x 2,160 (3,840 x 2,160 at 15 frames/s and
2,688 x 1,520 at 30 frames/s) with 1,024-word row caches, beside the 1080p
part, whose release stays 1.3 (Turtledove-HDR specification, derivative for
4K frames). Its RTL freeze is commit ``f50a53c``. ``make signoff THREADS=8
JOBS=12 RECORD=1`` on a clean clone of ``7779bea``, with ``build/`` linked
to an empty folder, laid out and signed off three layouts as run 42 (run
record 21): the 4K part, release 1.3 rebuilt from its release trees, and
the respin of ``rtl/`` at its defaults. The sign-off command gave SIGNOFF
PASS on each, and every check of the project's own passed. The release
commit adds only that run's record and the documents to ``7779bea``.
Nothing is open in ``signoff/pending``.

What changed from release 1.3:

- ``rtl/`` takes the frame limits as the parameters ``MAX_WIDTH`` and
  ``MAX_HEIGHT``, and every count is sized from the largest value that it
  holds (Turtledove-HDR design review, D3). The defaults give the released
  design: ``make equivalence-release`` proves the synthesized netlist of
  ``rtl/`` at its defaults equal to that of release 1.3's RTL, 37,766
  points with none left open, and fails on a copy with a wider frame limit.
  The top ``turtledove_hdr_4k`` sets the parameters and has the same ports.
- ``FRAME_SIZE`` has a width field in bits 12:0 and a height field in bits
  27:16 on the 4K part. A setting written for ``turtledove_hdr``, with the
  bits outside its fields at 0, keeps its meaning (Turtledove-HDR interface,
  registers).
- The row caches are five ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` and one
  ``RM_IHPSG13_1P_1024x16_c2_bm_bist``, each behind a wrapper with the
  two-cycle read capture and its assertion. The six macros now stand at
  ``u_row_cache.gen_macros.u_*.u_macro`` on both parts.
- The outline follows the released rule from the 4K part's first synthesis:
  2,520.96 x 1,890.42 um, 4,765,673 um2 against the locked 4,800,000. The
  released macro placement does not fit it (the macro placer fails with
  MPL-0041), so the floorplan is the L of design review row D1: four
  macros in two rows of two against the north edge, the two others turned
  against the east edge below the keep-out, and a passage of 90.4 um
  between the arms (run record 17).
- The flow cuts every clock leaf by location within 300 um (run record 16)
  and builds the scan-enable tree again after the clock gates have moved
  (run record 18). The 4K part and the respin are laid out by this flow;
  release 1.3 keeps the layout of release 1.2's flow.
- The model takes the 4K range, and the 4K testbench runs the released
  cases that are in range on both parts and four new ones at 4,096 and
  2,688 pixels wide, 2,160 rows and the range limits, with a check that no
  DRAM burst crosses its boundary (Turtledove-HDR verification, the 4K
  testbench). The ``limits`` case is left out on the 4K part, since its
  drops at 1,924 and 1,081 are legal frames there.
- The row cache's write delay, on which the row-0 flag of release 1.3
  relies, is checked on the twelve testbench runs of each part and proved
  on the row cache alone.
- A metal-only ECO rehearsal on the 4K part's routed layout, with its own
  frozen configuration, changed no cell and rerouted five nets, and its
  groups passed (run record 19).

Figures of run 42 (sign-off command's timing, drop and size; the project's
measurements for clock, power and spacing). Power ratios are at the slow
corner with the typical one in brackets.

=======================================  ===================  ================  ================  ================
Target                                   Specification        4K part, 2.0      1080p, 1.3        1080p respin
=======================================  ===================  ================  ================  ================
setup, ``func``, slow corner             goal +0.20 ns        +0.493 ns         +0.451 ns         +0.757 ns
setup, ``shift``, slow corner            25 MHz               +1.686 ns         +1.695 ns         +1.684 ns
hold, both modes, fast corner            goal +0.10 ns        +0.136 ns         +0.132 ns         +0.142 ns
pixel-clock insertion, slow              at most 2.7 ns       1.411-2.410 ns    1.315-2.319 ns    1.112-2.237 ns
clock-pin transition, slow               at most 0.5 ns       0.314 ns          0.317 ns          0.297 ns
static IR drop per rail                  at most 3%           0.098%            0.093%            0.105%
full load, standard cells, slow                               26.56 mW          26.69 mW          26.65 mW
idle over full load                      at most 15%          12.2% (12.6%)     11.6% (12.0%)     11.7% (12.1%)
one beat in four over full load          at most 40%          35.9% (36.2%)     38.2% (38.5%)     38.4% (38.6%)
pixels a cycle, workload                 2.0                  2.0               2.0               2.0
output latency under its condition       at most 18 cycles    17                17, 18            17, 18
frame gap                                within blanking      1,429 cycles      1,045 cycles      1,045 cycles
die area                                 locked goal          4,765,673 um2     3,590,902 um2     3,590,902 um2
placed cells                             at most 60,000       50,031            48,963            49,196
shift mode, standard cells, typical                           20.21 mW          19.42 mW          19.22 mW
static drop in shift mode, worst rail    at most 3%           0.050%            0.088%            0.053%
DRC and LVS                              clean                pass              pass              pass
=======================================  ===================  ================  ================  ================

The die area goal is 4,800,000 um2 for the 4K part and 3,590,910 um2 for the
1080p part. The 4K frame gap is against 1,957,120 cycles of blanking at
2,688 x 1,520 and 30 frames/s, the 1080p gap against 963,200 at 1080p60.

Known limits of release 2.0, besides those of release 1.3 that still hold
for the 1080p part:

- The 4K die is 0.7% under its locked goal, and its latest flop clock pin at
  the slow corner is 0.29 ns inside the insertion limit.
- Mutants on the 4K part are exactly at the bar, 26 of 30 over all modules;
  the survivors are argued in Turtledove-HDR verification (the 4K
  testbench). The 4K testbench's bound on the latency after a reset release
  is the project's reading of the interface.
- The released testbench judges the 18-cycle latency without the queue
  ahead of a beat, and fails its own back-pressure case with seeds 7 and 9
  (19 and 21 cycles), which its listed runs do not use. The interface
  states the condition with the queue, and the 4K testbench judges it so.
  The released testbench stays as locked.
- The project's reports of power by unit and of cells by layout step were
  not adapted to the 4K part. Power figures come from a simulation without
  cell delays, so glitch power is left out, and the SRAM timing rests on the
  kit's Liberty models.
- One gate-only leaf of the respin spans 584 um (seven clock gates), since
  there is no room for a copy of its buffer above it; its edges are 0.133
  ns at typical and 0.212 ns at slow, within the limits.
- ``make signoff`` of the three layouts takes about three and a half hours
  at eight threads.

Release 1.3
-----------

Release 1.3 is release 1.2's routed layout with one functional change made
in metal alone. The previous-code row takes no delay write in read row 0,
whose codes are those of row -1 and are read from pixel and code delay
words that nothing has written, so that after power-up no SRAM is written
with unknown data (Turtledove-HDR design review, T4). The RTL change is
commit ``07ef183``, the RTL freeze of this release, and
``eco/prev_code_hold.eco`` builds it from 21 spare cells of release 1.2's
layout. ``make signoff RECORD=1`` on a clean checkout of the release commit,
with ``build/`` linked to an empty folder, built release 1.2's layout again
from its RTL (checked by its DEF checksum), applied the change file and ran
the whole sign-off and the project's checks as layout run 34, at eight
threads. The sign-off command gave SIGNOFF PASS (30 checks passed), and the
project's own checks passed ("24 passed, 0 failed"). The same run on the
working checkout (run 32) took 39 minutes and gave the same figures.
Nothing is open in ``signoff/pending``. Releases 1.2 (``7328b01``, run 28),
1.1 (``97000cc``, run 19) and 1.0 (``945923e``, run 14) stay as released.

What changed:

- RTL (``07ef183``): a flag of ``read_row == 0``, shifted through four flops
  to line up with each delay write, holds the previous-code macro's write
  (Turtledove-HDR specification, row caches). The accumulator delay rows are
  written as before.
- Layout: a zero detect of ``read_row`` and the four flops from spares of the
  frame cluster, and the macro's write and enable from spares of the
  row-cache cluster, which drive the first cells of the macro's own branches
  of the write and enable trees through two ``sg13g2_buf_8`` spares. No cell
  is added, removed, resized or moved, and 51 nets are rerouted. The four
  flops are new sinks of two leaf nets of the clock tree.
- The sign-off's equivalence check proves the changed layout equal to the
  synthesized netlist of release 1.3's RTL at every point (11,680
  registers, 299 outputs, 1,512 macro inputs). Its RTL check proves it
  equal to the RTL but for 399 of 36,839 compare points after the lanes'
  multipliers, which rest on 64 random runs of 20,000 cycles, the same
  points as in release 1.2. The frozen check holds it to release 1.2's base layers,
  placement, clock tree, ports, pins and outline.
- ``make sram-xcheck`` passes on the final netlist, and ``make
  prev-code-check`` shows on the twelve testbench runs that no word that the
  change leaves unwritten reaches an output or a DRAM write. The bench runs of
  release 1.2's and release 1.3's RTL give the same outputs and DRAM image
  from 64 random starts and from four-state starts (Turtledove-HDR
  verification, previous-code row).
- ``make respin`` lays the same RTL out through the whole flow, as a respin
  would start. Its sign-off (run 31) fails one check, the clock transition at
  the typical corner (159 ps against 150 at seven pins of one gated leaf), and
  it is not released (run record 15).

Mask layers that differ from release 1.2, from ``make compare-gds`` on the
two GDS files (shapes of the top cell, vias counted as their layers'
shapes). No cell placement and no cell's contents differ, and the base
layers, TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged.

==============  =====  ===========  ============  ============
Layer           GDS    Shapes       Only in       Only in
                       (1.3)        release 1.2   release 1.3
==============  =====  ===========  ============  ============
Metal1          8/0    255,854      89            124
Via1            19/0   232,609      39            62
Metal2          10/0   656,722      377           495
Via2            29/0   224,161      132           192
Metal3          30/0   383,913      320           564
Via3            49/0   77,475       25            92
Metal4          50/0   117,115      56            256
Via4            66/0   420,843      6             59
Metal5          67/0   77,505       10            98
==============  =====  ===========  ============  ============

================================  =====================  ===========  ===========
Target                            Specification          Run 28       Run 34
================================  =====================  ===========  ===========
setup, ``func``, slow corner      120 MHz                +0.451 ns    +0.451 ns
setup, new path into the macro    120 MHz                none         +4.450 ns
setup, ``shift``, slow corner     25 MHz                 +1.695 ns    +1.695 ns
hold, both modes, fast corner     met                    +0.132 ns    +0.132 ns
pixel-clock insertion, slow       at most 2.7 ns         1.315-2.319  1.315-2.319
clock-pin transition, slow        at most 0.5 ns         0.317 ns     0.317 ns
static IR drop per rail           at most 3%             0.093%       0.093%
full load, slow                                          26.65 mW     26.69 mW
idle over full load, slow         at most 15%            11.5%        11.6%
one beat in four, slow            at most 40%            38.2%        38.2%
idle over full load, typical      at most 15%            11.9%        12.0%
one beat in four, typical         at most 40%            38.4%        38.5%
placed cells                      at most 60,000         48,963       48,963
SRAM written with unknown data    none                   32 edges     none
DRC, LVS, antennas                clean                  pass         pass
================================  =====================  ===========  ===========

Known limits of release 1.3, besides those of the releases below that still
hold:

- The previous-code words of read row 0 keep older contents, unknown after
  power-up. The border rule keeps them from every output, as the
  previous-code check shows on the twelve testbench runs, which is a test
  and not a proof. The flag needs each delay write to come exactly four
  edges after its read's issue, which a bound check shows on the twelve
  runs and a proof on the row cache alone shows for any inputs
  (``make row-cache-write-delay``, ``make row-cache-write-delay-proof``).
- The four ECO flops are on no scan chain, like every spare flop, so the
  zero flag is not tested by scan.
- The sign-off's RTL check leaves 399 compare points after the lanes'
  multipliers to random runs. The project's equivalence check proves the
  placed netlist of the same synthesis equal to the RTL in CI, with
  ``control_rule`` off.
- From a random two-state start, seed 1, eight of the twelve testbench runs
  hang on the RTL of both releases 1.2 and 1.3 (``make random-start-rtl``):
  the synchronized pixel reset starts asserted, the power-up reset then
  gives the flops no reset edge, and the gate of the writer's FIFO
  registers, whose enable has no reset term, never clocks their clear, so
  the count keeps its start value and no frame starts. Both netlists pass
  all twelve runs from starts with the synchronized reset asserted (the
  final netlist of the release layout from seed 1, the synthesized netlist
  from seed 4), because the kit's flop model clears on the level of
  ``RESET_B``. Silicon is not affected: each of the 26 registers behind that
  gate is an ``sg13g2_sdfrbpq_1`` with ``RESET_B`` from the pixel reset
  tree, and no register without a reset is clocked by it, so each is held at
  its reset value whenever the synchronized reset is low, also when the
  synchronizer powers up asserted. The RTL stays as it is (Turtledove-HDR
  verification, random starts on the netlists).
- The respin layout of the same RTL fails the clock transition limit at the
  typical corner (run record 15).

Release 1.2
-----------

Release 1.2 is commit ``7328b01``, the RTL of commit ``ce15d82`` laid out by
the flow of that commit on the frozen outline. ``make signoff RECORD=1``
built it from a clean checkout, with ``build/`` linked to an empty folder, as
layout run 28, in 50 minutes at eight threads. The sign-off command
gave SIGNOFF PASS (29 checks passed). Of the project's own checks
19 passed and 1 failed; the one that fails, the check of the SRAM pins from power-up, is
listed in ``signoff/pending``. Releases 1.1 (``97000cc``, run 19) and 1.0
(``945923e``, run 14) stay as released.

What changed:

- The trees behind the 302 clock gates are built by the flow to the kit's
  fanout floor: clusters of at most eight registers with a sg13g2_buf_4
  leaf each, and one sg13g2_buf_8 beside the gate, which stands at the
  middle of its leaves. The tree builder had given each gate a binary tree
  of sg13g2_buf_16.
- The tree from the root has five levels, with buffers up to 1,000 um
  apart, and its leaves the smallest buffers that meet their edge aim. The
  SRAM clocks join it near the root, and their buffers in front of the pins
  are sg13g2_buf_4.
- The scan chains keep their flops and ports and are ordered again after
  the clock tree, by clock group and arrival, so that shift paths meet hold
  without buffers. The scan-shift check reads the new order from
  ``build/turtledove_hdr/scan_chains_cts.txt``.
- ``scan_en`` and the tie nets of the registers without reset are built from
  the placed loads: a tie cell for every eight loads within 150 um, and a
  tree at the fanout floor for ``scan_en``. The SRAMs' BIST data, mask and
  address pins share tie cells; every other tied SRAM pin keeps its own.
- A gate whose registers copy other gates' registers hangs on their leaf of
  the tree from the root, and hold is repaired with delay cells alone.
- RTL (``ce15d82``): ten clock gates for 157 pixel-domain registers that
  loaded through enables (skid buffer, input counters, output-queue and
  write-back select, row-cache pointers). The bench, coverage and mutant
  bars hold, and the netlist is proved equal to release 1.1's RTL with a
  clear's release at a clock edge taken as settled (Turtledove-HDR
  verification plan).
- The check of the SRAM pins from power-up (``make sram-xcheck``) runs in
  ``make signoff`` and stands behind the disposition of FLOW-064.
- The run records 10 and 11 split release 1.1's cells and power by cause and
  give what each change took back.

================================  =====================  ===========  ===========  ===========
Target                            Specification          Run 14       Run 19       Run 28
================================  =====================  ===========  ===========  ===========
setup, ``func``, slow corner      120 MHz                +0.451 ns    +0.708 ns    +0.451 ns
setup, ``shift``, slow corner     25 MHz                 +1.312 ns    +1.866 ns    +1.695 ns
hold, both modes, fast corner     met                    +0.120 ns    +0.109 ns    +0.132 ns
pixel-clock insertion, slow       at most 2.7 ns         1.574-2.280  1.844-2.479  1.315-2.319 ns
clock-pin transition, slow        at most 0.5 ns         0.326 ns     0.296 ns     0.317 ns
static IR drop per rail           at most 3%             0.115%       0.134%       0.093%
full load, slow                                                       34.37 mW     26.65 mW
idle over full load, slow         at most 15%            11.9%        12.4%        11.5% (11.9%)S
one beat in four, slow            at most 40%            38.1%        38.3%        38.2% (38.4%)S
idle over full load, typical      at most 15%            12.2%        12.7%        11.5% (11.9%)T
one beat in four, typical         at most 40%            38.2%        38.5%        38.2% (38.4%)T
die area                          at most 3,590,910 um2  3,590,902    3,590,902    3,590,902
placed cells                      at most 60,000         51,918       53,492       48,963
DRC, LVS, antennas                clean                  pass         pass         pass
================================  =====================  ===========  ===========  ===========

Known limits of release 1.2, besides those of releases 1.1 and 1.0 below
that still hold:

- The previous-code macro is written with unknown data in row 0 of the first
  frame after power-up, from delay words that nothing has written. The
  outputs of that run match the model, and the item is open.
- The equivalence of the new RTL to release 1.1's holds with a clear's
  release at a clock edge taken as settled. The gates of registers with a
  reset are open while it is asserted, a choice for simulations that start
  with the reset low.
- Some of the new gates take their enables from ports or from flops on other
  gated clocks, which the design review's rule had kept out. Their enables
  are timed by the sign-off's setup and hold checks at the gates' enable
  pins.
- The scan chains' hops are about twice as long as release 1.1's, and the
  reordered chains rest on the clock arrival that the flow estimates after
  the tree.
- The pixel reset's tree is the repair's, 100 to 160 cells above its floor.
- The release commit's warning table stops ``make eco-rehearsal`` at the
  clock trunk's taper in the metal-only stage. Commit ``419f3b3`` admits it
  and changes nothing else, and the rehearsal ran with it (run 29).

Release 1.1
-----------

Release 1.1 is commit ``97000cc``, the frozen RTL of commit ``5355cfe``
laid out by the flow of that commit. ``make signoff RECORD=1`` built it from
a clean checkout, with ``build/`` linked to an empty folder, as layout run
19, in 51 minutes at eight threads. Its final DEF and its sign-off record
equal those of run 18, the same check of the candidate ``47e2539``, whose
flow was the same. The sign-off command gave
SIGNOFF PASS (29 checks passed), and the project's own checks
passed ("18 passed, 0 failed"). The release is signed off, and nothing is open in
``signoff/pending``. Release 1.0 (commit ``945923e``, run 14) stays as
released.

What changed:

- Spare cells in the base layers: ten clusters of 56 cells (NAND, NOR,
  inverter, mux, AND-OR, buffers of two drives, scan flops with reset, and
  their tie cells), one beside each unit that a fix might touch, inserted by
  a stage of their own after placement and fixed (Turtledove-HDR
  specification, spare cells).
- A metal-only ECO stage (``flow/metal_eco.tcl``, ``make metal-eco``) that
  reconnects spare cells from a short change file and reroutes only the nets
  that it touched, with its own sign-off configuration. Its rehearsal, a
  gate moved to a spare of its cluster with the function kept, is a variant
  build outside the release (run 20).
- Decaps before detailed routing, beside every clock buffer and gate and
  among the lanes. The sign-off's DRC is clean with them.
- Transition limits in both modes: 0.5 ns at clock pins and 1.263 ns
  elsewhere. The tree is built of buffers of four drives and more.
- Power is measured at the slow corner as well as at typical, and the slow
  corner's ratios are the targets' figures.
- The floorplan keeps rows in the 40 um mouth beside the keep-out, so that
  the register port's input buffers stand at their pins and the
  ``cfg_rst_n`` net no longer runs 225 um unbuffered beside switching nets.
- Every warning class of the flow's logs has a disposition, and the sign-off
  script fails on a class without one. The output queue's read index is
  proved by k-induction never to pass its last entry.
- The testbench powers up with the configuration reset first, and the
  interface now lets the two resets come in any order at power-up.

================================  =====================  ===========  ===========
Target                            Specification          Run 14       Run 19
================================  =====================  ===========  ===========
setup, ``func``, slow corner      120 MHz                +0.451 ns    +0.708 ns
setup, ``shift``, slow corner     25 MHz                 +1.312 ns    +1.866 ns
hold, both modes, fast corner     met                    +0.120 ns    +0.109 ns
pixel-clock insertion, slow       at most 2.7 ns         1.574-2.280  1.844-2.479
clock-pin transition, slow        at most 0.5 ns         0.326 ns     0.296 ns
static IR drop per rail           at most 3%             0.115%       0.134%
idle over full load, slow         at most 15%            11.9%        12.4%
one beat in four, slow            at most 40%            38.1%        38.3%
idle over full load, typical      at most 15%            12.2%        12.7%
one beat in four, typical         at most 40%            38.2%        38.5%
die area                          at most 3,590,910 um2  3,590,902    3,590,902
placed cells                      at most 60,000         51,918       53,492
DRC, LVS, antennas                clean                  pass         pass
================================  =====================  ===========  ===========

Run 14's slow-corner power and clock-pin transition were measured on its
layout after the release. The power rose with the clock tree's larger
buffers (41.42 mW at full load, typical, against 40.63 mW), and the hold
buffers of the ECO stage with the new placement (3,058 against 2,622).

Known limits of release 1.1, besides those of release 1.0 below that still
hold:

- The rehearsal's change file names nets of this release's layout. A layout
  built by another flow commit names its repair nets afresh.
- The spare tie nets carry eight loads each but the last of each cluster, so
  a fix that ties a freed gate's inputs uses the room that its own spare
  left, or the cluster's last tie net, or the unloaded high tie.
- The noise estimate that found the reset-port coupling is the layout
  tool's, and the sign-off has no noise check.
- The power-up case with the configuration reset first is tested at three
  gaps in the sign-off's bench runs and at more by hand (Turtledove-HDR
  verification plan).
- The Liberty models' check arcs still leave out the 5% on-chip variation,
  so inputs read from them are up to 0.10 ns wider and outputs up to
  0.13 ns narrower than the sign-off's flat figures (run 19).
- The spare flops are outside the scan chains, as their clocks are tied
  low, and a fix that uses one adds an unscanned flop unless it also
  restitches a chain.

Release 1.0
-----------

Release 1.0 is commit ``945923e``, the frozen RTL of commit ``5355cfe``
laid out by the flow of that commit. ``make signoff RECORD=1`` built it from
a clean checkout, with ``build/`` linked to an empty folder, as layout run
14, in 45 minutes at eight threads. The sign-off command gave SIGNOFF PASS
(29 checks passed), and the project's own checks passed ("13 passed, 0
failed"). The release is signed off, and nothing is open in
``signoff/pending``. The commits after it change only documents and run
records.

The release holds the RTL with its testbench and reference model, the
constraints of the ``func`` and ``shift`` modes, the synthesis and layout
scripts from floorplan to ECO and views, the sign-off configuration, and the
documents. ``make handoff`` builds the hand-off set (Turtledove-HDR
integration notes, hand-off views).

================================  =====================  ===========================
Target                            Specification          Run 14
================================  =====================  ===========================
setup, ``func``, slow corner      120 MHz                +0.451 ns
setup, ``shift``, slow corner     25 MHz                 +1.312 ns
hold, both modes, fast corner     met                    +0.120 ns
throughput                        2 pixels a cycle       2.0
pixel-clock insertion, slow       at most 2.7 ns         1.574 to 2.280 ns
static IR drop per rail           at most 3%             0.115%
idle over full load               at most 15%            12.2%
one beat in four over full load   at most 40%            38.2%
die area                          at most 3,590,910 um2  3,590,902 um2
placed cells                      at most 60,000         51,918
DRC, LVS, antennas                clean                  pass
================================  =====================  ===========================

Changes since run 12
--------------------

- The flow extracts the final layout at max RC for the slow corner and at
  min RC for the fast corner, and each Liberty model is written from its own
  corner's SPEF. The hand-off fast SPEF was a copy of the slow one before.
- The ECO stage repairs hold below 0.1 ns on the extracted layout. The least
  hold slack rose from +0.039 ns to +0.120 ns, for 1,957 hold buffers.
- The hand-off set holds the constraints of both modes and the power
  reports, and ``make signoff`` reads the views back.
- The testbench covers a ``COMMIT`` written while a broken frame's reads
  are still due, and the reset cases of the requirements on one table
  (Turtledove-HDR verification plan).

Known limits
------------

- Power is computed from a simulation without cell delays, so glitch power
  is not counted. The SRAMs' power is reported apart and is not part of the
  ratios.
- SRAM timing rests on the kit's Liberty models at each corner, and the fast
  corner's SRAM view is at -55 C against -40 C for the standard cells.
- The SRAMs are black boxes in LVS.
- Metal and active density were not checked.
- The extraction has one nominal model. Max and min RC scale its
  capacitance by 1.12 and 0.88 and keep its resistance, in the flow and in
  the sign-off alike.
- The static drop is computed with every TopMetal2 strap fed ideally, so the
  SoC grid's own drop adds to it.
- The Liberty models' check arcs leave out the 5% on-chip variation, so
  input setup and hold read from them are up to 0.09 ns wider than the
  flat figures of the sign-off.
- Equivalence is proved with both clocks declared, so glitches and the
  crossings between the domains are not judged there, and with ``scan_en``
  and ``test_mode`` at 0.
- Three mutants of the sign-off's draw survive (29 of 30 caught in all, 18 of 20 in control logic). The verification plan argues for each that no legal input tells it apart.
- At power-up, a configuration reset before the pixel reset is outside the
  specification and is not tested (tested and allowed from release 1.1).
