Clock plan of release 2.1
=========================

In release 2.1 each of the eight ``fakeram_256x64`` macros is clocked
through a clock gate of its own (``u_macro_gate.u_icg``, an ICGx1), which
is enabled by the macro's chip enable. The macro therefore sees a clock
edge only in the cycles in which it is accessed. The register branch adds
gates in the packer, block prediction, the register block, the input unit
and the transform. The outline, pins, SRAM row, spare plan and constraints
are those of release 2.0.

This record covers the clock stage (``flow/cts.tcl``) as it was changed for
the gates. It gives the hold buffers of release 2.0 and of the two 2.1
layouts, and the open points.

SRAM clocks
-----------

Before the tree is built, each SRAM gate is taken off the clock net, so the
tree builder does not balance it as a register sink. After the tree, the
gate is moved beside the SRAM clock pin. It drives the pin through a
``BUFx8``, because the ICGx1 alone would switch the 25 fF pin in about
200 ps. Its clock pin is then fed from the tree net that sets the
arrival of the SRAM clock. The SRAM needs 50 ps of hold at every input,
which a register's clock to output at FF does not cover, so the gate climbs
from the net above its nearest leaf towards the root. It goes one step at
a time until hold into the SRAM meets the 10 ps repair margin. Each tree
level is tried first through a ``BUFx2`` delay cell beside the gate and then
directly. The delay cell lands between two levels; on ``u_recon_line[0]``,
for example, it read -60.6 ps of hold against -48.1 ps for the level
itself. A step is refused if setup into the SRAM or into the gate's enable
at SS falls under the 30 ps floor, or if hold from the read data into the
registers behind the SRAM falls under 10 ps at either corner.

In 2.0 the raw line SRAMs were not clocked ahead, because the floors were
read before setup repair. In the first 2.1 run the enable of the
``u_raw_line[3]`` gate missed setup by 83 ps with the gate at its leaf, and
repair took the same path to +154 ps. The climb now runs after the first
setup repair. During that repair hold into the SRAM inputs is excluded,
because the repair also mends the hold misses that it finds. With the
gates at their leaves it had put 165 buffers on SRAM inputs, and their delay
took the setup that the climb needs.

Final run, on estimated wires at the climb:

===================  =====  =========  ==========  ======  ===========
SRAM                 steps  hold into  setup into  enable  hold behind
===================  =====  =========  ==========  ======  ===========
``u_raw_line[0]``    6      11.5 ps    189.4 ps    98.0    125.4 ps
``u_raw_line[1]``    7      10.4 ps    230.8 ps    139.0   129.4 ps
``u_raw_line[2]``    5      15.0 ps    223.5 ps    128.3   171.7 ps
``u_raw_line[3]``    3      16.6 ps    179.5 ps    164.9   161.2 ps
``u_recon_line[0]``  5      11.6 ps    174.2 ps    219.4   123.2 ps
``u_recon_line[1]``  7      11.8 ps    138.2 ps    194.4   108.7 ps
``u_recon_line[2]``  7      11.0 ps    129.0 ps    225.1   103.2 ps
``u_recon_line[3]``  8      13.2 ps    112.9 ps    301.9   90.2 ps
===================  =====  =========  ==========  ======  ===========

The enable column is the setup slack at the gate's ``ENA`` pin at SS, in ps.

Register data hold buffers
--------------------------

Once the 2.1 tree was built, the register ends under the 10 ps margin were
read on estimated wires with the hold buffers taken out. There were 191 of
them. Nearly all were register-to-register paths with no logic between,
such as ``upper_line_q`` to ``blk_data_s02_q`` and ``blocks_q`` to
``blk_info_s02_q``. Their capture clocks arrived 0 to 15 ps after their
launch clocks (median 5 ps), and only two of them missed hold. The skew
bound and the clustering were not the cause at this stage. The buffers came
from the hold repair of the clock stage, which by default also pads ends
that already meet the margin. It put 509 buffers on 254 ends. The stage
now mends only the ends under the margin, as the route stage already did.
This cut the clock stage's hold buffers from 810 to 302.

The route stage then added 477 hold buffers. At global route, hold read
-18.7 ps against +10.0 ps after the clock stage, and setup read -29.7 ps.
About 170 of these buffers went to SRAM inputs (see Open points).

Spare flops
-----------

Each spare group's ``BUFx2`` is now fed from the nearest clk leaf net behind
a clock gate, not from a free-running net. The farthest group is 18.7 um
from a register of its leaf. The 58 buffers and 116 flops then toggle only
when their gate runs. An ECO that uses a spare flop for a free-running
register must move that buffer's input in metal to a free-running leaf net.
``make check-spares`` passed on the final layout: 58 groups, 986 cells, and
no point of the rows more than 19.2 um from a group.

Results
-------

The 2.0 figures are those of its release records. The 2.1 figures come from
the flow's reports (the finish stage and ``flow/report_hold.tcl`` on the
final wires). The first 2.1 layout used the RTL before the register gates
were merged and the clock stage's default hold repair.

