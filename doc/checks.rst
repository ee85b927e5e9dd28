Turtledove-HDR equivalence, scan and reset checks
=================================================

Seven checks of the project's own cover what the sign-off run does not: the
equivalence of the last netlist of the CI flow with the RTL, a shift through
every scan chain of the layout's netlist, a four-state simulation of the
resets, a four-state probe of the SRAM pins from power-up, a monitor of the
previous-code words that the row cache leaves unwritten, the disposition of
every warning in the flow's logs, and a proof that the output queue's read
index stays within its entries. Each is a make target with a negative test
beside it, which passes only when the check rejects a netlist or RTL copy
that has been broken on purpose. The tool commands behind them are listed on
the tools page.

The checks read one layout with its own RTL, constraints and testbench,
which ``CHECKED`` selects: the speed grade ``turtledove_hdr_140``, laid out
from ``rtl/`` on the main line (``CHECKED=140``, the default), or release
1.3, rebuilt from its release trees (``CHECKED=release``). The checks of
release 2.0 are those of its own tree (the 4K derivative, below).

==========================  ================================  ===============================  ========
Target                      Design under check                Negative test                    Run time
==========================  ================================  ===============================  ========
``equivalence``             global-placement netlist          ``equivalence-selftest``         15 s
``scan-shift``              final routed netlist              ``scan-shift-selftest``          3 s
``reset-xcheck``            RTL and final routed netlist      ``reset-xcheck-selftest``        1 s
``sram-xcheck``             final routed netlist, one case    ``sram-xcheck-selftest``         10 s
``prev-code-check``         RTL, the twelve testbench runs    ``prev-code-check-selftest``     11 s
``check-release-warnings``  logs of every stage of the flow   ``check-warnings-selftest``      1 s
``prove-output-queue``      output stage RTL                  ``prove-output-queue-selftest``  1 s
==========================  ================================  ===============================  ========

The simulation checks run the clocks at the periods of the layout under
check. The reset check, the SRAM check and the previous-code check give the
testbench the period of ``pix_clk`` from the checked design's description as
``+period_ns``. The scan shift runs both clocks at the period that the shift
mode's constraints of the checked layout give ``pix_clk`` and ``cfg_clk``,
40 ns (25 MHz) in every part (Turtledove-HDR specification, clocks and
modes). Each testbench, monitor or probe measures the time between rising
edges of the clock that it watches and prints it, and the check fails when
its source gives no period, when the run reports none, or when the two
differ by more than 0.1%. The testbenches resolve 1 ps, so 8.333 ns runs as
two halves of 4.167 ns and is reported as 8.334 ns.

===================  ===========================  ===========================  ===============  ===================
Target               Clock measured               Period taken from            ``CHECKED=140``  ``CHECKED=release``
===================  ===========================  ===========================  ===============  ===================
``scan-shift``       ``pix_clk`` and ``cfg_clk``  ``shift.sdc`` of the layout  40 ns            40 ns
``reset-xcheck``     ``pix_clk``                  design description           7.142 ns         8.333 ns
``sram-xcheck``      ``A_CLK`` of every SRAM      design description           7.142 ns         8.333 ns
``prev-code-check``  clock of the row cache       design description           7.142 ns         8.333 ns
===================  ===========================  ===========================  ===============  ===================

The reset check keeps ``cfg_clk`` at its 20 ns, which is the same in every
part. Before the checks took their period from the design, the reset and
SRAM checks ran the speed grade at the testbenches' 8.333 ns. On the
speed grade's layout of run 49 they give:

===================  ==================================================  ====================================
Target               At 7.142 ns                                         At 8.333 ns (run 49)
===================  ==================================================  ====================================
``reset-xcheck``     380 samples after reset, none unknown, on the RTL   340 samples, none unknown
                     and on the netlist
``sram-xcheck``      16,863 edges a macro, 23 before the reset ends,     15,146 edges, 19 before the reset
                     none with an unknown pin                            ends, none with an unknown pin
