Closure of the 1.2 GHz grade
============================

The trial of the grade (record of the trial) missed 833 ps by up to 77 ps
on extracted wires, spread over about 25 stages inside the units, while the
port, SRAM, clock-gate and broadcast paths kept their room. The RTL was
therefore restructured unit by unit within the unchanged schedule (pipeline
chapter, section The 1.2 GHz grade), each change judged at placement with the
bench passing, and the flow was changed in two places. This record gives the
stage table before and after, the figures of each stage of the flow, and
what failed on the way.

RTL
---

Each unit's long stages were rewritten so that fewer bits ripple in one
cycle: sums split at a register boundary with the carry added a stage later,
compares of every pair at once in place of compare trees, selects and flags
registered or copied a stage ahead, and errors registered beside the
reconstruction so that distortion sums start from registers. No interface
signal changed its stage, no stage was added on the latency path and no
timing exception was added. The bench passed after every change, with
coverage of 99.5% of lines and 99.2% of branches.

Synthesis moved unchanged logic by 10 to 40 ps from run to run while the
design missed its clock, because it relaxes its aim to the worst estimated
path of the whole design. Splits at a register boundary held through that;
carry selects written inside one stage were often mapped back into ripple
chains. Once every unit met the clock, synthesis aimed at 833 ps again and
the figures settled.

=====================  =====================  ============  ============  ======  =====
stage  unit                   trial placed  trial routed  placed  final
=====  =====================  ============  ============  ======  =====
s00    ``u_input``            285.7         287.3         302.3   222.4
s01    ``u_color``            4.9           -7.2          103.9   93.5
s01    ``u_input``            270.9         258.9         238.1   231.4
s02    ``u_block_former``     155.4         218.3         171.8   210.0
s03    ``u_rate_control``     14.8          -19.6         106.6   88.2
s03    ``u_recon``            119.0         18.0          108.9   105.7
s03    ``u_trial_bp``         -33.2         -76.9         15.0    20.9
s03    ``u_trial_pattern``    -9.4          -61.1         120.9   94.7
s03    ``u_trial_transform``  -3.0          -66.1         26.9    33.0
s04    ``u_mode_select``      168.5         194.4         217.0   171.9
s04    ``u_rate_control``     23.0          24.0          113.8   190.3
s04    ``u_trial_pattern``    6.1           -46.4         111.6   104.8
s04    ``u_trial_transform``  12.9          -31.7         32.9    26.4
s05    ``u_trial_pattern``    -18.4         -68.5         48.9    60.0
s05    ``u_trial_transform``  -11.4         -31.5         57.0    68.0
s06    ``u_trial_pattern``    -13.8         -36.9         13.4    21.2
s06    ``u_trial_transform``  66.4          84.7          109.8   99.6
s07    ``u_trial_bp``         7.1           -48.0         39.4    62.6
s07    ``u_trial_pattern``    -             -             21.1    46.0
s07    ``u_trial_transform``  5.1           -42.3         16.9    18.1
s08    ``u_trial_bp``         -7.5          -4.3          96.0    89.1
s08    ``u_trial_pattern``    -             -             40.0    79.8
s08    ``u_trial_transform``  -25.2         -63.6         25.6    40.2
s09    ``u_trial_bp``         106.6         52.5          102.4   95.5
s09    ``u_trial_midpoint``   -             -             32.7    47.4
s09    ``u_trial_pattern``    -             -             124.8   122.5
s09    ``u_trial_transform``  -17.1         -18.6         37.1    35.6
s10    ``u_trial_bp``         -13.3         -69.2         20.0    13.1
s10    ``u_trial_midpoint``   -             -             33.0    43.6
s10    ``u_trial_transform``  -13.9         -63.2         20.2    18.8
s11    ``u_trial_bp``         -35.6         -67.7         93.7    84.3
s11    ``u_trial_midpoint``   -9.0          -64.7         108.7   76.1
s11    ``u_trial_transform``  -5.3          5.0           150.8   161.4
s12    ``u_trial_bp``         -35.6         -38.6         18.4    18.8
s12    ``u_trial_midpoint``   20.3          -59.7         146.8   116.0
s12    ``u_trial_pattern``    315.4         307.1         417.9   337.9
s12    ``u_trial_transform``  -5.3          -48.4         28.1    37.9
s13    ``u_mode_select``      2.3           -59.6         79.0    72.7
s14    ``u_mode_select``      39.0          46.2          103.1   74.1
s15    ``u_entropy``          81.3          22.4          123.8   82.0
s15    ``u_rate_control``     84.5          83.3          94.7    79.6
s16    ``u_entropy``          198.7         90.8          200.0   189.8
s16    ``u_recon``            119.4         93.3          130.2   112.6
s17    ``u_entropy``          103.6         51.1          114.9   111.3
s18    ``u_packer``           90.8          31.1          89.2    88.3
=====  =====================  ============  ============  ======  =====

