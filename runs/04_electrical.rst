Electrical repair, trunk and unconstrained inputs
=================================================

Run 5 met timing at sign-off but failed the electrical limits at every corner
and mode. These runs clear them, keep the pixel-clock trunk on Metal5 and
constrain the inputs that reach no logic. Runs 6 to 10 use the larger
outline of commit ``e28b235`` (die 2,188.8 x 1,641.4 um), so their figures
are not comparable with run 5 in utilization or clock latency. Runs 6 to 8
were synthesized from RTL edits that were committed afterwards, the DRAM
reader's in a later form (``57f980a``). Runs 9 and 10 are built from the
committed RTL.

Failures on run 5
-----------------

The sign-off's electrical group on run 5::

    fail slew/func/slow_1p08V_125C: 80 pins over; worst u_row_cache.u_acc_delay_high.u_macro/A_BM[27] 0.719 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 54 pins over; worst u_row_cache.u_acc_delay_high.u_macro/A_DOUT[24] 131.5 fF (at most 64)
    fail port_buffers: 263 ports meet logic with no buffer or pad between: m_axi_arready, m_axi_bresp[0], ...

The tied SRAM inputs (bit masks, BIST inputs and ``A_DLY``) were not driven
by tie cells of their own. Timing-driven global placement had buffered the
two synthesized constants into trees of inverters, so that one
``sg13g2_inv_8`` drove ``A_BM[27]``, ``A_DLY`` and 76 other pins over
1,000 um of wire. The repair later gave some pins their own tie cells but
left the inverter trees in place.

The 64 fF limit on ``A_DOUT`` is the kit's (``max_capacitance : 0.064`` in
the SRAM Liberty, unit pF), and the sign-off reads that value. The flow read
the platform's copy of the 512x64 Liberty, which is the same file except for
that line, written as ``"6.4e-14"``. The layout tool took it as a limit of
nearly zero, found no buffer that could meet it and repaired none of these
nets, so the placement report listed all 304 read-data pins::

    u_row_cache.u_acc_delay_low.u_macro/A_DOUT[32]    0.00    0.18   -0.18 (VIOLATED)

The same report showed ``A_ADDR[7]`` and ``A_WEN`` of the outer row at 1.45
and 1.35 ns, because the repair could not put a buffer in the channel.

Port buffers were never inserted, which the sign-off asks for at every port
that switches.

Fix
---

- The flow and the hand-off views read the kit's SRAM Liberty.
- After global placement the channel between the rows of the north arm is
  opened. Every tied SRAM input gets a tie cell of its own, and every
  ``A_DOUT`` pin a ``sg13g2_buf_4``, both placed 1 um beyond the halo in
  front of the pin and held by ``set_dont_touch``. The constant trees left
  without loads are removed. In run 10 that is 1,098 tie cells and 320
  read buffers, and 335 cells of the old trees removed.
- Every port that switches gets a buffer, the scan outputs included, which
  the port buffering skips because the functional constraints hold them
  constant.

Run 6 built these changes on the larger outline and met the pin limits, but
the SRAM clock pins then broke the slew limit. The ungated flops nearest to
the north arm are now up to 640 um from an SRAM clock pin::

    u_row_cache.u_acc_delay_high.u_macro/A_CLK    0.60    0.69   -0.10 (VIOLATED)

The tree now gives each SRAM clock pin a ``sg13g2_buf_8`` in front of it,
and one more halfway where the tree is over 300 um away. Run 6 also had a
pixel-clock insertion delay of up to 2.88 ns at the slow corner, over the
2.7 ns target, with five trunk buffers. The trunk now has a buffer every
550 um instead of every 350 um, three in all, and run 7 reads 1.44 to
2.23 ns.

Trunk on Metal5
---------------