``prev-code-check``  12 runs, 129,448 uses checked                       ran at 7.142 ns already, the same
``scan-shift``       chains of 1,465, 1,466 and 81 flops, 48 of 48 bits  the same, also at 40 ns
===================  ==================================================  ====================================

Release 1.3 keeps 8.333 ns, and its figures in the sections below are
unchanged.

Run times are for the checks alone at three threads, after the flow has
built its netlist. The flow through global placement adds about 25 s, and
the negative equivalence test takes about 90 s because the checker searches
until it finds the difference. Every check writes into
``build/checks_140/`` or ``build/checks_release/``.
A check that cannot run fails, as does one whose log has no result line
(missing tool or file, crash, time-out).

Equivalence
-----------

``make equivalence`` writes the netlist of the global-placement database of
the main line's layout, with the scan chains stitched, and proves it equal
to the RTL. The reference is
written from the files of the RTL list, and the inner stages of the same
synthesis run guide the proof. The claim is sequential: from any power-up of
the netlist, its outputs follow those of some power-up of the RTL on every
cycle, with registers matched by behaviour rather than by name. The six
SRAMs are compared at their pins.

The check holds ``scan_en`` and ``test_mode`` at 0 and leaves ``scan_out``
out of both designs, because the RTL drives it low and the netlist drives
it from the chain ends gated by ``scan_en``. Both clocks are declared, so
pulses on clocks and resets and the crossings between the domains are not
judged. The reference holds unknown values where the output FIFO would be
read past its 23rd entry, which its wrapping pointer never does, and in the
default arms of its multiplexers that no select reaches. Any value of the
netlist may match such an unknown. Only an exit status of 0 passes.

``EQUIVALENCE_NETLIST`` selects another netlist. The placed netlist and the
final routed netlist were also proved equal, in about 20 s each. A routed
database whose clock tree had joined the six SRAM clock pins to gated clock
nets was rejected, with the difference reported at their ``A_CLK`` pins.

Scan shift
----------

``make scan-shift`` simulates the netlist named by ``SCAN_NETLIST`` (by
default the final routed netlist) in shift mode. ``test_mode`` and
``scan_en`` are 1, both resets are released, and ``pix_clk`` and
``cfg_clk`` run in phase at the shift period, 40 ns. Every ``scan_in`` receives the same 48-bit
pattern: 16 alternating bits, a walking one in 16 zeros and a walking zero
in 16 ones. After the chain's length in clock edges, which is taken from the
chain file that the clock-tree stage writes once it has ordered the chains
again (``scan_chains_cts.txt``), the pattern must come out of the
matching ``scan_out`` bit for bit. Every bit passes through every flop of
its chain, so each flop is seen to shift both values and both transitions.
The chains of release 1.3's layout are these:

=======  =========  ======
Chain    Clock      Flops
=======  =========  ======
0, 1     pix_clk    1,449
2        pix_clk    1,450
3, 4     pix_clk    1,449
5        pix_clk    1,450
6        pix_clk    1,449
7        pix_clk    1,450
8        cfg_clk    81
=======  =========  ======

The cells are simulated with delay-free models written from the slow-corner
Liberty, in which flops load by non-blocking assignment. Buffers and clock
gates on a clock path then cannot race the data of the chain, whatever order
the simulator takes within a time step. The kit's primitive-based models
gave the same result on the routed netlist. The Liberty has no function for the clock gate, so the
testbench brings a latch-and-AND model of ``sg13g2_slgcp_1``. The SRAMs use
the kit's functional models.

Reset check
-----------

``make reset-xcheck`` runs the same testbench on the RTL and on the final
netlist of the checked layout, in four states from an unknown start. Both
clocks run at their functional periods, out of phase, ``pix_clk`` at the
period of the checked design. Both resets go from unknown to low
before the first clock edge, stay low for the minimum length of 160 ns and
are released together between clock edges. The inputs are idle: every valid,
``reg_req`` and every ready input is 0, ``test_mode``, ``scan_en`` and
``scan_in`` are 0, and the payloads that a valid or request qualifies are
unknown. For 2 us after the release, each control output is sampled at every
falling edge of its clock and must be 0 or 1.

