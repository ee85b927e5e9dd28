Clock tree
==========

The tree was built on the placed design of commit ``172aaa7`` and its
successors, with the pixel clock on a Metal5 trunk of ``sg13g2_buf_16``
from the pin at the middle of the west edge (y = 777.0 um, die height
1,563.7 um) to a root buffer at the core centre (1,042.6, 782.5). Figures
are at the slow corner with estimated wires and the 5% late derate.

First tree: gated branches built in the same call
-------------------------------------------------

All 258 clock-gate outputs were listed with the root in one tree call. The
tree below the root came out 16 levels deep and the gated branches were
not balanced against it::

    2.589   network latency u_result.stage_user[1]$_DFF_PP0_/CLK
            4.482 network latency u_writer.g_entry[13].value[76]$_DFF_P_/CLK
    1.893   skew

The deepest gated branches belong to the write-back FIFO entries, whose
128-bit words are spread along the south edge next to the AXI data pins
(up to 7,000 um of tree wire behind one gate). The widest leaf net of a gate
before the tree spans 1,678 um (``u_row_cache.gen_entry[1].u_gate_ring_low``).
The gates themselves were left where the placer put them.

Fix: trees behind the gates are built first, then the tree from the root,
which then sees their latency and clocks the gates earlier. The buffer
distance went from 160 to 400 um and the leaf slew aim from 84 to 200 ps.
Leaving the gate outputs off the list left them unbuffered (6.9 ns slew),
so every gate output is listed.

An SRAM clock under a clock gate
--------------------------------

The first way of joining the SRAM clocks to the register tree walked up from
the nearest flop with a buffered clock, which was often a flop behind a gate,
so that an SRAM clock was gated with the ring writes. The walk now only
accepts a flop whose chain of buffers reaches the root without a gate, and
joins three levels up.

Results
-------

=================================  ==============  ==============  =============
Figure                             first tree      two-pass tree   routed, SPEF
=================================  ==============  ==============  =============
latency to flops and SRAMs (ns)    2.59 to 4.48    1.40 to 2.66    1.24 to 2.42
skew (ns)                          1.89            1.26            1.18
SRAM clock lead on the mean (ns)   none            0.2 to 0.9      0.2 to 0.9
setup WNS slow (ns), after repair  +0.106          +0.523          +0.608
hold WNS fast (ns), after repair   +0.100          +0.100          +0.063
hold buffers                       3,978           729             
=================================  ==============  ==============  =============

The skew figures include the SRAM clocks, which lead on purpose. The gating
checks see the gate clocks up to 1.39 ns before their enable flops and
still meet. The cfg_clk tree has 81 flops, eight levels and 1.11 to 1.23 ns
of latency.
