Turtledove-HDR verification
===========================

The block is verified at its ports against a bit-exact reference model. The
model (``model/turtledove_model.py``) is written from the specification and
the interface description alone. A generator (``model/generate_cases.py``)
runs it over stimulus of its own and writes each run of the testbench into
``tests/cases/NAME/``: the register operations, the input beats, the initial
DRAM image, and the expected output beats, final DRAM image and register
values. The testbench (``tb/tb_turtledove_hdr.sv``, top module ``tb``) plays a
case into ``turtledove_hdr`` and checks every result against those files.
It writes no file, reaches into no module of the design and overrides no
parameter. The file formats are described in ``tests/cases/README.rst``.

Reference model
---------------

The model computes each frame at beat level, with no notion of cycles. It
holds the pending and active banks, the ``COMMIT`` and ``STATUS`` bits, the
input stage's frame state (between frames, running, dropping) and a sparse
DRAM image of 32-bit accumulator words. A frame is blended when its last
beat or its fault arrives, and its output beats and new accumulator words
follow from the arithmetic of the specification.

The model has a self-test of hand-worked values: gain with and without
clamp, inverse sigma with a negative slope, a noise code, a blend upwards
and downwards (floor shift of a negative product), a saturated hold with the
age clamped at 15, and the motion bins of a malformed frame whose partial
row covers two columns. It prints ``N passed, N failed`` and exits 1 on a
failure::

    python3 model/turtledove_model.py --self-test

Testbench
---------

``pix_clk`` runs at the period given by ``+period_ns=`` (8.333 ns when none
is given) and ``cfg_clk`` at 20 ns, started 3.7 ns later so that the two
clocks drift against each other. Both resets start released and the first
power-up reset begins at 1 ns. The case chooses the power-up: both low for
200 ns (most runs), both low together for exactly 160 ns, or ``pix_rst_n``
alone for 160 ns and then ``cfg_rst_n`` alone for 160 ns. The plusarg
``+pix_reset_delay_ns=N`` replaces it with ``cfg_rst_n`` alone for 160 ns
and ``pix_rst_n`` for 160 ns from N ns after it, so that the pixel reset
comes within the configuration reset or after its release. The DRAM model
shares the pixel reset and is held in reset until the power-up resets have
ended.

A domain has no defined state before its first reset, so nothing in it is
judged until then. During a power-up reset the readies and valids of the
pixel domain and ``reg_ack`` must be low from the second clock edge of the
reset on, because from a random start a reset synchronizer that is already
asserted gives no reset edge and its flops clear at the first clock edge.
``reg_ack`` must then stay low until the power-up ends, also while the
pixel domain has not yet been reset, because no request is raised before.
The design's assertions all belong to the pixel domain and are switched off
until its first reset has been released. Nothing else at the outputs is
judged before the power-up resets have ended.

=====================  ======================================================================
Part                   Function
=====================  ======================================================================
Input driver           offers the beats of ``in.hex`` in order, each after its idle gap and,
                       when held, after the register sequence releases it, and keeps a beat
                       on the port until it is accepted, through a reset as well
Register driver        runs the operations of ``regs.hex`` on ``cfg_clk`` with a four-phase
                       handshake (request, acknowledge, request low, acknowledge low), each
                       after its trigger count of accepted beats
Output monitor         compares each transferred beat with ``out.hex`` (``tuser``, ``tlast``
                       and both values), checks that a waiting beat does not change, and
                       measures the latency of both columns of the beat
DRAM model             AXI4 slave (``tb/axi_dram_model.sv``) with fixed or random latency,
                       which the register sequence can change between frames, and whose
                       memory takes a write burst's data only when its response is given,
                       random ready and valid stalls on every channel, periodic long holds
                       of ``awready`` and ``wready``, and error responses at chosen burst
                       addresses
Watchdogs              a time-out per case, and a limit of 4,000 ``cfg_clk`` cycles on each
                       register handshake phase
=====================  ======================================================================

The DRAM model checks every request of the master:

- A read burst starts on a 256-byte boundary of a frame row and has
  ``min(16, remaining words of the row)`` beats. A write burst starts on a
  64-byte boundary of a row and has ``min(4, remaining words)`` beats. The
  address lies in a row of one of the case's frames (rows are placed modulo
  2^32). No burst crosses its boundary.
- ``wlast`` is high on the last beat of each write burst and on no other.
- ``araddr``, ``arlen``, ``awaddr``, ``awlen``, ``wdata`` and ``wlast`` do not
  change, and the valid does not fall, before the ready.
- No more than 64 read words, in at most eight bursts, are in flight.
- The read of row 0, column 0 of a frame is issued only when every write
  burst before it has had its response.
- No request is made after a pixel reset until ``CONTROL.ENABLE`` has been
  written to 1, nor while a case forbids requests for a dropped frame.

A run passes when every input beat has been accepted, every expected output
beat has been received with no extra one, every register read has given its
expected value, the final DRAM image equals the model's, and no check above
has failed. Its last line is then ``BENCH PASS``. Any failure prints the
first ten errors and ends with ``BENCH FAIL``.

Output latency
~~~~~~~~~~~~~~

For each output beat (row ``r``, columns ``2j`` and ``2j+1``) of a frame
that is not malformed, with ``r`` below ``H-1``, the completing input beat is
beat ``j`` of row ``r+1``. The latency is counted from the edge that
accepted that beat to the edge after which the output beat was first
presented. It is checked against 18 cycles when ``m_axis_tready`` was high at
every edge from that acceptance to the presentation, and when beat ``j+1``
of row ``r+1``, if the row has one, was accepted at most 5 cycles after beat
``j``. The odd column, completed one beat later, then has the smaller
latency, so the even column's value is the beat's. Every run prints
``FIGURE max_latency_cycles``, the largest latency checked.

First row
~~~~~~~~~

Before row 0 the block waits for the prefetch of the whole row
(Turtledove-HDR interface, throughput), and its skid buffer takes at most two
beats after it has decided to stall (interface, pixel input). The testbench
assigns each read burst to the last frame whose first input beat was accepted
before the burst was issued, and notes the edge at which the read beat of
the last word of that frame's row 0 arrives. For every frame that gives
output, the frame's third input beat must be accepted at a later edge. Every
run prints the number of frames checked and the smallest distance in cycles
between the two edges, which is 4 in every run on the RTL.

Workload figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Figure
     - Computation
   * - ``pixels_per_cycle``
     - for each full-rate frame, twice the beats from the first beat of row
       1 to the last beat of the frame, divided by the cycles from the
       first's acceptance to the last's, both counted inclusively. A frame
       below 2 fails the run, and the lowest frame is reported.
   * - ``frame_gap_cycles``
     - the longest time in cycles from the acceptance of a frame's last beat
       to the acceptance of the next frame's first beat, checked against
       963,200 cycles
   * - ``full_from_ns``, ``full_to_ns``
     - acceptance times of the first beat of the first full-rate frame and
       of the last beat of the last one
   * - ``partial_from_ns``, ``partial_to_ns``
     - the same for the one-in-four frame
   * - ``idle_from_ns``, ``idle_to_ns``
     - a 20 us window after the last frame has drained, with the clocks
       running and no valid input

Runs
----

Each run is one case folder. The plusargs select it (``+test=NAME``) and,
where stalls or latencies are random, a seed (``+seed=N``, 1 by default).

