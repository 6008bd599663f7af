Ragusite-DSCE slice encoder
===========================

Ragusite-DSCE codes one slice of a display stream. It takes 10-bit RGB 4:4:4
pixels in raster order, converts them to YCoCg-R, forms blocks of 8 by 2
pixels, codes each block in the best of four modes at 6 or 8 bits per pixel
and packs the code into 64-bit words. It sits in a mobile display engine
between the compositor and the link controller, one instance per slice, and
is hardened as one flat macro on ASAP7 with eight ``fakeram_256x64`` SRAMs.
One layout serves two speed grades, 1.2 GHz and 1.0625 GHz, with the same
pins, outline and cycle behaviour. A second macro, ``dsce_1k``, is built
from the same RTL and flow with line buffers of half the depth, for slices
of at most 1,024 pixels (section Derivative dsce_1k).

The coded format is defined bit for bit in the chapter Coding algorithm. The
ports, registers and their timing are defined in the chapter Interface, and
the unit boundaries and cycle schedule in the chapter Pipeline and unit
interfaces. This chapter gives the plan of the block and derives its main
sizes and margins.

Targets
-------

===============================  ==========================================
item                             target
===============================  ==========================================
core clock ``clk``               833 ps (1.2 GHz grade) and 941 ps
                                 (1.0625 GHz grade) at SS, 0.63 V, 100 C;
                                 hold met at FF
register clock ``cfg_clk``       5 ns, asynchronous to ``clk``
uncertainty                      28 ps setup, 8 ps hold
on-chip variation                5% early and late on cells and nets, 10% on
                                 the SRAM (typical view only)
pixel input (west)               375 ps input delay
bitstream output (east)          470 ps output delay, 10 fF
register port (south)            2.2 ns each way
scan (south)                     4 ns, both clocks at 10 ns in mode ``shift``
throughput                       one block every 32 cycles (half a pixel a
                                 cycle)
latency                          24 cycles from a block's last pixel to its
                                 last field in the packer, for every block;
                                 at most 28
reconstruction loop              at most 16 stages, each stage's worst path
                                 at least 65% of the period, judged at the
                                 periods of both grades
layers                           M1 to M7
static IR drop                   under 3% per rail, with 4.52 mW per SRAM
                                 at 833 ps and 4 mW at 941 ps
threshold voltage mix            SLVT at most 32% of cells, LVT unrestricted
outline                          exactly 3:1 in x and y, 53% starting
                                 utilization, fixed at RTL freeze
size                             about 50,000 placed cells
===============================  ==========================================

Units
-----

Every datapath unit accepts a new block every 16 cycles. Cycle 0 of a block
is the cycle in which its last pixel is registered at the port.

=========================  ==========================  =========  ==========================================
unit                       module                      cycles     function
=========================  ==========================  =========  ==========================================
input                      ``dsce_input``              0          port registers, pacing and line checks,
                                                                  slice settings
color conversion           ``dsce_color_convert``      1          lossless YCoCg-R
block forming              ``dsce_block_former``       2          raw line buffer, block assembly
transform trial            ``dsce_trial_transform``    3 to 12    DC prediction, Walsh-Hadamard transform,
                                                                  quantizer, inverse, rate and distortion
block-prediction trial     ``dsce_trial_bp``           3 to 12    luma search over ``BP_POSITIONS``
                                                                  candidates, residual quantizer
pattern trial              ``dsce_trial_pattern``      3 to 12    two colors and a 16-bit map
midpoint fallback trial    ``dsce_trial_midpoint``     3 to 12    fixed-step coding under the target
rate control               ``dsce_rate_control``       3 to 4,    fullness, QP, overflow guard, end limits
                                                       15         that close on the initial fullness,
                                                                  underflow guard
mode select                ``dsce_mode_select``        13 to 14   rate-distortion cost and compare
reconstruction             ``dsce_recon``              15 to 16   recon mux, neighbour registers, recon line
                                                                  buffer, reference window
entropy coder              ``dsce_entropy``            11 to 24   eight fields a block in fixed slots
packer                     ``dsce_packer``             17 to 26   64-bit shifter and word output
register port              ``dsce_reg_bridge``,                   four-phase bridge, register file in the
                           ``dsce_regs``                          ``clk`` domain
wrappers                   ``dsce_sram_256x64``,                  the only modules that instantiate kit
                           ``dsce_clock_gate``,                   cells or macros
                           ``dsce_sync``
=========================  ==========================  =========  ==========================================

Throughput and latency
----------------------

A block is complete when the eighth pixel of its lower line arrives, so
blocks form only during the lower line of a block row. With pixels 2 cycles
apart a lower line completes a block every 16 cycles and an upper line none,
which gives one block every 32 cycles over a block row, or 0.5 pixel a cycle
(600 Mpixel/s at 1.2 GHz, 531 Mpixel/s at 1.0625 GHz). A 3840 by 2160 panel at 120 Hz carries
995 Mpixel/s, or about 249 Mpixel/s in each of four slices before blanking,
so a slice uses about half of the encoder's rate.

The encoder starts every block at a fixed offset from its last pixel and
never queues blocks. The entropy coder hands every block's code to the packer
in the same eight slots, cycles 17 to 24, with empty fields for short codes,
so the latency is 24 cycles for every block. The link controller schedules
its rate buffer against this figure.

