Turtledove-HDR design review
============================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each fault below was shown with a concrete case,
and the plan and then the specification were fixed. Rows R1 to R9 come from
the first review of the plan and rows S1 to S5 from a second review of the
fixed plan. Rows T1 to T4 are faults that a test and measurements found
later, whose fixes changed the plan, and which were reviewed in the same
way. Rows D1 to D3 come from the review of the plan of the derivative for 4K
frames, ``turtledove_hdr_4k``, made with the requirements, the whole plan and
the released design's documents. Rows G1 to G3 come from the review of the
plan of the speed grade for 1080p120, ``turtledove_hdr_140``, made with the
requirements, the whole plan, the released design's documents, run records
and constraints, and the kit's SRAM data. Rows P1 to P4 come from the review
of the plan of release 3.1, the power recovery of the speed grade, made with
the requirements, the whole plan and the released speed grade's documents,
run records, testbench windows, cases and row-cache and input-stage RTL. The runs named in the last columns are those of the testbench
(Turtledove-HDR verification, runs), and the result is that of the latest
run against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 28 18 10

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - R1
     - Rows of 1,920 pixels at full rate. An output FIFO entry is held from
       admission until the beat leaves, 17 to 20 cycles, so a 16-entry FIFO
       admits 16 beats in 20 cycles (1.6 pixels a cycle). The 16-word
       write-back FIFO has about 10 words reserved and can never hold a
       16-beat burst.
     - high
     - Output FIFO of 24 beats, sized by the stated rule. Write bursts of 4
       beats, issued once all four words are buffered.
     - workload (``pixels_per_cycle``), backpressure
     - pass, 2.0000
   * - R2
     - Column ``2j+1`` needs the code of column ``2j+2`` from the next beat.
       With 14 lane cycles and 4 row-cache cycles, the even column leaves
       19 to 22 cycles after its beat, 22 at one beat in four.
     - high
     - Row-cache reads issued ahead of admission, 13 cycles from acceptance
       to the port, blend path one beat behind. The bound is stated for a
       next beat within 5 cycles, since no pairing of the two columns holds
       it through a longer pause.
     - every run (``max_latency_cycles``), workload one-in-four frame
     - pass, 17 at most
   * - R3
     - Three frames in one window include two frame changes with their flush
       passes, so the figure stays below 2.0 even with no stall.
     - high
     - Figure taken per frame from row 1 to the frame's last beat, lowest
       frame reported. A separate frame gap figure is checked against the
       1080p60 blanking.
     - workload (``frame_gap_cycles``)
     - pass, 1,045 cycles
   * - R4
     - Width 16. The first word of the pixel and code delay row is read back
       for the next row before its write lands, so columns 0 to 3 blend
       with stale codes. Every width below 24 fails.
     - medium
     - Widths are multiples of 4 from 64 to 1,920 and heights run from 2 to
       1,080. A frame with a setting out of range is dropped and a status
       bit is set.
     - limits (64, 1,920, height 2, eight out-of-range settings), tall
       (height 1,080)
     - pass
   * - R5
     - A read whose acknowledge has reached the first ``cfg_clk``
       synchronizer flop when ``pix_rst_n`` falls. The reset clears the read
       data, and ``reg_ack`` rises with a wrong value.
     - high
     - Superseded by S1. The register file acknowledges an access that it
       performed before the reset with the data it read, and holds one that
       it had not performed until it leaves reset.
     - reset_handshake (pixel reset 0 to 39 cycles into a read and a write)
     - pass
   * - R6
     - ``pix_rst_n`` pulsed in mid-frame. Both banks clear, and the next
       ``tuser`` starts a frame at DRAM address 0 with zero size, with no
       sign to software.
     - medium
     - ``ENABLE`` is cleared by the reset. While it is clear, or a setting is
       out of range, frames are accepted and dropped, no DRAM request is
       issued, and a status bit says why.
     - resets (``CONTROL`` reads 0, frame dropped with ``DROP_DISABLED``, no
       AXI request)
     - pass
   * - R7
     - Lane 0 processes an unsaturated pixel and then a saturated one. With
       the accumulator register gated by the saturation flag, the previous
       result is written out as the saturated pixel's value.
     - high
     - Only the blend multiplier's operand and product registers are gated
       by saturation. The result register after the hold multiplexer is
       gated by valid alone.
     - saturation
     - pass
   * - R8
     - The outer row of the north arm (about 270 nets) and the register port
       (81 nets) leave through one 80 um gap, 350 nets on 332 vertical
       tracks.
     - high
     - A 60 um gap between the columns of the arm and a mouth of at least
       60 um beside the keep-out, 500 tracks in all. The arm needs 1,980 um
       of die width, checked at the first synthesis.
     - global route of the first placement, floorplan check script
     - not run yet
   * - R9
     - With the blend path one beat behind, the last output beat of a row
       needs a slot of its own, and a bubble at every row end gives 960
       beats in 961 cycles.
     - high
     - The last output beat is completed in the next admission slot, the
       next row's first beat or the first idle cycle.
     - workload (rows back to back, and gaps after every beat of the
       one-in-four frame), backpressure (random input gaps)
     - pass
   * - S1
     - The plan's fix of R5 clears the acknowledge synchronizer
       asynchronously with the pixel reset. A reset that falls while the
       acknowledge is low and the request is high, or that releases in the
       middle of the return to zero, leaves the two sides of the four-phase
       handshake in different phases, and the port can hang.
     - high
     - ``pix_rst_n`` is synchronized into ``cfg_clk`` as a plain input, and
       the acknowledge synchronizer has no asynchronous clear. The
       handshake completes across the reset.
     - reset_handshake (pixel reset in each cycle of a read and a write)
     - pass
   * - S2
     - Widths that are not a multiple of 16 pixels, for example 68. The last
       write burst of a row waits for four words that never come, and the
       row end is never written.
     - high
     - The last burst of a row has the remaining 1 to 3 beats, and the last
       read burst the remaining ``(W / 4) mod 16`` beats.
     - limits (widths 68, 72 and 76), backpressure (width 200)
     - pass
   * - S3
     - Software writes a new frame size and base address while a frame runs.
       A frame that starts between the two writes copies half of the group
       and writes the buffer at the wrong place.
     - high
     - Settings are copied only after ``COMMIT`` is written, and ``COMMIT``
       is cleared by the copy. A write in the same cycle as the copy lands
       after it.
     - settings (half group, group in mid-frame, writes near the copy)
     - pass
   * - S4
     - A configuration reset during a write. The crossing registers of the
       address and data clear while the request is still seen in the pixel
       domain, and the write lands at address 0 (``CONTROL``) with the wrong
       data.
     - high
     - The crossing registers have no reset and are loaded only when a
       request starts, so an abandoned write is performed once with the
       requester's address and data or not at all.
     - reset_handshake (configuration reset in each cycle of a write, seven
       other registers checked), resets (configuration reset during a
       write in mid-frame)
     - pass
   * - S5
     - A short frame, one row fewer and then the next frame's ``tuser``. The
       block waits for rows that never come, blends nothing and stalls the
       next frame.
     - high
     - The malformed-frame recovery of the interface description: the frame
       ends at its ``k`` complete rows, the last one blended with the
       received part of the partial row, and the ``tuser`` beat starts the
       next frame.
     - malformed (short frame, ``tuser`` in mid-frame, ``tlast`` early and
       late, no ``tuser``)
     - pass
   * - T1
     - Found by a test after the fixes above. A 68-pixel frame at full rate
       with an 88-cycle read latency. Each row is a burst of 16 words and one
       of 1, so four bursts in flight hold as few as 34 words, where 88
       cycles at one word every two cycles need 44. The frame runs at 1.61
       pixels a cycle, and latency reaches 39 cycles.
     - high
     - Reads in flight are limited to 64 words in at most eight bursts.
     - throughput (widths 68, 76, 84, 96 and 200 beside 160, 224 and 480)
     - pass, 2.0000
   * - T2
     - Found by the power measurement of the first routed layout. At idle,
       1,302 flops still see the clock and the clock tree has to reach each
       of them, so idle power is 19.1% of full load against 15%, and one
       beat in four 43.0% against 40%.
     - high
     - The reader's data, address and count registers, the writer's
       address registers, the output data register and the row-cache
       address registers are clock-gated by enables that are flops (586
       flops behind 13 more gates).
     - power measurement on the routed layout
     - see the run records
   * - T3
     - Found by the power split of release 1.1's layout. With the clock
       trees behind the gates built to their fanout floor, full load fell
       to 26.9 mW at the slow corner while the power that runs in every
       window stayed, and one beat in four reached 40.0% (40.4% typical).
       The 560 flops that no gate clocked drew 1.05 mW of their own at idle
       and about as much of the tree.
     - high
     - Ten more gates clock 157 of them, the skid buffer, the input
       counters, the output queue's and writer's one-hot selects and five
       row-cache pointers, by exactly the condition under which they load.
       Some of these enables come from ports or from flops on other gated
       clocks. The sign-off times each as a setup and hold check at the
       gate's enable pin.
     - all runs; power measurement on the routed layout
     - pass; see the run records
   * - T4
     - Found by the SRAM pin check of release 1.2 (``make sram-xcheck``). In
       a four-state run from power-up, each delay write of read row 0 stores
       in the previous code row the codes of row -1, read from pixel and
       code delay words that nothing has written, so ``u_prev_code`` is
       written with unknown data at 32 edges of the first frame. The word is
       read again only in row 1, where the motion window takes row 0's codes
       instead, so no output changed, but the SoC's power-up simulation sees
       unknown data written into a macro.
     - medium
     - The previous code row takes no delay write of read row 0. A flag of
       ``read_row == 0``, delayed four cycles to line up with each write,
       gates its write enable. Holding the write was chosen over writing
       zeros, which needs the same flag and 16 more gates. Release 1.3 makes
       the change in metal alone on release 1.2's layout, from 21 spare
       cells.
     - SRAM pin check on the final netlist, previous-code check, all runs
     - pass
   * - D1
     - The derivative's east arm of 1,024-word macros, turned to face west, is
       336.46 um wide, 86 um wider than the keep-out. With the released
       60 um mouth the north arm's east column ends 310 um from the die's
       east edge and overlaps the east arm by 36 um (76 um with halos) over
       473 um of height, so the macro placement fails.
     - high
     - The east arm is placed first and the north arm ends two halos and a
       passage of at least 90 um west of it, about 480 um from the die's east
       edge, which leaves a mouth of about 230 um. The passage carries about
       300 nets.
     - the derivative's floorplan check with its negative test, global route
       with its congestion map, the sign-off's macro checks (run record 17)
     - pass; the released rule failed the macro placement (MPL-0041)
   * - D2
     - Parameterizing ``rtl/`` and editing the flow break release 1.3's
       build: make rebuilt release 1.2's layout from ``rtl/`` with the change
       patch reversed, the patch no longer applies once ``read_row`` is 12
       bits, and any flow change moves the DEF checksum. CI does not build
       the start, so the break would show only at the next full sign-off.
     - high
     - Each released database is built from its release commit's own tree,
       taken from the repository's history, and the change patch is applied
       forward to a copy of release 1.2's RTL, which must give release 1.3's
       RTL. ``rtl/`` at its defaults is proved equal to release 1.3's RTL
       after synthesis.
     - clean-checkout rebuild of release 1.3 after the main line's RTL and
       flow changed, start and final DEF checksums against runs 28 and 34;
       ``make equivalence-release`` up to release 2.0
     - pass; the equivalence is retired (G2)
   * - D3
     - At ``W`` = 4,096 a row is exactly 1,024 words, which needs 11 bits
       where the address needs 10. Counts kept as wide as the address give
       ``row_words = 0``: the writer never issues a burst, the write-back
       FIFO fills in input row 1 and admission stops, and the reader issues
       32-beat bursts across the 256-byte boundary. At ``H`` = 2,160 the
       11-bit row counts stop at 2,047.
     - high
     - Every count is sized from the largest value that it must hold:
       words 1,024 (11 bits), beats 2,048, rows 2,160 with the flush row
       (12 bits), ring credit 1,024 (11 bits) (Turtledove-HDR specification,
       derivative for 4K frames).
     - the derivative's bench cases at ``W`` = 4,096 and ``H`` = 2,160
       against the model, with the burst-boundary check on the DRAM port
     - pass on the derivative's RTL; two copies with the faults of the
       finding fail
   * - G1
     - ``m_axis_tready`` reaches the output FIFO's free test, which drives
       the enable and the select of the 48-bit output register. The plan let
       a ready drive a register enable, so that cone stays. At 8.333 ns it
       was the worst path of the main line's layout at +0.348 ns, with its
       capture flop clocked 0.32 ns before the mean arrival (run record 16),
       which is -0.84 ns at 7.142 ns.
     - high
     - Every ready and valid input reaches only a register, a register
       enable or a clock-gate enable through at most one gate and a buffer
       tree, and the selects and counts beside it come from flops. The
       output register stands at the east pins on a clock leaf near the mean
       arrival. Port paths are held to their budgets from the first
       placement on.
     - port paths of the placed and final layouts of ``turtledove_hdr_140``
       at the slow corner (``make report-port-paths``), the sign-off's
       timing of the same layout
     - synthesis at 7.142 ns: worst ``m_axis_tready`` path +0.80 ns before
       the fix, +1.96 ns after it (commit ``88fa886``). Layout at the slow
       corner: +0.671 ns placed and +0.731 ns final on the released RTL
       (run 43), +1.441 ns placed and +0.968 ns final on the speed grade's
       RTL (run 47), where every port group meets its budget by +0.616 ns
       or more (``m_axi_wready``) on the final layout
   * - G2
     - The 4K plan keeps ``rtl/`` at its defaults equivalent to release
       1.3's RTL, and ``make signoff`` runs that equivalence. Balancing the
       blend stages and registering AXI inputs in ``rtl/`` change its
       registers and its cycle timing, so the step and ``make signoff``
       fail.
     - medium
     - The equivalence is retired with the 120 MHz respin, because release
       1.3 and release 2.0 are built from their own trees and held by
       checksums, and the speed grade's RTL is held by the locked testbench
       against the model and by the sign-off's equivalence of its netlists.
       Every change for speed behind a parameter whose default keeps
       release 1.3's registers was rejected, because it would keep two
       pipelines in one RTL.
     - ``make signoff`` from a clean checkout: release 1.3, release 2.0 and
       ``turtledove_hdr_140``, with the released checksums and their
       negative tests
     - run 49 on a clean clone of ``7659f79``: both releases rebuilt with
       their checksums and negative tests passing, SIGNOFF PASS on the
       three layouts and every project check passing; run 48 on
       ``3d5d85d`` before it failed one project check of release 1.3 by a
       make-file fault, fixed in ``ed772ba``
   * - G3
     - The bench case ran at 103 cycles, the old 88 scaled, while the SoC's
       750 ns is 105 cycles at the port, and a registered AXI input adds
       cycles inside the block. A reader sized to pass at 103 can stall at
       107 and fall to about 1.98 pixels a cycle. The short-tail widths 68,
       76 and 84, which broke the reader before (T1), were not to be run at
       the new latency.
     - medium
     - The reader covers 105 cycles at the port and the block's own cycles,
       with 80 words in ten bursts in flight. The workload and the
       throughput widths, the short tails among them, run at a read latency
       of 106 cycles and a write response of 70, and the throughput widths
       also at 112.
     - ``workload_140``, ``throughput_140`` and ``throughput_140_margin``
       (``pixels_per_cycle`` of 2.0 in every full-rate frame) on the speed
       grade's RTL and netlists
     - 2.0 on the RTL of ``ecd88db``, where the released limits give 1.84
       (1.75 at 112). On the RTL of ``a171f2d`` and run 47's netlists the
       sign-off's twelve runs gave 2.0 pixels a cycle in every run, a frame
       gap of at most 2,528 cycles and a latency of at most 18 cycles, and
       its goals on them passed. ``throughput_140_margin`` at 112 cycles
       gave 2.0 on the same RTL in the sign-off's bench build
   * - P1
     - The nominal linear estimate takes one beat in four against full rate,
       but the full window holds two frame gaps and the partial window a
       frame whose row 0 blends nothing and whose last flush falls after the
       window, so about one point of the apparent excess is window
       arithmetic, which no fix can remove. The 4K part's four-row partial
       frame blends three rows inside its window, which alone explains most
       of the 2.3 points between 38.2% and 35.9%.
     - high
     - Each unit's expected power comes from the beats and output beats
       that it handles inside each window, counted on the measured run. The
       4K part is compared only on a partial frame of the same height, and
       its locked workload has none, so it is left out.
     - the cause record, ``make power-causes`` on release 3.0's and release
       1.3's layouts (run 51, run record 25)
     - input beats scale by 0.297 and output beats by 0.272 from the full
       to the partial window. Release 3.0's expected partial load is 37.5%
       of full load at slow, and its excess 0.569 mW (1.77 points); release
       1.3's excess is 1.79 points
   * - P2
     - Two layouts of nearly the same RTL (runs 46 and 47) read 38.7% and
       39.6% partial over full at typical, so a 1.3-point target can be
       reached by layout noise or missed after real fixes, and caps with no
       tolerance on full load and idle fail on noise. The single workload
       holds ``m_axis_tready`` high, so the scene and stall pattern are
       never measured.
     - high
     - Fixes are judged against release 3.0's RTL laid out by the same flow
       and settings and must take at least 1.5 points off together. Full
       load may rise by at most 2% and idle by at most 1 point. A second
       activity with other scene data runs under 40%. Output stalls cannot
       run in the locked testbench's full-rate frames, which stays open in
       ``signoff/pending`` (``second-activity-stalls``).
     - like-for-like layouts of release 3.1's fixes (runs 52 to 58), the
       second activity ``workload_140_motion`` on release 3.0's and release
       3.1's layouts
     - 39.3% to 37.4% at slow and 39.6% to 37.7% at typical on run 58. The
       same logic moved by 0.5 points between runs 54 and 56, whose RTL
       differs only in attributes. The second activity reads 39.7% and
       40.05% on release 3.0's layout and 37.6% and 38.0% on run 54's
   * - P3
     - The plan's rule of 16 to 64 flops a gate contradicts the
       specification's 9 to 64 and would exclude the row cache's 9-flop
       address registers. A rule that every enable comes from a flop or one
       gate from flops would force registered admission and add a cycle,
       while release 3.0 already reaches 18 cycles.
     - medium
     - Gates drive 9 to 64 flops, or fewer where the record shows the gain.
       An enable may use flops and the registered handshake if it meets the
       gate's setup against its early clock with +0.10 ns, and no cycle is
       added between acceptance and output.
     - the gate-enable slacks at the slow corner, the flops of each gate in
       the cause record, ``max_latency_cycles`` on the locked testbenches
     - every one of the 308 gates drives 9 to 64 flops. On run 58 at the
       slow corner the reader's capture gates, the only new enables from a
       port, keep +0.585 ns, the new row, count, flag and chain gates
       +1.550 ns or more, and the worst of all 308 enables +0.414 ns
       (``u_reg_file.g_active_alpha[5]``). Latency at most 18 cycles on
       every bench run
   * - P4
     - The plan held only the 2.7 ns insertion cap, but the SoC is timed
       against release 3.0's clock arrival. A tree at 2.10 to 2.69 ns passes
       every target and moves the mean by about 0.3 ns, which the SoC loses
       as hold margin at its inputs and setup at its outputs.
     - medium
     - Release 3.1's mean ``pix_clk`` arrival at flops and SRAMs stays
       within 0.15 ns of release 3.0's at the slow and fast corners, the
       hand-off Liberty's port timing is compared with release 3.0's, and
       the integration notes state what moved.
     - ``make check-clock-arrival``, ``make check-port-timing`` and ``make
       check-pins`` against release 3.0's tables
     - run 58: mean arrival -0.048 ns at the flops and -0.124 ns at the
       SRAMs at slow, -0.024 and -0.056 ns at fast; every pin in place;
       every port arc present, 873 arcs at slow moved by more than 0.15 ns

The review of the speed grade also recomputed the frame budget, the read
latency in cycles, the writer's bursts against a 70-cycle response, the
other port paths and clock gates, the register-port crossing at the new
ratio of the clocks, the reset sweeps, the SRAM access against 7.142 ns
with the late derate, the two-cycle capture, the die cap and the power
ratios, and found them holding. It estimated that a registered
``m_axi_rvalid`` with ungated read data flops would bring the partial load
to about 39.7% of full load at the typical corner, close to the 40% limit.

The review of release 3.1 recomputed and found holding the partial-load cap
(0.38 x 32.19 = 12.23 mW), the nominal linear estimate (34.5% at slow), one
beat in four as the harsher side of 1080p30 at 140 MHz, the insertion
headroom, the SRAM access margin, the cells ceiling, the hold margin and
the outline's room for gating changes (about 11,900 um2 inside the floorplan
check's one-point band, about 390 clock gates).