.. list-table::
   :header-rows: 1
   :widths: 14 64 22

   * - Run
     - Stimulus and checks
     - Rule covered
   * - workload
     - Three frames of 1,920 x 8 at full rate (``tvalid`` and
       ``m_axis_tready`` held high, rows back to back), one frame at one
       valid beat in four, then 20 us with no valid input, all on one
       buffer, so each frame reads what the previous one wrote. DRAM read
       latency 88 cycles (the throughput condition of the interface
       description), write response 60 cycles. Workload figures.
     - interface, throughput and latency
   * - backpressure
     - Frames of 256 x 6 and 200 x 5 (stride 1,024), random stalls of 30%
       on ``m_axis_tready`` and on every AXI ready and valid, random DRAM
       latency from 1 to 90 cycles, random input gaps. ``awready`` and
       ``wready`` are also held low for 150 of every 700 cycles, so the
       write-back FIFO fills and admission must wait for it. The 200-pixel
       rows end in a read burst of 2 beats and a write burst of 2 beats.
     - interface, DRAM master and output stream
   * - settings
     - A whole group written in mid-frame with ``COMMIT`` (used from the
       next frame), a table entry read back while a frame runs (pending
       value), half a group written without ``COMMIT`` (not used by the
       next frame), ``COMMIT`` written again near a frame start with the
       pending bank equal to the active one, and a write near a frame start
       to an alpha entry that the frame does not use. Then 60 frames of
       96 x 3, each with ``COMMIT`` written in mid-frame and a write to an
       alpha entry that none of them uses, raised 1,300 to 1,595 ns after
       the frame's last beat in 5 ns steps, which places it from about 20
       beats before the next frame's bank copy to 15 beats after it. The
       entry must read back the value just written every time.
     - interface, registers and requests that meet
   * - resets
     - Power-up with both resets together for exactly 160 ns. Then
       ``pix_rst_n`` alone in mid-frame, ``cfg_rst_n`` alone during a
       register write in mid-frame, and both together in mid-frame, each
       for exactly 160 ns. After each, a beat is on the port and a register
       request rises at the first clock edge. ``CONTROL`` reads 0 after a
       pixel reset, the next frame is dropped with ``DROP_DISABLED`` and no
       AXI request, and a frame after reprogramming runs correctly. The
       interrupted frames must give a prefix of their output.
     - interface, resets
   * - reset_handshake
     - Power-up with ``pix_rst_n`` alone and then ``cfg_rst_n`` alone, each
       for exactly 160 ns. ``pix_rst_n`` asserted 0 to 39 ``pix_clk``
       cycles into a read and into a write (the read gives the old value or
       0, the write is kept or cleared, never another value). ``cfg_rst_n``
       asserted 0 to 39 ``pix_clk`` periods into a write (the target keeps
       its old value or takes the new one, seven other registers stay
       unchanged) and into a read of ``ROW_STRIDE``, each followed at the
       first edge after release by a read of ``ACC_BASE`` that must return
       its own value. Both resets asserted together 0 to 39 ``pix_clk``
       cycles into a write (the target reads 0 or the written value, and
       ``CONTROL`` and ``STATUS`` read 0). Before each sweep an undisturbed
       access is timed, and the sweep fails unless its offsets reach past
       the access's last phase. Then a frame runs.
     - interface, resets
   * - malformed
     - ``tlast`` early (row 2, and the first beat of row 0), ``tlast`` late
       (row 1, and the last row), a frame without ``tuser``, ``tuser`` in
       mid-frame (row 2, beat 7) and a short frame (one row fewer, then the
       next frame's ``tuser``), each followed by a good frame. Then a
       frame of 256 x 4 with a DRAM read latency of 1,000 cycles whose
       ``tuser`` comes at row 2, beat 100. Once that beat is held and the
       broken frame's output and writes are done, a new exposure ratio and
       threshold and ``COMMIT`` are written, and the next frame must run
       with them. The testbench checks that the held beat had been
       accepted and a read burst of the broken frame was in flight when the
       writes began, and that the last acknowledge came at least 32 cycles
       before the last read beat of the broken frame (853 in the run).
       ``FRAME_ERROR`` is read and cleared.
     - interface, malformed frames
   * - limits
     - Widths 64 and 1,920 at height 2, widths 68, 72 (stride 512) and 76, a
       stride of 2 MB (bit 21 alone above bit 8), a buffer that wraps at 2^32, exposure ratio 0xFFFF, thresholds 4096, 0,
       4095, and 8191 with exposure 0, and eight out-of-range settings
       (widths 60, 66 and 1,924, heights 1 and 1,081, unaligned base and
       stride, stride below ``4 * W``), each dropped with ``DROP_RANGE`` and
       no AXI request.
     - specification, frames and pixels; interface, registers
   * - tall
     - One frame of 64 x 1,080 on a cleared buffer.
     - specification, frames and pixels
   * - saturation
     - Threshold 2048, saturated and unsaturated pixels alternating beat by
       beat in each lane and in opposite phase in the two lanes, three
       frames so that ages accumulate.
     - specification, blend
   * - axi_errors
     - An error response on the first read burst of row 1 and on the second
       write burst of row 2. The data is used as returned, and
       ``READ_ERROR`` and ``WRITE_ERROR`` are read and cleared. Then two
       frames of 1,024 x 2 at one valid beat in five with write responses
       of 1,000 cycles. About 25 bursts await their response during the
       input, so admission never waits for the write-back FIFO, and the
       flush pass adds 64 more while the next frame's ``tuser`` waits at
       the input. The next frame starts one row lower, so its row 0 is the
       row that the flush pass wrote, and it must not be read before every
       one of those bursts has had its response.
     - interface, DRAM master and ordering
   * - throughput
     - Two frames each of 160 x 6, 224 x 6, 480 x 6, 68 x 4, 76 x 4, 84 x 4,
       96 x 6 and 200 x 6 at full rate with a DRAM read latency of 88
       cycles. The first three end each row in a read burst of 8 beats, the
       others in bursts of 1 to 8 beats, which leave fewer words in each
       burst in flight. Every frame must reach 2 pixels a cycle from row 1
       on, which also needs row 0 to wait for its whole prefetch.
     - interface, throughput and latency

Runs ``backpressure`` (seed 2), ``resets``, ``reset_handshake``,
``malformed`` and ``saturation`` are also given a random start state of
every register (``+verilator+rand+reset+2``), the last three with a start
of their own (``+verilator+seed+N``). Runs ``backpressure`` (seed 2),
``saturation`` and ``malformed`` power up with the configuration reset
first (reset cases below).

Reset cases
~~~~~~~~~~~

The requirements ask for each reset alone in mid-traffic, an access in the
first cycle after each reset ends, the resets at their minimum length
(160 ns, Turtledove-HDR interface, resets) alone and together from a random
start state, and a reset in each cycle of a transfer between the clocks.
The table maps each case to the run and the part of it that drives the
case. In every run the readies and valids of the pixel domain must be low
during a pixel reset and ``reg_ack`` low during a configuration reset.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Case
     - Run
     - What the run drives
   * - ``pix_rst_n`` alone in mid-traffic
     - resets
     - 160 ns at input beat 100 of a frame of 128 x 6, with reads and
       writes in flight. The frame gives a prefix of its output,
       ``CONTROL`` reads 0, the next frame is dropped with ``DROP_DISABLED``
       and no AXI request, and a reprogrammed frame matches the model.
   * - ``cfg_rst_n`` alone in mid-traffic
     - resets
     - 160 ns from 37 ns into a write of ``EXPOSURE`` raised at input beat
       90 of a running frame. The register holds the old or the new value,
       two others are unchanged, and the frame matches the model.
   * - Both resets together in mid-traffic
     - resets
     - 160 ns at input beat 200 of a frame, then as for ``pix_rst_n``.
   * - Stream beat in the first cycle after ``pix_rst_n``
     - resets
     - The beat after each pixel reset (alone and together) is held on the
       port through the reset and is offered from the first ``pix_clk``
       edge after release.
   * - Stream beat in the first cycle after ``cfg_rst_n``
     - resets
     - The frame runs at full rate through the configuration reset, so a
       beat is on the port in every cycle before, during and after it.
   * - Register access in the first cycle after ``pix_rst_n``
     - resets, reset_handshake
     - A read of ``CONTROL`` raised at the first ``cfg_clk`` edge after each
       mid-frame pixel reset (resets), and the request held through every
       pixel reset of the sweep, served once the register file leaves reset
       (reset_handshake).
   * - Register access in the first cycle after ``cfg_rst_n``
     - resets, reset_handshake
     - A read of ``EXPOSURE`` at the first ``cfg_clk`` edge after the
       mid-frame configuration reset (resets), and a read at the first edge
       after every configuration reset of both sweeps, which in the read
       sweep must return the other register's value (reset_handshake).
   * - Resets at 160 ns, alone, from a random start
     - reset_handshake
     - Power-up with ``pix_rst_n`` alone for 160 ns and then ``cfg_rst_n``
       alone for 160 ns, each taken while its domain is still in its random
       start state. Outputs low from the second edge of each, then the
       sweeps and a frame that matches the model.
   * - Resets at 160 ns, together, from a random start
     - resets
     - Power-up with both resets together for 160 ns, then the whole run.
   * - ``cfg_rst_n`` first at power-up, ``pix_rst_n`` within it or after
       it, from a random start
     - backpressure (seed 2), saturation, malformed
     - ``cfg_rst_n`` alone from 1 ns for 160 ns, and ``pix_rst_n`` for
       160 ns from 100 ns (backpressure, within the configuration reset),
       165 ns (saturation, 5 ns after its release) and 2,000 ns
       (malformed, 1,840 ns after its release), each from a start of its
       own. ``reg_ack`` is low from the second edge of the configuration
       reset to the end of the power-up. A run fails unless the resets came
       in that order and at that length, a ``COMMIT`` write was
       acknowledged after them, and a whole frame was then compared with
       the model beat by beat.
   * - ``pix_rst_n`` in each cycle of a transfer
     - reset_handshake
     - Asserted 0 to 39 ``pix_clk`` cycles after the request of a read and
       of a write rises. An undisturbed access takes 14 to 19 cycles.
   * - ``cfg_rst_n`` in each cycle of a transfer
     - reset_handshake
     - Asserted 0 to 39 ``pix_clk`` periods after the request of a write
       and of a read rises.
   * - Both resets in each cycle of a transfer
     - reset_handshake
     - Asserted together 0 to 39 ``pix_clk`` cycles after the request of a
       write rises.

Running
-------

The testbench is built from the repository root with Verilator. The SRAM
models of the PDK are compiled with ``FUNCTIONAL`` defined, and the clock
gate takes the kit's cell model::

    SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
    verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
        --top-module tb -Mdir build/bench -o tb_sim \
        $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
        $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v \
        -f rtl/rtl.f tb/axi_dram_model.sv tb/tb_turtledove_hdr.sv
    build/bench/tb_sim +test=workload +period_ns=8.333
    build/bench/tb_sim +test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3

``+trace`` prints each register operation as it starts. The command of the
team's simulator is given in the tools page (``tools/README.rst``).

After a change to the model or the generator, the cases are rewritten with
``python3 model/generate_cases.py`` and committed with it.

Interpretations
---------------

Where the interface description leaves a choice, the model reads it as
follows, and the cases depend on it.

- A beat with ``tlast`` low at the last column of a row is not processed,
  so the partial row has ``W / 2 - 1`` beats.
- The exposure ratio is not part of the range check, so 0 is a valid ratio.
- A write with an error response still writes its data into the DRAM
  model when the response is given, so the final image holds the blended
  words.
- The design's assertions are part of the pixel domain, so they are judged
  from the release of its first reset, as its outputs are. The DRAM model
  stands for an interconnect that shares the pixel reset, so it sees no
  AXI output of the pixel domain before that reset either.
- A register write that meets the bank copy in the same cycle cannot be
  forced from the ports. The ``settings`` run issues writes near a frame
  start whose two possible orders give the same frames, and checks the
  pending bank afterwards.

The status bits of dropped beats and frames follow the interface
description (pixel input, malformed frames). No case has ``ENABLE`` clear
together with a setting out of range.

Results
-------

The twelve runs below were run against the frozen RTL in Verilator 5.046
through the sign-off command's bench and coverage checks, and all passed.
Coverage reached 100% of lines (942 of 942) and 99.7% of branches (333 of
334). The branch left is the scan bypass of the reset synchronizer, since
the testbench holds ``test_mode`` low. The frame control's recovery from an
unused state code was first reached with the random starts of the three
power-ups with the configuration reset first. The model's self-test passes.
An earlier version of the runs also passed in the team's four-state
simulator with a random start state of the design. Those runs were not
repeated for this table.

Each kind of check was seen to fail once on a bad input: a changed output
value (``BENCH FAIL`` at output beat 38), a changed word of the expected DRAM
image, a region moved so that the writes fall outside it, a wrong expected
``STATUS`` value, and cases regenerated from a model without the blend's
rounding term (276 errors). The check that ``reg_ack`` is low during a
configuration reset failed at the first edge of a random start state, before
it was limited to the resets after the first. The self-test failed on a
changed expected word. The window checks of the ``malformed`` run failed on
a version of the case whose ``tuser`` came at row 2, beat 7, where the last
read beat of the broken frame arrives before its writes are done (no read
burst of the broken frame in flight when the window opens). The same run
fails (517 errors, from the first output beat of the next frame) on the RTL
with the frame start no longer waiting for the reader.

The first-row check was run on a copy of the RTL whose count of the first
row's prefetch advances in every cycle, and all twelve runs failed. In
``saturation`` the third beat of each of the three frames was accepted 20
cycles before the last read beat of row 0, and in ``workload`` up to 460
cycles before it. The slow write responses of ``axi_errors`` were run on a
copy whose writer issues bursts without its limit on bursts awaiting a
response. The next frame's first read went out with 63 bursts unanswered,
which the DRAM model flagged, and its output differed from output beat 1447
on (445 errors in all). The other eleven runs pass on that copy.

A first version of the slow-write frames ran at full rate, with 512 x 4
pixels, and failed the latency check on the RTL (756 to 764 cycles for
columns 64 and 65 of rows 1 and 2). At full rate the block reaches its
limit of bursts awaiting a response, the write-back FIFO fills, and
admission waits while two beats that carry the columns have already been
accepted into the skid buffer. The interface description states the
latency bound without a condition on the DRAM's write responses, so that
case is not kept in a run, and the frames run at one beat in five, where
admission never waits.

The reset cases were seen to fail as follows. With the pixel input's
``s_axis_tready`` reset to 1 in a copy of the RTL, the ``resets`` run failed
at the second edge of the power-up reset (ready not low). With the read
sweep's expectation changed to the abandoned read's value, every offset
failed, and with the both-resets sweep's expectation changed to the written
value alone, every offset failed (the register reads 0). Sweeps cut to 10
offsets failed the timing of the undisturbed access (14 to 19 cycles). A
power-up reset of 2 ns instead of 160 ns still passed, because the reset
synchronizers hold the internal resets for two clock edges after release,
so these runs do not show that the minimum length is needed.

The power-ups with the configuration reset first were run on a copy of the
testbench with one broken expectation at a time, in ``saturation`` and
``malformed``. With ``pix_rst_n`` asserted together with ``cfg_rst_n`` both
runs failed at the end of the power-up (the pixel reset asserted no later
than the configuration reset, and before its release). With the
configuration reset held for 3 us both failed on the pixel reset asserted
before its release. With ``COMMIT`` taken from the wrong bit both failed on
no ``COMMIT`` acknowledged after the power-up, and with the compared beats
not counted on no whole frame compared. A changed expected value failed
``saturation`` at output beat 40. With the design's assertions left on from
the start, ``saturation`` and ``malformed`` stopped at 4 ns on the lane
valid assertion, at the first ``pix_clk`` edge and before ``pix_rst_n`` had
been asserted. The same power-up passed with the pixel reset 40, 100, 165,
400 and 2,000 ns after the configuration reset in ``saturation`` from five
starts each, and with 100, 165 and 2,000 ns from one start each in every
other case, both seeds of ``backpressure`` included.

.. list-table::
   :header-rows: 1
   :widths: 46 10 10 12 22

   * - Plusargs
     - Result
     - Latency
     - Time
     - Other figures
   * - ``+test=workload``
     - pass
     - 17
     - 1.5 s
     - 2.0000 pixels a cycle, frame gap 1,045 cycles
   * - ``+test=backpressure +seed=1``
     - pass
     - 14
     - 0.3 s
     -
   * - ``+test=backpressure +seed=2 +verilator+rand+reset+2
       +verilator+seed+2 +pix_reset_delay_ns=100``
     - pass
     - 15
     - 0.2 s
     -
   * - ``+test=settings``
     - pass
     - 14
     - 0.3 s
     -
   * - ``+test=resets +verilator+rand+reset+2``
     - pass
     - 14
     - 0.3 s
     -
   * - ``+test=reset_handshake +verilator+rand+reset+2``
     - pass
     - 14
     - 0.5 s
     - 34 of 40 reads performed before the pixel reset, 8 of 40 writes
       after it, 37 of 40 writes performed through a configuration reset,
       none kept through both resets
   * - ``+test=malformed +verilator+rand+reset+2 +verilator+seed+4
       +pix_reset_delay_ns=2000``
     - pass
     - 14
     - 0.3 s
     - writes acknowledged 853 cycles before the last read beat
   * - ``+test=limits``
     - pass
     - 14
     - 0.9 s
     -
   * - ``+test=tall``
     - pass
     - 14
     - 1.0 s
     -
   * - ``+test=saturation +verilator+rand+reset+2 +verilator+seed+3
       +pix_reset_delay_ns=165``
     - pass
     - 14
     - 0.04 s
     -
   * - ``+test=axi_errors``
     - pass
     - 18
     - 0.4 s
     -
   * - ``+test=throughput``
     - pass
     - 14
     - 0.6 s
     - 2.0000 pixels a cycle in every frame

The latency column gives ``FIGURE max_latency_cycles``, and the time column
the simulation's wall time. The twelve runs take about 6 s together, and the
bench check 30 s with its build. The sign-off's gate-level check then passed
every run on the synthesized and the final netlist of the current layout,
from three random starts and from all ones, in 136 s.

The short-tail widths of the ``throughput`` run first ran as a case of
their own and failed: with a fixed 88-cycle read latency the first beat of
row 1 of a 68-pixel frame left 39 cycles after its input beat, and the
frames ran at 1.61 (width 68), 1.78 (76), 1.95 (84), 1.90 (96) and 1.90
(200) pixels a cycle. The reader then allowed four bursts in flight
whatever their length, so a row of 17 words (a burst of 16 and one of 1)
kept as few as 34 words in flight against the 44 that 88 cycles at two
pixels a cycle need. The reader now allows 64 words in at most eight
bursts, and the widths were folded into the ``throughput`` run, which the
earlier reader fails (latency up to 39 cycles) and the current one passes.

Mutants
~~~~~~~

The mutant check of the sign-off draws 30 mutants over all modules and 20
in control logic. With the twelve runs above it caught 29 of 30 and 18 of
20, against 29 of 30 and 16 of 20 before the first-row check and the slow
write responses, and 15 of 20 before the ``malformed`` run's window case. Of the draw, one mutant was proved to change no output, and two (bit 3
of a held noise code, and a valid flop of a blend lane without reset) were
set aside by the check's own rule and redrawn. The ``malformed`` run now
catches the frame start that does not wait for the reader to go idle, which
survived every earlier version of the bench. The long write holds catch a
lost write-back reservation, and the 2 MB stride a range check without bit
21. The first-row check catches a first row released a fixed number of
cycles after the frame start (first in ``saturation``), and the slow write
responses of ``axi_errors`` a writer without its limit on bursts awaiting a
response, whose six-bit count then wraps to 0 with 64 bursts unanswered.

