Integration notes
=================

The encoder is delivered as one hard macro, ``dsce``, 290.790 by 96.930 um.
``make handoff`` builds the package below from the final layout into
``build/handoff/dsce``. The abstract and the two timing models are also
committed in ``views/`` (``make views``), and the sign-off run compares them
with the ones built from the layout it checks.

=====================  ========================================================
file                   contents
=====================  ========================================================
``dsce.gds``           the layout, standard cells and SRAM abstracts merged
``dsce.lef``           abstract with pins and obstructions on M1 to M7
``dsce_SS.lib``        timing model at SS, 0.63 V, 100 C
``dsce_FF.lib``        timing model at FF
``dsce.v``             netlist without fill and tap cells
``dsce.spef``          extracted parasitics
``dsce_func.sdc``,     constraints of the two modes
``dsce_shift.sdc``
``stage_timing.rst``   timing of each pipeline stage at SS and FF
``clones_table.rst``   broadcast registers and their copies, loads and slack
``spare_groups.rst``   spare cells by cell, every spare group's place, and
                       the leaf and clock gate that clock its flops
``model_timing.rst``   timing models against the layout, as below
``integration.rst``    these notes
``manifest.txt``       SHA-256 of every other file, and the commit the
                       package was built from
=====================  ========================================================

Both constraint files source the port-budget procedures of the sign-off
tool (``/opt/signoff/sdc.tcl``), which the chip's timing run must provide or
replace by fixed input and output delays.

Each timing model is written in a session with its corner alone, from the
constraints without their driving cells, so that neither the slow
clock-to-output nor the driver of the clock port is counted into the fast
model. Paths into and out of the SRAMs rest on the SRAM's typical view with
a 10% derate, so the models' figures there are estimates.

Derivative dsce_1k
------------------

``dsce_1k`` is a second hard macro for slices of at most 1,024 pixels,
269.730 by 89.910 um (24,251.4 um2, 14.0% less than ``dsce``). It carries
its own name in the abstract, the GDS top cell and both timing models, so
the two blocks can stand in one library. ``make handoff`` builds its
package beside that of ``dsce`` (``make BLOCK=dsce_1k handoff-block`` builds
it alone) into ``build/handoff/dsce_1k`` with the files above named
after it (``dsce_1k.lef``, ``dsce_1k_SS.lib``, ``dsce_1k_FF.lib`` and so
on, and ``stage_timing_1k.rst``, ``clones_table_1k.rst`` and
``spare_groups_1k.rst``), and its abstract and timing models are committed
in ``views/dsce_1k/``. It is sold at 1.0625 GHz only, and its timing models
are written at 941 ps. The constraint files are those of ``dsce``, read
with ``CORE_PERIOD`` set to 941 (the chip's timing run sets it, or replaces
the default of 833 ps).

For the chip the derivative differs from ``dsce`` as follows:

- the 201 pins are those of ``dsce``, on the same edges and layers and in
  the same order along each edge (``make BLOCK=dsce_1k check-pins``), at
  positions that scale with the shorter edges. The supplies are M7 straps
  across the full height, on the pitch of ``dsce``;
- every port shows the words of ``dsce`` in the same cycles for slices of
  64 to 1,024 pixels: latency 24 cycles, one block every 32 cycles, the
  register map and ``ID`` of ``dsce``;
- a driver tells the blocks apart by ``MAX_WIDTH`` at 0x02C, which reads
  1024 in ``dsce_1k`` and zero in ``dsce``. A slice wider than 1,024
  pixels, or with a ``SLICE_WIDTH`` field of 0, is stopped at its first
  pixel with ``LINE_ERROR`` and gives no word (chapter Interface, section
  Wide slices in dsce_1k);
- the eight line buffers are ``fakeram7_128x64`` macros in one row along
  the north edge, in four face-to-face pairs with 15 um channels, in the
  order of ``dsce``;
- the RTL of the two blocks cannot be compiled into one simulation, since
  the define ``DSCE_1K`` gives the same module names other contents. A chip
  that holds both simulates at least one of them from its netlist
  (``dsce_1k.v``) or its timing model.

