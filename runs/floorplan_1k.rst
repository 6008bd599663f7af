Floorplan of dsce_1k
====================

The derivative is sized from its own netlist at RTL freeze, the RTL of
commit ``1cdaa4f`` built with ``DSCE_1K`` and synthesized at its only period,
941 ps. ``make BLOCK=dsce_1k outline`` ran ``flow/floorplan.py outline`` on
that netlist's ``area.json``, as ``make outline`` did for the base, and wrote
``flow/outline_1k.tcl``, which is fixed from now on.

Arithmetic
----------

=====================================  ======================  ======================
figure                                 dsce_1k                 dsce (outline of 1.0)
=====================================  ======================  ======================
cells of the netlist, without SRAMs    57,745                  54,891
flops                                  12,205                  10,707
cell area                              8,652.4 um2             (not recorded)
cell area with every flop at SDFHx1    9,542.1 um2             8,841.7 um2
SRAM master                            ``fakeram7_128x64``     ``fakeram_256x64``
SRAM area, eight macros                2,889.2 um2             5,617.9 um2
core area for 53 %                     23,455.4 um2            27,282.3 um2
rows, 0.27 um each                     325                     351
core margin                            1.080 um (4 rows)       1.080 um (4 rows)
die                                    269.730 x 89.910 um     290.790 x 96.930 um
core                                   267.570 x 87.750 um     288.630 x 94.770 um
die area                               24,251.42 um2           28,186.27 um2
starting utilization                   52.9 %                  52.9 %
=====================================  ======================  ======================

The outline script solves ``(3 H - 2 m) (H - 2 m) = A / 0.53`` for the die
height ``H``, with the margin ``m`` and the scan-flop cell area and SRAM area
``A``, rounds the core height up to whole rows and makes the width exactly
three times the height. The flops are counted at the area of their scan
twin because every flop is swapped before placement.

The netlist of the derivative is smaller than the base's of release 2.1
(60,809 cells, 9,831.3 um2 with scan flops), since synthesis at 941 ps sizes
less than at 833 ps. The SRAMs take half the area of the base's, so the die
is 14% smaller.

SRAM row and pins
-----------------

The eight SRAMs stand in one row against the north edge of the core, in the
base's order: the four raw line buffers west, then the four reconstruction
line buffers. Each pair faces its pin edges across a channel of 15.0 um,
and the pairs stand 2.052 um apart.

===========================  ===========================================
figure                       value
===========================  ===========================================
row length                   8 x 16.72 + 4 x 15.0 + 3 x 2.052 = 199.9 um
row west edge                41.04 um (0.59 of the 67.65 um left over)
row bottom                   67.200 um, 80 rows below the core top
height left under the row    66.1 um of 87.75 um
===========================  ===========================================

The pins follow the base's plan, scaled by ``flow/floorplan.py`` to the new
edges: ``pix_`` on the middle 60% of the west edge, ``bs_`` on the middle
80% of the east edge, ``clk`` and ``rst_n`` at the south centre,
``cfg_`` west of them and ``scan_`` east of them. The channel width and the
order of the row are judged in ``runs/layout_1k.rst``.

The outline is held as the sign-off goal ``die_area_um2`` at most
24,251.5 um2 in ``signoff/dsce_1k_layout.toml``.