The check was run again after three runs were given power-ups with the
configuration reset first and random starts of their own, and it gave the
same figures and the same survivors.

On the RTL of release 1.2 (commit ``ce15d82``, ten clock gates for
registers that loaded through enables) the check draws its mutants anew. It
caught 30 of 30 and 18 of 20, and the two survivors are the second and third
below; the first is not in the new draw. Coverage stayed at 100% of lines and
99.7% of branches, the one missed branch being the same test-mode branch of
the reset synchronizer. The synthesized netlist of the new RTL was proved
equal to release 1.1's RTL by the equivalence check with a clear's release
at a clock edge taken as settled, which the removal check guarantees. With
the release edge taken as a race, the check finds the one difference that
the change makes on purpose: a gate that the reset holds open still ticks on
the edge that releases it.

On the RTL of commit ``07ef183``, whose row cache holds back the
previous-code writes of read row 0 (previous-code row, below), coverage is
100% of lines (950 of 950) and 99.7% of branches (329 of 330), the missed
branch again being the test-mode branch of the reset synchronizer. The
mutant check caught 30 of 30 (two more proved equivalent, one set aside) and
18 of 20 (one set aside), against bars of 26 and 14. The draw takes one
mutant of the new flag, bit 3 of ``row_zero`` inverted, and the
``saturation`` run catches it. The survivors are the second and third below,
as on release 1.2. The figures come from the sign-off's coverage and mutant
groups run one after the other (``--out build/cov`` and ``--out
build/mut``).

