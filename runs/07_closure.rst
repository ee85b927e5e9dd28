Closure on the frozen outline
=============================

Runs 13 and 14 are built from the frozen RTL (``5355cfe``) with the outline
in the locked limits as a goal. They changed the flow's extraction, the ECO
stage's hold repair and the hand-off views, and nothing before routing.

Extraction at two corners
-------------------------

Up to run 12 the final stage extracted the layout once, with the platform's
nominal model, and copied the result to the fast SPEF. The wire estimate also
leaves the technology's cut resistances at a tenth of the LEF's, and the
extraction took them from there. The flow now scales the model's
capacitance tables by 1.12 for max RC and 0.88 for min RC, the sign-off's
corners, and sets the cut resistances back to the LEF's for the extraction.
On the routed database of run 12 the total net capacitance was 502.7 pF
nominal, 563.1 pF at max RC and 442.4 pF at min RC, and the resistance of
all nets rose from 2.38 to 9.80 MOhm with the vias counted. The flow's
figures then came near the sign-off's of the same layout:

===============================  ============  ============  ==========
Figure, routed layout of run 12  Flow before   Flow after    Sign-off
===============================  ============  ============  ==========
setup, func, slow                +0.466 ns     +0.387 ns     +0.458 ns
hold, fast                       +0.065 ns     +0.045 ns     +0.039 ns
hold, slow                       +0.161 ns     +0.185 ns     +0.171 ns
===============================  ============  ============  ==========

The flow's "before" figures are run 12's final-stage timing, with one
nominal SPEF for both scenes. The flow's own figures of run 13's final
layout are +0.380 ns (setup, slow), +0.308 ns (hold, slow) and +0.124 ns
(hold, fast), against the sign-off's +0.451, +0.306 and +0.120.

Hold margin
-----------

Run 12's narrowest hold was +0.039 ns at the fast corner, not into the SRAMs
but from ``m_axi_rdata`` into the DRAM reader's input register, whose clock
arrives 0.11 ns after the mean arrival that the input budget counts from,
behind its clock gate and a deeper branch of the tree. Into the SRAMs the
least was +0.057 ns (``A_DIN`` of the pixel and code delay row). The ECO
stage repaired only negative slack, so nothing widened these once the
estimate had left them at about 0.1 ns before routing.

The ECO stage now repairs hold wherever the extracted layout reads under
0.1 ns, aiming at 0.11 ns. In run 13 it found 453 endpoints and inserted
1,957 hold buffers, and the router then cleared its first 735 violations to
none. A first try aiming at 0.12 ns fixed 1,102 endpoints with 2,506 buffers
for no further gain at the sign-off, and was not kept.

===============================  ===========  ===========
Sign-off figure                  Run 12       Run 13
===============================  ===========  ===========
setup, func, slow                +0.458 ns    +0.451 ns
setup, shift, slow               +1.310 ns    +1.312 ns
hold, fast (both modes)          +0.039 ns    +0.120 ns
hold, slow (both modes)          +0.171 ns    +0.306 ns
placed cells                     49,961       51,918
standard-cell power, full load   40.49 mW     40.63 mW
===============================  ===========  ===========

Power is on the typical extraction from run 13 on, and was on the max-RC one
before. The ratios did not move (idle 12.2%, partial 38.2%).

Worst paths
-----------

The paths below are run 13's, from the sign-off's own reports; lines of the
clock tree are left out.

Setup, ``func``, slow corner. The AXI4 input budget of 4.6 ns, counted from
the mean arrival of 2.16 ns, leaves 3.7 ns for the write credit logic behind
``m_axi_awready``, ten levels deep::

    Startpoint: m_axi_awready (input port clocked by pix_clk)
    Endpoint: u_writer.w_armed$_DFF_PP0_
                                  4.6000    6.7555 ^ input external delay
         2    6.7525    0.0401    0.1152    6.8896 ^ input13024/X (sg13g2_buf_2)
         5   18.5400    0.0831    0.2014    7.0910 ^ remap14197/X (sg13g2_a21o_2)
         1    3.6950    0.0907    0.1389    9.2142 v _52250_/Y (sg13g2_nand2_1)
                                            9.2144   data arrival time
                        0.1369    0.0024   10.2416 ^ u_writer.w_armed$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.3261    9.6656   library setup time
                                            0.4512   slack (MET)

Setup, ``shift``, slow corner. The register-port crossing, bounded to one
pixel clock period by its ``set_max_delay``, limits the mode: the address
decode of the read data runs from the configuration domain's address
register into the register file's read data::

    Startpoint: u_reg_port.xfer_addr[6]$_DFFE_PP_ (clocked by cfg_clk)
    Endpoint: u_reg_file.xfer_rdata[1]$_DFFE_PP_ (clocked by pix_clk)
         6   88.0980    1.2041    1.0069    3.5689 v _28757_/Y (sg13g2_nand3_1)
                        0.1885    0.0002    6.6481 ^ u_reg_file.xfer_rdata[1]$_DFFE_PP_/D (sg13g2_sdfrbpq_2)
                                  8.3330    8.3330   max_delay
                                 -0.3728    7.9602   library setup time
                                            1.3120   slack (MET)

Hold, fast corner (both modes alike). The DRAM read data still limits, now
with a hold buffer after the port buffer::

    Startpoint: m_axi_rdata[57] (input port clocked by pix_clk)
    Endpoint: u_reader.gen_data[0].held_half[57]$_DFF_P_
                                  0.0000    0.8540 v input external delay
         1   21.3824    0.0508    0.0646    0.9245 v input13108/X (sg13g2_buf_1)
         1    4.0629    0.0166    0.0518    0.9763 v hold15319/X (sg13g2_buf_1)
                        0.0155    0.0013    0.9017 ^ u_reader.gen_data[0].held_half[57]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.0955    0.8562   library hold time
                                            0.1203   slack (MET)

Run 14, the release
-------------------

``make signoff THREADS=8 RECORD=1`` on a clean checkout of ``945923e``, with
``build/`` linked to an empty folder, rebuilt the layout from RTL in about
three minutes with the power measurement, and ran the whole sign-off and the
project's own checks in 45 minutes. The final DEF equals run 13's, so every
layout figure is the same, and the bench, coverage and mutant figures are
those of the testbench of the release::

    PASS  slack        36 of 36 items passed, 152 s
    PASS  mutants      2 of 2 items passed, 678 s
    PASS  lvs          11 of 11 items passed, 789 s
    PASS  drc          3 of 3 items passed, 2424 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS turtledove_hdr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    13 passed, 0 failed

================================  ===========  ===========
Figure                            Run 13       Run 14
================================  ===========  ===========
mutants caught, all               29 of 30     29 of 30
mutants caught, control           16 of 20     18 of 20
largest latency over all runs     17 cycles    18 cycles
coverage, lines and branches      99.8, 99.4%  99.8, 99.4%
================================  ===========  ===========

The largest latency of 18 cycles, exactly the bound, is in the run with write
responses held for 1,000 cycles at one beat in five. DRC ran the kit's main
and extra rules without density. The SRAMs are black boxes in LVS.