=========  ==========================================================================
Clock      Control outputs
=========  ==========================================================================
pix_clk    ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``,
           ``m_axi_arvalid``, ``m_axi_rready``, ``m_axi_awvalid``, ``m_axi_wvalid``,
           ``m_axi_wlast``, ``m_axi_bready``, ``scan_out[7:0]``
cfg_clk    ``reg_ack``, ``scan_out[8]``
=========  ==========================================================================

The resets are asserted before the first clock edge because the RTL's
assertions are disabled by a low reset but not by an unknown one, and one
of them fires on the first edge while the reset is still unknown. The
netlist run uses the kit's cell models without timing, which keep an
unknown reset pessimistic. ``XCHECK_NETLIST`` selects another netlist, and
the synthesized netlist also passes.

SRAM pins from power-up
-----------------------

``make sram-xcheck`` runs the ``resets`` case of the checked layout's
top-level testbench on the reset check's netlist (``XCHECK_NETLIST``, the
final netlist of the checked layout), in four states from power-up, with
the same cell models and the SRAMs' functional models.
``SRAM_XCHECK_CASE`` selects another case. Both resets are held low together
for exactly 160 ns, and the case then sets up the block and runs its frames,
with pixel resets in mid-traffic. A probe is bound to each of the six macros.
At every rising edge of the macro's clock, which is ``pix_clk``, it takes
the values that the pins held before the edge. The edge fails in any of
these cases:

* the macro may be enabled (``A_MEN`` not 0, and ``A_WEN`` or ``A_REN`` not
  0) while one of these three pins is unknown,
* the macro may be enabled while a bit of ``A_ADDR`` is unknown,
* the macro may be written (``A_MEN`` and ``A_WEN`` not 0) while a bit of
  ``A_DIN`` or ``A_BM`` is unknown,
* ``A_BIST_EN`` is not 0.

An unknown enable counts as an access, because the functional model ignores
such an access and the macro need not. The probe also takes the shortest
time between two rising edges of the macro's clock as its period, which must
be that of ``pix_clk`` in the design description. The check also fails when the run
ends without the testbench's result or without a summary for every macro of
the netlist, when a macro sees no edge or no read and write after the first
release of the pixel reset, and when the testbench fails. It prints for each
macro the edges, the reads and writes after reset and the edges with an
unknown pin, followed by the first five such edges with their pins. The
reset check's own testbench does not serve here, because its idle inputs
enable no macro at all.

======================  ======  ===========  =====  ======  ===========
Macro                   Edges   Before the   Reads  Writes  Unknown pin
                                reset ends
======================  ======  ===========  =====  ======  ===========
``u_prefetch_low``      15,050  19           923    982     0
``u_prefetch_high``     15,050  19           923    982     0
``u_acc_delay_low``     15,050  19           1,051  920     0
``u_acc_delay_high``    15,050  19           1,051  920     0
``u_pixcode_delay``     15,050  19           1,051  910     0
``u_prev_code``         15,050  19           1,051  728     0
======================  ======  ===========  =====  ======  ===========

The check passes on the final netlist of release 1.3 and on the synthesized
netlist of its RTL. The previous code row takes no write in read row 0
(Turtledove-HDR specification, row caches), so it is written 192 times less
than the accumulator delay rows. On releases 1.1 and 1.2 the check failed:
``u_prev_code`` was written with unknown ``A_DIN`` at 32 edges from
17,647.245 ns, the words of row 0 of the first frame, whose codes are read
from pixel and code delay words that no row has written since power-up
(Turtledove-HDR flow warnings, ``row-cache-power-up``).

Previous-code words
-------------------

The words that the previous code row no longer writes in read row 0 keep
older contents, unknown after power-up. ``make prev-code-check`` runs the
twelve runs of the top-level testbench on the RTL in four states, with a
monitor bound to the row cache that tags every previous-code and pixel and
code word with the frame and row of its last write, follows each read into
its read entry, and asserts at every admitted beat that the motion window
takes row 0's codes in input row 1 and, from row 2 on, a word written in the
previous read row of the same frame. Codes that row 0 takes from stale words
are marked through the window, and no motion bin of a blend may depend on
them (Turtledove-HDR verification, previous-code row). All twelve runs
pass, with 86,484 uses of a previous-code word checked.

