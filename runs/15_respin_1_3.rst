Respin layout of the release 1.3 RTL
====================================

The RTL of release 1.3 (commit ``07ef183``) went once through the whole flow
from synthesis, with the flow of release 1.2, as the layout that a full
respin or a derivative would start from (run 31). ``make gds`` took 70 s at
eight threads into ``build/turtledove_hdr``, and the whole sign-off of its
own configuration, ``signoff/turtledove_hdr_respin.toml``, ran with
``--record``, so that its figures stand in ``runs/signoff.csv`` under
``turtledove_hdr_respin``. It is not the release.

The sign-off gave SIGNOFF FAIL, with 28 checks passed and one failed::

    FAIL  clocks       14 of 16 items passed, 311 s
            fail slew/func/typ_1p20V_25C: 159.05 ps (at most 150), u_writer.count[3]$_DFF_PP0_/CLK; 7 of 11680 pins over
            fail slew/shift/typ_1p20V_25C: 159.05 ps (at most 150), u_writer.count[3]$_DFF_PP0_/CLK; 7 of 11680 pins over
    PASS  drc          3 of 3 items passed, 2312 s

The seven pins are the loads of one leaf of a gated tree,
``clkbuf_gate_299_0`` (``sg13g2_buf_4`` at x = 725 um), which clocks four
``u_writer.read_pointer`` flops near x = 320 um and ``u_writer.count[3]``,
``count[4]`` and ``wb_free[4]`` near x = 1,234 um. The flow cuts a gate's
registers into clusters of eight by count alone, and here the placer left
one cluster spread over 915 um. Release 1.2 passed the same limit with
140.7 ps. A reach on those clusters would split it, but a reach of 400 um or
of 900 um half perimeter also changes release 1.2's layout, which the ECO
must rebuild exactly (its final DEF then failed the start layout's checksum
in both trials), so the flow stays as it is and the miss is left to a
respin's own flow change.

============================================  ===============  ==============
Figure (sign-off)                             Run 28 (1.2)     Run 31 (respin)
============================================  ===============  ==============
setup, ``func``, slow                         +0.451 ns        +0.410 ns
setup, ``shift``, slow                        +1.695 ns        +1.920 ns
hold, both modes, fast                        +0.132 ns        +0.141 ns
clock transition at clock pins, typical       140.7 ps         159.1 ps
pixel-clock mean arrival, slow                1.940 ns         1.901 ns
port skew, ``pix_clk``, slow                  0.301 ns         0.297 ns
static IR drop                                0.093%           0.098%
power, typical corner, workload               69.08 mW         68.97 mW
placed cells                                  48,963           49,070
synthesized cells                             37,666           37,647
registers                                     11,676           11,680
wire                                          3,816 mm         3,756 mm
utilization                                   54.4%            54.5%
============================================  ===============  ==============

The worst setup path of the respin runs from the port ``m_axi_arready`` to
``u_reader.credit[8]``. Every other group passed: the bench on the RTL and
on both netlists, coverage and mutants, equivalence and the RTL match, the
crossings, the timing slacks in both modes at all three corners, the
electrical limits, placement, routing, antennas, the grid, IR drop, power,
DRC and LVS.

Not run: the project's own checks on this layout (scan shift, the
four-state checks, the power ratios and the views), since it is not
released.
