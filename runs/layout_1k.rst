Layout of dsce_1k
=================

The derivative is built by ``make BLOCK=dsce_1k finish gds`` with the stage
scripts of the base and the settings of ``flow/blocks/dsce_1k.tcl`` on the
outline of ``runs/floorplan_1k.rst``. Two questions of the floorplan were
settled from the placed design and its global route before the back end
ran: the width of the channel between the SRAMs of a pair, and the order of
the SRAM row. Neither asked for a change from the base's plan.

SRAM channel
------------

The ``fakeram7_128x64`` has its 138 signal pins on one 21.6 um edge, one on
every third M4 track (0.144 um apart), where the ``fakeram_256x64`` of the
base spreads 139 pins over 42 um, one on every sixth. The pairs face their
pin edges, so each channel takes 276 wires as in the base, but on half the
height, about 13 wires per micron of channel against 6.6.

The wires leave the channel southward through its mouth. After the route
stage's adjustments, M3 gives 20.8 vertical tracks per micron, M5 about 17
and M7 about 12 once their straps are taken off, about 50 in all, so the 276
wires need 5.5 um of mouth. Along the pin edges the stubs take one M4 track
in three, and the two facing pins of a track each reach their via within
their own half of the channel. On this count the base's 15.0 um channel
holds the SRAM wires in 37% of its mouth, and the rest is left to the logic
placed in and under it.

The placed design was routed globally with the route stage's layer
adjustments (``flow/report_congestion.tcl`` on the placed stage), and
``make BLOCK=dsce_1k picture-congestion`` drew the gcells over 80% of their
capacity on OpenROAD's global route of the placed DEF with the same
adjustments (``runs/congestion_1k.png``). The channels stay under 80%. The
gcells over it lie on the SRAM bodies, where only M5 to M7 pass, and in the
logic under the joints of the pairs. The tightest gcell sits on the pin edge
of ``u_raw_line[2]``, on the macro's side of it, as the base's tightest sits
on a pin edge of its row::

    [INFO GRT-9011] Tightest area (104.9, 74.1) (107.2, 76.4) um: 119% of what
    detailed routing can fill; 2.6% of the die is above 100%.

====================================  ========================  ========================
global route of the placed design     dsce, release 2.1         dsce_1k
====================================  ========================  ========================
overflow of the first routes          8,147 tracks              5,235 tracks
extra iterations                      23                        6
overflow at the end                   1 track (M2)              none
tightest gcell                        119%                      119%
die above 100%                        3.0%                      2.6%
====================================  ========================  ========================

The channel was left at 15.0 um. A narrower one was not tried, since the
row already leaves 67.6 um of the core's width free.

Order of the row
----------------

The row keeps the base's order, raw line buffers west and reconstruction
line buffers east, as ``sram_order`` of ``flow/floorplan.py`` gives it. On
the placed design the cells tied to each SRAM's pins were found by net, and
the median of their x places shows where the data flow pulls each macro:

====================  ========  ================  ==========================
SRAM                  x (um)    connected cells   median x of those (um)
====================  ========  ================  ==========================
``u_raw_line[0]``     41.0      218               59.9
``u_raw_line[1]``     72.8      168               63.9
``u_raw_line[2]``     91.5      166               68.1
``u_raw_line[3]``     123.3     164               73.1
``u_recon_line[0]``   142.0     157               158.3
``u_recon_line[1]``   173.7     179               161.7
``u_recon_line[2]``   192.5     170               165.4
``u_recon_line[3]``   224.2     194               217.1
====================  ========  ================  ==========================

The raw line buffers pull towards the block former in the west half and the
reconstruction buffers towards the reconstruction and block prediction in
the east half, so the order still holds at the narrower die.

Global route and the back end
-----------------------------

The route stage's first global route ended with 2 tracks of overflow on 2
gcell edges, its tightest gcell again on an SRAM pin edge (121% at
``u_recon_line[0]``, 2.4% of the die above 100%). After repair on global
routes, setup at SS missed by 12.9 ps on eight ends, every one in the sum of
stage s10 of the transform trial (``u_trial_transform.error_sum_s10_q``,
from ``source_select_s10_q``), a path of logic with no SRAM or channel on
it. Detailed routing was therefore started, and the extracted wires met
with 12.1 ps. The finish stage reported no router DRC marker and no antenna
violation.

Clock slew behind the transform trial's gate
--------------------------------------------

The sign-off's timing groups on that first layout (``signoff run
signoff/dsce_1k.toml --only slack,electrical``) passed slack, +14.6 ps of
setup and +8.5 ps of hold, and failed the slew limit on one net::

    fail slew/func/SS: 12 pins over; worst early_clock_buffer_2/A 0.3522 ns
    (at most 0.32), early_clock_buffer_3/A 0.3522 ns (at most 0.32)

