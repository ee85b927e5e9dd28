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

Open
----

- 304 SRAM ``A_DOUT`` pins exceed their Liberty capacitance limit, which the
  platform's view gives as 6.4e-14 pF. No buffer meets that limit.
