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
s00    ``u_input``            285.7         287.3         302.3   210.3
s01    ``u_color``            4.9           -7.2          103.9   105.7
s01    ``u_input``            270.9         258.9         238.1   239.5
s02    ``u_block_former``     155.4         218.3         171.8   182.1
s03    ``u_rate_control``     14.8          -19.6         106.6   95.5
s03    ``u_recon``            119.0         18.0          108.9   120.4
s03    ``u_trial_bp``         -33.2         -76.9         15.0    11.4
s03    ``u_trial_pattern``    -9.4          -61.1         120.9   65.8
s03    ``u_trial_transform``  -3.0          -66.1         26.9    16.4
s04    ``u_mode_select``      168.5         194.4         217.0   232.3
s04    ``u_rate_control``     23.0          24.0          113.8   80.2
s04    ``u_trial_pattern``    6.1           -46.4         111.6   120.8
s04    ``u_trial_transform``  12.9          -31.7         32.9    22.9
s05    ``u_trial_pattern``    -18.4         -68.5         48.9    43.6
s05    ``u_trial_transform``  -11.4         -31.5         57.0    35.4
s06    ``u_trial_pattern``    -13.8         -36.9         13.4    14.0
s06    ``u_trial_transform``  66.4          84.7          109.8   83.0
s07    ``u_trial_bp``         7.1           -48.0         39.4    39.0
s07    ``u_trial_pattern``    -             -             21.1    13.1
s07    ``u_trial_transform``  5.1           -42.3         16.9    14.8
s08    ``u_trial_bp``         -7.5          -4.3          96.0    107.5
s08    ``u_trial_pattern``    -             -             40.0    44.9
s08    ``u_trial_transform``  -25.2         -63.6         25.6    23.6
s09    ``u_trial_bp``         106.6         52.5          102.4   58.5
s09    ``u_trial_midpoint``   -             -             32.7    38.4
s09    ``u_trial_pattern``    -             -             124.8   123.3
s09    ``u_trial_transform``  -17.1         -18.6         37.1    24.3
s10    ``u_trial_bp``         -13.3         -69.2         20.0    9.1
s10    ``u_trial_midpoint``   -             -             33.0    33.7
s10    ``u_trial_transform``  -13.9         -63.2         20.2    8.3
s11    ``u_trial_bp``         -35.6         -67.7         93.7    83.7
s11    ``u_trial_midpoint``   -9.0          -64.7         108.7   60.4
s11    ``u_trial_transform``  -5.3          5.0           150.8   114.1
s12    ``u_trial_bp``         -35.6         -38.6         18.4    8.5
s12    ``u_trial_midpoint``   20.3          -59.7         146.8   107.5
s12    ``u_trial_pattern``    315.4         307.1         417.9   334.3
s12    ``u_trial_transform``  -5.3          -48.4         28.1    31.0
s13    ``u_mode_select``      2.3           -59.6         79.0    70.9
s14    ``u_mode_select``      39.0          46.2          103.1   76.3
s15    ``u_entropy``          81.3          22.4          123.8   76.4
s15    ``u_rate_control``     84.5          83.3          94.7    97.0
s16    ``u_entropy``          198.7         90.8          200.0   190.7
s16    ``u_recon``            119.4         93.3          130.2   149.3
s17    ``u_entropy``          103.6         51.1          114.9   107.0
s18    ``u_packer``           90.8          31.1          89.2    86.0
=====  =====================  ============  ============  ======  =====

Every loop stage keeps a worst path above the floor of 65% of 833 ps
(541.5 ps): the shortest is s16 of reconstruction, 577.8 ps.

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

The clock tree, its 58 ps bound, the SRAM clock steps, the port-register
leaves and the launch-register steps are as in the 1.0625 GHz layout. The
launch-register step still clocked its 24 registers ahead: 18 of
block prediction's SAD part registers (``sad_part_q``), three of its
``sad_above_q`` and three of the transform's ``scaled_s05_q``. The raw line
SRAMs were not clocked ahead, because one level up would have cost setup
into them its 60 ps floor, so their inputs took hold buffers.

Figures by stage
----------------

=================  =========  =========  =========  ======  =====  ==========
stage              WNS (ps)   TNS (ps)   hold (ps)  cells   SLVT   area (um2)
=================  =========  =========  =========  ======  =====  ==========
placement          13.4       0          25.6       67,343  19.4%  10,372.7
clock tree         6.5        0          10.1       72,089  22.2%  10,828.2
global route       -23.2      -212.7     0.9        72,089  22.2%  10,828.2
route repair       3.7        0          5.3        72,230  22.2%  10,840.2
extracted          8.3        0          -1.9       72,230  22.2%  10,840.2
ECO and finish     8.3        0          10.0       72,279  22.2%  10,843.8
=================  =========  =========  =========  ======  =====  ==========

Hold is read at the slow corner at placement and at the fast one after the
clock tree, the worse of modes ``func`` and ``shift``. The first global route
ended with 10 tracks of overflow (1 in the trial), the incremental route
after repair with 12, and detailed routing ended with no violation. The ECO stage added 49
hold buffers on 49 ends and left setup at 8.3 ps.

Worst setup of each class of path on the final layout
(``make path-classes``):

================================  ============  =============================================
class                             slack (ps)    worst path
================================  ============  =============================================
loop register to register         8.3           ``u_trial_transform.source_select_s10_q``
                                                to ``error_sum_s10_q``
SRAM reads                        355.7         raw line SRAM to ``upper_line_q``
SRAM writes                       161.8         ``u_recon.left_s16_q`` to the recon line SRAM
``pix_`` inputs                   156.9         ``pix_valid`` to the port clock gate
``bs_`` outputs                   120.0         ``u_packer.bs_data_q`` to ``bs_data``
clock-gate enables                325.0         register port address to a setting gate
QP, mode and fullness broadcast   89.3          a copy of ``rc_qp_s03`` to ``u_trial_bp``
packer                            86.0          ``u_entropy.slot_q`` to ``u_packer``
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
