Clock tree, routing and GDS
===========================

The placed design of the placement record was taken through register
copies, clock tree synthesis, routing and the final checks to a GDS. Every
stage saves a database and a DEF under ``build/flow`` and reruns only when
the content of its inputs changes. From the clock tree on, timing uses both
corners in one session: setup is read at the slow corner (SS) and hold at
the fast corner (FF), each with the SRAM's typical view and the derates of
the functional constraints. The route stage also times shift mode at the
fast corner, so its hold repair covers both modes.

Result
------

==========================  =========  =========  =========  =======  ======  ======
stage                       WNS (ps)   TNS (ps)   hold (ps)  cells    SLVT    time
==========================  =========  =========  =========  =======  ======  ======
placement (ideal clocks)    11.6       0          24.8       60,813   23.3 %  52 s
register copies             14.2       0          25.2       60,101   23.6 %  36 s
clock trees, before repair  -31.5      -3,081     -46.7      61,290   23.2 %
clock trees, repaired       18.6       0          10.0       66,732   24.0 %  87 s
global route                -5.6       -19.2      -3.3       66,732   24.0 %
global route, repaired      13.2       0          10.1       68,491   26.9 %
detailed route, extracted   25.7       0          4.2        68,522   26.9 %  70 s
==========================  =========  =========  =========  =======  ======  ======

Hold is at the fast corner from the clock tree on, and at the slow corner
with ideal clocks before it. Cells leave out taps and fill. Shift-mode hold
at the fast corner is 10.1 ps after the repair at global route and 3.0 ps on
the extracted wires. The detailed route ended with no violation, and
``drt::check_drc`` on the filled design reports no marker. The final stage
with fill, checks and outputs takes 27 s and the GDS 17 s. Every stage runs
on 4 threads but the route, which runs on 8.

Clock trees
-----------

``clk`` has 10,679 sinks and ``cfg_clk`` 65, behind 58 clock gates between
them. The trees are built from LVT buffers (BUFx4, BUFx8 and BUFx12f, with a
BUFx16f root), with leaf clusters of at most 24 sinks within 20 um and a
skew bound of 25 ps. Trunks are routed on M4 to M7, whose 12 to 20 ohm/um is
about a third of the 51 ohm/um that the platform assumes for clock wires.
The estimate uses M5's values for every clock wire.

=========  ==========  ========  ==========================
clock      latency     skew      largest slew at a register
=========  ==========  ========  ==========================
clk        304-326 ps  22.1 ps   44.4 ps
cfg_clk    152-153 ps  1.0 ps    15.3 ps
=========  ==========  ========  ==========================

Latencies are at the slow corner, before the delay described below. The skew
bound also keeps the registers on port paths near the mean arrival that the
port budgets count from. After the tree the functional constraints are read
again with ``clock_tree_built`` set, so the port delays take a reference pin
at the mean arrival before repair.

The SRAM clock pins are taken off the clock net before the tree is built, so
that the tree builder does not give the SRAMs a macro tree of their own.
After the tree each SRAM gets a BUFx8 beside its clock pin, fed from the net
that feeds the nearest leaf buffer of ungated registers. The SRAMs are then
clocked at the depth of the registers around them.

Shift mode times ``clk`` and ``cfg_clk`` as one domain. Seven BUFx4 at the
``cfg_clk`` root bring its mean arrival to 313.3 ps, within 10 ps of the
308.3 ps of ``clk``, so the paths between the two trees and the register
port outputs hold in shift mode.

Hold repair added 4,710 buffers at the tree and 1,409 more in the route
stage. Of these 6,119 buffers, 3,707 drive scan inputs, where a chain joins
neighbouring flops with no logic between them. About 280 sit ahead of SRAM
inputs, which need 50 ps of hold, and 660 ahead of functional data inputs.
The rest lengthen those chains or feed logic.

Routing
-------

Signals are routed on M2 to M7. Global routing keeps back 25 % of the tracks
on M2 and M3 for pin access and 10 % on M4 to M7. The first global route has
7 gcell edges one track over that capacity, and the route after repair 16,
each with free tracks left. The detailed route closed with no violation in
21 s. The technology LEF has no antenna rules, so ``check_antennas`` finds
nothing and no repair is needed.