The three survivors of release 1.1's draw are listed below. None of them can
be told apart from the RTL by any legal input.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Mutant
     - Verdict
     - Reason
   * - Bit 6 of the write row address held at 0 where the frame start loads
       ``ACC_BASE``
     - no legal input
     - ``ACC_BASE`` is a multiple of 256 in every frame that runs, and a
       frame with an out-of-range setting never starts the writer, so the
       bit is 0 whenever it is loaded.
   * - Write-back pair register loaded by odd output beats as well
     - no legal input
     - Only complete rows are blended, and ``W / 2`` is even, so output
       beats always come as even and odd pairs, also in a malformed frame
       and after a pixel reset. The odd beat's word is written in the cycle
       of its own load, before the load takes effect, and the next even
       beat reloads the register before the next odd one.
   * - Valid flop of stage 7 of blend lane 1 without reset
     - no legal input
     - Its predecessor is held at 0 by the reset, which lasts at least 19
       ``pix_clk`` cycles with the clock running, so the flop is 0 before
       release.

Previous-code row
-----------------

The row cache does not write the previous-code row in read row 0. Such a
write would carry the codes of row -1, read from pixel and code words that
no row of the frame has written, and its word is read again only in read row
1, where the motion window takes row 0's codes for row -1 (Turtledove-HDR
specification, motion measure). The word keeps what it held before, which
is unknown after power-up or a code of an earlier frame. The check below
shows that no such word reaches an output or a DRAM write.

The monitor ``tb/row_cache/prev_code_monitor.sv`` is bound into
``hdr_row_cache`` and takes its row and address widths from the row cache's
read row and word, so that one file serves both designs. It reaches the
input stage and the motion window through ``turtledove_hdr``. At the pins of the previous-code macro and the pixel and
code macro it keeps, for every word, the frame and row of its last write,
and for a previous-code word also the frame and row of the pixel and code
word that it copied. Each read is matched to the issue of the edge before,
and its tags follow the word into the read entry that captures it two edges
later. Each write of the previous-code macro must be the write-back of the
read three edges before, and each write of the pixel and code macro must
go to the word of the oldest admitted odd beat not yet written. At every
beat that the input stage admits into the motion window, the monitor
asserts the following:

- The head entry holds the beat's word, read in the beat's row of the same
  frame.
- In input row 1 the window takes row 0's codes (``code_row``) in place of
  row -1's.
- In every other row the window takes ``code_prev``, and from row 2 on (the
  flush pass included) its word was written in read row ``r-1`` of the same
  frame, at the same address, from the codes of row ``r-2``.
- From row 1 on, the pixel and code word was written in row ``r-1`` of the
  same frame.

The beats of row 0 take stale words of both rows by design. Their mark is
carried through the window's six stages and its three column sums, and every
motion bin that a blend loads must depend on none of them. ``code_prev``
reaches nothing but the window, so this covers every output beat and every
DRAM write. Each failure is reported with ``$error``, so the simulator
exits with a nonzero status.

``make prev-code-check`` runs ``scripts/prev_code_check.py``, which plays
every run of the testbench with the sign-off's plusargs in the team's
four-state simulator, starting from unknown values. Each run gets the
period of ``pix_clk`` in the design description as its last plusarg, 7.142 ns
for the speed grade. It fails when a file is missing or a run crashes, runs
past 300 s, prints no summary, fails the testbench, fails an assertion,
checks no use, or reports a clock period at the row cache that is not the
design's. All twelve runs pass on the
RTL, and on release 1.2's RTL (commit ``ce15d82``) with the same uses
checked.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 16 12 10 10 10

   * - Run
     - Edges
     - Reads
     - Writes (release 1.2)
     - Uses checked
     - Row 1 beats
     - Row 0 beats
     - Blends
   * - workload
     - 66,535
     - 17,280
     - 13,440 (15,360)
     - 26,880
     - 3,840
     - 3,840
     - 30,720
   * - backpressure, seed 1
     - 12,877
     - 1,644
     - 1,160 (1,402)
     - 2,320
     - 484
     - 484
     - 2,804
   * - backpressure, seed 2
     - 12,895
     - 1,644
     - 1,160 (1,402)
     - 2,320
     - 484
     - 484
     - 2,804
   * - settings
     - 27,607
     - 6,784
     - 3,456 (5,120)
     - 6,912
     - 3,328
     - 3,328
     - 10,240
   * - resets
     - 14,987
     - 1,051
     - 728 (920)
     - 1,352
     - 356
     - 384
     - 1,695
   * - reset_handshake
     - 27,382
     - 80
     - 48 (64)
     - 96
     - 32
     - 32
     - 128
   * - malformed
     - 15,578
     - 2,206
     - 1,288 (1,818)
     - 2,336
     - 1,008
     - 1,055
     - 3,344
   * - limits
     - 52,289
     - 2,232
     - 876 (1,554)
     - 1,752
     - 1,356
     - 1,356
     - 3,108
   * - tall
     - 37,115
     - 17,296
     - 17,264 (17,280)
     - 34,528
     - 32
     - 32
     - 34,560
   * - saturation
     - 3,226
     - 240
     - 144 (192)
     - 288
     - 96
     - 96
     - 384
   * - axi_errors
     - 22,253
     - 1,696
     - 608 (1,152)
     - 1,216
     - 1,088
     - 1,088
     - 2,304
   * - throughput
     - 30,442
     - 4,630
     - 3,242 (3,936)
     - 6,484
     - 1,388
     - 1,388
     - 7,872

Edges are pixel clock edges after the first release of the pixel reset, and
reads and writes are those of the previous-code macro. A use is a beat from
row 2 on whose previous-code word was checked. The difference between the
two write counts is exactly the writes of read row 0, which release 1.2
makes. The flush pass reads without writing back, so a frame of height
``H`` writes the row in read rows 1 to ``H-1``.

``make prev-code-check-selftest`` runs the check on a copy of the RTL whose
motion window takes ``code_prev`` in row 1 as well. Every run fails (20,069
failures in all), the first at input row 1, word 0 of the ``workload``
frame, where the window takes an unknown code for row -1 from a word that
was never written. A copy whose row cache also holds back the writes of read
row 1 failed every run on the third assertion (a word of row 2 never
written). The script was also seen to fail on a missing source, a simulator
that exits without output, a limit of 1 s per run, and a file list without
the monitor.

