Clock leaves by location
========================

The respin layout of the release 1.3 RTL (run 31) failed the sign-off's
clock-pin transition at the typical corner, 159 ps against 150, at the seven
flops of one leaf of a gated tree. The flow cut each clock gate's registers
into clusters of eight by count alone, and the placer had spread the
registers of that gate (``u_writer.read_pointer`` near x = 330 um,
``u_writer.count`` and ``wb_free`` near x = 1,245 um), so the leaf buffer
``clkbuf_gate_299_0`` drove a net 1,082 um wide. The flow on the main line
now cuts the leaves by location, and ``make respin`` lays the RTL out again
with it. That layout (trial D) passes every sign-off group that was run and
every target of the respin. It is signed off in part (see below) and is not
released.

Cause and fix
-------------

The gated trees now cut a gate's registers into clusters of at most eight
that span at most 300 um of half perimeter. An ``sg13g2_buf_4`` leaf with
eight register clock pins (23 fF) and a wire of about 1.5 times the half
perimeter at the clock wire's 0.145 fF/um drives 88 fF, which the kit's
tables give as a 0.11 ns edge at the typical corner and 0.17 ns at the slow
one. That keeps within the tree's slow-corner aim of 0.2 ns and leaves about
40 ps at typical for the router's detours and the wire's resistance. A gate
with up to eight registers inside the reach is still driven directly or
through one buffer. With the reach alone (trial A) the widest gated leaf
fell to 300 um and the worst register clock pin at typical to 95 ps, for
149 more leaf buffers.

Three more causes left leaves of the tree builder wide, each fixed where it
arose:

- The tree builder filled its register clusters up to 962 um
  (``clknet_leaf_97``, which drove the two pixel reset synchronizer flops,
  ``u_result.pack_load``, a lane 1 blend flop and four
  ``u_output.read_index`` flops). The reach is now given to it as the
  largest diameter of its sink clusters, and its register leaves keep
  within 316 um (trial B).
- The step that puts a copying gate on its sources' leaf, so that the
  copies share their clock path, moved gates without regard to place, and
  so did the gate that made room. ``u_reader.gen_data[1].u_gate_held`` at
  x = 635 um hung on a leaf at x = 1,230 um, and ``u_window.u_gate_window``
  at x = 1,234 um on one at x = 410 um, 1,229 um in all. A gate now moves
  only where its new leaf stays within the reach, and 14 gates of the 67
  groups still move, against 51 before (trial C).
- The tree builder gathered clock gates on leaves up to 467 um wide, beyond
  the diameter that holds its register clusters. Such a leaf is now split
  after the tree is built: it keeps the cluster nearest its buffer, and each
  further cluster gets a copy of the buffer on the same net above, where
  that net has room, so the gates keep their level. Seven leaves up to
  454 um were split with eight buffers (trial D).

Two leaves of clock gates alone stay wide, because the nets above them have
no room for a copy: ``clknet_leaf_15`` (seven gates, 467 um) and
``clknet_leaf_10`` (seven gates, 457 um), with edges of at most 0.125 ns at
typical and 0.201 ns at slow at the gates. Nine nets of the tree builder
carry clock gates beside buffers of the level below. The widest is
``clknet_leaf_4`` at 843 um, and these nets are driven by ``sg13g2_buf_8``
and ``sg13g2_buf_16`` with edges under 0.10 ns at slow. Neither kind drives
a register.

