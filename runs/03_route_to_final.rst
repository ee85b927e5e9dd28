Routing, ECO and final
======================

The clock tree of ``02_clock_tree`` was routed with the layer adjustments of
the closing notes (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5)
and signals on Metal1 to Metal5.

Global route
------------

The router ends with edges over the adjusted capacity but none over the real
one::

    [INFO GRT-9010] 28 gcell edges exceed the adjusted capacity by 47 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1785.6, 1339.2) (1814.4, 1368.0) um: 87% of what detailed routing can fill

The tightest area is the mouth between the north arm and the keep-out, where
the register port pins and the outer row's Metal2 verticals meet. It was
judged routable, and detailed routing confirmed it. Timing at global route
after repair was +0.653 ns setup at slow and +0.045 ns hold at fast. Antenna
repair added 77 diodes, and detailed routing cured the rest with jumpers.

Detailed route
--------------

Detailed routing ended with 0 violations in 22 s on 6 threads, 0 antenna
violations and 0 wiring faults. The router warns that the trunk net
``pix_clk_trunk_2`` leaves Metal5 near its pins, and that 928 um of
non-default-rule wire is tapered at pins.

ECO and the extracted timing
----------------------------

The first ECO runs read -0.684 ns, and after the SRAM clock fix -0.291 ns,
of hold into ``u_prefetch_low`` from ``u_reader.pf_wdata``. Those figures
came from a timer that had not been given the extraction: the extracted
parasitics reach the timer only through a SPEF file. With the SPEF read back,
the same layout meets hold, and the ECO stage has nothing to do and passes
the routed database through.

=============================  ===========  ===========  ===========  ===========
Scene                          setup WNS    setup TNS    hold WNS     hold TNS
=============================  ===========  ===========  ===========  ===========
global route, after repair
slow                           +0.653       0            +0.222       0
fast                           +2.316       0            +0.045       0
routed, extracted (final)
slow                           +0.608       0            +0.262       0
fast                           +2.297       0            +0.063       0
=============================  ===========  ===========  ===========  ===========

Design area after routing is 1,969,290 um2 (62% of the core, macros
included). Both SPEF files come from the platform's one extraction model, so
the fast-corner SPEF is a copy of the slow one and holds no minimum-RC
extraction. The sign-off extracts afresh at each corner.

Sign-off on run 5
-----------------

``signoff run --only slack,electrical,clocks`` gave slack PASS (36 of 36,
setup +0.536 ns, hold +0.077 ns), clocks PASS (16 of 16) and electrical
FAIL::

    fail slew/func/slow_1p08V_125C: 80 pins over; worst u_row_cache.u_acc_delay_high.u_macro/A_BM[27] 0.719 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 54 pins over; worst u_row_cache.u_acc_delay_high.u_macro/A_DOUT[24] 131.5 fF (at most 64)

Both sit at the SRAMs of the north arm. The tied bit-mask inputs share tie
cells whose wires run along the macro edge, and the read-data nets of the
outer row cross the 60 um channel with no buffer. The layout tool reads the
SRAM's capacitance limit as 6.4e-14 pF, a unit slip in the platform's view,
finds no buffer that meets it and repairs none of these nets. The fix, not
yet made, is a buffer at each read-data pin and a tie cell beside each group
of bit-mask pins, placed by script in the ECO stage.