The reconstruction loop runs from block ``k-1``'s neighbour registers
through block ``k``'s trials (cycles 3 to 12), mode select (13 and 14) and
the reconstruction mux back to the neighbour registers (16). It spans the 14
stages of cycles 3 to 16, within the 16 that a 16-cycle block interval
allows. The mux has no register of its own: it reads the selected mode,
registered in cycle 14, and the trials' reconstructions, held since cycle 12,
and feeds the neighbour registers, and it is timed as one stage. Rate control
closes its own loop in the same slot: block ``k-1``'s fullness is updated in
its cycle 15, at the latest one cycle before block ``k`` starts, and block
``k``'s QP is registered in its cycle 3.

Memories
--------

A line of 2,048 pixels of 32 bits is 65,536 bits, which is four
``fakeram_256x64`` macros (256 words of 64 bits). Each word holds two
pixels, and the eight-pixel segment ``s`` of a line sits at address ``s`` of
all four macros, so one access moves a whole segment.

==============  ======================  ===================================  ===================================
buffer          macros                  written                              read
==============  ======================  ===================================  ===================================
raw line        ``u_raw_line[0..3]``    upper line, one word every 4 cycles  lower line, one segment at each
                                        at most                              segment's first pixel
recon line      ``u_recon_line[0..3]``  lower line of each block, one        one segment a block into the
                                        segment a block                      reference window, ahead of use
==============  ======================  ===================================  ===================================

The raw buffer is written only during upper lines and read only during lower
lines, so its single port never sees both. The recon buffer sees at most one
read and one write in each 16-cycle block slot, at fixed offsets. The window
holds segments ``k-2`` to ``k+2`` of the line above, which covers the
block-prediction offsets up to 48 positions (``-12`` to ``+11`` columns
around the block) and the transform's above samples. A segment of the line
above is overwritten by the current row only after its last read. The macro's
Liberty view is typical only, so its timing carries a 10% derate and every
figure that rests on it is an estimate.

Clocks and resets
-----------------

``clk`` enters at the south centre and drives one balanced tree. The SRAM
clock pins hang on the register tree. Pipeline registers sit behind ICG
cells in ``dsce_clock_gate``, one gate for each stage enable, with
``scan_en`` on the test enable, so a stage is clocked only in the cycles in
which a block passes it.

The tree is balanced within 58 ps, which does not hold every register to the
mean arrival. Two steps after the tree set the skew where it matters. A leaf
whose port registers arrive more than 30 ps after the mean is fed from a
higher level, because the port budgets count from the mean and the sign-off
holds port registers within 5% of the period of it. The registers that launch
the worst paths into the gated stages, whose branches arrive early, get a
clock buffer of their own fed from above their leaf, which is useful skew
bounded by setup into the register and hold behind it.

No flop has an asynchronous reset, because no ASAP7 scan flop has one. Each
reset passes through a two-flop synchronizer of each clock that it serves,
and the synchronized reset clears the registers synchronously.

The register file lives in the ``clk`` domain. ``dsce_reg_bridge``
registers the port in the ``cfg_clk`` domain and passes the request level to
``clk`` and the acknowledge level back through synchronizers. Address, write
flag and data cross as qualified data, held stable by the four-phase
protocol. The bridge's ``clk``-side handshake is reset only by ``cfg_rst_n``,
synchronized into ``clk``, so a core reset can neither repeat an access nor
drop an acknowledge.

Power
-----

On the workload at the power check's corner the block of release 2.0 draws
68.7 mW at 1.2 GHz and 61.0 mW at 1.0625 GHz. Most of it is the SRAMs. The
specification counts a fixed 4.52 mW for each SRAM at 1.2 GHz (4 mW at
1.0625 GHz), 36.2 mW in all, which no change of the design moves. The SRAM's
Liberty view adds its own power, and nearly all of that is the energy of its
clock pin, 2.69 pJ a cycle, which the view charges at every edge whether or
not the macro is enabled. A line-buffer SRAM is accessed in 2 of every 32
cycles at most, so in 2.0 about 94% of that energy bought nothing. The logic
draws the rest, and its clock network is the largest part of it.

=======================================  ===========  ============
part, 1.2 GHz, release 2.0               mW           share
=======================================  ===========  ============
SRAM figure of the specification         36.16        52.6%
SRAM view, clock pin and the rest        25.95        37.8%
SRAM view, leakage                       1.03         1.5%
clock tree and gates, free-running       1.53         2.2%
clock tree behind clock gates, gates     0.50         0.7%
registers                                1.74         2.5%
combinational logic, repair, spares      1.79         2.6%
all                                      68.71        100%
=======================================  ===========  ============

The logic's rows hold its leakage, 0.19 mW, of which 0.167 mW is in SLVT
cells.

These are estimates, because the SRAM's view is typical only and charges
its clock energy whatever the enable. A real macro that draws little from
an idle clock saves less from the gates below. The run record Power of
release 2.0 gives the breakdown by class at both grades.

Release 2.1 recovers power without a change at the pins or in the cycles.

=================================  ==============================================  =================
change                             how                                             saving at 1.2 GHz
=================================  ==============================================  =================
SRAM clock gates                   each macro clocked only in its access cycles    about 24 mW
register clock gates               groups on the free-running clock that mostly    about 0.3 mW
                                   hold their value get a gate of their own
spare flops on gated leaves        the spare flops' clock buffers hang on gated    about 0.25 mW
                                   clock nets
SRAM clock plan for hold           each SRAM's gate is clocked ahead for hold      hold buffers
                                   at the SRAM inputs instead of delay cells       (1,495 in 2.0)