Old against new RTL
~~~~~~~~~~~~~~~~~~~

The testbench compares every output beat that is transferred with the
model's, but of the DRAM only the listed rows of each region with the first
256 bytes of their stride gap, and not the regions of frames that a pixel
reset interrupted. It does not compare the cycle in which a beat or request
leaves, beyond the latency bound, nor words that a later frame overwrites.
The release 1.2 RTL and the RTL of ``07ef183`` were therefore compared with
``tb/row_cache/port_dump.sv``, bound into the testbench. For every pixel
clock edge after the power-up it writes each change of the pixel-domain
outputs, with data and addresses only while their valid is high, on the
configuration clock each change of ``reg_ack`` with ``reg_rdata``, and at
the end the whole memory of the DRAM model.

Both versions were built in Verilator 5.046 as under running, above, with
the monitor and the dump, and each run was repeated on both with
``+verilator+rand+reset+2 +verilator+seed+N`` in place of the listed random
start: the twelve runs with seeds 101 to 105, and ``workload``,
``backpressure +seed=1``, ``malformed`` and ``resets`` with seed 106, 64
runs in all::

    build/verilator_new/tb_sim +test=malformed +pix_reset_delay_ns=2000 \
        +verilator+rand+reset+2 +verilator+seed+103 +period_ns=8.333 \
        +port_dump=build/random/new/malformed_pix_reset_delay_ns_2000_rand103.dump

Every run passed the testbench and the monitor on both versions, and the two
dumps were identical in all 64. The twelve four-state runs of the check were
also run with ``--dump`` on both versions, and their dumps were identical
too. The check was also run in the team's simulator from random two-state
starts of the design (seeds 1 to 3), with dumps on both versions. Seeds 2
and 3 passed every run, and the dumps of all three seeds were identical on
both versions. With seed 1 eight runs (all but ``backpressure`` seed 2,
``reset_handshake``, ``malformed`` and ``saturation``) hang on both versions
with two beats accepted, because the reset synchronizer starts out asserted
and the writer's FIFO gate (``u_gate_fifo``) does not open in reset. Its
count then keeps its start value in the RTL, ``write_idle`` stays low and no
frame starts. The netlists from such a start are covered under random
starts on the netlists, below. A copy without the top-row rule gives a different dump from output beat
0 of the ``saturation`` run on, so the comparison sees a changed output. In
four states ``reg_rdata`` is unknown while ``reg_ack`` acknowledges a write
until the first read loads it, in both versions.

Row-cache write delay
~~~~~~~~~~~~~~~~~~~~~

The row-0 flag of the previous-code write is a four-flop shift of
``read_row == 0``, so it lines up with a delay write only where that write
comes exactly four edges after the issue of its read. The check
``tb/row_cache/write_delay_check.sv`` is bound into ``hdr_row_cache``, with
its widths taken from the same signals, and
asserts at every pixel-clock edge after the first reset release that
``delay_write`` is high exactly when a read that needs a prefetched word
(``issue & ring_needed``) was issued four edges before, that the write goes
to the issued word and entry, and that the previous-code write is high
exactly when that read was of a row other than read row 0. ``make
row-cache-write-delay`` runs it on the twelve testbench runs. All twelve
pass, with 50,200 delay writes, 43,414 previous-code writes and 6,786 held
in read row 0, the same counts as the previous-code check's. In ``resets``
four issues have no write, because a reset comes within four edges of them.
``make row-cache-write-delay-selftest`` moves the write stage one register
earlier on a copy of the RTL, and the check then fails in all twelve runs.

``make row-cache-write-delay-proof`` proves the same relation on
``hdr_row_cache`` alone by k-induction (``tb/row_cache/write_delay.sby``),
with the macros reduced to their pins and free read data. The timing of
every delay write and of the previous-code write holds for any inputs and
resets without assumptions. The write's word and entry hold under three
assumptions on the neighbouring units, which are not proved: a beat is
admitted only on an enabled slot and only when its word is ready, and no
frame starts in the cycle of an issue. Both tasks fail on the moved copy
(``make row-cache-write-delay-proof-selftest``), and an undecided proof
fails the target.

Random starts on the netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make random-start-rtl`` and ``make random-start-netlist`` run the twelve
testbench runs from a random two-state start of the design
(``RANDOM_START_SEED``, 1 by default), on the RTL or on a netlist with the
kit's cell models, whose flops clear on the level of ``RESET_B``. The probe
``tb/row_cache/reset_start_probe.sv`` prints whether the synchronized pixel
reset started asserted and the write-back count at the start and at the
first release. A seed draws a different start on each design, so the
netlist seeds were chosen by the probe to give the RTL's hanging condition.

==============================================  ====  =====================  ============================
Design                                          Seed  Synchronized reset     Result
                                                      at the start
==============================================  ====  =====================  ============================
RTL of release 1.3                              1     asserted               8 of 12 hang, 2 beats
                                                                             accepted, count 16 at release
RTL copy with ``!rst_n`` in ``u_gate_fifo``'s    1     asserted               12 pass, count 0 at release
enable
synthesized netlist of release 1.3's RTL        4     asserted               12 pass, count 0 from the start
synthesized netlist of release 1.3's RTL        1     released               12 pass
final netlist of the release 1.3 layout         1     asserted               12 pass, count 0 from the start
==============================================  ====  =====================  ============================

The 26 registers behind the gate of the writer's FIFO registers are the
read pointer, the count, the free count, the data-channel counters and
``wlast``, and each has an asynchronous clear. In RTL simulation the clear
acts only at a clock edge, and the gate's enable has no reset term, so the
count keeps its start value and no frame starts. In the final netlist each
of them is an ``sg13g2_sdfrbpq_1`` whose ``RESET_B`` comes from the pixel
reset tree, so it is held at its reset value whenever the synchronized reset
is low, whatever its clock does. ``make random-start-rtl`` fails by design
on seed 1, and stays as the record of the RTL's behaviour. The runs took 66 s
on the RTL and about 11 minutes on the final netlist, with three runs at a
time. The simulator marks its random two-state start as a trial feature.

Derivative for 4K frames
------------------------

``turtledove_hdr_4k`` takes frames up to 4,096 x 2,160, with the width in
bits 12:0 and the height in bits 27:16 of ``FRAME_SIZE``. The model takes
the design as a record of its range and field widths, and the released
design stays its default. ``python3 model/generate_cases_4k.py
--compare-released`` regenerates every released case under the models of
both designs and compares each file with the committed one. All eleven are
unchanged under the released model. Under the derivative's model all but
``limits`` are unchanged, so their settings are in range on both designs.
``limits`` expects widths of 1,924 and heights of 1,081 to be dropped, and
the derivative runs them. The comparison was seen to fail on nine cases
with the blend's rounding term changed from 512 to 511.

The derivative's testbench (``tb/tb_turtledove_hdr_4k.sv``, top module
``tb_4k``) plays the same case files into ``turtledove_hdr_4k`` with the
released testbench's checks and figures, and differs from it as follows.

- Its arrays take 131,072 input beats and DRAM lines.
- Frame gaps are held to the vertical blanking of the derivative's formats
  (below).
- The cycles that a full-rate frame takes beyond one a beat, from its first
  beat to the next frame's first beat, are held to the same blanking. The
  frame gap starts the count at the next frame's first accepted beat, which
  the skid buffer takes before the prefetch of row 0 is complete, so it
  leaves that wait out.
- The output latency is judged only where every output beat still ahead of
  the beat at the acceptance of its completing input beat was judged as
  well (output latency, below).
- A beat offered at least 8 cycles after the last beat of a complete frame
  and before one row time has passed must not be accepted before that row
  time has passed, because ``s_axis_tready`` is low during the flush pass,
  which takes at least one cycle for each beat of a row. Runs with random
  stalls or latencies are not judged, because a stall can delay the start
  of the flush.
- An access raised at the first ``cfg_clk`` edge after a configuration reset
  is released must be acknowledged at least one ``cfg_clk`` cycle later than
  the fastest other access of the run. The release passes through the two
  flops of the reset synchronizer (Turtledove-HDR interface, resets), so such
  a request is taken at the third edge after the release, where a request
  raised while the port runs is taken at the next edge. The run prints how
  many accesses it checked and the fastest of each kind. On the RTL they
  take at least 6 edges against 5, in 116 accesses of ``reset_handshake``,
  3 of ``resets`` and of ``stalls_resets_4k``, and the first access after the
  power-up in four more runs.