On run 5 the router reported ``pix_clk_trunk_1`` outside its Metal5 range.
The ``pix_clk`` pin was on Metal3, and the root buffer stood 5.5 um above
the other trunk buffers, so the entry and the last segment jogged on
Metal4. The pin is now a Metal5 pin at the middle of the west edge. In run 9
the trunk buffers were placed at its height and then legalized, and the root
landed one row up, where the core centre was full, which left 4.6 um of
Metal4 in the last segment. From run 10 every trunk buffer is fixed on a
site of the pin's row before legalization, which moves the cells under it.
The router then gives no layer warning, and the trunk nets leave Metal5 only
in the via stacks down to the buffers' Metal1 pins, with Metal4 stubs of at
most 0.84 um. About 1,200 um of the non-default wire next to pins is written
as taper, at single width.

Inputs that reach no logic
--------------------------

``reg_addr[1:0]`` and ``s_axis_tdata[15:12]`` and ``[31:28]`` drive
nothing. Once the port budgets count from a reference pin of the tree, the
timer lists such an input as an unconstrained endpoint, and the clock tree
and global routing stages let exactly those pass. The ten inputs keep their
interface's budget in both modes (3.3 ns on ``pix_clk``, 10 ns on
``cfg_clk``, 10 ns in shift mode) counted from the clock edge, and no
endpoint is then left unconstrained. The stages now fail on any
unconstrained endpoint. The check failed on the layout of run 8 with the
constraints of run 7::

    Error: unconstrained endpoints, see .../unconstrained.rpt
    Warning: There are 10 unconstrained endpoints.

Results
-------

Flow figures are on the extracted layout, setup at the slow corner and hold
at the fast corner. Sign-off figures are the worst over both modes and all
three corners. The latency runs from the earliest SRAM clock pin to the
latest flop at the slow corner.

=========================================  ==========  ==========  ==========  ==========
Figure                                     run 5       run 8       run 9       run 10
=========================================  ==========  ==========  ==========  ==========
setup WNS, flow (ns)                       +0.608      +0.581      +0.580      +0.596
hold WNS, flow (ns)                        +0.063      +0.047      +0.054      +0.060
setup WNS, sign-off (ns)                   +0.536      +0.615      +0.568      +0.607
hold WNS, sign-off (ns)                    +0.077      +0.034      +0.030      +0.042
worst SRAM input slew, slow (ns)           0.719       0.419       0.366       0.428
worst SRAM output load, slow (fF)          131.5       3.6         3.6         3.6
ports without a buffer                     263         9           0           0
pix_clk latency, flow (ns)                 1.24-2.42   1.48-2.28   1.49-2.07   1.49-2.08
unconstrained endpoints after the tree     10          0           0           0
router violations                          0           0           0           0
utilization                                62%         56%         56%         56%
=========================================  ==========  ==========  ==========  ==========

Run 10 is the current layout. On it ``signoff run --only
slack,electrical,clocks,sdc,constrained,exceptions,placement,macros,grid,routing,antenna``
passed every group (11 of 11)::

    PASS  electrical   19 of 19 items passed, 268 s
    PASS  slack        36 of 36 items passed, 269 s
    PASS  clocks       16 of 16 items passed, 542 s
    PASS  constrained  19 of 19 items passed, 542 s
    figures: ... setup_slack_ns=0.60695 hold_slack_ns=0.04216 ...

The worst setup path is ``m_axi_arready`` to ``u_reader.credit[9]``, and the
worst hold path ends at ``A_DIN[10]`` of ``u_prefetch_low`` (+0.042 ns at the
fast corner). The extra buffers in front of the SRAM clock pins delay those
clocks, so hold into the SRAMs is now the narrowest margin. The earliest
SRAM clock pin (1.49 ns) still comes before the earliest flop (1.65 ns) at
the slow corner. The clock tree
measurement gives an insertion delay of 1.645 to 2.082 ns to the flops
(limit 2.7 ns). DRC, LVS, power and IR drop were not run on runs 6 to 10.
