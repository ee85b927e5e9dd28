Turtledove-HDR release notes
============================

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
  specification and is not tested.