- ``tb/axi_burst_bounds.sv`` fails on every burst that is offered, accepted
  or not, with an address not aligned to 16 bytes, more than 16 read or 4
  write beats, or a span across its 256-byte (read) or 64-byte (write)
  boundary, and on write data whose count of beats up to ``wlast`` differs
  from its burst. The DRAM model's checks of accepted bursts stay as they
  are.

Blanking
~~~~~~~~

At 120 MHz a frame at 15 frames/s lasts 8,000,000 cycles, and one at 30
frames/s 4,000,000. With one input beat a cycle, 3,840 x 2,160 pixels take
4,147,200 cycles and 2,688 x 1,520 take 2,042,880, which leaves 3,852,800
and 1,957,120 cycles. Every gap and overhead is held to the smaller,
1,957,120 cycles.

Output latency
~~~~~~~~~~~~~~

The interface description bounds the latency when ``m_axis_tready`` is high
from the acceptance of the completing beat to the presentation. Where a low
``m_axis_tready`` has left beats queued in the output FIFO, a later beat
waits behind them, and at one input beat a cycle the queue does not drain
however long the ready stays high. The released testbench on the RTL of
release 1.3 fails its ``backpressure`` case with ``+seed=7`` (19 cycles) and
``+seed=9`` (21 cycles) for that reason. The derivative's testbench
therefore judges a beat only when the output beat before it was judged too
or had left before the beat's completing input was accepted, and it prints
how many other beats left beyond the bound. In runs with random
``m_axis_tready`` stalls no beat is then judged, so the bound is checked in
the runs that hold ``m_axis_tready`` high.

Cases
~~~~~

``model/generate_cases_4k.py`` writes four cases in the released format.

.. list-table::
   :header-rows: 1
   :widths: 16 62 22

   * - Case
     - Stimulus and checks
     - Rule covered
   * - workload_4k
     - Three frames of 4,096 x 8 at full rate on one buffer, two of 2,688 x 8
       on another, then a frame of 4,096 x 4 at one valid beat in four and
       20 us with no valid input. Frame size, base and stride are changed
       with ``COMMIT`` in mid-frame, so that no register write holds the
       input. DRAM read latency 88 cycles, write response 60. Workload
       figures.
     - interface, throughput and latency
   * - stalls_resets_4k
     - Frames of 4,096 x 3 and 4,092 x 3 (read bursts of 15 and write bursts
       of 3 beats at each row end) with 30% random stalls on
       ``m_axis_tready`` and every AXI ready and valid, random DRAM latency
       from 1 to 90 cycles, random input gaps and ``awready`` and ``wready``
       held low for 150 of every 700 cycles. Then ``pix_rst_n`` alone at
       input beat 3,000 of a frame, ``cfg_rst_n`` alone during a write at
       beat 2,500, and both together at beat 4,000, each for 160 ns, each
       followed as in ``resets``.
     - interface, resets, DRAM master and output stream
   * - limits_4k
     - Frames of 4,096 x 2, 4,096 x 3 with a stride of 16,640 bytes, 1,924 x
       2, 2,048 x 3 with exposure 0xFFFF, 4,096 x 3 on a buffer that wraps
       at 2^32, a stride of 2 MB, thresholds 0, 4,095 and 8,191, and 64 x
       2,160 on a cleared buffer, each with ``FRAME_SIZE`` read back. A
       frame with bits 15:13 and 31:28 of ``FRAME_SIZE`` written, which read
       0 and are ignored. Ten settings dropped with ``DROP_RANGE`` and no
       AXI request: widths 4,100, 4,098, 4,094 and 8,188, heights 2,161,
       4,095 and 1, a stride of 16,128 bytes at width 4,096, and an
       unaligned base and stride.
     - interface, registers; specification, frames and pixels
   * - malformed_4k
     - At 4,096 x 3, ``tlast`` early (row 1, beat 1,000), ``tlast`` late
       (the last row), ``tuser`` at row 1, beat 1,500, and a short frame,
       each followed by a good frame. ``FRAME_ERROR`` cleared and set again
       by a row of beats without ``tuser`` alone. A frame whose first beat
       is offered 600 cycles into the previous frame's flush pass. Frames of
       64 x 2 ended by a ``tuser`` at beat 1 and at beat 28 of
       row 0, with the next frame directly behind. Then a frame of 4,096 x 3
       whose row 0 ends at beat 5 with ``tlast`` and no beat behind it. With
       no complete row there is nothing to blend and no flush pass, so
       ``STATUS`` read after the drain must show ``BUSY`` clear and
       ``FRAME_ERROR`` set, while a flush of the remaining 2,042 beats of
       the row would still be running. A good frame follows.
     - interface, malformed frames and pixel input

Runs and results
~~~~~~~~~~~~~~~~

The sign-off runs the twelve plusargs below, the most that its bench check
takes. The released runs ``workload``, ``tall`` and ``backpressure
+seed=1`` are in range on both designs but left out of the twelve:
``workload_4k`` covers the first at wider rows, ``limits_4k`` the second at
twice the height, and ``backpressure +seed=2`` the third. ``limits`` is
left out because the derivative runs two of the settings that it expects
to be dropped.

================================================================================================  =======  ========  ======
Plusargs                                                                                          Result   Latency   Time
================================================================================================  =======  ========  ======
``+test=workload_4k``                                                                             pass     17        4.2 s
``+test=stalls_resets_4k +seed=1 +verilator+rand+reset+2``                                        pass     none      3.0 s
``+test=limits_4k``                                                                               pass     14        3.9 s
``+test=malformed_4k``                                                                            pass     14        3.9 s
``+test=backpressure +seed=2 +verilator+rand+reset+2 +verilator+seed+2 +pix_reset_delay_ns=100``  pass     none      0.3 s
``+test=settings``                                                                                pass     14        0.6 s
``+test=resets +verilator+rand+reset+2``                                                          pass     14        0.3 s
``+test=reset_handshake +verilator+rand+reset+2``                                                 pass     14        0.6 s
``+test=malformed +verilator+rand+reset+2 +verilator+seed+4 +pix_reset_delay_ns=2000``            pass     14        0.3 s
``+test=saturation +verilator+rand+reset+2 +verilator+seed+3 +pix_reset_delay_ns=165``            pass     14        0.1 s
``+test=axi_errors``                                                                              pass     18        0.5 s
``+test=throughput``                                                                              pass     14        0.6 s
================================================================================================  =======  ========  ======

The runs were made in Verilator 5.046 on the derivative's RTL, and all
fifteen, the three left out of the twelve included, also passed in the
team's simulator in four states. ``workload_4k`` gives 2.0000 pixels a
cycle in each of its five full-rate frames, a frame gap of 1,429 cycles, a
frame overhead of 4,128 cycles, both against 1,957,120, and a latency of
17 cycles. In the stalled runs no beat meets the latency condition, and in
``stalls_resets_4k`` two beats queued behind a back-pressured beat left 21
and 23 cycles after their input. The released testbench still passes its
twelve runs on ``turtledove_hdr``.

The sign-off's bench, coverage and mutant groups on the derivative gave 100%
of lines (955 of 955) and 99.7% of branches (335 of 336), the missed branch
being the test-mode branch of the reset synchronizer. The mutant check caught
26 of 30 over all modules (one more proved equivalent), at the bar of 26, and
19 of 20 in control logic. Before the release check and the row-0 fault of
``malformed_4k`` it caught 25 and 18, and before ``malformed_4k`` and the
flush check 23 and 17. The release check catches the first flop of the
configuration reset synchronizer without reset, in ``resets``,
``reset_handshake`` and ``stalls_resets_4k``. The row-0 fault catches
``abort_halt`` stuck at 0, with which the broken frame runs a flush pass over
the rest of its row 0 and ``BUSY`` still reads 1. ``malformed_4k`` also
catches the input that is no longer held during the flush, beats between
frames that no longer set ``FRAME_ERROR``, and the ``tuser`` of a beat in the
second skid entry stuck at 0.