Power on the workload at 941 ps, from the whole sign-off runs of both
blocks (run record Power of dsce_1k against dsce at 941 ps):

==========================  ==========================  ==========================
item                        ``dsce_1k``                 ``dsce``, 1.0625 GHz grade
==========================  ==========================  ==========================
power on the workload       38.12 mW                    38.34 mW
SRAMs, the specification's  32.00 mW                    32.00 mW
figure
SRAMs, their view's own     2.38 mW                     2.34 mW
logic                       3.74 mW                     4.01 mW
clock tree cells            1.20 mW                     1.34 mW
leakage                     1.096 mW, of it 1.031 mW    1.109 mW, of it 1.031 mW
                            in the SRAM views           in the SRAM views
static IR drop              1.70% with 4 mW per SRAM    1.06% with 4 mW per SRAM
die area                    24,251.4 um2                28,186.3 um2
placed cells                67,247 (1,020 spares)       73,673 (986 spares)
==========================  ==========================  ==========================

The kit's views of the two SRAMs hold the same power tables, and the
specification counts 4 mW for either, so the SRAMs' share is the same in
both blocks. A real macro of half the depth would draw less. These figures
rest on the typical-only views and are estimates.

Clocks, test and spares:

- the mean ``clk`` arrival at the registers is 255.6 ps at SS and 147.4 ps
  at FF (``dsce``: 278.1 ps and 159.1 ps), with 112 ps of skew among the
  ``clk`` registers and the port registers within 15.6 ps of the mean at
  SS. Setup holds by 7.0 ps at SS and hold by 7.2 ps at FF;
- the eight scan chains hold 1,529 flops in chains 0 and 1 and 1,528 in
  the others, with the 65 ``cfg_clk`` flops at the end of chain 1 behind
  its lockup latch. The derivative has 12,205 registers, one fewer than
  ``dsce`` (synthesis drops a bit of the recon read address that is always
  zero at 128 words), so the chains and their patterns differ from those
  of ``dsce``;
- the 1,020 spare cells of 60 groups are free. As in ``dsce``, each group's
  spare flops hang on a buffer fed from a gated leaf of ``clk``
  (``spare_groups_1k.rst`` lists the leaf and gate of each).

.. model timing table of dsce_1k, written by make handoff

Measured by ``make handoff`` at commit 7ab51fd4c14b, on the layout whose DEF
has SHA-256 ``d7b0aa5771ac``.

=================  ======================  ======  ==========  ===========  ===========================
ports              figure                  corner  model (ps)  layout (ps)  largest bit difference (ps)
=================  ======================  ======  ==========  ===========  ===========================
``pix_*``          setup                   SS      -32.1       -32.1        0.1
``pix_*``          hold                    SS      170.3       170.2        0.1
``bs_*``           clock to output, late   SS      508.8       508.5        0.5
``bs_*``           clock to output, early  SS      382.9       383.0        0.4
``cfg_*`` inputs   setup                   SS      -33.6       -33.6        0.0
``cfg_*`` inputs   hold                    SS      214.1       214.1        0.1
``cfg_*`` outputs  clock to output, late   SS      574.7       574.2        0.5
``cfg_*`` outputs  clock to output, early  SS      414.4       415.0        0.7
``pix_*``          setup                   FF      -38.0       -38.1        0.1
``pix_*``          hold                    FF      113.0       113.0        0.1
``bs_*``           clock to output, late   FF      267.3       267.2        0.4
``bs_*``           clock to output, early  FF      209.4       209.3        0.2
``cfg_*`` inputs   setup                   FF      -36.5       -36.6        0.1
``cfg_*`` inputs   hold                    FF      129.8       129.8        0.0
``cfg_*`` outputs  clock to output, late   FF      291.5       291.2        0.4
``cfg_*`` outputs  clock to output, early  FF      223.0       223.2        0.3
=================  ======================  ======  ==========  ===========  ===========================