Lines from the leaf report of trial D (``make report-clock-leaves``, on the
flow's own extraction)::

    gated tree    1593 leaves, largest span   299.9 um (clkbuf_gate_268_net_7), worst sink pin 0.1017 ns typical (clkbuf_gate_205_net_1), 0.1653 ns slow
    tree builder   107 leaves, largest span   466.9 um (clknet_leaf_15_pix_clk_trunk_net_2), worst sink pin 0.1795 ns typical (clknet_leaf_33_pix_clk_trunk_net_2), 0.2859 ns slow
    tree builder     9 branches with sinks, largest span   842.9 um (clknet_leaf_4_pix_clk_trunk_net_2), worst sink pin 0.0640 ns typical (clknet_leaf_42_pix_clk_trunk_net_2), 0.0989 ns slow
    worst register and SRAM clock pins at the typical corner, 11686 pins:
      0.1017 ns  u_reg_file.g_pending_noise\[5\].value\[20\]$_DFF_PP0_/CLK leaf clkbuf_gate_205_net_1

The worst sink pin of the tree builder's leaves is a gate's clock pin on a
leaf that the leaf sizing made an ``sg13g2_buf_2``, within its aim of
0.3 ns at the gates. The sign-off holds the typical limit at register clock
pins.

Trials
------

Each trial is ``make respin`` at eight threads on the committed flow of its
step, judged on the flow's own extraction. Insertion and the spread of the
flop arrivals are the slow corner's, from ``make measure-clock-tree``. The
clock pins are those of registers and SRAMs.

=============================================  ========  ========  ========  ========  ========
Figure (flow's extraction)                     Run 31    Trial A   Trial B   Trial C   Trial D
=============================================  ========  ========  ========  ========  ========
largest gated leaf span                        1,082 um  300 um    300 um    300 um    300 um
largest leaf span of the tree builder          962 um    963 um    1,000 um  467 um    467 um
worst clock pin, typical                       159 ps    95 ps     96 ps     98 ps     102 ps
worst clock pin, slow                          262 ps    154 ps    155 ps    159 ps    165 ps
worst clock-tree pin, slow (limit 500 ps)      297 ps    339 ps    300 ps    304 ps    286 ps
insertion, latest flop                         2.307 ns  2.280 ns  2.330 ns  2.254 ns  2.211 ns
flop arrivals, spread                          0.612 ns  0.531 ns  0.516 ns  0.449 ns  0.398 ns
worst clock pin, typical, at the tree stage    256 ps    118 ps    107 ps    107 ps    107 ps
setup, slow, at global route (repaired)        +0.499    +0.799    +0.424    +0.514    +0.501
hold, fast, at global route (repaired)         +0.100    +0.100    +0.101    +0.101    +0.100
setup, slow, final                             +0.429    +0.635    +0.347    +0.424    +0.299
hold, fast, final                              +0.142    +0.142    +0.138    +0.143    +0.132
gated-tree buffers                             1,814     1,963     1,963     1,963     1,963
=============================================  ========  ========  ========  ========  ========

The tree-stage row is estimated from the placement, which reads the leaf of
run 31 at 256 ps where the extraction gives 159. Trials B to D are the
steps of the tree builder's own leaves. Trial D has 0.34 ns less of the
flow's final setup slack than trial A, and its worst path runs from the port ``m_axis_tready`` to
``u_output.m_axis_tdata[32]``, whose capture flop is clocked 0.32 ns before
the mean arrival that the port's budget counts from, through a chain of
repair buffers. The sign-off finds the same worst path at +0.348 ns.

Respin sign-off
---------------

Trial D, rebuilt from the committed flow with the same final DEF
(``7e64ce41``), was copied to ``build/respin_D`` and signed off there in
three groups at six jobs, each with its own folder::

    signoff run signoff/turtledove_hdr_respin.toml -D layout=build/respin_D --only timing -j 6 --out build/so_timing_D
    signoff run signoff/turtledove_hdr_respin.toml -D layout=build/respin_D --only layout -j 6 --out build/so_layout_D
    signoff run signoff/turtledove_hdr_respin.toml -D layout=build/respin_D --only logic -j 6 --out build/so_logic_D

The timing group gave::

    PASS  slack        36 of 36 items passed, 123 s
    PASS  clocks       16 of 16 items passed, 279 s
    figures: period_ns=8.333 setup_slack_ns=0.34787 hold_slack_ns=0.13083 timed_endpoints=53087 exceptions=19 excepted_endpoints=11676 max_delays_ns=8.333 multicycles=3

and every other check of the three groups passed: parasitics, electrical,
corners, constrained, exceptions and sdc, then placement, macros, grid,
routing, antenna, power and ir, then size, structure, equiv, crossings and
rtl (398 of 36,839 compare points rest on random cycles, as in run 31).
The frozen check does not apply, since this configuration freezes nothing.

==============================================  ==============  ==============
Figure                                          Run 31          Trial D
==============================================  ==============  ==============
setup, ``func``, slow (target +0.20 ns)         +0.410 ns       +0.348 ns
setup, ``shift``, slow                          +1.920 ns       +1.441 ns
hold, ``func`` and ``shift``, fast (+0.10 ns)   +0.141 ns       +0.131 ns
clock-pin transition, typical (150 ps)          159.1 ps        101.0 ps
clock-pin transition, slow (500 ps)             262 ps          165 ps
clock skew at the registers, slow               0.577 ns        0.372 ns
port skew, ``pix_clk``, slow                    0.297 ns        0.164 ns
pixel-clock mean arrival, slow                  1.901 ns        1.916 ns
insertion, slow (2.7 ns)                        1.317-2.307 ns  1.180-2.211 ns
static IR drop (3%)                             0.098%          0.102%
power, typical corner, workload                 68.97 mW        68.96 mW
clock power, typical corner, workload           8.23 mW         8.14 mW
placed cells                                    49,070          49,900
wire                                            3,756 mm        3,747 mm
utilization                                     54.5%           54.7%
==============================================  ==============  ==============

Timing, transition at typical, skew, drop, power, cells and wire are the
sign-off's. The slow-corner transition at the register clock pins comes from
the leaf report and the insertion from ``make measure-clock-tree``, both on
the flow's extraction. The power ratios of trial D, from ``make
measure-power FINAL_BUILD=build/respin_D``, are 11.7% at idle and 38.3% at
one beat in four at the slow corner (12.1% and 38.6% at typical), against
15% and 40%. Run 31's ratios were not measured.

Not run
-------

DRC and LVS were not run on trial D, nor the sign-off's design, bench,
coverage, mutants, gatesim, rebuilt, levels, goals, faults and record
checks, so the layout has no whole SIGNOFF PASS yet. The lock was checked
alone (``signoff lock``, LOCK PASS). Of the project's own checks only the
clock-tree and power measurements were run, not scan shift, the four-state
checks, the views or the keep-out and TopMetal2 measurements. Trials A to C
had no sign-off run, and their figures are the flow's. The released layouts
are not built from the flow on the main line and were not rebuilt here.
