Floorplan from Python
=====================

The SRAM row and every pin position are now computed in Python by
``flow/floorplan.py placement``, and the floorplan script only applies them.
Two faults of the old floorplan went with the change.

Cause
-----

Neighbouring SRAM pairs stood back to back, so the M1 to M4 obstructions of
``u_raw_line[1]`` and ``u_raw_line[2]``, ``u_raw_line[3]`` and
``u_recon_line[0]``, and ``u_recon_line[1]`` and ``u_recon_line[2]`` touched.
The router's check at the finish stage reported the three pairs in one
DRT-9957 warning, although the detailed route had no marker there.

The pin placer was only given a stretch of edge for each group of ports. It
packed each group into a small part of its stretch (the 66 ``bs_`` pins
into 6.2 um of a 77.5 um stretch) and put six of the seven buses out of bit
order.

Change
------

The placement step reads the frozen outline, the SRAM LEF, the pin layers'
width and least area from the technology LEF, the platform's track grid and
the synthesized netlist. It writes ``build/flow/floorplan/placement.tcl``,
which the floorplan stage applies with ``place_macro -exact`` and
``place_pin``. The floorplan stage reruns when that file, the script or the
settings change.

Neighbouring pairs now stand ``sram_pair_gap`` (2.052 um) apart. This is
twice the 1 um halo, rounded up to the 0.054 um site grid. The tap step cuts
every row out of the gap, and the obstructions clear each other by far more
than the largest M1 to M4 spacing of the technology LEF (0.072 um, wide M4).
The row grows by 6.156 um to 199.916 um and still takes 59 % of the free core
width to its west.

Each group of pins is spread evenly over its stretch, in declaration order
and bit order, one pin to a track. Neighbouring pins are 21 tracks apart or
more. The pin shapes are the ones the pin placer made (0.084 x 0.024 um on
M4, 0.024 x 0.084 um on M5), and the pins are now fixed.

The power grid reaches every SRAM. Each one has 165 M4 to M5 vias or more on
each supply, and the grid check reports both nets connected. The M5 VSS strap
at x = 104.0 um overlaps the supply stripes of ``u_raw_line[2]`` by only
0.04 um, so the grid tool leaves out its vias there (55 PDN-0110 warnings).
The 80 PDN-0195 warnings of the old floorplan are gone.

Results
-------

Both layouts were built from the same netlist with ``make gds THREADS=4``.
The new placement file begins::

    set sram_places {
        {u_block_former.u_raw_line[0].u_macro 53.460 53.808 MY}
        {u_block_former.u_raw_line[1].u_macro 85.180 53.808 R0}
        {u_block_former.u_raw_line[2].u_macro 103.952 53.808 MY}

From ``build/flow/finish/reports/summary.rpt`` and ``checks.rpt``::

    setup WNS, slow             13.5 ps
    hold WNS, fast               4.2 ps
    hold WNS, fast, shift        4.2 ps
    antenna violations      0
    router DRC markers      0

================================  ======================  ======================
figure                            baseline layout of      floorplan from Python
                                  main
================================  ======================  ======================
SRAM row, x (um)                  57.078 to 250.838       53.460 to 253.376
gap between pairs                 0                       2.052 um
``pix_`` pins, y (um)             31.116 to 75.372        20.268 to 76.668
``bs_`` pins, y (um)              9.708 to 15.948         10.284 to 86.652
``cfg_`` pins, x (um)             58.188 to 142.380       58.668 to 141.900
least pin step on an edge         2 tracks                21 tracks
buses out of bit order            6 of 7                  0 of 7
placed wire length (HPWL)         546.5 mm                532.8 mm
setup, clock tree                 17.2 ps                 12.2 ps
global route overflow, first      7,240 tracks            4,661 tracks
global route overflow, final      3 tracks                8 tracks
tightest global route area        120 %                   112 %
router violations, first pass     5,740                   5,331
router violations, final          0                       0
DRT-9957 warnings                 1 (3 pairs)             0
setup, SS                         8.5 ps                  13.5 ps
hold, FF                          3.6 ps                  4.2 ps
hold, FF, shift                   3.6 ps                  4.2 ps
cells                             70,683                  71,219
buffers                           10,820                  11,609
cell area                         10,251.9 um2            10,312.7 um2
routed wire length                607 mm                  599 mm
antenna violations, DRC markers   0, 0                    0, 0
================================  ======================  ======================

The floorplan check passes on the new placement, and its self-test catches
every damaged copy, the new ones included (off-track pin, pins on
neighbouring tracks, pairs that abut). On the old placement it fails::

    FAIL: SRAM pairs meet at u_block_former.u_raw_line[1].u_macro and u_block_former.u_raw_line[2].u_macro, 0.000 um apart

Open items
----------

- Hold repair after the clock tree added 5,872 buffers against 4,275 before,
  and the design ends with 789 more buffers. The cell count before that
  repair hardly changed (62,843 against 62,803), so the difference lies in
  hold repair on the new placement. It was not traced further.
- The committed abstract in ``views/`` still has the old pin positions, so
  the views must be made again before the next whole sign-off run.
- No whole sign-off run was made on this layout. The early run on the
  placement passed ``placement``, ``exceptions``, ``constrained`` and
  ``sdc``. Its ``lock`` check failed on ``signoff/dsce.limits.toml``, which
  this change leaves untouched.