After the route the stage extracts the wires and reports every end whose
slack in either mode is under 3 ps. On the layout of this record the route
stage still mended those ends itself, with 31 buffers, and the second route
closed with no violation in under a second. They are now mended by a stage of
their own, from a list that Python works out (see the record ECO stage after
routing). Setup needs no repair after routing. The signal wire length is
600 mm, with 698,050 vias.

Causes and fixes
----------------

The first tree hung each SRAM clock pin directly on the nearest leaf net.
Two SRAMs shared one BUFx4 leaf with 64 fF of load, the edge at the pins was
218 ps, and the registers on the same leaf lost their setup margin. Setup
after the tree was -71.6 ps, with hold at -138.9 ps into the SRAMs. With a
buffer of its own for each SRAM, fed one level up, setup after the tree is
-43.4 ps and hold -47.4 ps, which repair closed.

The first global route took the platform's 25 % cut on every layer::

    [INFO GRT-9010] 1313 gcell edges exceed the adjusted capacity by 1339 tracks; all have free tracks.

The congestion report put nearly all of it on the horizontal layers (M2 356,
M4 492, M6 487 tracks) in the band under the SRAM row, at x = 90 to 135 um
and 180 to 215 um. M6 carries the 5.4 um strap grid and had already lost 32 %
of its tracks to it before the cut. With 10 % on M4 to M7 the overflow fell
to 7 tracks. Dropping the pin layers to 20 % as well gave 2 to 6 tracks, at
the price of more wire over the SRAMs, so the pin layers stay at 25 %. Both
settings routed without a violation.

The first final report gave -45.7 ps of hold at the fast corner, on SRAM
write data. The extraction annotates one corner only, and the fast corner
was timed with pin loads alone. The final stage now writes the extracted
SPEF and reads it into both corners.

The first sign-off run (see its own record) and the checks of slack and
electrical rules that followed it found these faults of the back end, which
the layout above mends:

* The scan enable tree broke the slew limit at 77 pins (0.554 ns against
  0.32 ns at SS). Case analysis holds ``scan_en`` in both modes, so repair
  saw no slew on it after the copies and the tree moved its loads. The route
  stage lifts the case while it repairs that tree.
* Shift mode missed hold by up to 67 ps between ``u_reg_bridge`` and
  ``u_regs``, and by up to 25 ps at ``cfg_rdata``, because the ``cfg_clk``
  tree arrived 150 ps before the ``clk`` tree. The delay at the ``cfg_clk``
  root mends both.
* With that delay, shift mode still missed hold by up to 53 ps from
  ``rst_n``, ``cfg_rst_n`` and ``scan_in``, which have no hold check in
  functional mode. The route stage now repairs the ends that miss in shift
  mode as well, with 10 ps in hand.
* A check of that layout still found 10 ends 0.8 ps short in shift mode at
  FF, from ``u_reg_bridge.read_data_q`` to ``cfg_rdata_q``. They had met on
  estimated wires, so the route stage now repairs hold once more on the
  extracted wires.

===========================  ===========  ==========
figure                       first        final
===========================  ===========  ==========
setup after the tree         -71.6 ps     -31.5 ps
hold after the tree (fast)   -138.9 ps    -46.7 ps
global route overflow        1,339        7
hold, extracted (fast)       -45.7 ps     4.2 ps
scan enable slew, SS         0.554 ns     in limit
hold at sign-off, worst      -67.1 ps     3.1 ps
===========================  ===========  ==========

Open items
----------

Both items that this record left open were closed in the round recorded in
``runs/frozen_outline.rst``. Neighbouring SRAM pairs now stand 2.052 um
apart, and the router no longer warns of touching obstructions. The final
stage fills with the kit's decap cells where they fit and with fillers in
the rest. The clock tree, hold repair and route figures above are those of
the layout of commit ``92382d7``. ``runs/scan_hold.rst`` gives the tree
stage after the scan chains were reordered by clock leaf.