Warnings and the output queue index
-----------------------------------

``make check-warnings`` reads the log of every stage that the make files
write, from synthesis to the views and the GDS merge, and holds each warning
class to its disposition in the flow's warnings table (``tools/warnings.rst``,
with its patterns in ``tools/warnings.toml``). It fails on a class without a
disposition, on a line outside the instances that the disposition names, on
more lines than it covers, on a missing log and on a log of an unknown stage.
``STAGES=ci`` limits it to synthesis through global placement, as CI runs it.
``make check-release-warnings`` checks the release: the synthesis of its RTL,
every stage of its start layout (release 1.2 rebuilt) and the ECO, GDS and
view stages of its own folder.

One disposition, that the output queue never reads past its 23 entries,
rests on ``make prove-output-queue``: a k-induction proof with SymbiYosys
and z3, at depth 6, that ``read_index`` of ``hdr_output_stage`` stays at 22
or below from reset. Its negative test moves the wrap to 23 and must see the
induction fail.

Negative tests
--------------

=================================  ================================================  =====================================
Target                             Broken input                                      Seen
=================================  ================================================  =====================================
``equivalence-selftest``           the first ``sg13g2_nand2_1`` of the netlist made  exit 1, difference at ``s_axis_tready``
                                   a ``sg13g2_nor2_1``
``scan-shift-selftest``            scan input of the middle flop of chain 3 tied     chain 3 matched 24 of 48 bits, the
                                   low                                               other eight all 48
``reset-xcheck-selftest``          RTL copy without the reset value of               240 unknown samples of
                                   ``m_axis_tvalid``                                 ``m_axis_tvalid`` (280 at 7.142 ns)
``sram-xcheck-selftest``           netlist copy with the reset input of the flop     unknown enable at 4.167 ns at both
                                   of ``u_row_cache.delay_write`` tied high          accumulator delay macros and
                                                                                     ``u_prev_code``
``prev-code-check-selftest``       RTL copy whose motion window takes the            the monitor fails in 12 of 12 runs,
                                   previous-code word in input row 1 too             20,069 failures
``check-warnings-selftest``        a class unknown to the table, a missing log,      each rejected with the line that
                                   FLOW-064 at another register, one PDN-0110 line   names it
                                   too many, a log of an unknown stage
``prove-output-queue-selftest``    wrap of the read index moved to 23                induction failed on the bound
=================================  ================================================  =====================================

The negative tests of the scan shift, the reset check, the SRAM check and
the previous-code check also put a 10 ns clock on the testbench ahead of the
check's own period, on the intact netlist or RTL, and the check must reject
the run with the period that it saw. The previous-code check does this on
its ``saturation`` run alone.

Each negative test passes only when its check ran to a result and rejected
the broken input. A run that cannot start or ends without a result fails it.
The SRAM check's negative test passes only on an unknown enable, which the
intact netlist does not show.

Released layouts
----------------

Make rebuilds each released layout from its release commit's own tree,
taken from the repository's history into the build folder, and holds what
it builds to the released SHA-256 checksums. A file that differs stops the
build with a line that names it and says that it is not the released one.

=======  ===========================================  ==========================  =================================
Release  Built by                                     Files held to a checksum    Negative test
=======  ===========================================  ==========================  =================================
1.3      ``make release-1.3``: release 1.2's tree     start DEF, synthesized      ``release-checksum-selftest``
         and make, then the change in metal by        netlist, final DEF
         release 1.3's tree
2.0      ``make release-2.0``: the tree of            synthesized netlist,        ``release-2.0-checksum-selftest``
         ``02848ee`` and its own make, hand-off set   final DEF
         and power included
3.0      ``make release-3.0``: the tree of            synthesized netlist,        ``release-3.0-checksum-selftest``
         ``be14630`` and its own make, hand-off set   final DEF
         and power included
=======  ===========================================  ==========================  =================================

