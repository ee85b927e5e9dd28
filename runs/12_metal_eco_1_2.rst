Metal-only ECO rehearsal on release 1.2
=======================================

The rehearsal of record 08 was made again on release 1.2's layout (run 28),
with the same kind of change. The NOR gate ``_51393_`` drives the D input of
``u_reg_file.noise_write[29]`` and lies 47 um from ``spare_reg_file_nor2_0``
in the register file's cluster of spares. Its function moved to the spare,
its inputs were tied low and its output left open. ``make eco-rehearsal``
(run 29) took 17 minutes at eight threads on the release checkout, after
the flow's warning table had learned that the trunk taper also shows in the
metal-only stage (commit ``419f3b3``, which changes nothing else). The
candidates were listed by ``scripts/eco_candidates.py`` on the final DEF::

    python3 scripts/eco_candidates.py build/turtledove_hdr/final.def spare_reg_file_nor2_0 --unit u_reg_file

Cells and nets
--------------

=========================  ===============  ==========================================
Cell                       Cell type        Change
=========================  ===============  ==========================================
``spare_reg_file_nor2_0``  sg13g2_nor2_1    A, B and Y joined to the gate's nets
``_51393_``                sg13g2_nor2_1    A and B tied low, Y left open
=========================  ===============  ==========================================

=========================  ==========================================================
Net                        Change
=========================  ==========================================================
``_25714_``                driven by the spare, to ``u_reg_file.noise_write[29]``/D
``_02306_``                spare's A in place of the gate's A
``net11915``               spare's B in place of the gate's B
``spare_reg_file_low_2``   lost the spare's two inputs
``spare_reg_file_low_12``  took the gate's two inputs
=========================  ==========================================================

The router
----------

The stage removed the wires of the five nets and held those of the other
49,044 signal nets. Detailed routing ended with no violation and no antenna
violation. The wire grew by 91 um (3,816,392 to 3,816,483 um) and the vias
by eleven (418,649 to 418,660).

Sign-off
--------

The rehearsal's own configuration ran its groups, each with its own output
folder::

    PASS  frozen       11 of 11 items passed, 120 s
    PASS  rtl          7 of 7 items passed, 300 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  slack        36 of 36 items passed, 109 s
    PASS  electrical   19 of 19 items passed, 108 s
    PASS  routing      6 of 6 items passed, 470 s

The goals count no cell added, removed, resized or moved and five nets
rerouted (at most six). Setup (+0.451 ns, ``func``, slow) and hold (+0.132
ns, fast) are those of run 28. The logic group also passed size, bench,
placement, structure, crossings and equivalence, and the timing group
parasitics, corners, clocks, constrained, exceptions and the constraints.

Not run
-------

The rehearsal's DRC, LVS, IR and power were not run, as for record 08, since
the base layers are frozen and the change is in metal alone.