Every loop stage keeps a worst path above the floor of 65% of 833 ps
(541.5 ps): the shortest is s16 of reconstruction, 599.1 ps on the final
layout. The placed column is that of the layout of ``027dbbf``; the final
layout of ``366a01b`` shares its placement, since only the spare stage and
the stages after it changed.

Flow
----

Two changes of the flow serve the grade.

- Spare flops on leaf buffers of their own. Each spare group's two flops
  hang on a ``BUFx2`` beside them, fed from the net that feeds the nearest
  ungated leaf, instead of on that leaf. On the trial's tree estimate the
  worst clock slew at a spare flop fell from 76.5 to 16.9 ps at SS.
- ECO margin of 10 ps. The route stage lists every end under 10 ps for the
  ECO stage, not 3 ps. On the first 833 ps layout the sign-off's extraction
  read hold at FF 3 ps under the route stage's (7.4 against 4.6 ps), so hold
  at sign-off stood at 4.6 ps with the 3 ps margin.

- ECO sizing only under 3 ps. The ECO planner sizes the slowest gate of an
  end only where setup is under 3 ps, while hold is padded to 10 ps. With
  the 10 ps margin on both, it sized an AO332 on an end of block prediction
  that met by 9.9 ps (``prediction_s09_q`` to ``error_s10_q``), and the
  larger gate's load on its driver took the end to 0.8 ps.

- Spare groups beside the register block within 15 um. The plan clusters
  the block's registers and puts the two groups at the cluster centres. At
  833 ps the block spread wider, a centre fell 19 um from the block's median
  register, and the spare check failed on the layout of ``027dbbf``; centres
  beyond the limit are now drawn towards the median.

The clock tree, its 58 ps bound, the SRAM clock steps, the port-register
leaves and the launch-register steps are as in the 1.0625 GHz layout. On
the final layout the launch-register step clocked 18 registers ahead in 26
steps: 12 of block prediction's SAD part registers (``sad_part_q``), one of
its ``source_s09_q`` and five of the transform's ``source_select_s10_q``.
The raw line SRAMs were not clocked ahead, because one level up would have
cost setup into them its 60 ps floor (62 to 100 ps at their leaf), so their
inputs took hold buffers: 283 buffers sit at SRAM inputs against 84 in the
1.0625 GHz layout, and 1,495 in all against 877 (``runs/hold_buffers.rst``).

Figures by stage
----------------

=================  =========  =========  =========  ======  =====  ==========
stage              WNS (ps)   TNS (ps)   hold (ps)  cells   SLVT   area (um2)
=================  =========  =========  =========  ======  =====  ==========
placement          13.4       0          25.6       67,343  19.4%  10,372.7
clock tree         0.1        0          10.1       71,799  21.9%  10,838.1
global route       -9.6       -184.0     -3.9       71,799  21.9%  10,838.1
route repair       9.3        0          5.4        72,801  24.4%  10,937.4
extracted          13.2       0          3.1        72,801  24.4%  10,937.4
ECO and finish     13.1       0          10.1       72,838  24.3%  10,940.1
=================  =========  =========  =========  ======  =====  ==========