None of these paths passes through an SRAM. No path starts or ends at
``cfg_addr[1:0]``, ``cfg_wdata[31:16]``.

.. end of model timing table of dsce_1k

Release 2.1
-----------

Release 2.1 is the layout of release 2.0 made to draw less power. It drops
into the place of release 2.0 unchanged:

- the outline, every pin and the supply straps are those of release 1.2
  (``make check-pins`` compares the abstract with ``views/1.2/dsce.lef``);
- every port shows the same words in the same cycles: latency 24 cycles,
  one block every 32 cycles, the register map of release 1.2;
- one layout serves both grades, 1.2 GHz and 1.0625 GHz.

Each SRAM is clocked only in the cycles of an access, six register groups
that mostly hold their value have clock gates of their own, the spare
flops are clocked from gated nets, and cells with room for it were moved
to slower thresholds after routing. Power on the workload, from the
sign-off's power check (the run record Power of release 2.1 gives every
class):

==========================  ==========================  ==========================
item                        1.2 GHz grade               1.0625 GHz grade
==========================  ==========================  ==========================
power on the workload       43.12 mW (2.0: 68.71 mW)    38.34 mW (2.0: 60.99 mW)
SRAMs, the specification's  36.16 mW                    32.00 mW
figure
SRAMs, their view's own     2.49 mW (2.0: 26.98 mW)     2.34 mW (2.0: 24.00 mW)
logic                       4.47 mW (2.0: 5.57 mW)      4.01 mW (2.0: 4.99 mW)
leakage                     1.109 mW, of it 1.031 mW    1.109 mW
                            in the SRAM views
static IR drop              1.19% with 4.52 mW per      1.06% with 4 mW per SRAM
                            SRAM
==========================  ==========================  ==========================

The SRAM's Liberty view charges its clock energy at every edge whatever the
enable, so most of the saving comes from gating the macros' clocks. For a
real macro whose idle clock draws less, the saving is smaller. The figures
that rest on the view are estimates, and the saving from the SRAM clock
gates is an upper bound.

What changes for the integrator:

- the timing models are those of the new layout (``dsce_SS.lib`` and
  ``dsce_FF.lib`` at 833 ps). The mean ``clk`` arrival at the registers is
  278.1 ps at SS and 159.1 ps at FF (2.0: 264.6 ps and 155.3 ps), with
  107 ps of skew among the ``clk`` registers and port registers within
  17.4 ps of the mean at SS;
- the scan chains are those of the new netlist: 1,529 flops in each of the
  eight chains, with the 65 ``cfg_clk`` flops at the end of chain 0 behind
  its lockup latch, and every chain passes a pattern inverted, so patterns
  of release 2.0 do not apply;
- all 986 spare cells of the 58 groups are free, as in release 2.0. Each
  group's spare flops hang on a buffer fed from a leaf of ``clk`` behind a
  clock gate, so a fix that puts a spare flop on a register of the
  free-running clock also moves that buffer's input to a free-running
  clock net.

Release 2.0
-----------

Release 2.0 is one layout sold in two speed grades, 1.2 GHz (``clk`` at
833 ps) and 1.0625 GHz (941 ps). For the chip it drops into the place of
release 1.2 unchanged:

- the outline, every pin and the supply straps are those of release 1.2
  (``make check-pins`` compares the abstract with ``views/1.2/dsce.lef``);
- every port shows the same words in the same cycles: latency 24 cycles, one
  block every 32 cycles, the same register map with ``SLICE_SKIPPED`` in
  ``STATUS`` bit 2, and the link controller's start delay unchanged.

What changes for the integrator is the timing and the power of the new
layout, and the scan chains:

==========================  ==========================  ==========================
item                        1.2 GHz grade               1.0625 GHz grade
==========================  ==========================  ==========================
timing models               ``dsce_SS.lib``,            the same models; the
                            ``dsce_FF.lib`` at 833 ps   arcs do not depend on
                                                        the period
mean ``clk`` arrival        264.6 ps at SS, 155.3 ps    the same
                            at FF