leakage recovery                   cells with room for it go from SLVT to LVT      about 0.1 mW
                                   after routing
=================================  ==============================================  =================

The savings in the table are the plan's estimates. The release 2.1 layout
draws 43.12 mW at 1.2 GHz and 38.34 mW at 1.0625 GHz, with the view's own
SRAM power at 2.49 mW and the logic at 4.47 mW at 1.2 GHz (run record Power
of release 2.1).

SRAM clock gates
~~~~~~~~~~~~~~~~

``dsce_sram_256x64`` puts a ``dsce_clock_gate`` ahead of its macro, so each
of the eight macros has a gate of its own. Its enable is the macro's chip
enable (``ce`` and not ``scan_en``), which the macro also receives, and its
test enable is ``scan_en``. The gate's latch is open while ``clk`` is low
and takes the enable that the macro would have sampled at the rising edge,
so the macro sees exactly the edges at which it is enabled and no other.

Each chip enable comes from registers through at most a few gates. A raw
line macro's enable is the read of a segment or the write of its pixel pair,
decoded from the color converter's valid register and the input's column and
line registers. A recon line macro's enable is the OR of reconstruction's
stage valid flags 14 and 16. At 833 ps the enable settles within about
150 ps of the edge, so the gate keeps its setup even when it is clocked one
or two tree levels ahead of the registers (section SRAM clock plan).

A macro's read data is valid from the edge of its read until its next
clocked edge. Block forming captures the raw line one cycle after the read
(``read_pending_q``), and reconstruction captures the recon line in stage 16
from a read in stage 14 through the gated stage clock of stage 15's valid
flag, so each capture takes the edge after the read, before the macro can be
clocked again. The fixed access schedule (section Memories) never puts a
write in the cycle after a read. Three assertions hold these rules in every
bench run with assertions on: ``macro_clock_follows_enable`` in the wrapper
(the macro clock pulses exactly at the edges at which the chip enable or
``scan_en`` was high), ``upper_capture_after_read`` in block forming and
``above_capture_after_read`` in reconstruction (each capture of read data
follows its read by one edge). They sample on the falling edge of ``clk``,
while a gated pulse is still high.

In scan shift the gate's test enable keeps the macro clocked while its chip
enable is held low, as in 2.0, so the macro neither reads nor writes and the
mode's timing is unchanged. In capture the gate follows the functional
enable. The gate has no reset of its own. A core reset clears the valid
flags from which every enable is built, so no access starts while the core
is in reset, and from a random start before the reset has acted a macro
can be written but its data is never used, because each line is written
before it is read. A register-port reset does not reach the pipeline.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

In 2.0, 427 flops ran on the free-running clock. 116 of them are spare
flops, and the stage valid flags and the port's valid registers make the
enables and change often, so they stay. Six groups that hold their value in
most cycles now have a gate of their own. Each enable is built from valid
flags and other registers outside the group, with the core reset added, so
a gated register still takes its reset.

===========================================  =====  ==========================================  ==============
group                                        flops  enable                                      changed in 2.0
===========================================  =====  ==========================================  ==============
packer output word (``bs_data_q``)           64     a word to take, a flush or a word to clear  2.2% of edges
block prediction SAD selects                 50     ``blk_valid_s02``, stage valid 3 to 5       5.5%
(``sad_part_q``, ``sad_above_q``,
``sad_continue_q``)
register block count and ``STATUS``          35     a coded block, a status event or a write    0.2%
input column counter                         11     a checked pixel or a slice start            8%
input row counter and lower-line flag        13     a checked line start or a slice start       0.01%
transform line selects of s03, s04, s07,     17     their two-cycle windows, 7 cycles of 32     5.5%
s10
===========================================  =====  ==========================================  ==============

A gated register whose value differs from its idle value only inside its
window returns to that value inside the window, so no gate opens only to
clear it. The entropy coder's cycle counter and the input's closing counter
stay on the free-running clock, because every enable that covers their
steps reads the counter itself. The packer's word counter and the smaller
selects stay too, since a gate and its leaf buffer would cost about what
they save.

The spare flops' clock buffers are fed from a nearby gated clock net rather
than from the free-running tree. A fix that uses a spare flop for a register
of the free-running clock moves its buffer's input to a free-running net
in the same metal change.

SRAM clock plan
~~~~~~~~~~~~~~~

The SRAM's view asks for about 50 ps of hold at its inputs at every corner,
more than a register's clock to output at the fast corner, so a macro
clocked with its writers needs delay cells on every input. In 2.0 the raw
line macros could not be clocked ahead, because one tree level cost setup
into them its floor, and 283 hold buffers stood at SRAM inputs.

In 2.1 each macro's gate is taken off the clock net before the tree is
built and placed beside the macro's clock pin after it. The ICGx1 cannot
switch the 25 fF pin within the clock slew limit, so it drives the pin
through a BUFx8 beside it. Once the first setup repair has run, the gate's
clock input climbs the tree from its nearest leaf, one step at a time,
until hold into the macro meets the repair margin of 10 ps. Each level is
tried first through a BUFx2 delay cell, which lands between two levels, and
then directly. A step is refused where setup into the macro or into the
gate's enable at SS would fall under 30 ps, or where hold of the read data
at the registers behind the macro would fall under 10 ps at either corner.
Hold into the macros is left out of that first repair, because buffers put
there would take the setup that the climb needs. The run record Clock plan
of release 2.1 gives each macro's steps and margins.