``release-checksum-selftest`` moves one cell of release 1.2's final DEF by
one site. ``release-2.0-checksum-selftest`` changes the first
``sg13g2_nand2_1`` of release 2.0's synthesized netlist into a
``sg13g2_nor2_1`` and moves one cell of its final DEF by one site, and
``release-3.0-checksum-selftest`` does the same to release 3.0. Each
passes only when every changed file differs from the built one and the
checksum test rejects it with that line.

Release 3.0 is the speed grade ``turtledove_hdr_140`` of run 49. Its tree
builds it with ``make handoff`` at eight threads, the thread count at
which the released layout repeats exactly, on the cores that ``CORES``
names, or on the tree's own default set. ``make release-3.0-TARGET`` runs
``TARGET`` by that tree's own make with ``CHECKED=140`` on the layout in
``build/release_3_0/build/turtledove_hdr_140``. ``make release-3.0`` took
166 s on seven cores, and both files matched their checksums.

The 120 MHz respin of ``rtl/`` at its defaults is retired, and with it its
layout, its checks (``CHECKED=respin``) and ``make equivalence-release``,
which proved ``rtl/`` at its defaults equal to release 1.3's RTL after
synthesis (Turtledove-HDR specification, speed grade for 1080p120). The
speed grade takes the respin's place on the main line, and its warnings are
held by ``make check-140-warnings``.

Release 3.0's views
-------------------

The SoC is timed against the views of release 3.0, so the speed grade on
the main line must keep every pin where it was, and its mean ``pix_clk``
arrival within 0.15 ns of release 3.0's at the slow and fast corners with
no pin reached later than the 2.7 ns insertion cap. Three checks hold the main line's
layout and hand-off set to tables of release 3.0 in
``tests/cases/release_3_0_views``. ``scripts/views_reference.py`` writes
the tables from the hand-off set that ``make release-3.0`` builds and from
the ``pix_clk`` arrival that ``scripts/measure_clock_arrival.tcl`` measures
on its routed layout. ``make release-3.0-views`` writes them again from that
build and fails on any difference from the committed tables.

=======================  ===============================================  =============================
Target                   Compared with release 3.0                        Fails where
=======================  ===============================================  =============================
``check-pins``           the hand-off LEF: macro name and size, the set   any shape, layer, direction,
                         of pins, and each pin's rectangles with their    use or the size differs, or
                         layers, direction and use                        a pin is missing or added
``check-port-timing``    every timing table of the slow and fast          an arc or port is missing or
                         Liberty models: setup and hold constraints at    added; an arc whose worst
                         inputs, early and late clock-to-output delays    value moved by more than
                         at outputs and the clock-tree paths at the       0.15 ns is listed
                         clock pins, as the worst value of each table
``check-clock-arrival``  mean ``pix_clk`` arrival at flop and at SRAM     a mean moved by more than
                         clock pins at the slow and fast corners, from    0.15 ns, or a pin is reached
                         the final DEF and its own extraction             later than 2.7 ns
=======================  ===============================================  =============================

The worst value of a table is its largest, except for the early delays of
an output and the early clock-tree path, where it is the smallest. Checks
of the clock waveform (minimum period and pulse width) and transitions are
not compared. Port timing follows the placement of each port's registers,
which any new layout moves, and the sign-off holds every port path to the
specification's budgets, so the port check lists every arc that moved by
more than the arrival tolerance of 0.15 ns, for the integration notes,
and fails only where a port or an arc is missing or added. The port
check prints the largest changes at each corner, and the arrival check
the pins, mean, earliest and latest arrival of each kind of sink. Spare
flops, whose clock pins are tied low, are not sinks.

On run 49's layout all three pass with every figure unchanged: 545 pins
of 586 rectangles, 2,082 arcs of 522 ports at each corner, and these
arrivals.

======  ======  ======  ========  ===============
Corner  Sinks   Pins    Mean      Range
======  ======  ======  ========  ===============
slow    flops   11,724  2.080 ns  1.866-2.355 ns
slow    SRAMs   6       1.476 ns  1.386-1.570 ns
fast    flops   11,724  0.883 ns  0.794-1.007 ns
fast    SRAMs   6       0.643 ns  0.597-0.690 ns
======  ======  ======  ========  ===============

