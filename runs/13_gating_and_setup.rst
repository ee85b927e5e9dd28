Clock-gate enables and the setup loss of release 1.2
====================================================

This record times the enables of the clock gates in both modes and compares
the worst setup path of release 1.1 (run 19, ``97000cc``) with that of
release 1.2 (run 28, ``7328b01``), whose setup slack at the slow corner fell
from +0.708 to +0.451 ns. No layout was built. The figures come from the
sign-off's timing folders of the two runs, and where those lack the stages,
from the timer run again on each run's final layout.

Clock-gate enables
------------------

Every gate is an ``sg13g2_slgcp_1``. The timer checks its enable at the
``GATE`` pin with the cell's own setup and hold arcs against its ``CLK``
pin, and the sign-off files these checks with the other setup and hold
endpoints of each mode and corner, so they count in its setup and hold
items. Its gating items take the endpoints of the timer's clock-gating check
role, which the timer gives only to checks that it infers on plain logic in
a clock path, and no endpoint of either run has that role, so neither run
has a gating item. The test enable (``SCE``) is held by case analysis in
both modes and has no check. Run 19 has 292 gates and run 28 has 302, the
ten added by ``ce15d82``.

The worst enable check of each mode, setup at the slow corner and hold at the
fast corner, as the sign-off listed them (slack in ns, then the gate's pin and
the startpoint)::

    run 19  func   slow  setup  +1.490073  u_reader.gen_data[1].u_gate_held.u_icg/GATE  m_axi_rvalid
    run 19  func   fast  hold   +0.218710  u_reg_file.g_pending_alpha[59].u_gate.u_icg/GATE  u_reg_file.alpha_write[59]$_DFF_PP0_/Q
    run 19  shift  slow  setup  +27.757070  u_reader.gen_data[1].u_gate_held.u_icg/GATE  m_axi_rvalid
    run 19  shift  fast  hold   +0.218731  u_reg_file.g_pending_alpha[59].u_gate.u_icg/GATE  u_reg_file.alpha_write[59]$_DFF_PP0_/Q
    run 28  func   slow  setup  +1.305782  u_reader.gen_data[1].u_gate_held.u_icg/GATE  m_axi_rvalid
    run 28  func   fast  hold   +0.208197  u_reg_file.g_pending_alpha[28].u_gate.u_icg/GATE  u_reg_file.alpha_write[28]$_DFF_PP0_/Q
    run 28  shift  slow  setup  +26.837942  u_output.gate_select.u_icg/GATE  m_axis_tready
    run 28  shift  fast  hold   +0.208221  u_reg_file.g_pending_alpha[28].u_gate.u_icg/GATE  u_reg_file.alpha_write[28]$_DFF_PP0_/Q

These are the ``slack`` lines of ``timing/MODE/CORNER/sta.tsv``, with the
mode and corner added in front. The column for release 1.3 gives the same
checks on its layout, from the sign-off of run 32, whose layout is run 34's.

===============  ==================================================  ==================================================  ===========
Mode, check      Run 19                                              Run 28                                              Release 1.3
===============  ==================================================  ==================================================  ===========
``func`` setup   +1.490, ``u_reader.gen_data[1].u_gate_held``,       +1.306, the same gate and port                      +1.305, as
                 from ``m_axi_rvalid``                                                                                   in run 28
``func`` hold    +0.219, ``u_reg_file.g_pending_alpha[59].u_gate``,  +0.208, ``u_reg_file.g_pending_alpha[28].u_gate``,  +0.208, as
                 from ``alpha_write[59]``                            from ``alpha_write[28]``                            in run 28
``shift`` setup  +27.757, as in ``func``                             +26.838, ``u_output.gate_select``,                  +26.838, as
                                                                     from ``m_axis_tready``                              in run 28
``shift`` hold   +0.219, as in ``func``                              +0.208, as in ``func``                              +0.208, as
                                                                                                                         in run 28
===============  ==================================================  ==================================================  ===========

