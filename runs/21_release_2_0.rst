Release 2.0 sign-off
====================

Run 42 is ``make signoff THREADS=8 JOBS=12 RECORD=1`` on a clean clone of
``7779bea``, with ``build/`` linked to an empty folder, started at 17:39 and
ended after 176 minutes. It laid out and signed off three layouts, each
with the whole sign-off of the sign-off command and then the project's own
checks on the same layout: release 1.3 rebuilt from its release trees, the
respin of ``rtl/`` at its defaults, and the 4K part ``turtledove_hdr_4k``.
The release commit of release 2.0 adds only this record, the rows of
``runs/README.rst`` and the documents to ``7779bea``; no file that the
build, the flow or the checks read changed (``git diff --stat 7779bea``
lists only ``README.rst``, ``doc/`` and ``runs/``). With the documents in, the same
clone's ``make handoff`` of the three layouts redid no stage of synthesis
or layout (4 minutes, the power windows alone), and the three final DEFs
kept their checksums.

Layouts
-------

- Release 1.3: release 1.2's layout built by the tree of ``7328b01`` with
  its own make file, the change of ``c4a8623``'s tree on release 1.2's RTL
  with ``eco/prev_code_hold.patch`` applied forward, 207 s with its
  hand-off set and power. The start DEF (``3a69d19a...``), the synthesized
  netlist (``01dbb99c...``) and the final DEF (``9b7827a5...``) matched the
  released checksums.
- Respin: ``rtl/`` at its defaults through the main line's flow, 160 s with
  its hand-off set and power; final DEF ``5cf261fe...``, as in run 38.
- 4K part: ``rtl/`` with ``turtledove_hdr_4k``'s parameters through the
  same flow, 214 s with its hand-off set and power; final DEF
  ``7e640003...``, as in run 41.

Global routing left no gcell edge over the real track capacity on any of
them; over the adjusted capacity, 2 edges on release 1.2's layout, 1 on the
respin and 3 on the 4K part, each with free tracks.

Sign-off
--------

The sign-off command (1.6d) gave SIGNOFF PASS on each layout::

    SIGNOFF PASS turtledove_hdr: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS turtledove_hdr_respin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS turtledove_hdr_4k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its DRC took 2,842 s, 2,989 s and 3,288 s, and the whole sign-off 2,853 s,
3,001 s and 3,293 s at twelve jobs. With ``--record`` each wrote its 23
figures to ``runs/signoff.csv``; the rows came out byte for byte as those
of runs 34, 38 and 41 already committed, so the file is unchanged.

Project checks
--------------

``make signoff`` ran 77 steps in 175.8 minutes and ended with::

    failed steps: none
    77 passed, 0 failed

==============================  =====  ============================================
Part                            Steps  Longest steps
==============================  =====  ============================================
release 1.3                     23     whole sign-off 2,853 s, layout from the
                                       trees with hand-off set 207 s
main line                       10     equivalence self-test 52 s, write-delay
                                       proof 44 s
respin                          20     whole sign-off 3,001 s, layout 160 s
4K part                         24     whole sign-off 3,293 s, layout 214 s
==============================  =====  ============================================

Every step passed, each check beside its negative test: on each layout the
views read back, the cells by unit and layout step, scan shift through
every chain, the four-state reset check, the SRAM pin check from power-up,
the previous-code check, keep-out, TopMetal2 spacing and the clock tree,
decaps, shift-mode power and drop and the warnings of every stage; for
release 1.3 the start checksum and the GDS comparison with release 1.2; on
the main line the output queue's index proof, the row cache's write-delay
check and proof, the equivalence self-test, the equivalence of ``rtl/`` at
its defaults with release 1.3's RTL and the floorplan check; for the 4K
part its write-delay check and its outline and floorplan check.

Figures
-------

Timing, drop, outline, size, coverage and mutants are the sign-off
command's; clock, power, spacing and shift-mode figures the project's
measurements on the same layouts. Power ratios are at the slow corner with
the typical corner in brackets.