=================================  =================================================  ==============================
Negative test                      Broken input                                       Seen
=================================  =================================================  ==============================
``check-pins-selftest``            ``s_axis_tvalid`` moved along the west edge by     both pins named, 2 faults
                                   one Metal3 track (0.42 um), ``m_axis_tvalid`` on
                                   Metal5 instead of Metal3
``check-port-timing-selftest``     both models without the setup arc of               both constraint tables missing
                                   ``m_axi_arready``, with the late delays of         at each corner, 4 faults, and
                                   ``m_axis_tvalid`` raised by 0.3 ns, against        both delays listed as moved
                                   tables of the views they were made from            by +0.300 ns
``check-clock-arrival-selftest``   a table of the layout's own arrivals, every one    all four means moved by
                                   0.2 ns later                                       -0.200 ns, 4 faults
=================================  =================================================  ==============================

The bad views are written by ``tests/cases/bad_views/make_moved_views.py``.
The speed grade's floorplan places every signal pin from
``flow/pins_140.tcl``, which ``scripts/freeze_pins.py`` writes from release
3.0's final DEF, because the pin placer follows the netlist and moved 516 of
the 545 pins of the first release 3.1 layout (run 54). ``make
release-3.0-pins`` writes the file again from the release-3.0 build and
fails on any difference.
Each check takes about a second, and the arrival check about 7 s with its
two sessions of the layout tool. They are defined for ``CHECKED=140``
alone, and a missing view, table or measurement fails
the check.

Speed grade's testbench
-----------------------

The speed grade's testbench and DRAM model are generated from the released
ones by ``tb/make_bench_140.py`` (Turtledove-HDR verification, speed grade for
1080p120). ``make check-bench-140`` generates both again and compares them
with the committed copies. It holds the testbench to the released testbench
with its ``dut`` module changed and the 4K testbench's release check of the
configuration port inserted, and the DRAM model to the released model with
its bounds on reads in flight raised. Every changed block must be found
exactly once in the released file, or the script stops. ``make
check-bench-140-selftest`` raises the latency bound of a copy of the
testbench from 18 to 19 and passes only when the check rejects the copy.
Both pass on the committed files.

The 4K derivative
-----------------

The checks of release 2.0 are those of its release tree, apart from the
power by group and unit and the cells by layout step, which this make runs
on the tree's layout with ``CHECKED=4k``. ``make release-2.0-TARGET`` runs
``TARGET`` by that tree's own make, with ``CHECKED=4k``, its eight threads and the sign-off reports of
``signoff/turtledove_hdr_4k.toml``, on the layout that the tree builds in
``build/release_2_0/build/turtledove_hdr_4k``. In that tree ``CHECKED=4k``
runs the checks on the derivative's layout, whose top ``turtledove_hdr_4k``
holds the core as ``u_core``, into ``build/checks_4k``. The scan and reset
testbenches instantiate the top that ``DESIGN_TOP`` names, and the SRAM
probe binds to the 1,024-word macros and follows the reset of the
derivative's testbench (``tb_4k``). The SRAM check runs that testbench's
own reset case, ``stalls_resets_4k``, whose frames are 4,096 pixels wide,
so that every word of every macro is addressed. ``make
release-2.0-check-4k-warnings`` holds the logs of every stage of the
derivative to the warnings table. The previous-code check and the row
cache's write-delay check run the
derivative's testbench (``tb_4k``) and its twelve runs, with monitors that
take their widths from the row cache (Turtledove-HDR verification,
derivative for 4K frames). The equivalence of its
netlists is left to the sign-off's own check.

The figures come from the final routed netlist of the derivative's layout,
which release 2.0 keeps, and from its RTL. Every check and its negative test
passed.

=======================  ==========================================================
Check                    Result on the derivative
=======================  ==========================================================
``scan-shift``           nine chains: 0, 2, 4, 6 of 1,453 flops and 1, 3, 5, 7 of
                         1,454 on ``pix_clk``, 8 of 81 on ``cfg_clk``, 48 of 48
                         bits each