None of the five survivors below can be told apart from the RTL by a legal
input, either against the model or against a rule of the interface
description.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Reason
   * - Stage 2 valid of code lane 0 and stage 5 valid of blend lane 0
       without reset
     - Each flop loads the valid of the stage before it at every ``pix_clk``
       edge, with no enable, and that valid is cleared asynchronously by the
       pixel reset. From the first edge of a reset on, the flop holds 0 as
       in the RTL, and a reset lasts at least 19 edges with the clock
       running. Before that edge its old value reaches only the next valid,
       which is held in reset, the clock gate of the next stage's data
       registers, whose contents are used only under a valid, and the lane
       valid assertion, which is off during the reset. From a random start
       with the synchronized reset already low, the stage before clears at
       the first edge and the flop at the second.
   * - Bit 63 of prefetch ring entry 1 stuck at 1
     - It is bit 31 of the accumulator word of the second pixel of a
       row-cache word, in the old motion field (bits 31:28). The code lanes
       take bits 23:0 of each word of the entry. The word is also written to
       the accumulator delay row, from which the blend lane takes bits 23:0
       and 27:24, and the blend writes the new motion bin in place of the
       old field. No output beat, DRAM word or other register depends on
       the bit.
   * - The read, capture and delay-write terms of ``cache_idle`` dropped
       from the drain check (``mem_read | pass_valid | capture_valid |
       delay_write`` stuck at 0)
     - The terms are high in the four cycles after a read issue. A frame
       that ends with a flush pass issues its last read before its last
       virtual slot, whose blend keeps ``pipeline_empty`` low for 12 more
       cycles. After a fault in row 0 the read schedule stops in the next
       cycle, so the last issue is in the fault cycle c at the latest, and
       the delay-row write that ends its terms is in cycle c+4. The drain
       check then passes through ``quiet_first``, ``quiet_second``, ``IDLE``
       and ``COPY``, so the next frame starts in cycle c+5 at the earliest,
       after that write and the last capture, and its start clears the read
       schedule. Only the start of the next frame moves, by at most four
       cycles and only when the reader is already idle. It still comes after
       the previous frame has drained as the interface description defines
       it, and the description gives no cycle count from there to the start.
   * - ``completion_pending`` dropped from the drain check (``completion``
       stuck at 0 in ``quiet_first``)
     - ``completion`` is high in a cycle only after a slot at the last beat
       of a row from row 1 on. A running frame is at least 64 pixels wide,
       so that beat is never beat 0 and the slot also launched a blend. The
       first stage of the result pipeline is therefore valid in the cycle of
       every completion, ``pipeline_empty`` is low, and ``quiet_first`` takes
       the same value in every cycle with or without the term. The check's
       proof was left undecided, since the argument rests on the range check
       made at every frame start.

Previous-code row and write delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make prev-code-check CHECKED=4k`` and ``make row-cache-write-delay
CHECKED=4k`` run the twelve runs of the derivative's testbench with the
monitors bound into its row cache, whose 1,024-word rows give them 10-bit
addresses and 12-bit rows. All twelve pass both checks. The previous-code
check counts 239,402 uses, 191,401 reads and 123,613 writes, none in read
row 0. The write-delay check counts 159,794 delay writes, of which 123,613
write the previous-code row and 36,181 are held in read row 0. In
``stalls_resets_4k`` two issues have no write, because a reset comes within
four edges of them.

==========================  =======  =======  ============  ===========  ===========  =======
Run                         Reads    Writes   Uses checked  Row 1 beats  Row 0 beats  Blends
==========================  =======  =======  ============  ===========  ===========  =======
``workload_4k``             44,864   33,984   67,968        10,880       10,880       78,848
``stalls_resets_4k``        28,076   13,741   24,572        15,190       16,382       39,751
``limits_4k``               52,787   42,385   84,770        10,402       10,402       95,172
``malformed_4k``            47,343   22,829   41,088        26,752       26,815       67,840
the eight released runs     18,331   10,674   21,004        7,780        7,855        28,771
==========================  =======  =======  ============  ===========  ===========  =======

The released runs give the same figures as on ``turtledove_hdr``. The
self-tests fail in all twelve runs: the previous-code check with 93,800
failures, the first at input row 1, word 0 of ``workload_4k``, and the
write-delay check with 566,816. A copy whose previous-code macro has
address bit 9 tied low failed the four runs wider than 2,048 pixels and
passed the others.

Negative tests
~~~~~~~~~~~~~~

Each new check was seen to fail once. The burst checker failed on a copy of
the RTL whose word counts are sized from the address alone (the design
review's row D3): at width 4,096 the reader issued 256-beat bursts. It also
failed on a copy whose writer raises ``wlast`` on the third beat. With the
blanking set to 2,000 cycles in a copy of the testbench, ``workload_4k``
failed on the frame overhead of 4,128 cycles alone, and with the latency
bound set to 16 on 17-cycle latencies of the one-in-four frame. The flush
check fails on two of the mutants above.

The release check failed on a copy of the RTL whose configuration reset
synchronizer has its first flop without reset, in ``reset_handshake``,
``resets`` and ``stalls_resets_4k`` (50, 1 and 1 accesses at 5 edges against
the bound of 6 in Verilator, 42, 2 and 1 in the team's simulator). The
``BUSY`` read of ``malformed_4k`` failed on a copy with ``abort_halt`` tied
to 0 (``STATUS`` 0x304 against 0x104) in both simulators.

Speed grade for 1080p120
------------------------

``turtledove_hdr_140`` has the ports, registers and results of
``turtledove_hdr``, so it is verified by copies of the released testbench
and DRAM model, on the released cases and four of its own. The copies
differ from the released files in the top, in the release check of the
configuration port and in the bounds on reads in flight.
``tb/make_bench_140.py`` writes both copies from the released files, and
each begins with a line that says so:

- ``tb/tb_turtledove_hdr_140.sv`` is the released testbench with the module
  of its ``dut`` changed to ``turtledove_hdr_140`` and with the release
  check of the 4K testbench (derivative for 4K frames, above). An access
  raised at the first ``cfg_clk`` edge after a configuration reset is
  released must be acknowledged at least one ``cfg_clk`` cycle later than
  the fastest other access of the run, as the interface description
  requires (Turtledove-HDR interface, resets). The script inserts the 4K
  testbench's timing of each access in the ``access`` task, its judgement
  at the end of the run and its failure message, word for word. Every
  other check and figure is the released one, the latency bound of 18
  cycles included, counted in ``pix_clk`` cycles at the period that
  ``+period_ns`` gives.
- ``tb/axi_dram_model_140.sv`` is the released DRAM model with its bound on
  reads in flight raised from eight bursts and 64 words to ten bursts and 80
  words, the speed grade's reader limits (Turtledove-HDR specification,
  speed grade for 1080p120). The released model rejects the runs of that
  reader.

``make check-bench-140`` runs the script with ``--check``, which compares
both committed files with the text that it generates from the released
ones and exits with 1 on a difference. Each change is a block of whole lines
of the released file, and the script stops when a block is not found there
exactly once, so a change of the released file near an inserted block
cannot pass unseen. ``make check-bench-140-selftest``
changes the latency bound of a copy of the testbench from 18 to 19 and
passes only when the script rejects the copy with the line
``tb/tb_turtledove_hdr_140.sv differs from its generated text``. CI runs
both, and both passed on the committed files.

Cases
~~~~~

The speed grade's DRAM answers in 750 ns, 105 cycles at 140 MHz.
``model/generate_cases.py`` writes five more cases in the released format,
whose latencies are in ``pix_clk`` cycles. ``python3
model/generate_cases.py --check`` regenerates all sixteen cases of the
generator into a scratch folder, and every one is byte for byte the
committed one.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Case
     - Stimulus and checks
     - Rule covered
   * - workload_140
     - The frames of ``workload`` at a DRAM read latency of 106 cycles and
       write responses of 70. Workload figures.
     - interface, throughput and latency
   * - throughput_140
     - Two frames at each width of ``throughput`` (160, 224, 480, 68, 76,
       84, 96 and 200 pixels) at a read latency of 106 cycles and write
       responses of 70. Each frame holds at least 2,000 beats from row 1 on
       (26 rows at 160 pixels, 60 at 68, 10 at 480).
     - interface, throughput
   * - throughput_140_margin
     - The frames of ``throughput_140`` and then two of 1,920 x 4, at a read
       latency of 112 cycles and write responses of 70.
     - interface, throughput
   * - malformed_140
     - The faults of ``malformed_4k`` at 1,920 x 3 and 64 x 2, at a read
       latency of 106 cycles and write responses of 70. ``tlast`` early at
       row 1, beat 500, ``tlast`` late in the last row, ``tuser`` at row 1,
       beat 700 and a short frame, each followed by a good frame.
       ``FRAME_ERROR`` set again by a row without ``tuser`` alone, a frame
       offered 600 cycles into the flush pass of the one before, frames of
       64 x 2 ended by a ``tuser`` at beats 1 and 28 of row 0, and a frame
       whose row 0 ends at beat 5 with ``tlast`` and no beat behind it,
       after which ``STATUS`` must read ``BUSY`` clear.
     - interface, malformed frames and pixel input
   * - workload_140_motion
     - The frames and windows of ``workload_140`` at the same latencies,
       with a scene that pans by 7 pixels a frame across the accumulator
       and bands at and just below the saturation threshold. Workload
       figures, and the second activity of the power measurement.
     - interface, throughput and latency

The frames of ``throughput_140`` are taller than those of ``throughput``
because a frame of a few narrow rows is read within the lead that the
reader builds before row 1. In the simulator, on the RTL of commit
``ecd88db``, the released reader limits passed such frames at 106 cycles and
fall to 1.84 pixels a cycle in the tall frames (1.75 at 112 cycles), while
80 words in ten bursts keep 2.0.

Runs
~~~~

The sign-off runs twelve plusargs, which the speed grade's design
description lists: those of the released testbench with ``workload``,
``throughput`` and ``malformed`` replaced by ``workload_140``,
``throughput_140`` and ``malformed_140``. It adds ``+period_ns=7.142`` to
each, from the design's first clock. Four more runs (``workload`` and
``throughput`` at the released latencies of 88 and 60 cycles,
``throughput_140_margin``, and ``malformed`` with its released plusargs)
run beside them as extra runs of the sign-off configuration. Its goals hold
every run to 2.0 pixels a cycle in every full-rate frame, to a frame gap of
at most 129,867 cycles (the 1,166,667 cycles of a 1080p120 frame at 140 MHz
less its 1,036,800 beats) and to a latency of at most 18 cycles. The
released testbench still runs on ``rtl/`` at its defaults, and the 4K
testbench on ``turtledove_hdr_4k``, both in CI.