Leakage
~~~~~~~

After routing, a scripted stage swaps cells from SLVT to LVT and then from
LVT to RVT where the extracted setup slack allows, in steps of slack from
80 ps down, and re-times after each step. Every end keeps 12 ps of setup
(the ECO margin of 10 ps and 2 ps for the extraction after the ECO's
reroute) and 10 ps of hold. An end that falls under its floor takes back
swapped cells on its path, then those that load it. Cells on a clock
network, spares and cells marked ``dont_touch`` are never swapped. The
footprints are equal, so the routing stands, and the ECO stage mends what
the swap leaves under its margin. The SRAM views' own leakage, 8 times
0.129 mW, does not move, so the block's leakage can fall by at most the
logic's share of it, 0.19 mW of 1.22 mW in 2.0.

Scan
----

All flops are scan flops (SDFH, whose only output is QN, so the chains
invert). Eight chains differ in length by one flop at most. The spare flops stand
outside the chains until a fix puts one to use (section Spare cells). The few
``cfg_clk`` flops end one chain behind a lockup latch, and no chain ends on a
synchronizer's first stage. Flops are swapped after the floorplan and
stitched by location after the first global placement. In mode ``shift``,
``scan_en`` is 1 and the ``scan_out`` ports are budgeted at 4 ns; in mode
``func``, ``scan_en`` is 0 and each ``scan_out`` is gated by it.

Floorplan
---------

The outline is sized from the first synthesis with every flop counted at
scan-flop area (SDFHx1 is 0.3645 um2 against 0.2916 um2 for DFFHQNx1),
because flops are swapped after the floorplan and the outline is fixed at RTL
freeze. The eight macros take 5,618 um2 (16.72 by 42 um each). The die is
exactly three times as long as it is high, with a 1 um margin to the core.

The macros stand in one row along the north edge, in four face-to-face pairs
(``MY`` on the west, ``R0`` on the east), so each pair shares one 15 um pin
channel with room for tap cells and the pins' escapes. The two raw-line pairs
come first from the west, then the two recon pairs. The west part of the core
carries the input, block forming and the transform trial, with the ``pix_``
pins in the middle of the west edge. The band under the macros carries the
block-prediction search under the recon pairs, the pattern and midpoint
trials, and mode select, rate control and reconstruction in the centre. The
east part holds no macro and carries the entropy coder and the packer at full
height, with the ``bs_`` pins spread over the middle of the east edge and the
output flops against them. ``cfg_`` and ``scan_`` pins run along the south
edge on either side of ``clk`` and ``rst_n``.

The power grid has M1 rails, M5 vertical and M6 horizontal straps, and M7
vertical straps that carry the block's supply pins. Nothing of the block goes
above M7. The static IR analysis feeds each rail at the crossings of the
chip's M8 straps with the M7 pins and counts 4 mW for each SRAM.

Spare cells
~~~~~~~~~~~

The base layers hold groups of spare cells, so that a functional fix found
after tape-out can be made in the metal layers alone. One group is sized for
one small fix of the kinds that land in control logic: the next-state
function of a two-bit register with its enable, one bit of a register
read-back multiplexer, or a hold fix of two buffers.

=========  ==========================  =====  ===========================================
role       cell                        count  use
=========  ==========================  =====  ===========================================
flop       ``SDFHx1_ASAP7_75t_R``      2      state bits, the registers' own scan flop
nand       ``NAND2x1_ASAP7_75t_L``     3      next-state terms, merging a read-back bit
nor        ``NOR2x1_ASAP7_75t_L``      2      next-state terms
inv        ``INVx1_ASAP7_75t_L``       2      polarity
aoi21      ``AOI21x1_ASAP7_75t_L``     1      enable or hold term of a next state
oai21      ``OAI21x1_ASAP7_75t_L``     1      enable or hold term of a next state
aoi22      ``AOI22x1_ASAP7_75t_L``     1      two-way read-back multiplexer bit
oai22      ``OAI22x1_ASAP7_75t_L``     1      two-way multiplexer of the other polarity
buf        ``BUFx2_ASAP7_75t_L``       2      hold fix, or a long wire of the fix
tielo      ``TIELOx1_ASAP7_75t_L``     1      holds every spare input of the group low
tiehi      ``TIEHIx1_ASAP7_75t_L``     1      a constant one for the fix, output open
=========  ==========================  =====  ===========================================

A group holds 17 cells and 2.01 um2. The gates are LVT because a fix has to
meet 833 ps on a path that was closed without it, and a metal-only change
cannot swap a threshold later. SLVT is left out, since it counts against the
32% bar and leaks most. The flops are the registers' RVT scan flop.

Every input of a group's cells but the flops' clock hangs on the group's
tie-low cell (net ``<group>_lo``), so each gate has a defined output and no
input floats. Every output is left open. The gates and tie cells are marked
``dont_touch``, so that repair neither resizes nor removes them. The flops'
clock pins are joined once the clock tree stands, and the flops are
``dont_touch`` from then on. Each group's two flops get a buffer of their
own beside them, fed from the nearest leaf net of ``clk`` behind a clock
gate, so an idle spare flop is clocked only while that gate runs. A fix
that puts a spare flop on a register of the free-running clock moves the
buffer's input to a free-running net in the same metal change. The flops
are joined after the tree rather than given to the
tree builder as sinks, so that the tree is built for the design's own
registers. The
flops stay outside the scan chains, with ``SE``, ``SI`` and ``D`` tied low: a
chain through them would carry shift wiring and hold repair for cells that do
nothing, and a fix that puts a spare flop to use can join it to one of the
seven shorter chains with the same metal change, which keeps the chains
within one flop of each other.

