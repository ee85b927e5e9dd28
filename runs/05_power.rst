Idle and partial-load power
===========================

The power measurement (``make measure-power``, standard cells only, typical
corner, extracted parasitics, activity of the testbench's workload on the
final netlist) missed both ratios on the first routed layouts.

Run 5 (RTL ``0c171a3``, layout ``3d4b67b``)::

    full       17247.2 to  250015.8 ns    41.084 mW (clock 16.667, sequential 17.614, combinational 6.803)
    partial   258724.9 to  522462.6 ns    17.675 mW (clock 8.050, sequential 7.466, combinational 2.159)
    idle      531671.7 to  551671.7 ns     7.833 mW (clock 4.629, sequential 3.200, combinational 0.005)
    idle     / full   19.1%  limit 15%  FAIL
    partial  / full   43.0%  limit 40%  FAIL

Per-instance power of the idle window showed 1,302 flops whose clock was not
gated (3.19 mW), and a clock tree of 4.17 mW that had to reach each of them.
The largest groups were the DRAM reader's input and output data registers
(128 flops each), the reader's and writer's address registers, the output
data register and the row-cache address registers. Commit ``83cfbda`` put
586 of them behind 13 more gates, enabled by flops that are high only while
their unit is busy.

That met idle (13.1%) but not partial load (42.7%, run 11 on ``b8ad57d``).
Power at one beat in four was 3.4 mW above a linear mix of idle and full
load. Most of the excess was in registers whose gates stayed open for a
whole frame or a whole read latency: the reader's input register was
enabled by ``m_axi_rready``, high for about 88 cycles for every 16 beats, and
its address and count registers for the whole frame. Commits ``098dd34`` and
``f5bcde9`` gate them by their load conditions (the read handshake, the
burst-issue condition), and also gate the register file's strobes and read
data and the writer's counters. ``5355cfe`` splits the write-back entries to
two gates of 64 flops each.

==================  ==========  ==========  ===========  ===========
Figure              Run 5       Run 11      After        Frozen RTL
                                            ``f5bcde9``  ``5355cfe``
==================  ==========  ==========  ===========  ===========
full                41.08 mW    42.61 mW    40.28 mW     40.5 mW
partial             17.68 mW    18.21 mW    15.45 mW     15.5 mW
idle                7.83 mW     5.59 mW     4.96 mW      4.95 mW
idle / full         19.1%       13.1%       12.3%        12.2%
partial / full      43.0%       42.7%       38.4%        38.2%
==================  ==========  ==========  ===========  ===========

The column after ``f5bcde9`` was measured in a separate build folder; the
last column is the layout of the frozen RTL built in ``build/freeze``. The
clock trunk's buffer count changes from layout to layout, which moves idle
power by about 0.5 mW. Glitch power is not counted, because the activity
comes from a simulation without cell delays.
