Closure at the frozen outline
=============================

The block keeps the 290.790 by 96.930 um outline frozen at RTL freeze. The
locked limits hold it as a goal, ``die_area_um2`` at most 28,186.3 um2, and
the die measures 28,186.27 um2. Against the layout of commit ``92382d7``,
the last one signed off, this round changed the clock tree stage, the
routing repairs, the floorplan script, the fill and the shift constraints.
Each change has its own record. This one gathers the figures.

The layout below is built by ``make gds`` from commit ``6c19eb0``. Its
figures come from the whole sign-off run recorded in ``runs/signoff.csv``
and from the project's own reports named in each row.

============================  =====================  ===============  ===============================
figure                        layout of ``92382d7``  this layout      source
============================  =====================  ===============  ===============================
sign-off verdict              PASS, 30 checks        PASS, 30 checks  whole run
die area                      28,186.27 um2          28,186.27 um2    whole run, ``goals``
setup, SS                     +13.0 ps               +5.7 ps          whole run, ``slack``
hold, FF                      +4.1 ps                +3.1 ps          whole run, ``slack``
placed cells                  70,683                 65,152           whole run, ``placement``
cell area                     10,251.9 um2           9,799.5 um2      whole run, ``placement``
SLVT share                    27.0 %                 26.1 %           ``make own-checks``
hold buffers                  6,507                  808              ``make hold-buffers``
hold buffer power             114.1 uW               38.0 uW          ``make hold-buffers``
power, workload at 941 ps     60.5 mW                60.2 mW          whole run, ``power`` (estimate)
port skew                     13.1 ps                41.0 ps          whole run, ``clocks``
clock slew at registers       26.5 ps                25.4 ps          whole run, ``clocks``
static IR drop, worst rail    1.98 %                 1.91 %           whole run, ``ir`` (estimate)
global route overflow, final  3 tracks               4 tracks         route stage log
DRT-9957 (SRAMs abut)         3 pairs                none             route and finish logs
decap cells                   0                      49,739           ``make cell-growth``
============================  =====================  ===============  ===============================

Setup after the changes
-----------------------

The fix of the ``scan_out`` gates (``runs/scan_enable.rst``) changed the
clone stage's netlist by eight pins, and the layout built from it missed
setup by 9.8 ps on extracted wires, where the layout before it had met by
8.2 ps. Neither repair on global routes closed it: the repair of failing
paths ended at -15.1 ps, and the whole repair after it was taken back as
worse than it began. The worst path ran from ``u_trial_bp.dist_line_q[1]``,
an ungated register deep in the tree at 350.7 ps, to
``u_trial_bp.bp_dist_s12[15]``, behind the stage's clock gate at 266.8 ps.
The tree stage's log gave the cause::

    [INFO CTS-0911] The tree is balanced: 49 ps are kept back for what cells,
    legalizing and routing may add to a tree with skew on purpose (they mostly
    add less), which takes up the limit of 25 ps. A limit of about 58 ps
    leaves room.

The tree builder's skew bound of 25 ps included its reserve for routing, so
it had no room to balance the ungated registers against the gated leaves.
Two tries before it left the routed miss in place: a setup margin of 20 ps
for the tree stage's repair (-6.8 ps on extracted wires), and 40 ps of
useful skew for the builder (-9.8 ps). With the bound at 58 ps the latencies of ``clk``
came to 265.0 to 291.0 ps at the tree stage, against 290.3 to 307.6 ps, and
the layout met setup by 7.9 ps at the final stage. The price is skew at
the ports: the sign-off's ``clocks`` check puts the registers on port paths
within 41.0 ps of the mean arrival, against 13.1 ps before. That passes its
bound of 5 % of the period (47 ps) with little to spare, and the chip's
timing run sees it as part of the port budgets.

Items
-----

Frozen outline
    The limits file of the project equals the locked one, and the sign-off's
    ``lock`` and ``goals`` checks hold the die area to the goal in every run.

Hold buffers at their cause
    The scan chains are reordered by clock leaf after the tree, and the SRAMs
    are clocked ahead of the registers that write them. The repairs on
    global routes now mend only what fails. Record: ``runs/scan_hold.rst``,
    with the table of ``make hold-buffers`` in ``runs/hold_buffers.rst``.

Cell growth
    ``make cell-growth`` writes ``runs/cell_growth.rst`` from the final DEF
    and the synthesized netlist, by class. Every instance falls in a class,
    and a name that none takes stops the script (seen on the small case in
    ``tests/cases/cell_growth/``).

Scan enable in shift mode
    ``scan_en`` is a data input of shift mode at the 4 ns budget. Record:
    ``runs/scan_enable.rst``.

Floorplan, pins and ECO in Python
    ``flow/floorplan.py`` computes the SRAM row and every pin, and the ECO
    stage applies a list that ``flow/eco.py`` works out from the route
    stage's timing report. Records: ``runs/floorplan_python.rst`` and
    ``runs/eco.rst``.

Macro spacing and decap
    Neighbouring SRAM pairs stand 2.052 um apart (``runs/floorplan_python.rst``),
    and the router no longer warns of touching obstructions. The final stage
    places the kit's decap cells (``DECAPx10`` down to ``DECAPx1``, of the
    neighbouring threshold) where they fit and fillers in the rest, as the
    platform's own fill does. The sign-off's ``drc`` check on the GDS
    found nothing with the decap cells in place (``drc`` 3 of 3 items).

Final netlist equivalence
    ``make equivalence-final``, part of ``make signoff``, proves the routed
    netlist equal to the RTL with ``scan_en`` at 0 (``tools/README.rst``,
    section Equivalence). On this layout both jobs ended with exit 0, in
    46 s and 3 s. One AND made OR in a copy of that netlist ends with exit 1
    (``make equivalence-final-planted``).

Record
    The whole sign-off run with ``--record`` on this layout ended in
    ``SIGNOFF PASS dsce: 30 passed`` after 36 minutes on 8 cores
    (``runs/signoff_pass.txt``, ``runs/signoff.csv``). The release run and
    the rebuild from a clean checkout are recorded in the README, section
    Release.