The net is the output of the ICGx1 of ``u_trial_transform.u_gate_select``.
The tree stage clocks the launch registers of the worst paths ahead, each
through a buffer of its own that climbs the tree a level at a time while
its paths gain, and it judged each step by setup and hold alone. Ten of the
fifteen buffers, all for registers of the transform trial, climbed past the
gated tree's root buffer onto the gate's own output, which then drove
eleven BUFx4 inputs and read 347 ps on the tree stage's estimate. In the
base the busiest such net, behind a clock gate of ``u_trial_bp``, carries
one early buffer and reads 153 ps.

A step of the climb now also stands only while the net it taps stays
under 200 ps of slew at SS (``early_tap_slew`` in ``flow/cts.tcl``). The
registers whose next step would have passed it keep the tap below, and the
climb goes on to further registers, 22 buffers in all.

==============================  ====================  ====================
figure                          first layout          with the slew bound
==============================  ====================  ====================
sign-off slack, electrical      PASS, FAIL            PASS, PASS
sign-off setup, SS              +14.6 ps              +14.9 ps
sign-off hold, FF               +8.5 ps               +7.0 ps
worst slew at SS (sign-off)     352.2 ps              288.7 ps, a scan input
early clock buffers             15                    22
setup at SS, tree stage         +14.6 ps              +26.2 ps
setup at SS, global routes      -29.2 ps              +9.1 ps
setup at SS, repaired           -12.9 ps              +15.8 ps
setup at SS, extracted          +12.1 ps              +13.9 ps
hold at FF, extracted           +2.0 ps               +2.4 ps
ends for the ECO stage          127                   124
setup at SS, finish stage       +11.3 ps              +11.5 ps
hold at FF, finish stage        +10.1 ps              +5.9 ps
cells, finish stage             68,141                67,001
SLVT share, finish stage        4.9%                  5.6%
==============================  ====================  ====================

The second layout's global route ended with 1 track of overflow and its
tightest gcell at 120% on the pin edge of ``u_recon_line[0]`` (2.2% of the
die above 100%), and detailed routing again left no violation. The base is
not changed by the bound: its own taps stay under it, and its placed and
tree-stage DEFs are those of release 2.1.

Sign-off groups
---------------

The second layout (final DEF SHA-256 ``e9e4afbe524c``) was run through the
sign-off's layout and timing groups, each in a folder of its own under
``build/``. No whole run has been made.

==========================  =======  ================================================
group                       verdict  figures
==========================  =======  ================================================
slack, electrical           PASS     setup +14.9 ps at SS, hold +7.0 ps at FF
placement, grid, macros,    PASS     clock slew 27.0 ps at registers, port skew
routing, clocks                      5.2 ps at SS in mode func (bound 47.1 ps),
                                     no router violation
ir                          PASS     1.42 % on VDD, 1.70 % on VSS, at
                                     ``u_recon_line[0]``, with 4 mW for each SRAM
drc, lvs                    PASS     the deck on 49 of the die's 243 windows, the GDS
                                     equal to the database; the SRAMs as black boxes
==========================  =======  ================================================

Not checked here: pin access beyond what the router reports, and the
channel at any width but 15.0 um.

Release layout
--------------

The width check was then made to stop a ``SLICE_WIDTH`` field of 0 as
well (design review, R49), which changed the derivative's netlist, so the
layout was built again from commit ``3cc2762`` with ``make BLOCK=dsce_1k
finish gds`` (final DEF SHA-256 ``d7b0aa5771ac``). A second build of the
same inputs, which the own checks started after a comment of the block's
settings file changed, gave the same DEF. Its first global route had 5,433
tracks of overflow and ended with 1 track, the tightest gcell at 121% on
the pin edge of ``u_recon_line[0]`` (1.8% of the die above 100%), and
detailed routing left no violation. The whole sign-off run of this layout
is the recorded one (``runs/signoff_pass_1k.txt``):

==========================  ==========================  ==========================
figure                      second layout               release layout
                            (``e9e4afbe524c``)          (``d7b0aa5771ac``)
==========================  ==========================  ==========================
setup at SS                 +14.9 ps                    +7.0 ps
hold at FF                  +7.0 ps                     +7.2 ps
clock slew at registers     27.0 ps                     32.0 ps
port skew, ``clk``, SS      5.2 ps                      15.6 ps
static IR drop              1.70%                       1.70%
placed cells                not recorded                67,247
sign-off                    groups, no whole run        SIGNOFF PASS, 30 checks
own checks                  passed                      passed
==========================  ==========================  ==========================

The setup margin fell by 7.9 ps with the changed netlist, in logic that the
change does not touch: the layout of the derivative moves with any change
of its netlist, as the base's did (README, Open points). No attempt was
made to win the margin back, since the layout meets its limits.