=================================  ========  ============  ============
figure                             2.0       2.1 first     2.1 final
=================================  ========  ============  ============
hold buffers, all                  1,495     889           833
at SRAM inputs                     283       177           200
at register data inputs            1,047     498           490
at scan inputs                     89        69            89
at logic inputs                    65        142           54
others                             11        3             0
hold buffers from the clock stage  -         810           302
setup at SS, extracted (ps)        +13.1     +10.2         +6.5
hold at FF, both modes (ps)        +10.1     +10.0         +10.1
cells                              72,838    73,372        74,685
SLVT share                         24.3%     21.3%         24.5%
=================================  ========  ============  ============

On the final layout 118 clock buffers and delay cells sit on the
free-running clk tree and 1,400 behind the 78 clock gates. The cfg_clk tree
has 12.

The slack, electrical and clock checks of the 1.2 GHz sign-off were run
on the final layout (``signoff run --only slack,electrical,clocks``). All
three passed, with 36, 13 and 16 items:

==========================  ========================  ================
figure                      2.0 (whole sign-off)      2.1 final
==========================  ========================  ================
setup at SS                 +21.0 ps                  +14.1 ps
hold at FF, both modes      +8.4 ps                   +7.1 ps
clock slew at TT            25.5 ps                   41.3 ps
port skew at SS, ``clk``    18.7 ps                   16.0 ps
clock skew                  -                         148.2 ps
==========================  ========================  ================

The worst clock slew is at ``u_regs.rc_qp_shift_q[3]``. The limit is
60 ps. Its cause is given in Clock slew.

SRAM clocks on global routes
----------------------------

Of the 200 buffers at SRAM inputs of the layout above, the clock stage left
27 and nearly all the others came from the route stage. At its first global
route hold into two SRAMs missed the route stage's 5 ps margin at the fast
corner (36 inputs of ``u_raw_line[3]`` and 5 of ``u_recon_line[0]``). At the
slow corner every SRAM kept 25 ps or more. The worst path per SRAM, at the
end of the clock stage and at the first global route (fast corner, hold
slack in ps):

===================  ========  =======  ======  ================================
SRAM                 estimate  global   gap     cause of the gap
===================  ========  =======  ======  ================================
``u_raw_line[0]``    13.6      6.1      -7.5    SRAM clock +11.0 ps, new worst
                                                launch (``u_color.ycc_s01_q``)
``u_raw_line[1]``    21.7      20.0     -1.7
``u_raw_line[2]``    16.2      5.0      -11.2   data wires faster
``u_raw_line[3]``    11.0      -18.7    -29.7   tap wire +16.4 ps
``u_recon_line[0]``  11.0      -4.6     -15.6   tap wire +8.9 ps
``u_recon_line[1]``  20.3      30.3     +10.0
``u_recon_line[2]``  14.8      16.2     +1.4
``u_recon_line[3]``  13.2      19.0     +5.8
===================  ========  =======  ======  ================================

The two SRAMs that missed are not those whose gates tap nets high in the
tree. Both gates sit behind their delay cell on a leaf net
(``clknet_leaf_20_clk`` and ``clknet_leaf_17_clk``), and the wire from the
leaf buffer to the delay cell beside the SRAM is long. On ``u_raw_line[3]``
the delay cell's stage took 51.8 ps on global routes against 35.4 ps
estimated, so the SRAM clock arrived 28.1 ps later while its launch register
(``u_block_former.pair_even_q[23]``) arrived only 10.0 ps later. The gates
on ``clknet_2_1__f_clk`` read better on global routes than estimated.

Because the gap ranges from -30 to +10 ps between SRAMs, a larger climb
target in the clock stage would have clocked the recon line SRAMs further
ahead than needed and cost them setup and hold behind. The route stage
therefore checks hold into every SRAM on the first global routes, before
any repair, and a gate under the 10 ps target climbs on from its present
tap. The steps, floors and checks are those of the clock stage. Each step
is legalized and rerouted incrementally before it is timed.

Moving the delay cell or the ``BUFx8`` to the tree side, so that the cell
drives the long wire, was not tried. It leaves the wire whose estimate is
wrong in the path, and the clock stage records that a buffer moved to the
tree buffer drove the long wire itself and missed hold behind the SRAM. A
global route inside the clock stage was not tried either, since the route
stage's own global routes give the same reading.

On the rebuilt tree the route stage took these steps:

===================  =====  ==================================  =========  ==========
SRAM                 steps  tap                                 hold into  setup into
===================  =====  ==================================  =========  ==========
``u_raw_line[0]``    1      ``clknet_4_2__f_clk``, delay cell   11.0 ps    223.8 ps
``u_raw_line[1]``    0      ``clknet_4_2__f_clk``, delay cell   16.4 ps    249.0 ps
``u_raw_line[2]``    1      ``clknet_leaf_30_clk``              20.5 ps    235.0 ps
``u_raw_line[3]``    3      ``clknet_leaf_17_clk``              12.4 ps    198.3 ps
``u_recon_line[0]``  2      ``clknet_2_1__f_clk``, delay cell   20.3 ps    150.2 ps
``u_recon_line[1]``  0      ``clknet_2_1__f_clk``, delay cell   25.2 ps    148.1 ps
``u_recon_line[2]``  0      ``clknet_2_1__f_clk``, delay cell   16.4 ps    182.0 ps
``u_recon_line[3]``  0      ``clknet_2_1__f_clk``               18.0 ps    184.1 ps
===================  =====  ==================================  =========  ==========

Hold behind the SRAMs stayed at 83.1 ps or more. At the first global route
hold at the fast corner read -25.0 ps before the climb and -11.6 ps after it,
with hold TNS going from -778.2 to -149.8 ps. The remaining misses were not at
SRAM inputs. Setup TNS went from -1,137 to -1,907 ps in the same step,
which repair then recovered: setup read +13.4 ps after the route stage's
repair, against -3.2 ps on the layout above.

Clock slew
----------

The worst clock slew of the layout above, at ``u_regs.rc_qp_shift_q[3]``,
came from the spare flops. The net behind ``u_regs.g_setting_gate[5]`` has
four registers and no tree buffer, so its ICGx1 drives the leaf itself. The
spare groups ``g08`` and ``regs0`` found their nearest gated register on
that net, and their ``BUFx2`` inputs and wires were added to it. The spare
buffers are now fed only from leaves driven by a tree buffer. Both groups
moved to ``clknet_leaf_1__012727_``, and the farthest group stays 18.7 um
from its leaf.

Results of the second layout
----------------------------

Both changes went into one run from the clock stage. The hold buffers are
counted by ``flow/report_hold.tcl`` on the final wires, and the last four
rows come from the sign-off run.

=================================  ============  ============
figure                             2.1 final     2.1 second
=================================  ============  ============
hold buffers, all                  833           688
at SRAM inputs                     200           28
at register data inputs            490           561
at scan inputs                     89            81
at logic inputs                    54            18
hold buffers from the clock stage  302           255
hold buffers from the route stage  477           379
hold buffers from the ECO stage    54            54
setup at SS, extracted (ps)        +6.5          +10.9
hold at FF, both modes (ps)        +10.1         +9.4
cells                              74,685        73,673
SLVT share                         24.5%         26.0%
setup at SS, sign-off              +14.1 ps      +16.6 ps
hold at FF, sign-off               +7.1 ps       +7.5 ps
clock slew at TT, sign-off         41.3 ps       33.0 ps
clock skew, sign-off               148.2 ps      106.8 ps
=================================  ============  ============

The slack, electrical and clock checks passed with 36, 13 and 16 items. The
worst clock slew is now at ``u_trial_transform.recon_s09_q[118]``, and the
worst hold at FF is into ``u_recon_line[2]`` (``wd_in[59]``), in both modes:

.. code-block:: text

   hold/func/FF pass 0.007485 ns (at least 0), u_recon.left_s16_q[1979]$_DFF_P_/QN
       to u_recon.u_recon_line[2].u_macro/wd_in[59]
   slew/func/TT pass 33.043 ps (at most 60), u_trial_transform.recon_s09_q[118]$_DFF_P_/CLK;
       0 of 12349 pins over

Three of the 28 SRAM-input buffers were added by the ECO stage at
``u_raw_line[0]`` (``wd_in[36]``, ``wd_in[37]`` and ``wd_in[40]``), where
extraction read 7.9 to 9.7 ps against its 10 ps margin. The other 25 were
added by the clock and route stages, which were not counted apart.

The first run of the route-stage climb stopped with
``dbInst_getMaster: the object was destroyed``. It walked the block's
instance list while the climb created and removed delay cells. The SRAMs are
now collected before the climb.

Open points
-----------

- The buffers at register data inputs rose from 490 to 561 between the two
  layouts, while those of the clock stage fell from 302 to 255. The rebuilt
  tree differs only in the leaves of two spare buffers, and the rise was not
  traced.
- The hold buffers that global routing adds at register inputs were not
  traced to their leaves.
- ``runs/hold_buffers.rst`` was not regenerated, because it takes its power
  column from a whole sign-off run. The power saved by the gated spares was
  not measured.

What failed on the way
----------------------

- Two runs of the clock stage stopped after the first setup repair. The
  constraints were read again to lift the temporary hold exception, but
  reading them again does not remove an exception, so the climb found no
  hold path into the SRAMs. ``reset_path`` does not exist in the layout
  tool. The exception is now lifted with ``unset_path_exceptions``.
- With the climb ahead of setup repair and a 60 ps floor, no raw line SRAM
  could be clocked ahead. The ``u_raw_line[2]`` and ``u_raw_line[3]`` enables
  read -51 and -83 ps at their leaves.
