Spare cells
===========

Release 1.1 adds spare cells in the base layers, as the floorplan chapter
of the specification (section Spare cells) plans them: 58 groups of 17 cells
(two scan flops, three NAND2, two NOR2, two inverters, AOI21, OAI21, AOI22,
OAI22, two buffers, a tie-low and a tie-high cell), 986 cells and 116.7 um2
in all. Fifty-four groups stand on a staggered grid, so that no point of the
standard-cell rows lies more than 20 um from a group, and two stand beside
the register block and two beside rate control (``runs/spares.png``,
``runs/spare_groups.rst``).

The spare stage (``flow/spares.tcl``) runs between the register copies and
the clock tree. It writes the rows, SRAMs, halos, blockages and register
positions of the placed design to a file, ``flow/spares.py`` computes the
group positions from it, and the stage places the cells, ties their inputs,
marks gates and ties ``dont_touch``, legalizes and fixes them. The clock
stage joins each spare flop's clock pin to the nearest leaf of ungated
``clk`` registers once the tree is built. The release layout is built from
commit ``367b2e1``. An earlier layout, from ``6495e57``, failed its whole
sign-off run on port skew, as below.

Runs
----

The first builds lost setup at global route, every time on paths from a few
ungated registers on slow leaves (first ``u_trial_bp.dist_line_q[1]``) into
the gated stage s12 of the block-prediction trial, whose branch arrived
about 100 ps earlier. In release 1.0 the same path had 76 ps of skew against
it and met by a few picoseconds. Adding the spares changed the tree, and the
skew grew. The figures are those the route stage printed. The logs are not
kept.

============================================  =============  =============  ==========================================
run                                           global route   route, after   result
                                              setup WNS      extraction
============================================  =============  =============  ==========================================
1.0 (layout of ``6c19eb0``)                   -7.8 ps        +8.0 ps        released
70 groups, spare flops as tree sinks          -36.8 ps       -23.7 ps       launch 365 ps, capture 247 ps; stopped
70 groups, flops joined to leaves after the   -32.9 ps       n/a            the placement alone moved the tree the
tree                                                                        same way; stopped
launch registers clocked ahead, 6 steps       -13.9 ps       +0.3 ps        ECO buffer took +0.28 to -29.0 ps
before repair
the same after repair, target 30 ps,          -6.6 ps        +12.6 ps       closed; replaced by the 58-group plan
12 steps
58 groups, the same                           -11.5 ps       -3.0 ps        ``dist_line_q[1]`` stepped once only
one step a register, 24 steps, target 40 ps   -12.7 ps       -0.7 ps        the same
each register climbs to 40 ps, 24 registers   -12.5 ps       +8.5 ps        sign-off: port skew 63.3 ps, over 47 ps
port registers' leaves fed higher             -15.8 ps       +12.3 ps       signed off below
============================================  =============  =============  ==========================================

Taking the spare flops off the tree builder's sinks was right in itself:
as sinks they changed its clustering, and joined to a leaf afterwards they
add one pin to 116 leaves. But the placement of the spares moved the tree
as much. The fix is a step of useful skew in the clock stage, after setup
repair. The register that launches the worst path under 40 ps gets a
``BUFx4`` of its own beside it, fed from above its leaf, and then from one
level higher at a time until its paths reach 40 ps. A step stands only if
the register's paths gain, setup into it keeps 60 ps and hold behind it
keeps the repair margin of 10 ps at both corners. The target is 30 ps above
the repair margin because the estimate at the tree stage read these paths
20 to 25 ps better than global routing. In the release build 19 registers
took 33 steps (``early_clock_buffer_*``), and 15 more were left as they
were because a step would have broken one of the bounds.
``dist_line_q[1]`` climbed three levels, from -38.1 ps to +55.6 ps on the
estimate.

The whole sign-off run on that layout (commit ``6495e57``) passed 29 checks
and failed ``clocks``:

::

    FAIL  clocks       14 of 16 items passed, 1168 s
            fail port_skew/func/SS/clk: 0.063268 ns (at most 0.04705), u_packer.bs_data_q[54]$_DFF_P_/CLK at 0.3417, mean 0.2784; 49 of 99 port registers over
            fail port_skew/func/TT/clk: 0.04747 ns (at most 0.04705), u_packer.bs_data_q[54]$_DFF_P_/CLK at 0.2508, mean 0.2033; 2 of 99 port registers over
    SIGNOFF FAIL dsce (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, record

The packer's 65 output registers at the east edge arrived 47 to 63 ps after
the mean of all ``clk`` registers at SS, against 41 ps in 1.0. The tree
builder's skew bound of 58 ps does not hold port registers to the
sign-off's 5% of the period. The clock stage now measures the arrival of
the 99 registers on port paths (the bitstream outputs and the pixel inputs)
with the procedure that the constraints take their mean from, and feeds
every leaf whose port registers arrive more than 30 ps late from one level
higher, unless one of its port registers would then arrive more than 30 ps
early. Nine leaves of the packer moved, one of them twice, and the latest
port register came to 27.4 ps after the mean on the tree stage's estimate.
The launch-register step leaves port registers alone.

Two defects of the flow showed on the way and were mended. The ECO planner
put a buffer ahead of a setup end whose slowest gate had no faster size,
which only adds the buffer's delay where the end's net has one or two loads
(+0.28 to -29.0 ps). The move is gone, and such an end is now left as it is
and listed (``runs/eco.rst``). The first spare plan searched the grid on
every fourth row with the full reach and then added groups on the fine mesh
beside existing ones. The search now keeps 0.6 um of reach back and the
plan is pruned on the fine mesh, which took the grid from 66 groups to 54.

Cost
----

Congestion of the first global route, with the route stage's layer
adjustments (``runs/spare_congestion.rst``, ``make congestion``). The placed
rows are a global route of the clone stage's database, which is the same in
both releases, and of the spare stage's. The 1.0 route row comes from the
route-stage log of the 1.0 build.

==========  =======  =======  ========  ==========  ==========  =========
run         M2 %     M4 %     total %   overflow    tightest %  wire (um)
==========  =======  =======  ========  ==========  ==========  =========
1.0 placed  25.58    40.88    25.81     4           116         709,376
1.1 placed  25.62    40.99    25.84     1           117         710,516
1.0 route   27.78    42.22    27.22     8           117         735,002
1.1 route   27.63    42.12    27.20     0           119         736,671
==========  =======  =======  ========  ==========  ==========  =========

The spares add 1,140 um of wire at placement, their tie nets, and leave the
usage of every layer within 0.2 points. The routed design has 0.2% more
wire, and its tightest area reads 119% of what detailed routing can fill
against 117%, which detailed routing cleared.

Timing, power and cells, from the recorded whole sign-off runs of the two
releases (``runs/signoff_pass.txt``; 1.0 from its record) and the reports of
the final layouts:

=================================  ================  ================
figure                             1.0 (``6c19eb0``)  1.1 (``367b2e1``)
=================================  ================  ================
setup, SS                          +5.7 ps           +19.7 ps
hold, FF (func, shift)             +5.6, +3.1 ps     +2.7, +2.7 ps
port skew, func, SS (bound 47 ps)  41.0 ps           32.6 ps
clock slew, TT (bound 60 ps)       25.4 ps           48.6 ps, at a spare flop
placed cells                       65,152            66,132
cell area                          9,799.5 um2       9,899.0 um2
hold buffers                       808, 38.0 uW      877, 44.2 uW
power, workload                    60.23 mW          60.40 mW
leakage, TT                        1.205 mW          1.198 mW
=================================  ================  ================

The spares take 0.61 uW of leakage at TT, 0.05% of the block's, and
0.15 mW in all, nearly all of it in the clock pins of the 116 spare flops
(``runs/spare_power.rst``, ``make spare-power``, from the sign-off run's
power of each instance). The cell growth table (``runs/cell_growth.rst``)
gives the spares as a class of their own: 986 cells and 116.7 um2, 1.2% of
the placed cell area. The clock tree grew by the early-clock buffers, and
the SRAM inputs took 84 hold buffers against 3 in 1.0, since the tree that
their clock levels are chosen on changed.

Function
--------

The spares change no function. On the final layout:

- ``make equivalence-final`` proved the routed netlist equal to the RTL with
  ``scan_en`` at 0, in two jobs (exit 0 after 48 s and 3 s). The spare flops
  are registers without a counterpart, which the proof leaves free.
- ``make scan-shift`` traced the eight chains (1,363 flops in chain 0 and
  1,362 in the others, as in 1.0) and shifted 256 bits through each. The 116
  spare flops are outside the chains with ``SE`` and ``SI`` tied low, which
  the chain trace now checks.
- ``make check-spares`` passed: 58 groups, 986 cells, 116.7 um2, the worst
  point of the rows 19.2 um from a group.
- The whole sign-off run's ``lvs``, ``structure``, ``equiv``, ``rtl`` and
  ``gatesim`` checks passed with the spares in (below).

What is not done: no spare cell has been used for a fix yet; the metal-only
rehearsal (``runs/rehearsal.rst``) joined one spare buffer's input to a net
and changed nothing else.
