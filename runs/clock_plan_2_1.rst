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

The worst clock slew is at ``u_regs.rc_qp_shift_q[3]``, and its cause was
not traced. The limit is 60 ps.

Open points
-----------

- The SRAM inputs hold 200 buffers against a target of 84. Every gate met
  its hold target at the climb, on placement estimates, and the clock stage
  left only 27 buffers at SRAM inputs. Global routing then read hold into
  ``u_raw_line[3]`` at -18.7 to -22.5 ps (``wd_in``), and the route stage
  padded those inputs. The gates that tap nets high in the tree drive a
  long wire. The climb's placement estimate reads that wire, and so the
  SRAM clock, earlier than global routing does. The climb has to be judged
  on global routes, or its target has to cover that difference. Neither was
  tried.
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
