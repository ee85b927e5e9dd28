Whole sign-off
==============

Two whole runs of the sign-off command were made, each on the full layout
flow from RTL to GDS.

Run 11, layout of commit ``b8ad57d``
------------------------------------

The first attempt stopped before any check could read the netlist: a net
added by the layout scripts bore the name of its own tie cell, which the
netlist reader refused::

    ERROR structure  yosys exited with 1: final.v:223801: ERROR: Failed to detect width for identifier \sram_tie_248!

The scripts now name every added net apart from its cell. The crossings
check then listed the register-port handshake, its two qualified buses and
the two resets as unlisted crossings, and the structure check the ten unread
inputs (``reg_addr[1:0]`` and the four unused bits of each pixel container).
Each is now listed in the sign-off configuration with its reason. The whole
run then passed every check in 38 minutes, DRC being 38 of them, but the
project's power measurement on the same layout gave 42.7% of full load at
one valid beat in four (record 05_power), which led to the last RTL changes.

Run 12, frozen RTL, commit ``40040cb``
--------------------------------------

``make signoff THREADS=14 RECORD=1`` rebuilt the layout from RTL and ran the
whole sign-off and the project's own checks in 41 minutes::

    PASS  slack        36 of 36 items passed, 128 s
    PASS  electrical   19 of 19 items passed, 116 s
    PASS  power        4 of 4 items passed, 350 s
    PASS  ir           2 of 2 items passed, 462 s
    PASS  lvs          11 of 11 items passed, 765 s
    PASS  drc          3 of 3 items passed, 2241 s
    SIGNOFF PASS turtledove_hdr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    10 passed, 0 failed

=================================  =============  =============
Figure                             Run 11         Run 12
=================================  =============  =============
setup, func, slow                  +0.595 ns      +0.458 ns
setup, func, fast                  +2.275 ns      +2.245 ns
setup, shift, slow                 +1.384 ns      +1.310 ns
hold, func and shift, fast         +0.042 ns      +0.039 ns
hold, func and shift, slow         +0.181 ns      +0.171 ns
mean pixel-clock arrival, slow     1.958 ns       2.052 ns
clock skew at port registers       0.222 ns       0.215 ns
static IR drop                     0.118%         0.115%
placed cells                       50,073         49,961
utilization                        56.4%          56.4%
idle / full (own measurement)      13.1%          12.2%
partial / full (own measurement)   42.7%          38.2%
=================================  =============  =============

The static drop is computed with every TopMetal2 strap of the macro as an
ideal supply, which is how the SoC grid feeds the block's supply pins; it
leaves out the drop in the SoC's own grid. DRC ran the kit's main and extra
rules; density was not checked. The SRAMs are black boxes in LVS, and their
timing rests on the kit's Liberty at each corner.

Worst paths of run 12
~~~~~~~~~~~~~~~~~~~~~

From the sign-off's own reports, with the clock tree's lines left out. Setup
in ``func`` at the slow corner is limited by the AXI4 input budget: 4.6 ns
from the mean arrival of 2.16 ns leaves 3.7 ns for the ten levels of write
credit logic behind ``m_axi_awready``::

    Startpoint: m_axi_awready (input port clocked by pix_clk)
    Endpoint: u_writer.w_armed$_DFF_PP0_
                                  4.6000    6.7551 ^ input external delay
                                            9.2038   data arrival time
                        0.1352    0.0023   10.2386 ^ u_writer.w_armed$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.3267    9.6619   library setup time
                                            0.4581   slack (MET)

Setup in ``shift`` at the slow corner is limited by the register-port
crossing, which its ``set_max_delay`` bounds to one pixel clock period in
every mode::

    Startpoint: u_reg_port.xfer_addr[6]$_DFFE_PP_ (clocked by cfg_clk)
    Endpoint: u_reg_file.xfer_rdata[1]$_DFFE_PP_ (clocked by pix_clk)
                                            6.6499   data arrival time
                                  8.3330    8.3330   max_delay
                                 -0.3728    7.9602   library setup time
                                            1.3103   slack (MET)

Hold at the fast corner, the same in both modes, is limited by the DRAM read
data, whose minimum budget of 0 counts from the mean arrival of 0.85 ns
while the reader's input register is clocked 0.11 ns later, behind its clock
gate::

    Startpoint: m_axi_rdata[106] (input port clocked by pix_clk)
    Endpoint: u_reader.gen_data[1].held_half[42]$_DFF_P_
                                  0.0000    0.8539 v input external delay
         1   36.3264    0.0808    0.0847    0.9440 v input13035/X (sg13g2_buf_1)
                                            0.9492   data arrival time
                        0.0164    0.0025    0.9677 ^ u_reader.gen_data[1].held_half[42]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.1079    0.9098   library hold time
                                            0.0394   slack (MET)

Into the SRAMs the least hold was +0.057 ns at the fast corner, at ``A_DIN``
of the pixel and code delay row. Run 13 widened both (``07_closure``).