power on the workload       68.7 mW, 63.1 mW of it in   61.0 mW, 56.0 mW of it in
                            the SRAMs (estimate)        the SRAMs (estimate)
static IR drop              2.13% with 4.52 mW per      1.88% with 4 mW per
                            SRAM (estimate)             SRAM (estimate)
==========================  ==========================  ==========================

The scan chains are those of the new netlist: 1,529 flops in chains 0 to 5
and 1,528 in chains 6 and 7, with the 65 ``cfg_clk`` flops at the end of
chain 1 behind its lockup latch. Chains 0 to 5 pass a pattern inverted and
chains 6 and 7 as it went in. Patterns of release 1.2 do not apply.

The spare cells of release 1.2 that took ``STATUS`` bit 2 are free again,
since the bit is part of the RTL, so all 986 spares of the 58 groups are
free.

Timing models against the layout
--------------------------------

Each timing model was compared with the flat timing of the layout at its own
corner, read from the netlist and the extracted parasitics. Both were timed
in sessions of their own, with the constraints that the models were written
from, but with every port delay and the clock uncertainty set to zero, so
that each figure counts from the clock pin. Setup and hold are the times
that an input must be stable before and after the clock at the pin, and the
clock to output is measured from the clock pin. The table gives the worst
figure of each port group in both views, and the largest difference of any
single port.

The models' clock-to-output arcs carry no on-chip derate, while their setup
and hold figures include it. The models were therefore timed with the
block's cell derates, as the chip's timing run must do. Without them, a
model's late clock to output falls short of the layout's by the late derate,
and its early one exceeds the layout's by the early derate.

.. model timing table, written by make handoff

Measured by ``make handoff`` at commit 0a0bad223157 with local changes, on
the layout whose DEF has SHA-256 ``77da03642935``.

=================  ======================  ======  ==========  ===========  ===========================
ports              figure                  corner  model (ps)  layout (ps)  largest bit difference (ps)
=================  ======================  ======  ==========  ===========  ===========================
``pix_*``          setup                   SS      -36.5       -36.5        0.1
``pix_*``          hold                    SS      182.4       182.4        0.1
``bs_*``           clock to output, late   SS      465.3       465.0        0.5
``bs_*``           clock to output, early  SS      365.5       365.7        0.3
``cfg_*`` inputs   setup                   SS      -40.3       -40.3        0.1
``cfg_*`` inputs   hold                    SS      229.2       229.3        0.1
``cfg_*`` outputs  clock to output, late   SS      630.8       630.8        0.6
``cfg_*`` outputs  clock to output, early  SS      441.4       441.6        0.8
``pix_*``          setup                   FF      -44.2       -44.2        0.1
``pix_*``          hold                    FF      119.8       119.7        0.1
``bs_*``           clock to output, late   FF      252.1       251.7        0.5
``bs_*``           clock to output, early  FF      204.7       204.7        0.2
``cfg_*`` inputs   setup                   FF      -39.3       -39.3        0.1
``cfg_*`` inputs   hold                    FF      137.4       137.4        0.1
``cfg_*`` outputs  clock to output, late   FF      322.7       322.5        0.5
``cfg_*`` outputs  clock to output, early  FF      243.5       243.5        0.3
=================  ======================  ======  ==========  ===========  ===========================

None of these paths passes through an SRAM. No path starts or ends at
``cfg_addr[1:0]``, ``cfg_wdata[31:16]``.

.. end of model timing table

Pins and supplies
-----------------

``pix_`` pins are spread in bus order over the middle 60 % of the west edge,
``bs_`` pins over the middle 80 % of the east edge, and ``cfg_``, ``scan_``,
``clk`` and ``rst_n`` along the south edge, with the clock and reset at its
centre. The positions are computed by ``flow/floorplan.py``. Signal pins
are on M4 and M5, and nothing of the block lies above M7.