The groups stand on a staggered grid, which is the sparsest regular grid for
a Manhattan reach. Diamonds of radius 20 um tile the plane with their
centres 40 um apart in x on rows 20 um apart, every other row shifted by
20 um, so no point of the standard-cell rows lies more than 20 um from a
group. The positions are computed after global placement from the rows, the
SRAMs with their halo and any blockage. The grid's offset is chosen for the
fewest groups, a point that falls on an SRAM moves to the nearest legal
site, and gaps left by such moves get a group of their own. The plan keeps
0.5 um of the reach back for legalization and for the cells' extent around
the group's point, and the search itself keeps a further 0.6 um back,
because it samples every fourth row only. Each 15 um channel between SRAM pairs is 42 um high and
needs two groups, so the band under the SRAM row takes more groups than the
open south part. Two further groups stand beside the register block and
bridge, and two beside rate control, at the centres of their registers,
where control fixes are most likely.

=======================  ======  ======  ==========
groups                   count   cells   area (um2)
=======================  ======  ======  ==========
grid                     54      918     108.7
register block, bridge   2       34      4.0
rate control             2       34      4.0
all                      58      986     116.7
=======================  ======  ======  ==========

The spares take 1.2% of the placed cell area. They fill free sites inside
the frozen outline, so the die-area goal holds. A group is named by its
kind and number (``spare_g00`` to ``spare_g53``, ``spare_regs0``,
``spare_regs1``, ``spare_rc0``, ``spare_rc1``), each cell by its group and
role (``spare_g07_aoi22``), so every spare matches ``spare_*``.

To use a gate, its inputs leave the tie net for the functional nets and its
output is connected. To use a flop, ``D`` and ``QN`` are connected and its
buffer's input is joined to the net of the register's clock. A fix that needs a constant one takes it from
the group's tie-high cell.

Release 1.2 was such a fix. It took seven gates, one flop and one buffer
from ``spare_regs1`` and ``spare_g01`` for ``STATUS`` bit 2 and joined the
flop to chain 1 (run record Release 1.2: the metal-only change). The bit is
now part of the RTL, so a layout built from the sources has every spare
free.

Size
----

The first synthesis of the complete RTL replaced the plan's size estimate.
The block-prediction search costs about 440 cells a position, so
``BP_POSITIONS`` moves the design by about 7,000 synthesized cells from 16
to 32 positions. Every legal size lies above the planned 50,000 placed
cells, so the search is set to 16 positions, the nearest, and the planned
size is corrected to the measured count.

=====================================  ==============  ===============
unit                                   cells, unit     planned
                                       synthesized
                                       alone
=====================================  ==============  ===============
block-prediction trial, 16 positions   18,300          17,000 at 32
transform trial                        17,700          11,000
pattern and midpoint trials            9,300           5,000
mode select, rate control,             8,700           7,000
reconstruction and windows
entropy coder and packer               3,700           6,000
input, block forming, registers,       3,400           4,000
bridge
=====================================  ==============  ===============

Units synthesized alone are larger than in the whole design, where
synthesis shares and removes logic across them. The whole design
synthesizes to about 54,900 cells and places at about 60,800, before the
clock tree and repair.

RTL freeze
----------

The RTL is frozen. The last change before the freeze made ``CTRL`` reset to
``ENABLE``, and the bench, coverage and mutant bars pass on the frozen RTL.
From here on an RTL change needs a reason from a report, a review or a
failing test, and it is recorded with that reason.

Since the freeze the RTL has changed for review findings R11 and R14
(chapter Design review): rate control ends every slice at its budget, a
slice cut short gets a closing word, and an early slice start sets
``LINE_ERROR``. Each change came with the bench run that failed on the RTL
before it. The outline did not change.

Release 2.0 changes the RTL for the 1.2 GHz grade. The long stages of the
trials, rate control, mode select and the color conversion are restructured
within the unchanged schedule (chapter Pipeline and unit interfaces, section
The 1.2 GHz grade), each change with the placed timing before and after it
and the bench passing. The outline, the pins and the SRAM row did not change.

The outline is frozen with the RTL:

=======  ====================  ==============
part     size (um)             area (um2)
=======  ====================  ==============
die      290.790 x 96.930      28,186.27
core     288.630 x 94.770      27,353.47
=======  ====================  ==============

The block is one flat level, so the sign-off timing, which reads the whole
layout with its SRAMs by their Liberty views, is already flat timing. No
separate flat run is needed.

Derivative dsce_1k
------------------

``dsce_1k`` is a second hard macro for slices of at most 1,024 pixels. A
phone application processor drives a panel of up to 1,440 by 3,200 pixels
at 120 Hz through two encoders, so no slice there is wider than 1,024
pixels and line buffers of half the depth are enough. The derivative is
built from the RTL and the flow of ``dsce`` and sold at 1.0625 GHz. For
every slice from 64 to 1,024 pixels wide it gives the words of ``dsce`` in
the same cycles, bit-exact with the reference model (latency 24 cycles, one
block every 32 cycles), with the same register map and ``ID``. ``dsce``
stays as it is in release 2.1. Its synthesized netlist is that of release
2.1 (SHA-256 ``bd154c613731``), and its layout is built and signed off at
both grades as before.