Hold is read at the slow corner at placement and at the fast one after the
clock tree, the worse of modes ``func`` and ``shift``. The first global route
ended with 19 tracks of overflow (1 in the trial), the incremental route
after repair with 125, and detailed routing ended with no violation. The
ECO stage added 37 hold buffers and sized no gate.

Worst setup of each class of path on the final layout
(``make path-classes``):

================================  ============  =============================================
class                             slack (ps)    worst path
================================  ============  =============================================
loop register to register         13.1          ``u_trial_bp.prediction_s09_q`` to
                                                ``error_s10_q``
SRAM reads                        367.0         raw line SRAM to ``upper_line_q``
SRAM writes                       151.8         ``u_recon.left_s16_q`` to the recon line SRAM
``pix_`` inputs                   162.3         ``pix_valid`` to the port clock gate
``bs_`` outputs                   116.5         ``u_packer.bs_valid_q`` to ``bs_valid``
clock-gate enables                333.0         register port address to a setting gate
QP, mode and fullness broadcast   97.8          ``u_mode_select.sel_mode_s14`` to
                                                ``u_entropy.code_s15_q``
packer                            85.5          ``u_entropy.slot_q`` to ``u_packer``
================================  ============  =============================================

The SRAM figures rest on the typical-only view and are estimates.

What failed on the way
----------------------

- The first ECO stage at the 10 ps margin sized three gates on ends that
  met by 9.4 to 9.9 ps and took one of them to 0.8 ps, as above.

- The first sign-off run on an intermediate layout stopped in ``rtl``,
  ``structure`` and ``crossings``: the spare groups' new leaf buffers had
  their nets named as the buffers, and the netlist reader refuses a cell and
  a wire of one name. The nets now carry ``_net``.
- The same run failed ``faults`` on the fault without end limits, whose patch
  no longer applied to the restructured rate control; it was rewritten with
  the same effect (no lower limit, the rate headroom at its top unless
  negative).
- That intermediate layout, with the RTL of about an hour before the final
  one, otherwise passed the whole sign-off of the grade: setup +10.3 ps at SS
  and hold +4.6 ps at FF, 28 of 31 checks, the others being the views, the
  fault above and the missing record.
- The layout of ``027dbbf``, with the final RTL, passed the whole sign-off of
  both grades (``SIGNOFF PASS dsce_1200: 30 passed``, setup +12.7 ps and hold
  +7.1 ps; ``SIGNOFF PASS dsce: 30 passed``, setup +120.7 ps), but the spare
  check failed on ``spare_regs1``, 19.0 um from the register block's median
  register against 15 um. The spare plan was mended and the layout built
  again from ``366a01b``; the record of the 1.0625 GHz grade in
  ``runs/signoff.csv`` is that of the run on ``027dbbf``.

Sign-off
--------

The whole sign-off run of the 1.2 GHz grade on the final layout (final DEF
SHA-256 ``9ba0d09591e4``) ended in ``SIGNOFF PASS dsce_1200: 30 passed``
(``runs/signoff_pass_1200.txt``): setup +21.0 ps at SS, hold +8.4 ps at FF in
both modes, clock slew 25.5 ps against 60, port skew 18.7 ps at SS against
41.7, IR drop 2.13% with 4.52 mW per SRAM, 68.7 mW on the workload, coverage
99.8% of lines and 99.6% of branches, mutants 97% and 95%. The project's own
checks passed on the same layout (``make own-checks``): eight chains shifted
through, no X after reset, SLVT 24.3%, 14 loop stages each over 541.5 ps,
the final netlist proved equal to the RTL, the spare plan held (worst point
19.2 um from a group) and the pins equal to those of release 1.2.