=======================================  ================  ================  ================  ================
Figure                                   Specification     Release 1.3       Respin            4K part
=======================================  ================  ================  ================  ================
setup, ``func``, slow                    +0.20 ns goal     +0.451 ns         +0.757 ns         +0.493 ns
setup, ``shift``, slow                   25 MHz            +1.695 ns         +1.684 ns         +1.686 ns
hold, both modes, fast                   +0.10 ns goal     +0.132 ns         +0.142 ns         +0.136 ns
clock-pin transition, typical            at most 150 ps    140.7 ps          95.9 ps           105.0 ps
clock-tree pin transition, slow          at most 0.5 ns    0.317 ns          0.297 ns          0.314 ns
insertion, slow, flops and SRAMs         at most 2.7 ns    1.315-2.319 ns    1.112-2.237 ns    1.411-2.410 ns
port skew, ``pix_clk``, slow                               0.301 ns          0.194 ns          0.237 ns
static IR drop                           at most 3%        0.093%            0.105%            0.098%
idle over full load, slow (typical)      at most 15%       11.6% (12.0%)     11.7% (12.1%)     12.2% (12.6%)
one beat in four, slow (typical)         at most 40%       38.2% (38.5%)     38.4% (38.6%)     35.9% (36.2%)
full load, standard cells, typical                         31.62 mW          31.61 mW          31.52 mW
sign-off power, workload                                   68.95 mW          68.94 mW          77.97 mW
shift mode, typical, whole                                 19.42 mW          19.22 mW          20.21 mW
shift mode, first tenth of chains                          26.66 mW          26.57 mW          27.23 mW
static drop in shift mode, worst rail    at most 3%        0.088%            0.053%            0.050%
die area                                 locked goal       3,590,902 um2     3,590,902 um2     4,765,673 um2
utilization                                                54.4%             54.6%             54.2%
placed cells                             at most 60,000    48,963            49,196            50,031
synthesized cells                                          37,647            37,647            37,795
wire                                                       3,822 mm          3,775 mm          3,875 mm
coverage, lines and branches             90%               100.0%, 99.7%     100.0%, 99.7%     100.0%, 99.7%
mutants, all and control                 85% and 70%       100.0%, 90.0%     96.7%, 90.0%      86.7%, 95.0%
=======================================  ================  ================  ================  ================

The sign-off command's figures equal those of the layouts' earlier runs,
run 34 for release 1.3, run 38 for the respin and run 41 for the 4K part,
since their rows of ``runs/signoff.csv`` came out the same. The project's
measurements of the respin and the 4K part equal those of run records 18
and 20, and those of release 1.3 the figures of run 34 in the README; its
shift-mode figures are in no earlier record.

Hand-off set of the 4K part
---------------------------

``make handoff CHECKED=4k`` wrote ``build/turtledove_hdr_4k/handoff/`` in
the run:

=================================  ===========  ==========================================
File                               Size         Contents
=================================  ===========  ==========================================
``turtledove_hdr_4k.gds``          82.0 MB      merged layout with the kit's cells and SRAMs
``turtledove_hdr_4k.lef``          253 kB       abstract, keep-out blocked on every layer
``turtledove_hdr_4k_slow.lib``     1.49 MB      timing model, slow corner
``turtledove_hdr_4k_fast.lib``     1.49 MB      timing model, fast corner
``turtledove_hdr_4k.v``            14.0 MB      gate netlist
``turtledove_hdr_4k_power.v``      19.2 MB      gate netlist with supply pins
``turtledove_hdr_4k_slow.spef``    92.7 MB      extraction at max RC
``turtledove_hdr_4k_fast.spef``    86.7 MB      extraction at min RC
``turtledove_hdr_4k_func.sdc``     304 kB       ``func`` constraints of the final database
``turtledove_hdr_4k_shift.sdc``    308 kB       ``shift`` constraints of the final database
``power/power_*.rpt``                           full, partial and idle windows at typical
                                                and slow, and the summary of the ratios
=================================  ===========  ==========================================

Each timing view is written in a session of its own with only its corner's
libraries. The clock-to-output arc of ``m_axis_tvalid`` at the smallest
load reads 3.527 ns in the slow model and 1.382 ns in the fast
one, so the fast model carries fast delays.

Probe: antennas without diode credit
------------------------------------

A stricter copy of the kit's antenna deck, whose diode rule no longer
lets a driver that only a higher metal joins protect a net, made by a text
substitution in a temporary copy and not kept, was run by KLayout on the 4K part's merged GDS of run 42, in 23 minutes on one thread,
and before that on run 41's, in 26 minutes. It reported no violation in any of its rules.
It is not a check of the project's and is not run by ``make signoff``.

Not run
-------

``make signoff`` on the release commit itself was not run: the commit
differs from ``7779bea`` only in documents. ``power-split`` and the
layout-step spend report were not run on the 4K part.