``reset-xcheck``         20 control outputs, 340 samples after reset, none unknown,
                         on the RTL and on the netlist
``sram-xcheck``          six macros, 129,209 edges each, none with an unknown pin
``check-4k-warnings``    18 stages, every class disposed of
=======================  ==========================================================

=====================  =======  ===========  ======  ======  ===========
Macro                  Edges    Before the   Reads   Writes  Unknown pin
                                reset ends
=====================  =======  ===========  ======  ======  ===========
``u_prefetch_low``     129,209  19           21,933  23,916  0
``u_prefetch_high``    129,209  19           21,933  23,916  0
``u_acc_delay_low``    129,209  19           28,076  21,932  0
``u_acc_delay_high``   129,209  19           28,076  21,932  0
``u_pixcode_delay``    129,209  19           28,076  21,922  0
``u_prev_code``        129,209  19           28,076  13,741  0
=====================  =======  ===========  ======  ======  ===========

The negative tests rejected their broken inputs as on the 1080p part:
chain 3 cut in its middle matched 24 of 48 bits, the RTL without the reset
of ``m_axis_tvalid`` gave 240 unknown samples, and the netlist with the reset
of ``u_core.u_row_cache.delay_write`` tied off gave an unknown enable at
4.167 ns at both accumulator delay macros and ``u_prev_code``. The warning
check's negative test also appends a PDN-0110 line of the 1080p part's
power grid to the derivative's log, which must fail as a class without a
disposition for the derivative.

Whole sign-off
--------------

``make signoff`` signs off three layouts in turn, and ``make signoff-1.3``,
``make signoff-2.0`` and ``make signoff-140`` each one of them
(``scripts/signoff.sh``). Each layout is built with its hand-off set and
power reports, judged by the sign-off command with its configuration, and
then checked by the project's own checks on the same layout. Every step
runs, and the run fails if any step fails.

========================  ====================================  =====================================================
Layout                    Built by, configuration               Checks of its own beside the common ones
========================  ====================================  =====================================================
release 1.3               ``make handoff CHECKED=release``,     warnings of the release, start checksum test, power
                          ``signoff/turtledove_hdr.toml``       by group and unit, cells by layout step, GDS
                                                                comparison with release 1.2
release 2.0               ``make release-2.0``,                 checksum test, warnings, row-cache write delay,
                          ``signoff/turtledove_hdr_4k.toml``    floorplan check of the 4K part, power by group and
                                                                unit, cells by layout step
``turtledove_hdr_140``    ``make handoff``,                     output queue proof, row-cache write delay check and
                          ``signoff/turtledove_hdr_140.toml``   proof, negative equivalence test, floorplan check,
                                                                warnings, SRAM access, pins, port timing and clock
                                                                arrival against release 3.0, port paths, power by
                                                                group and unit, cells by layout step
========================  ====================================  =====================================================

The common checks are the hand-off views read back, the cells by unit, the
scan shift, the reset check, the SRAM pins from power-up, the previous-code
check, the keep-out, the TopMetal2 spacing, the clock tree, the decaps and
the shift-mode power. Every check in either list runs with its negative test
where it has one, and release 2.0 runs the common checks by its own tree.

Not covered
-----------

The equivalence check says nothing about test mode, the scan paths or the
scan outputs, which the scan shift covers only in shift. Glitches on clocks
and resets, and the crossings, are left to the sign-off's clock-domain
check. The scan shift is a zero-delay simulation, so shift timing is left to
the sign-off's timing in the ``shift`` mode, and it neither captures nor
measures fault coverage. The reset check covers both resets together from one
start, with idle inputs and in functional mode. Each reset alone, resets in
mid-traffic, random start states and the first access after a reset are
runs of the top-level testbench. Data outputs (``m_axis_tdata``, the AXI
addresses and write data, ``reg_rdata``) are not checked for unknown values,
since they are qualified by a valid or an acknowledge. The reset check has
not been run on a netlist with parasitic delays. The SRAM check runs one
case from one start in functional mode, judges neither read data nor the
BIST inputs other than ``A_BIST_EN``, and has no delays either.