The row on the clock-gate enables in the design review (T3) rests on the
enables of the ten new gates that come from ports or from flops behind other
gates. In ``func`` the worst setup check is an enable from a port
(``m_axi_rvalid``), but on the reader's data gate, which release 1.1 already
had, and the worst hold check is an enable from a flop behind another gate
(``u_reg_file.alpha_write[28]``, clocked through
``u_reg_file.u_gate_table_strobe``), on one of the register-file word gates
that the plan had from the start. In ``shift`` the worst setup check is one
of the ten new gates, ``u_output.gate_select``, with its enable from the
port ``m_axis_tready``, and the worst hold check is the one of ``func``. The
ten new gates alone, in ``func``, with the startpoint of the worst check of
each (the sign-off's slack, and the startpoint's clock as the timer traced
it again):

======================================  ======  =============================  ======  ===============================
Gate (``u_icg/GATE``)                   Setup,  Startpoint                     Hold,   Startpoint
                                        slow                                   fast
======================================  ======  =============================  ======  ===============================
``u_output.gate_select``                +1.871  port ``m_axis_tready``         +0.798  port ``m_axis_tready``
``u_input.u_gate_second``               +2.035  port ``s_axis_tvalid``         +0.415  ``second_valid``, ungated
``u_input.u_gate_head``                 +2.374  port ``s_axis_tvalid``         +0.515  ``second_valid``, ungated
``u_input.u_gate_count``                +3.803  ``frame_width[4]``, behind     +0.643  ``head_last``, behind
                                                ``u_gate_active_frame``                ``u_gate_head``
``u_row_cache.u_gate_ring_read``        +2.170  ``frame_width[4]``, behind     +0.674  ``aborted``, ungated
                                                ``u_gate_active_frame``
``u_row_cache.u_gate_read_word``        +2.274  ``frame_width[4]``, behind     +0.707  ``stream_active``, ungated
                                                ``u_gate_active_frame``
``u_row_cache.u_gate_ring_write``       +4.263  ``u_reset_pix.held``, ungated  +0.726  ``u_reader.pf_wvalid``, ungated
``u_row_cache.u_gate_ring_written``     +4.323  ``u_reset_pix.held``, ungated  +0.447  ``first_row_ready``, ungated
``u_row_cache.u_gate_pixcode_address``  +4.260  ``u_reset_pix.held``, ungated  +0.532  ``pixcode_pending``, ungated
``u_writer.u_gate_slot``                +3.449  ``u_reset_pix.held``, ungated  +0.596  ``u_result.stage_odd[12]``,
                                                                                       ungated
======================================  ======  =============================  ======  ===============================

``frame_width[4]`` is a register of ``u_reg_file`` and its gate
``u_reg_file.u_gate_active_frame``. In ``shift`` the setup checks of the
ten have 26.8 ns and more, and the hold checks are those of ``func`` within
1 ps. The sign-off lists one startpoint for each endpoint, the
worst, so an enable's other sources are covered by the same slack but are not
named here.

Worst setup path
----------------