============================  ===============================  ===============================
item                          ``dsce``                         ``dsce_1k``
============================  ===============================  ===============================
slice width                   64 to 2,048                      64 to 1,024
line-buffer SRAM              ``fakeram_256x64``,              ``fakeram7_128x64``,
                              16.72 x 42.0 um                  16.72 x 21.6 um
SRAM address                  ``addr[7:0]``                    ``addr[6:0]``
SRAM area, eight macros       5,617.9 um2                      2,889.2 um2
wider slice                   unspecified bitstream            stopped at its first pixel,
                                                               ``LINE_ERROR`` set
``MAX_WIDTH`` (0x02C)         unmapped, reads zero             1024, read-only
grades                        1.2 GHz and 1.0625 GHz           1.0625 GHz (941 ps)
outline                       290.790 x 96.930 um              its own, fixed at its RTL
                                                               freeze (section Floorplan of
                                                               dsce_1k)
limits                        one set for each grade           its own, with the port budgets
                                                               of the 1.0625 GHz grade
============================  ===============================  ===============================

Every other target of the section Targets holds for the derivative at
941 ps: M1 to M7, static IR drop under 3% with 4 mW per SRAM, SLVT at most
32% of cells, each reconstruction loop stage at least 65% of 941 ps, eight
scan chains within one flop of each other, the clock gates on the pipeline
enables and the SRAM clock gates of release 2.1, spare groups with no point
of the rows over 20 um from a group, and leakage recovery after routing.

Variant selection
~~~~~~~~~~~~~~~~~

The define ``DSCE_1K`` selects the derivative. It sets the package
parameter ``dsce_pkg::LINE_WORDS`` (256 for ``dsce``, 128 for ``dsce_1k``),
names the top module ``dsce_1k``, puts ``fakeram7_128x64`` into the SRAM
wrapper on ``addr[6:0]`` with the assertion ``access_in_range``, and adds
the width check of the input unit and the ``MAX_WIDTH`` register. Without
the define the RTL is that of release 2.1.

A define is used rather than a parameter, because an SRAM instance chosen
by a parameter would sit in a generate block and rename the base's macros
(``genblk``), which would move the base's netlist. Under the define the
flattened instance names of the derivative equal those of the base
(``u_block_former.u_raw_line[0].u_macro`` to
``u_recon.u_recon_line[3].u_macro``), so every script that finds the SRAMs
by name serves both. The wrapper keeps the name ``dsce_sram_256x64`` in
both blocks, so that the base's sources are not renamed.

Both blocks define the same module names with different contents, so their
RTL cannot be compiled into one simulation. A chip that holds both
simulates at least one of them from its netlist or its timing model.

The variant reaches the following files. The flow's block variable
(``BLOCK``) selects ``dsce`` by default, so that ``make signoff`` still
builds and signs off the release 2.1 layout, whose final DEF stays
``77da03642935``.

=========================================  ================================================  ======
file                                       what it takes for ``dsce_1k``                     state
=========================================  ================================================  ======
``rtl/dsce_pkg.sv``                        ``LINE_WORDS`` = 128                              done
``rtl/dsce.sv``                            top module ``dsce_1k``                            done
``rtl/dsce_sram_256x64.sv``                ``fakeram7_128x64`` on ``addr[6:0]``,             done
                                           ``access_in_range``
``rtl/dsce_input.sv``                      width check, halt and ``LINE_ERROR`` at the       done
                                           first pixel
``rtl/dsce_regs.sv``                       ``MAX_WIDTH`` at 0x02C                            done
``verif/models/fakeram7_128x64.sv``        simulation model of the SRAM, which the kit       done
                                           lacks, with read data that hold only until
                                           the next edge, as in the 256x64 model
``model/dsce_model.py``                    the widest slice as a setting (2,048 or           done
                                           1,024); a wider slice gives no block, no word
                                           and a line error
``designs/dsce_1k.json``                   top, define, the bench of record through the      done
                                           shell, instance ``dut.u_1k``, ten runs, macro
                                           ``fakeram7_128x64``, ``clk`` at 941 ps
``tests/dsce_1k_as_dsce.sv``               module ``dsce`` holding ``dsce_1k u_1k``          done
``tests/dsce_1k_tb.sv``                    the derivative's own bench                        done
``signoff/dsce_1k.toml``,                  sign-off of the derivative at 941 ps in modes     done
``signoff/dsce_common.toml``               ``func`` and ``shift``; ports, crossings and
                                           inserted logic shared with ``dsce``
``signoff/dsce_1k_layout.toml``            layout files under ``build/flow_1k``, SRAM        done
                                           model, the ``die_area_um2`` goal, the M7
                                           feed points of its own die, the committed
                                           views in ``views/dsce_1k``
``signoff/dsce_1k_bench.toml``             the own bench and its planted faults              done
``constraints/dsce_func.sdc``,             the SRAM's 10% derate names the SRAM of either    done
``constraints/dsce_shift.sdc``             block; ``CORE_PERIOD`` = 941 in every stage
``tools/synth.tcl``                        top, define, SRAM Liberty and LEF, netlist        done
                                           name
the equivalence job in ``tools/``            top, define and SRAM Liberty of the reference     done
``tools/sim.mk``                           the project's own bench runs: define, shell,      done
                                           the 128x64 model in place of the 256x64 one,
                                           no ``width2048`` or ``link``