The twelve runs take 9.1 s together on the RTL, of which ``malformed_140``
takes 1.6 s, and all pass with a latency of at most 18 cycles.

``workload_140_motion`` is not a run of the sign-off. The design description
already holds the twelve runs that the sign-off's bench check accepts, and
that check does not run the extra runs of the configuration, which count
only for coverage and mutants. The power measurement runs it on the final
netlist, and it passes on the RTL in both simulators with the workload's
figures (2.0 pixels a cycle, at most 17 cycles of latency).

Mutants
~~~~~~~

The sign-off's mutant check on commit ``0103dab`` caught 26 of 30 mutants
over all modules and 19 of 20 in control logic (one more proved equivalent),
against bars of 26 and 14 (85% and 70%). The sign-off's mutant check on
commit ``3eb3c4b``, before the release check, caught 25 of 30 and 19 of 20.
Coverage stayed at 100% of lines (969 of 969) and 99.7% of branches (350 of
351), the missed branch being the test-mode branch of the reset
synchronizer. With the released ``malformed`` run in place of
``malformed_140`` the check caught 23 of 30 and 18 of 20 on the RTL of
commit ``3eb3c4b``.

``malformed_140`` catches three mutants that the released case leaves
alive. That case's frames are 96 pixels wide, so a flush over the rest of
row 0 ends within the drain, its frame without ``tuser`` follows faults
that have already set ``FRAME_ERROR``, and none of its frames ends at beat
1 of row 0.

- ``discard`` set in every cycle but a fault's (the fault term of its set
  condition inverted), which fails the ``FRAME_ERROR`` read after the row
  without ``tuser``.
- The ``tuser`` of the second skid entry stuck at 0, which loses the start
  of the frame whose first beat comes at beat 1 of row 0 of a 64 x 2
  frame, so that its output differs from its first beat on.
- ``abort_halt`` stuck at 0, with which the frame broken at beat 5 of row
  0 runs a flush pass over the rest of the row and ``BUSY`` still reads 1.

The release check catches the first flop of the configuration reset
synchronizer without reset (mutant 11 of the draw). The port then leaves
reset one ``cfg_clk`` edge early, and an access raised at the first edge
after a release is acknowledged after 5 edges, as fast as one made while the
port runs. The sign-off's check stops at ``backpressure`` with ``+seed=1``,
whose first access after the power-up is such an access. Run alone on the
mutant bench, the same run fails with one error and passes with no mutant,
and ``resets`` and ``reset_handshake`` fail as well::

    ERROR at 101134.3 ns: access raised at the first cfg_clk edge after a configuration reset acknowledged at 313.7 ns after 5 edges, below 6
    BENCH FAIL backpressure: 1 errors

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Run
     - Accesses checked
     - Fastest (edges)
     - Fastest other access (edges)
   * - ``reset_handshake``
     - 118
     - 6
     - 5
   * - ``resets``
     - 3
     - 6
     - 5
   * - ``workload_140``, ``backpressure`` (seed 1), ``settings``,
       ``malformed_140``, ``tall``, ``axi_errors``
     - 1 each
     - 7
     - 5
   * - ``backpressure`` (seed 2), ``limits``, ``saturation``,
       ``throughput_140``
     - 0
     -
     - 5

The table gives the counts that the twelve runs printed on the RTL in the
sign-off's bench check on commit ``0103dab``.
In six runs the one access is the first after the power-up. The runs whose
power-up releases the configuration reset first, and ``limits`` and
``throughput_140``, raise no request at the first edge after a release, and
a run passes when it checks none, as in the 4K testbench. On the mutant
bench ``reset_handshake`` fails with 99 errors and ``resets`` with 2.

The bar over all modules is therefore met. None of the five survivors
below can be told apart from the RTL by a legal input.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Reason
   * - Stage 2 valid of code lane 0 and stage 5 valid of blend lane 0
       without reset
     - Each flop loads the valid of the stage before it at every edge, and
       that valid is cleared asynchronously by the pixel reset, which lasts
       at least 22 edges at 140 MHz. Until the first edge of the reset its old
       value reaches only the next valid, which the reset holds at 0, and the
       clock gate of the next stage's data, which is used only under a
       valid.
   * - Bit 63 of prefetch ring entry 1 stuck at 1
     - It is bit 31 of an accumulator word, in the old motion field, which
       the blend replaces with the new motion bin. No output beat or DRAM
       word depends on it.
   * - Every term of ``cache_idle`` but the raw-pixel stages dropped from
       the drain check (the read, capture and delay-write terms and the
       pixel and code write terms)
     - The read terms are high in the four cycles after a read issue, and
       the pixel and code write terms for at most three cycles after the
       raw-pixel stages empty. At the end of a flush pass the last issue
       comes before the last virtual slot, whose blend keeps
       ``pipeline_empty`` low for 12 cycles. After a fault in row 0 the last
       issue is in the fault cycle at the latest, and the next frame can
       start at the earliest four cycles after the check first passes,
       after the last delay-row and pixel and code writes. Only the start
       moves, by at most four cycles, and it still follows the drain as the
       interface description defines it.
   * - ``completion_pending`` dropped from the drain check
     - A completion follows a slot at the last beat of a row from row 1 on.
       A running frame is at least 64 pixels wide, so that slot also
       launched a blend, and ``pipeline_empty`` is low in the cycle of every
       completion.

Each survivor was also applied by hand to a copy of the RTL, lane 0 alone
for the two valids, and the sixteen runs of the sign-off (the twelve and
the four extra runs) were simulated on it with the speed grade's testbench
at ``+period_ns=7.142`` in the team's four-state simulator, and each run's
port dump (``tb/row_cache/port_dump.sv``, old against new RTL, above) was
compared with that of the RTL without a mutant. Every run passed on every
mutant. A probe on the RTL without a mutant counted the cycles in which each
mutant's own signal would differ:

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Mutant
     - Difference reached in the runs
     - Port dump against the RTL
   * - Stage 2 valid of code lane 0 and stage 5 valid of blend lane 0
       without reset
     - at 2 of the 138 pixel resets (power-up resets included), both in
       ``resets``, with the valid high
     - identical in all 16 runs
   * - Bit 63 of prefetch ring entry 1 stuck at 1
     - 9 to 5,760 captures of a low bit in every run
     - identical in all 16 runs
   * - Terms of ``cache_idle`` dropped
     - 4 cycles, in ``malformed_140`` alone, after three of its faults in
       row 0
     - identical in 15 runs. In ``malformed_140`` the frames from the first
       of those faults on start 2 to 6 cycles earlier, with the same output
       beats, read requests, write data and final DRAM
   * - ``completion_pending`` dropped
     - never
     - identical in all 16 runs

No case of the locked testbench can fail on these mutants, so none was
added for them. The two valids and the motion bit reach no output, and
``completion_pending`` never decides the drain check. The terms of
``cache_idle`` move only the start of a frame, within the rule of the
interface description, and a ``BUSY`` read placed in the cycles in which
they differ would test timing that the description leaves free.

Release 3.1's RTL (run 59) gives the same figures over all modules, 26 of
30, and 20 of 20 in control logic. Its draw replaces the two valids, which
are now wires of the shared chains, by one new survivor, with the ring bit,
``cache_idle`` and ``completion_pending`` as above.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Reason
   * - Bit 6 of the reader's ``beats_due_next`` stuck at 1 in the test
       ``beats_due_next != '0`` that forms ``m_axi_rready``
     - The test then always passes, so ``m_axi_rready`` may rise while no
       read beat is due, still limited by the held and forwarding
       registers. AXI lets a master hold ready high at any time, and no read
       data comes without a request, so no beat is taken that the RTL
       would refuse and no port differs but ``m_axi_rready`` itself while
       the read channel is idle.
