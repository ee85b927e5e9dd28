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
