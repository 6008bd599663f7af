Floorplan
=========

The block is a 290.790 x 96.930 um rectangle, exactly three times as long as
it is high, with a core margin of 1.080 um (four rows) on every side. The
eight line-buffer SRAMs stand in one row against the north edge of the core,
and the standard cells fill the rest of the core. ``make outline`` writes the
outline from the synthesized area. ``flow/floorplan.py placement`` computes
the SRAM and pin positions from the outline, the LEF files, the track grid
and the netlist, and the floorplan script applies them and places the taps,
so no coordinate is typed in by hand.

Outline
-------

The outline is sized from the synthesis of the RTL with ``BP_POSITIONS`` at
16, the size that the first cell count led to. Every flop is counted at the
area of its scan twin (SDFHx1, 0.3645 um2 against 0.2916 um2 for DFFHQNx1),
and the SRAMs at their LEF area.

=================================  ==============
figure                             value
=================================  ==============
standard cells                     54,891
flops                              10,707
cell area                          8,061.2 um2
cell area with scan flops          8,841.7 um2
SRAM area (8 x 16.72 x 42 um)      5,617.9 um2
starting utilization               53 %
core area needed                   27,282 um2
=================================  ==============

The starting utilization counts cells and SRAMs over the core, as the
sign-off placement figure does. The die height ``H`` follows from
``(3H - 2m)(H - 2m) = 27,282 um2`` with the margin ``m``, which gives
96.83 um. The core height is then rounded up to whole rows (351 rows of
0.27 um), so the die is 96.930 um high and 290.790 um long. The core of
288.630 x 94.770 um (27,353 um2) holds the netlist at 52.9 %.

The outline is kept when the netlist changes. It is only made again by
``make outline``, so that later synthesis runs do not move the floorplan.

SRAM row
--------

The SRAMs form four face-to-face pairs. In each pair the west SRAM is
mirrored (MY) and the east one is not (R0), so that both pin edges face one
15 um channel. The two raw-line pairs (``u_raw_line[0..3]``) come first
from the west, then the two recon pairs (``u_recon_line[0..3]``).

Neighbouring pairs stand 2.052 um apart (``sram_pair_gap``), twice the 1 um
halo rounded up to the 0.054 um site grid. The halos then cover the gap but
for 0.052 um, less than one site, so no row and no standard cell is left
between the pairs. The M1 to M4 obstructions of the two SRAMs clear each other
by far more than the largest spacing rule of those layers (0.072 um, wide
M4). Pairs that abut leave the obstructions touching, which the router
reports as DRT-9957. The row is 8 x 16.72 + 4 x 15 + 3 x 2.052 = 199.916 um
long.

The free core width of 88.714 um is shared 59 % to the west and 41 % to the
east, because the input, block-forming and transform logic west of the row
is larger than the entropy coder and packer east of it. The row origin is
snapped to the 0.054 um site grid in x and to the 0.048 um M4 track pitch in
y, so the SRAM pins land on tracks.

==============================  =====================
region                          x (um)
==============================  =====================
input, block former, transform  1.080 to 53.460
SRAM row                        53.460 to 253.376
entropy coder, packer           253.376 to 289.710
==============================  =====================

The SRAM tops lie at y = 95.808 um, 0.042 um below the core edge, and the
band under them is 52.7 um high. Logic between the pairs uses the space
under the row.

Pins
----

========================  =====  ========================================
ports                     edge   stretch
========================  =====  ========================================
``pix_*``                 west   middle 60 % of the edge
``bs_*``                  east   middle 80 % of the edge
``clk``, ``rst_n``        south  4 um at the centre
``cfg_*``                 south  west of the centre, up to 0.3 of the width
``scan_*``                south  east of the centre, up to 0.2 of the width
========================  =====  ========================================

No pin is placed on the north edge, which the SRAMs occupy. Pins are on M4
on the west and east edges and on M5 on the south edge. Each group is spread
evenly over its stretch in bit order, every pin on a track, and no two pins
of an edge lie on neighbouring tracks.

Power grid
----------

The standard-cell rails are on M1. M5 carries vertical straps and M6
horizontal straps, both at a 5.4 um pitch, and M7 carries vertical straps of
0.544 um at a 10.8 um pitch, which are also the supply pins of the block.
Nothing is drawn above M7. The M6 to M7 vias use a cut pitch of 0.078 um
because the default array breaks the V6 spacing rule. The SRAM supply pins on
M4 are joined to the M5 straps that cross them.

Taps are placed every 25 um in every row, within the 30 um that sign-off
allows.

Placement by unit
-----------------

.. image:: units.png

The picture (``make picture-units``) shows every placed cell of the final
layout in the colour of its unit. It was drawn from the final DEF of the
layout built from commit ``6c19eb0``, and the table below is the one
that ``flow/picture_units.py`` writes beside it. The netlist is flat, so only
registers, clock gates and SRAMs carry their unit in their names. Every other
cell is given the unit that most of its neighbours on signal nets have,
working outward from the named cells, so the borders between units are
approximate. The extents leave out the outer 5 % of cells on each side.

=========================  =====  ==========  ==================  ==============  ==============  ==============
unit                       cells  area (um2)  centroid x, y (um)  x, 5-95 % (um)  y, 5-95 % (um)  south half (%)
=========================  =====  ==========  ==================  ==============  ==============  ==============
input and block forming    5619   846         119, 43             18 to 238       12 to 83        69
colour conversion          91     18          26, 75              23 to 42        70 to 85        4
transform trial            20339  3055        167, 21             49 to 271       4 to 48         94
BP trial                   15623  2336        134, 40             24 to 237       14 to 83        75
pattern trial              5933   859         141, 45             61 to 238       28 to 61        65
midpoint trial             3639   470         129, 37             46 to 239       20 to 55        83
mode select, rate control  1252   200         73, 24              17 to 198       10 to 34        100
reconstruction             8011   1293        129, 60             28 to 259       39 to 83        20
entropy coder              1608   282         206, 10             104 to 278      3 to 19         100
packer                     971    127         278, 32             277 to 283      16 to 48        95
register port              719    116         32, 6               17 to 91        1 to 12         100
SRAMs                      8      5618        153, 75             53 to 253       54 to 96        0
=========================  =====  ==========  ==================  ==============  ==============  ==============

Both ends of the pipeline follow the data flow. Colour conversion is one
small group in the north-west, beside the pixel pins on the west edge
(y = 20.3 to 76.7 um). The reconstruction lies in the band under the SRAM
row, 80 % of it in the north half, where the recon-line pairs and its
neighbour registers sit. The packer is one narrow block against the east
edge, beside the bitstream pins (y = 10.3 to 86.7 um), and the entropy coder
feeds it from a band along the south edge that ends at the packer. The
register port sits in the south-west corner, beside the ``cfg_`` pins
(x = 58.7 to 141.9 um on the south edge).

The middle of the pipeline does not follow it. The four trials hold about
two thirds of the standard-cell area and are not placed in pipeline order.
The transform trial fills the south half from x = 49 to 271 um in large
groups, and the block-prediction, pattern and midpoint trials share the band
above it with the block forming, whose blocks every trial reads. Mode select
and rate control, which take the trials' results and feed the entropy
coder, lie mostly at the west end beside the register port, and their
centroid is 133 um west of the entropy coder's, so the selected mode and
its code cross half of the block before they reach the entropy coder. The
input and block forming unit is spread from x = 18 to 238 um rather than
kept near the pixel pins, because its block registers load every trial.
