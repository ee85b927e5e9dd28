First synthesis and the number of lanes
=======================================

The first synthesis of the full design (commit ``0c171a3``, two lanes, slow
corner Liberty, the synthesis script in ``tools/``) gave the following counts
(``build/turtledove_hdr/synth_results.rpt``)::

    cells 38072
    registers 11671
    area 1627276.001

================================  ============  ==============
Item                              Count         Area (um2)
================================  ============  ==============
Standard cells                    38,066        831,454
Flops (all ``sg13g2_dfrbpq_1``)   11,647
Clock gates (``sg13g2_slgcp_1``)  258
SRAM macros                       6             795,821
================================  ============  ==============

The largest register groups, from the unit syntheses, are the register file
(3,705 flops, both banks of the settings and of both tables), the write-back
FIFO and writer (2,341), the row-cache word queues (about 1,440), the output
queue (1,234) and the two lanes (about 1,035 each). The plan's estimate was
about 9,400 flops and 0.77 mm2 of cells.

Number of lanes
---------------

The specification asks for about 30,000 placed cells and for two pixels a
cycle. One lane is about 7,000 cells (4,000 for the code path and 3,000 for
the blend path), so one lane would bring the count near 31,000, but it halves
the throughput, limits the part to 1080p30, and misses the locked throughput
goal of two pixels a cycle. Two lanes fit the outline: the 4:3 die at 52%
starting utilization is 2,086 x 1,565 um, wider than the 1,969 um that the
north arm of macros needs. ``LANES`` therefore stays at 2, and the design is
about 27% above the size estimate. No function was cut and nothing was
added to reach a size.

The row-cache word layout and the motion window are written for two lanes.
``LANES = 1`` is not implemented.
