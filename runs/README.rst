Runs
====

Each run of the layout flow that decided something. Timing is in ns at the
slow corner for setup and the fast corner for hold, on estimated wires up to
global route and on extracted wires after routing. Overflow is counted
against the real track capacity, with the count against the adjusted capacity
in brackets. DRC is the router's own count. Area is the standard-cell and
macro area over the core.

=====  ==================  =============  ==========  ======  ======  =========  =====  ============  =======
Run    Record              Stage reached  WNS         TNS     Hold    Overflow   DRC    Area (util.)  Commit
=====  ==================  =============  ==========  ======  ======  =========  =====  ============  =======
1      01_first_synthesis  synthesis
2      02_clock_tree       clock tree     +0.106      0       +0.100                    63.4%         3d2ac2b
3      02_clock_tree       clock tree     +0.515      0       +0.100                    62%           3d2ac2b
4      03_route_to_final   final          +0.807      0       -0.289  0 (47)     0      62%           172aaa7
5      03_route_to_final   final          +0.608      0       +0.063  0 (47)     0      62%           3d4b67b
=====  ==================  =============  ==========  ======  ======  =========  =====  ============  =======

Run 2 had a pixel-clock latency of 2.59 to 4.48 ns and was not routed. Run 4
had SRAM clocks behind a clock gate, and its hold figure came from a timer
without the extraction. Run 5 is the current layout: insertion delay 1.24 to
2.42 ns at the slow corner, 0.55 to 1.05 ns at the fast corner.

``layout.png`` shows run 5 (``scripts/layout_picture.py`` on the final DEF).