The sign-off's reports (``timing/func/slow_1p08V_125C/setup.rpt``) give a
different path in each run, both through the blend multiplier into stage 10.
Run 19::

    Startpoint: gen_lane[0].u_blend.alpha_s9[3]$_DFF_P_
    Endpoint: gen_lane[0].u_blend.weighted_low_s10[24]$_DFF_P_
         1   29.7608    0.1980    0.2894    1.7196 ^ gen_lane[0].u_blend.gate_s9_blend.u_icg/GCLK (sg13g2_slgcp_1)
                        0.0353    0.0013    2.0874 ^ gen_lane[0].u_blend.alpha_s9[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         5   37.5098    0.2510    0.4845    2.5720 ^ gen_lane[0].u_blend.alpha_s9[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                                            9.0495   data arrival time
         1   33.7701    0.2237    0.2679    9.8906 ^ gen_lane[0].u_blend.gate_s10_blend.u_icg/GCLK (sg13g2_slgcp_1)
                        0.0368    0.0013   10.2439 ^ gen_lane[0].u_blend.weighted_low_s10[24]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500    9.9939   clock uncertainty
                                  0.1087   10.1026   clock reconvergence pessimism
                                 -0.3448    9.7578   library setup time
                                            0.7083   slack (MET)

Run 28::

    Startpoint: gen_lane[1].u_blend.alpha_s9[7]$_DFF_P_
    Endpoint: gen_lane[1].u_blend.weighted_high_s10[28]$_DFF_P_
         1   10.5571    0.0860    0.2446    1.6528 ^ gen_lane[1].u_blend.gate_s9_blend.u_icg/GCLK (sg13g2_slgcp_1)
                        0.1773    0.0119    2.1737 ^ gen_lane[1].u_blend.alpha_s9[7]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         4   58.3725    0.3791    0.6506    2.8242 ^ gen_lane[1].u_blend.alpha_s9[7]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                                            9.1220   data arrival time
         1   10.2807    0.0828    0.1808    9.7019 ^ gen_lane[1].u_blend.gate_s10_blend.u_icg/GCLK (sg13g2_slgcp_1)
                        0.0897    0.0044   10.0467 ^ gen_lane[1].u_blend.weighted_high_s10[28]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500    9.7967   clock uncertainty
                                  0.1072    9.9038   clock reconvergence pessimism
                                 -0.3307    9.5731   library setup time
                                            0.4512   slack (MET)

The reports give each driver's delay with the wire into it, and neither
times the other run's path, so the timer was run again on each run's final
layout with ``scripts/report_setup_path.tcl``. It reads the layout, the
committed constraints of the run's commit and the sign-off's own slow-corner
extraction, and times with the sign-off's views, propagated clocks, on-chip
variation and the constraints' 5% derates and uncertainty. Its worst setup
slack was +0.7079 ns for run 19 and +0.4515 ns for run 28, against the
sign-off's +0.7083 and +0.4512, and the same two paths. With the flow's own
``final_slow.spef`` in place of the sign-off's extraction it read +0.592 and
+0.338 ns on the same paths, 0.12 ns under the sign-off, so that extraction
was not used.

=================================  ==========  ==========  ==========  ==========  ===========
Stage (ns)                         Run 19,     Run 28,     Run 19,     Run 28,     Release 1.3,
                                   lane 0      lane 1      lane 1      lane 0      lane 1
                                   (worst)     (worst)
=================================  ==========  ==========  ==========  ==========  ===========
launch clock insertion             2.087       2.173       2.077       1.979       2.173
clock to output                    0.485       0.651       0.392       0.421       0.651
data path cells                    6.461 (36)  6.271 (31)  6.183 (34)  6.564 (35)  6.271 (31)
data path wires                    0.018       0.027       0.018       0.021       0.027
data arrival                       9.050       9.122       8.670       8.985       9.122
capture clock insertion            1.911       1.714       1.857       1.783       1.714
clock uncertainty                  -0.250      -0.250      -0.250      -0.250      -0.250
clock reconvergence pessimism      +0.109      +0.107      +0.095      +0.134      +0.107
library setup time                 -0.345      -0.331      -0.354      -0.339      -0.331
slack                              +0.708      +0.451      +1.011      +0.675      +0.451
5% derates inside the above        0.53        0.52        0.51        0.52        0.52
=================================  ==========  ==========  ==========  ==========  ===========

The lane 0 path is ``alpha_s9[3]`` to ``weighted_low_s10[24]`` and the lane
1 path ``alpha_s9[7]`` to ``weighted_high_s10[28]``, both in
``gen_lane[N].u_blend``. The cell count is in brackets. The wire row holds
only the interconnect delay from each driver to its load, since the delay
that a wire's capacitance costs its driver is in the driver's own row. The
derates are worked out from the rows above (late on the launch clock and the
data, early on the capture clock) and are not a separate term of the slack.

The 0.26 ns went to a different path. Run 19's worst path lost only 0.033
ns on run 28's layout. Run 28's worst path had +1.011 ns on run 19's layout
and lost 0.559 ns, and 0.50 ns of that is in its clocks and its launch flop:

- Clock to output rose by 0.259 ns. The launch flop ``alpha_s9[7]`` of lane
  1 stands at x = 616 um and its three logic loads near x = 306 um, so its
  output net runs 347 um (58 fF). In run 19 it ran 35 um (18 fF). The flop's
  clock edge is also slower, 0.178 ns against 0.033 ns.
- The launch clock arrives 0.096 ns later. Behind ``gate_s9_blend`` the
  gate's own tree (``clkbuf_gate_43_root`` and the leaf
  ``clkbuf_gate_43_4``, an ``sg13g2_buf_4``) takes 0.52 ns, against 0.37 ns
  for the two ``sg13g2_buf_16`` of run 19. That leaf drives seven of the
  ``alpha_s9`` flops spread from x = 607 to 1,135 um (103 fF), while the
  gate stands at x = 442 um.
- The capture clock arrives 0.143 ns earlier. ``gate_s10_blend`` hangs on
  a two-load ``sg13g2_buf_2`` just below ``clkbuf_leaf_1`` and sees the
  clock at 1.190 ns (early arrival), against 1.320 ns in run 19. The launch
  gate ``gate_s9_blend`` sees it at 1.418 ns (late) against 1.436 ns, so the
  gap between the gates of stages 9 and 10 grew from 0.12 to 0.23 ns.
- The data path cells are 0.088 ns slower and the wires 0.009 ns. Setup time
  and reconvergence pessimism give back 0.036 ns.

Between the two worst paths the sums differ by the same terms: the launch
clock is 0.086 ns later, clock to output 0.166 ns slower and the capture
clock 0.197 ns earlier, while the cells of run 28's lane 1 multiplier take
0.189 ns less than those of run 19's lane 0. The multiplier logic did not
cause the loss. The two worst paths stage by stage follow, with the delay of
the net after each stage. L rows are the launch clock, D rows the data path
from the launch flop's clock pin and C rows the capture clock.

=====  ==============================  ======  ======  ==============================  ======  ======
Stage  Run 19, lane 0                  Cell    Wire    Run 28, lane 1                  Cell    Wire
=====  ==============================  ======  ======  ==============================  ======  ======
L1     pix_clk input                   0.089   0.002   pix_clk input                   0.089   0.002
L2     pix_clk_trunk_0 (buf_16)        0.166   0.017   pix_clk_trunk_0 (buf_16)        0.166   0.017
L3     pix_clk_trunk_1 (buf_16)        0.127   0.017   pix_clk_trunk_1 (buf_16)        0.127   0.018
L4     pix_clk_trunk_2 (buf_16)        0.124   0.011   pix_clk_trunk_2 (buf_16)        0.126   0.015
L5     clkbuf_0 (buf_16)               0.134   0.018   clkbuf_0 (buf_16)               0.155   0.029
L6     clkbuf_2_0_0 (buf_8)            0.149   0.010   clkbuf_2_0__f (buf_16)          0.189   0.024
L7     clkbuf_3_0__f (buf_16)          0.136   0.011   clkbuf_leaf_1 (buf_16)          0.168   0.010
L8     clkbuf_leaf_5 (buf_16)          0.130   0.008   clkbuf_leaf_19 (buf_4)          0.273   0.010
L9     clkbuf_leaf_12 (buf_16)         0.129   0.008   gate_s9_blend (slgcp_1)         0.235   0.001
L10    clkbuf_leaf_36 (buf_8)          0.143   0.007   clkbuf_gate_43_root (buf_8)     0.188   0.020
L11    gate_s9_blend (slgcp_1)         0.282   0.005   clkbuf_gate_43_4 (buf_4)        0.299   0.012
L12    clkbuf_0__00498_ (buf_16)       0.214   0.013
L13    clkbuf_leaf_3__00498_ (buf_16)  0.134   0.001
D1     flop sdfrbpq_1                  0.485   0.002   flop sdfrbpq_1                  0.651   0.008
D2     nor2b_1                         0.357   0.000   xnor2_1                         0.337   0.000
D3     and2_1                          0.275   0.001   or2_1                           0.229   0.001
D4     a22oi_1                         0.143   0.000   inv_1                           0.197   0.002
D5     o21ai_1                         0.097   0.000   a221oi_1                        0.339   0.000
D6     nand2b_1                        0.171   0.000   nand2_1                         0.164   0.000
D7     nor2b_1                         0.183   0.000   o21ai_1                         0.126   0.001
D8     xnor2_1                         0.177   0.000   nand2_1                         0.172   0.000
D9     nand2_1                         0.112   0.000   and2_1                          0.215   0.001
D10    a21oi_1                         0.187   0.000   a21oi_1                         0.217   0.000
D11    a21oi_1                         0.220   0.001   a21oi_1                         0.229   0.001
D12    a21oi_1                         0.228   0.001   a21oi_1                         0.211   0.000
D13    a21oi_1                         0.205   0.000   nand2_1                         0.139   0.000
D14    a21oi_1                         0.211   0.000   a21oi_1                         0.170   0.000
D15    a21oi_1                         0.168   0.000   a21oi_1                         0.212   0.001
D16    a21oi_1                         0.169   0.000   a21oi_1                         0.237   0.001
D17    a21oi_1                         0.176   0.000   a21oi_1                         0.207   0.001
D18    a21oi_1                         0.204   0.000   a21oi_1                         0.222   0.001
D19    a21oi_1                         0.195   0.000   a21oi_1                         0.210   0.001
D20    nor2b_1                         0.152   0.001   a21o_1                          0.216   0.000
D21    nor2_1                          0.088   0.000   nand2_1                         0.093   0.001
D22    a21oi_1                         0.177   0.000   a21oi_1                         0.177   0.001
D23    o21ai_1                         0.119   0.000   o21ai_1                         0.171   0.000
D24    nand2_1                         0.088   0.000   nand2_1                         0.163   0.001
D25    a21oi_1                         0.151   0.000   a21oi_1                         0.203   0.001
D26    a21oi_1                         0.213   0.001   a21oi_1                         0.231   0.001
D27    a21oi_1                         0.205   0.001   o21ai_1                         0.186   0.000
D28    a21oi_1                         0.216   0.001   nand2_1                         0.169   0.001
D29    a21oi_1                         0.219   0.001   a21oi_1                         0.273   0.001
D30    a21oi_2                         0.171   0.001   a21oi_1                         0.219   0.001
D31    a21oi_1                         0.196   0.001   a21oi_1                         0.168   0.000
D32    a21oi_2                         0.176   0.001   xnor2_1                         0.166   0.000
D33    nand2_2                         0.099   0.000
D34    a21oi_1                         0.178   0.000
D35    a21oi_1                         0.185   0.000
D36    a22oi_1                         0.168   0.000
D37    xnor2_1                         0.182   0.000
C1     pix_clk input                   0.081   0.001   pix_clk input                   0.081   0.001
C2     pix_clk_trunk_0 (buf_16)        0.150   0.015   pix_clk_trunk_0 (buf_16)        0.150   0.015
C3     pix_clk_trunk_1 (buf_16)        0.115   0.016   pix_clk_trunk_1 (buf_16)        0.115   0.016
C4     pix_clk_trunk_2 (buf_16)        0.112   0.010   pix_clk_trunk_2 (buf_16)        0.114   0.014
C5     clkbuf_0 (buf_16)               0.121   0.016   clkbuf_0 (buf_16)               0.140   0.027
C6     clkbuf_2_0_0 (buf_8)            0.135   0.009   clkbuf_2_0__f (buf_16)          0.171   0.022
C7     clkbuf_3_0__f (buf_16)          0.123   0.010   clkbuf_leaf_1 (buf_16)          0.152   0.013
C8     clkbuf_leaf_5 (buf_16)          0.118   0.010   clkbuf_leaf_17 (buf_2)          0.157   0.002
C9     clkbuf_5_1__f (buf_4)           0.132   0.001   gate_s10_blend (slgcp_1)        0.179   0.001
C10    clkbuf_leaf_33 (buf_8)          0.114   0.004   clkbuf_gate_30_root (buf_8)     0.151   0.006
C11    gate_s10_blend (slgcp_1)        0.265   0.006   clkbuf_gate_30_5 (buf_4)        0.182   0.004
C12    clkbuf_0__00494_ (buf_16)       0.205   0.014
C13    clkbuf_leaf_0__00494_ (buf_16)  0.126   0.001
=====  ==============================  ======  ======  ==============================  ======  ======

The clock paths of the lane 1 path on both layouts, where the loss is:

=====  ==============================  ======  ======  ==============================  ======  ======
Stage  Run 19                          Cell    Wire    Run 28                          Cell    Wire
=====  ==============================  ======  ======  ==============================  ======  ======
L1     pix_clk input                   0.089   0.002   pix_clk input                   0.089   0.002
L2     pix_clk_trunk_0 (buf_16)        0.166   0.017   pix_clk_trunk_0 (buf_16)        0.166   0.017
L3     pix_clk_trunk_1 (buf_16)        0.127   0.017   pix_clk_trunk_1 (buf_16)        0.127   0.018
L4     pix_clk_trunk_2 (buf_16)        0.124   0.011   pix_clk_trunk_2 (buf_16)        0.126   0.015
L5     clkbuf_0 (buf_16)               0.134   0.018   clkbuf_0 (buf_16)               0.155   0.029
L6     clkbuf_2_0_0 (buf_8)            0.149   0.010   clkbuf_2_0__f (buf_16)          0.189   0.024
L7     clkbuf_3_0__f (buf_16)          0.136   0.011   clkbuf_leaf_1 (buf_16)          0.168   0.010
L8     clkbuf_leaf_5 (buf_16)          0.130   0.008   clkbuf_leaf_19 (buf_4)          0.273   0.010
L9     clkbuf_leaf_12 (buf_16)         0.129   0.008   gate_s9_blend (slgcp_1)         0.235   0.001
L10    clkbuf_leaf_35 (buf_8)          0.145   0.005   clkbuf_gate_43_root (buf_8)     0.188   0.020
L11    gate_s9_blend (slgcp_1)         0.274   0.006   clkbuf_gate_43_4 (buf_4)        0.299   0.012
L12    clkbuf_0__00500_ (buf_16)       0.210   0.018
L13    clkbuf_leaf_6__00500_ (buf_16)  0.133   0.001
C1     pix_clk input                   0.081   0.001   pix_clk input                   0.081   0.001
C2     pix_clk_trunk_0 (buf_16)        0.150   0.015   pix_clk_trunk_0 (buf_16)        0.150   0.015
C3     pix_clk_trunk_1 (buf_16)        0.115   0.016   pix_clk_trunk_1 (buf_16)        0.115   0.016
C4     pix_clk_trunk_2 (buf_16)        0.112   0.010   pix_clk_trunk_2 (buf_16)        0.114   0.014
C5     clkbuf_0 (buf_16)               0.121   0.016   clkbuf_0 (buf_16)               0.140   0.027
C6     clkbuf_2_0_0 (buf_8)            0.135   0.009   clkbuf_2_0__f (buf_16)          0.171   0.022
C7     clkbuf_3_0__f (buf_16)          0.123   0.009   clkbuf_leaf_1 (buf_16)          0.152   0.013
C8     clkbuf_leaf_4 (buf_16)          0.121   0.013   clkbuf_leaf_17 (buf_2)          0.157   0.002
C9     clkbuf_leaf_11 (buf_8)          0.133   0.005   gate_s10_blend (slgcp_1)        0.179   0.001
C10    clkbuf_leaf_29 (buf_16)         0.124   0.010   clkbuf_gate_30_root (buf_8)     0.151   0.006
C11    gate_s10_blend (slgcp_1)        0.215   0.003   clkbuf_gate_30_5 (buf_4)        0.182   0.004
C12    clkbuf_0__00496_ (buf_16)       0.180   0.012
C13    clkbuf_leaf_0__00496_ (buf_16)  0.125   0.001
=====  ==============================  ======  ======  ==============================  ======  ======

In run 28 the tree from the root has five levels of buffers to the gates, as
the record of release 1.2 (Cells and power recovered) describes, and behind
each gate the flow's own tree of one ``sg13g2_buf_8`` and ``sg13g2_buf_4``
leaves of up to eight flops each. The launch side of this path pays for a
leaf whose flops lie far apart and for a gate on a loaded leaf of the root
tree, and the capture side gains from a gate on a lightly loaded one. No
change was tried here.

Release 1.3
-----------

The columns for release 1.3 above give the same checks and the same lane 1
path on its layout, with the sign-off extraction of run 32, whose layout is
run 34's. The lane 1 path is also the worst setup path of release 1.3, and
every stage equals run 28's to the picosecond: the ECO's nets reach neither
the path nor the trees of its gates. The worst enable checks of both modes
are those of run 28, within 1 ps. The new path into the previous-code macro
has +4.450 ns of setup at the slow corner (``A_MEN``, from
``u_row_cache.mem_read``) and +4.601 ns (``A_WEN``, from
``u_row_cache.delay_write``), and the hops of the four ECO flops +0.173 ns
of hold at the fast corner at the least, from the sign-off's endpoint lists.
The figures were taken with the commands of this record on
``build/turtledove_hdr_prev_code_hold`` and its sign-off folder.

What was run
------------

The gate lists and enable checks were read from the ``sta.tsv`` files of the
sign-off folders of runs 19 and 28. The timer was run on one core for each
path, mode and corner, as for the lane 1 path on run 28::

    LAYOUT_FILE=build/run28/final.odb \
    SPEF_FILE=build/run28/signoff/parasitics/slow_1p08V_125C.spef \
    SDC_FILE=build/run28/func.sdc CORNER=slow MODE=func \
    FROM='gen_lane[1].u_blend.alpha_s9[7]$_DFF_P_' \
    TO='gen_lane[1].u_blend.weighted_high_s10[28]$_DFF_P_' \
    $LAYOUT scripts/report_setup_path.tcl

where ``LAYOUT`` is the layout tool's batch command of the make include in
``tools/``, here on one core, ``build/run28`` holds copies of the run's
``final.odb``, its sign-off extraction and ``git show
7328b01:constraints/func.sdc``, and ``build/run19`` the same for
``97000cc``. Without ``FROM`` and ``TO`` the script reports the worst path
of the mode and corner, and with ``TO`` alone (``'*/GATE'`` for the enables)
the worst path to those endpoints. ``PATH_DELAY=min`` gives hold. Each load
and timing took about four seconds. The reruns of the enable checks gave the
sign-off's worst slack of each mode and corner within 1 ps in both runs.

Not run or not checked
----------------------

No layout, extraction or sign-off group was run. The timer's reruns agree
with the sign-off within 1 ps on paths between registers and on setup from
input ports, but not on paths to output ports or on hold from input ports.
There the layout tool's timer and the sign-off's differ by 9 ps on the
output setup of ``m_axi_wdata[89]``, by up to 57 ps on the enable checks
from ``m_axis_tready`` in ``shift`` and by 0.18 ns on the output hold of
``m_axi_araddr[9]``, so the script's worst hold of the whole design is not
the sign-off's, and the hold figures above are the sign-off's own. The
startpoints' clocks were traced only for the ten new gates and the worst
checks of each mode. The ECO rehearsal layout of release 1.2 was not timed.