``tools/flow.mk``                          hand-off views named after the top                done
``Makefile``                               the block variable: flow folder                   done
                                           ``build/flow_1k``, outline file
                                           ``flow/outline_1k.tcl``, file names, the SRAM
                                           LEF of ``cell-growth`` and ``picture-units``,
                                           the references of the own checks
``flow/blocks/dsce_1k.tcl``                name, define, outline file, core period, thread   done
                                           count, ``sram_master``, ``sram_channel``, the
                                           row's placement settings and spare groups
``flow/area.tcl``, ``flow/floorplan.tcl``  ``link_design`` of the top                        done
``flow/floorplan.py``                      ``--top``                                         done
``flow/gds.py``                            ``--top`` (the GDS top cell) and ``--macro``      done
``flow/handoff.tcl``                       abstract and timing models named after the        done
                                           top
``scripts/model_timing.tcl``,              SRAM master and top of the model timing table     done
``scripts/model_timing.py``
``scripts/check_floorplan.py``             SRAM master and channel width                     done
``scripts/scan_shift/*``,                  top module and the SRAM's cell model of the       done
``scripts/reset_xcheck/*``                 netlist benches
``scripts/check_pins.py``                  edge and order of every pin against the base's    done
                                           abstract, since the positions scale with the
                                           die
``scripts/spare_plan.toml``                the spare plan of each block, which the spare     done
                                           check reads
``scripts/power_sources.py``               the feed points of each block's supply pins       done
=========================================  ================================================  ======

Line buffers of 128 words
~~~~~~~~~~~~~~~~~~~~~~~~~

A segment is 8 pixels, columns ``8s`` to ``8s + 7``, and word ``s`` of each
of the four raw and four recon macros holds segment ``s`` (section
Memories). A line of 1,024 pixels is 128 segments, so the address is the
segment number ``[6:0]``. The wrapper takes it from the 8-bit segment of
both units, whose bit 7 is zero for every width up to 1,024. The access
slots are those of ``dsce``:

- The raw buffer is written in upper lines, one pixel pair into macro
  ``j`` at the pixel of column ``8s + 2j + 1``, at most one write every 4
  cycles, and read in lower lines, all four macros at the first pixel of
  segment ``s``. The largest address is that of the last segment,
  ``W / 8 - 1``.
- The recon buffer is read by block ``k`` in its cycle 14 at segment
  ``k + 3`` of the line above, and written in its cycle 16 with the block's
  lower line at segment ``k``. A read past the end of the row wraps to the
  start: the last three blocks of a row read words 0 to 2, which their own
  row has written by then, for the first block of the next row.

The reference window of block ``k`` holds segments ``k - 2`` to ``k + 2`` of
the line above. For a 1,024-pixel line (128 blocks a row) the ends are:

========  ================  ==================  ================================
block     read, cycle 14    write, cycle 16     window of the block
========  ================  ==================  ================================
0         3                 0                   words of the line above the
                                                previous row at ``-2`` and
                                                ``-1``, then segments 0 to 2
1         4                 1                   ``-1``, then 0 to 3
124       127               124                 122 to 126
125       0                 125                 123 to 127
126       1                 126                 124 to 127, then word 0 of its
                                                own row at 128
127       2                 127                 125 to 127, then words 0 and 1
                                                of its own row at 128 and 129
========  ================  ==================  ================================

Reads run from 3 to 127 and then 0 to 2, and writes from 0 to 127, so no
address reaches 128 for any width of at most 1,024. The window entries
outside the line hold words of other segments and are never used, because a
block-prediction candidate and the transform's above samples are available
only inside the line (chapter Coding algorithm, section Block-prediction
mode). A segment of the line above is overwritten only after block
``k - 3`` has read it, as in ``dsce``.

Slices wider than 1,024 pixels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``SLICE_WIDTH`` keeps its 9-bit field [11:3]. A slice whose width, sampled
at its first pixel like every setting, exceeds 1,024 is halted at that
pixel when ``ENABLE`` is 1. The pixel and the rest of the slice are not
accepted, ``LINE_ERROR`` is set at edge ``e + 1``, and the slice gives no
block, word, closing word or count. No pixel of it reaches a line buffer,
so no such setting writes outside a macro's 128 words, and the next
``pix_slice_start`` starts normally. With ``ENABLE`` 0 the slice is skipped
as in ``dsce``. The chapter Interface, section Wide slices in dsce_1k, gives
the rule at the pins.

A ``SLICE_WIDTH`` field of zero lies outside the range of both blocks. The
line checks would take its lines as 2,048 pixels long (chapter Interface,
section Wide slices in dsce_1k), so the check compares the field less one
with 128 in 9 bits (``SLICE_WIDTH[11:3] - 1 >= 128``) and stops a field of
zero in the same way as a width above 1,024.

Identification
~~~~~~~~~~~~~~

``MAX_WIDTH`` at 0x02C is read-only and holds the widest slice, 1024, in
``dsce_1k``. ``dsce`` leaves the address unmapped, so it reads zero there
and its register map does not change. The bench of record never reads
0x02C (its unmapped reads are at 0x024, 0x028, 0x03C and above), so it
judges both blocks alike. A driver reads ``ID`` to find the encoder and
``MAX_WIDTH`` to tell the blocks apart.

Verification of dsce_1k
~~~~~~~~~~~~~~~~~~~~~~~

The bench of record runs on the derivative unchanged. The shell
``tests/dsce_1k_as_dsce.sv`` is a module named ``dsce`` that holds
``dsce_1k u_1k`` and connects every port by name, and the sign-off judges
the instance ``dut.u_1k``. The bench takes every run whose slices fit in
1,024 pixels: ``workload``, ``bpp6``, ``width64``, ``flat``, ``noisy``,
``b2b``, ``core_reset``, ``cfg_reset``, ``errors`` and ``regs``. It leaves
out ``width2048`` and ``link``, whose slices are 2,048 pixels wide.

The derivative's own bench, ``tests/dsce_1k_tb.sv``, runs beside it in the
sign-off as an extra bench, and with it the second bench of ``dsce`` through
the same shell (``+max_width=1024``). An extra bench counts for coverage and
mutants but not at a release, so each case of the own bench that judges the
derivative's new logic is also the covering run of a planted fault, which
the faults check runs through the project's simulator at a release too.
The own bench adds:

- a 1,024-pixel slice at 8 and at 6 bits per pixel, whose last three
  blocks of each row read recon words 0 to 2;
- slices 64 and 1,016 pixels wide;
- slices 1,032 and 2,048 pixels wide, each followed by a valid slice that
  must be coded correctly;
- a width above 1,024 written in the middle of a valid slice, which acts at
  the next slice;
- a core reset in the middle of a slice;
- a ``SLICE_WIDTH`` field of 0, followed by a valid slice;
- ``MAX_WIDTH``, read and written, and every single-bit alias of 0x02C;
- a wide slice with ``ENABLE`` 0, which is skipped without ``LINE_ERROR``;
- a wide slice that starts in the middle of a coded slice, which still
  gets its closing word.

The second bench of ``dsce`` reads 0x02C as zero, since the bench of record
does not read that address in either block.

The model takes the widest slice as a setting, 2,048 for ``dsce`` and
1,024 for ``dsce_1k``. Each check of the derivative is seen to fail once on
a planted fault in ``signoff/dsce_1k_bench.toml``.

Floorplan of dsce_1k
~~~~~~~~~~~~~~~~~~~~

The outline follows the rule of ``dsce``: three times as long as high,
sized for 53% starting utilization of the derivative's own netlist at its
RTL freeze, with every flop counted at scan-flop area, and fixed then. The
core is (cell area with scan flops + SRAM area) / 0.53, the margin to the
die is 4 rows of 0.27 um (1.08 um), and the die height is rounded up to
whole rows. The outline goes into its own file and is held as a goal on
``die_area_um2`` in the derivative's own sign-off configuration.

=================================  ====================  ====================  ====================
figure                             ``dsce`` at its       ``dsce_1k`` at its    estimate from the
                                   freeze                freeze                1.0 figure
=================================  ====================  ====================  ====================
cells with scan flops              8,841.7 um2           9,542.1 um2           8,841.7 um2
SRAM area                          5,617.9 um2           2,889.2 um2           2,889.2 um2
core needed at 53%                 27,282 um2            23,455 um2            22,134 um2
rows                               351                   325                   316
die                                290.790 x 96.930 um   269.730 x 89.910 um   262.440 x 87.480 um
die area                           28,186.3 um2          24,251.4 um2          22,958.3 um2
against ``dsce``                                         14.0% smaller         18.5% smaller
=================================  ====================  ====================  ====================

The derivative is the release 2.1 netlist with half-depth SRAMs, so its
cell area is near that of 2.1 (60,809 cells and 12,206 flops, 9,831.3 um2
with scan flops at 833 ps), not near the figure at which ``dsce`` was
frozen in release 1.0. It is synthesized at its only period, 941 ps, which
sizes less than 833 ps does, and its outline was frozen from that netlist
(run record Floorplan of dsce_1k): 269.730 by 89.910 um, 14.0% less area
than ``dsce``, where the figure of release 1.0 would have given 18.5%.

The SRAMs stand in one row along the north edge in four face-to-face pairs,
as in ``dsce``: the west macro of a pair mirrored (``MY``), the east one not
(``R0``), the two raw-line pairs first from the west and then the two recon
pairs, and 2.052 um between pairs. With 15 um channels the row is
8 x 16.72 + 4 x 15 + 3 x 2.052 = 199.916 um long and leaves 67.7 um of the
core width of 267.57 um, 59% of it to the west. The band under
the row is about 67 um high, against 52.8 um in ``dsce``.

The pins stand on the same edges and in the same order as in ``dsce``:
``pix_`` over the middle 60% of the west edge, ``bs_`` over the middle 80%
of the east edge, and ``cfg_``, ``clk`` with ``rst_n``, and ``scan_``
along the south edge in that order from the west. Their stretches are
shares of the edges, so the positions scale with the die.

Each ``fakeram7_128x64`` brings its 138 signal pins out on M4 along one
21.6 um edge, 0.144 um apart (every third M4 track), where the 256x64 has
139 pins 0.288 um apart on 42 um. A channel therefore carries the pins of
two 21.6 um edges, 276 wires on half the height, or 12.8 wires for each
micron of channel height against 6.6 in ``dsce``. The channel width is set from the
congestion map of the global route, not by trial. The first placement uses
the 15 um of ``dsce``. The global route runs with the route stage's layer
adjustments, and the usage and overflow of the gcells in each channel and
along each pin edge are read from its congestion report. The channel is
widened until no gcell of a channel overflows, and every micron of channel
takes 4 um of the free core width. The map, the width chosen and the
routed result are recorded in the run record Floorplan of dsce_1k. The
spare grid is computed from the rows and the SRAM halos as in ``dsce``, so
the channels' groups follow from their size.
