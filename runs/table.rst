Runs
====

Slacks are at the slow corner with 5 % derates and 28 ps of setup
uncertainty. Before the clock tree they use ideal clocks and hold is read at
the slow corner. From the clock tree on, hold is read at the fast corner.
Overflow and DRC count need a routed design. Overflow is counted in tracks
over the capacity of the first global route, and the route row gives the
slacks on extracted wires. Area is the standard-cell area of the placed
design, taps included and fill left out.

=========================  ==========  =========  ========  =========  ========  =====  ==========
run                        stage       WNS (ps)   TNS (ps)  hold (ps)  overflow  DRC    area (um2)
=========================  ==========  =========  ========  =========  ========  =====  ==========
32 positions, 303.750 um   placement   9.6        0         n/a        n/a       n/a    10,980.8
16 positions, 290.790 um   placement   11.6       0         24.8       n/a       n/a    9,353.8
16 positions, 290.790 um   copies      14.2       0         25.2       n/a       n/a    9,321.1
16 positions, first route  route       20.7       0         0.8        9         0      10,193.6
16 positions, 290.790 um   clock tree  18.6       0         10.0       n/a       n/a    9,985.0
16 positions, 290.790 um   route       25.7       0         4.2        7         0      10,125.5
scan-out buffers           placement   9.8        0         25.1       n/a       n/a    9,358.3
scan-out buffers           route       -5.8       -7.6      4.5        n/a       0      10,110.0
M2 rails, setup ECO        route       19.0       0         4.2        1         0      10,184.0
copies in the chains       route       13.2       0         2.9        6         0      10,131.3
end limits, closing word   placement   17.9       0         26.7       n/a       n/a    9,561.5
end limits, closing word   route       8.5        0         3.6        3         0      10,251.9
frozen outline             placement   12.1       0         27.8       n/a       n/a    9,568.8
skew bound 25 ps           route       -9.8       -58.7     7.1        19        n/a    n/a
skew bound 58 ps           clock tree  13.3       0         10.2       n/a       n/a    n/a
skew bound 58 ps           route       7.9        0         2.8        4         0      9,799.5
spares, flops as sinks     global      -36.8      -380.2    -3.0       n/a       n/a    n/a
spares, flops as sinks     route       -23.7      -143.6    7.2        0         n/a    n/a
spares, flops on leaves    global      -32.9      -293.9    -2.5       n/a       n/a    n/a
early clocks, 6 steps      route       0.3        0         7.1        n/a       n/a    n/a
early clocks, 12 steps     route       12.6       0         6.3        n/a       0      n/a
58 groups, 12 steps        route       -3.0       -3.0      4.8        n/a       n/a    n/a
58 groups, 24 steps        route       -0.7       -0.7      5.2        n/a       n/a    n/a
58 groups, climb to 40 ps  clock tree  21.5       0         10.0       n/a       n/a    n/a
58 groups, climb to 40 ps  route       8.5        0         5.4        1         0      n/a
port registers' leaves     clock tree  25.6       0         10.1       n/a       n/a    n/a
port registers' leaves     route       12.3       0         3.4        0         0      9,899.0
833 ps trial               placement   -35.6      -2,909.3  27.5       n/a       n/a    9,879.3
833 ps trial               clock tree  -76.4      -27,347   10.0       n/a       n/a    n/a
833 ps trial               route       -76.9      -35,405   -25.4      1         0      10,156.6
833 ps, restructured       placement   13.4       0         25.6       n/a       n/a    10,372.7
833 ps, restructured       clock tree  0.1        0         10.1       n/a       n/a    n/a
833 ps, restructured       route       13.2       0         3.1        19        0      10,937.4
833 ps, restructured       finish      13.1       0         10.1       n/a       0      10,940.1
2.1, gated clocks          clock tree  10.1       0         10.0       n/a       n/a    n/a
2.1, gated clocks          route       11.0       0         3.9        5         0      n/a
2.1, gated clocks          leakage     11.4       0         3.9        n/a       n/a    n/a
2.1, gated clocks          finish      11.0       0         10.1       n/a       0      10,993.9
dsce_1k, first layout      route       -12.9      n/a       n/a        2         0      n/a
dsce_1k, slew bound        finish      14.9       0         7.0        1         0      n/a
dsce_1k, release layout    finish      7.0        0         7.2        1         0      10,407.2
=========================  ==========  =========  ========  =========  ========  =====  ==========

The first route is the layout of the first whole sign-off run, and the last
row is the layout of the recorded one. The rows from the frozen outline on
are those of ``runs/frozen_outline.rst``: the route with a skew bound of
25 ps missed setup on extracted wires and went no further, and the last row
is the layout of release 1.0. The rows with spare cells are those of
``runs/spares.rst``, and the last is the layout of release 1.1, whose hold
is that after the ECO stage (-1.2 ps before it). A "global" row gives the
slacks of the first global route. The records are in the floorplan,
placement, register copies, back-end, sign-off, closure and review-fix files
of this folder. The rows at 833 ps are those of the trial and the closure
records of the 1.2 GHz grade; the hold of their route rows is that before
the ECO stage, and the finish row gives the layout after it. The rows of
release 2.1 are those of its closure record, and its leakage row is the
stage that moves cells to slower thresholds after routing. The rows of
``dsce_1k`` are those of its layout record at 941 ps: the first layout's
row gives the repair on global routes, and its finish rows give the
sign-off's slack on the final layout.