The supplies ``VDD`` and ``VSS`` are brought out as M7 straps across the full
height of the block, 10.8 um apart for each net. The chip's horizontal M8
straps must cross them and drop vias at every crossing. The static IR
analysis assumed M8 straps every 20 um, alternating ``VDD`` and ``VSS``, and
gave 1.19% drop in the block at 1.2 GHz with 4.52 mW in each SRAM (an
estimate, since the SRAM's power is the specification's figure and not a
model's). A wider strap pitch adds
drop, and the block's share must then be budgeted against the chip's.

Link controller
---------------

Every complete slice is exactly ``ceil(W * H * bpp / 64)`` words, and every
slice that gives a word ends with exactly one word with ``bs_slice_end``
high, a closing word where the slice was cut short. The link's rate buffer
must hold ``B + (W + 10) * bpp + 64`` bits, not ``B`` alone, and start to
drain after the delay given in the chapter Interface, section Link buffer.
When the encoder's core reset is asserted, the link controller must discard
the slice it holds open, because that slice gets no closing word.

Clocks and resets
-----------------

``clk`` reaches the registers 278 ps after the pin on average at SS, with
107 ps of skew (the sign-off's ``clock_arrival_clk_func_SS_ns`` and
``clock_skew_ns``), part of it set on purpose: the registers that launch the
worst paths into the gated stages are clocked up to two tree levels ahead,
and each SRAM's clock gate is fed from above its leaf for hold at the SRAM's
inputs. The registers on port paths lie within 18 ps of the mean arrival at
SS. ``cfg_clk`` is
balanced to ``clk`` so that the two can be shifted as one domain in test. The port budgets of the constraints count from the mean
arrival, so the chip's clock tree must balance its own sinks to the pin and
not to the registers. Both resets are asynchronous to the block and are
synchronized inside it. Each must be held low for at least 4 cycles of its
clock, with the clock running.

Test
----

The eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, with 1,529
scan flops in each. Each chain takes its
flops in the order of the clock tree, so the order says nothing about the
registers' function. A scan flop passes its data inverted, and with the
inverters on the way a pattern leaves every chain inverted. Chain 0 holds
the 65 ``cfg_clk`` flops at its end, behind a lockup latch. In shift both clocks run at 10 ns from the tester, and every
port, ``scan_en`` among them, is budgeted at 4 ns against the mean arrival
of the clock of its registers. The ``scan_en`` tree reaches its last pin
about 1.6 ns after the port at SS, so ``scan_en`` may change between two
shift edges as long as it meets that budget. In use, ``scan_en`` must
be tied to 0, which also holds every ``scan_out`` at 0 and lets the SRAMs be
enabled.

Spare cells
-----------

The base layers carry 58 groups of spare cells for metal-only fixes, named
``spare_<group>_<role>``. Fifty-four groups stand on a staggered grid over the
standard-cell rows, so that no point of the rows lies more than 20 um from
a group, two beside the register block and bridge in the south-west corner
(``spare_regs0``, ``spare_regs1``), and two beside rate control
(``spare_rc0``, ``spare_rc1``). ``spare_groups.rst`` gives each group's
place.

=========================  =====  =====
cell                       group  block
=========================  =====  =====
``SDFHx1_ASAP7_75t_R``     2      116
``NAND2x1_ASAP7_75t_L``    3      174
``NOR2x1_ASAP7_75t_L``     2      116
``INVx1_ASAP7_75t_L``      2      116
``AOI21x1_ASAP7_75t_L``    1      58
``OAI21x1_ASAP7_75t_L``    1      58
``AOI22x1_ASAP7_75t_L``    1      58
``OAI22x1_ASAP7_75t_L``    1      58
``BUFx2_ASAP7_75t_L``      2      116
``TIELOx1_ASAP7_75t_L``    1      58
``TIEHIx1_ASAP7_75t_L``    1      58
all                        17     986
=========================  =====  =====

Every spare input but a flop's clock is tied low within its group and every
output is open, so the spares do nothing in either mode. The spare flops are
clocked from the nearest gated leaf of ``clk``, hold 0 and are in no scan
chain.
The netlist lists them like any other cell, and the chip's checks must
accept unloaded outputs on ``spare_*`` cells.
