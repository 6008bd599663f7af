Trial of the 1.2 GHz grade
==========================

The RTL of release 1.2, with the skipped-slice bit folded into the sources,
was synthesized with the core clock at 833 ps and taken through the flow of
release 1.1 unchanged: the 1.1 outline, SRAM row, pins and spare plan, scan
flops, clock gates, 5% derates and 28 ps of setup uncertainty. The run was
made on commit ``76d9d7d`` with 8 threads and took 6.5 minutes from
synthesis to the end of detailed routing. The ECO stage refused its list,
because the worst hold miss sat on a path that failed setup.

=============  =========  ==========  =========  ======  =====  ==========
stage          WNS (ps)   TNS (ns)    hold (ps)  cells   SLVT   area (um2)
=============  =========  ==========  =========  ======  =====  ==========
synthesis      -336.4     -378.4      n/a        54,307  n/a    13,534.7
placement      -35.6      -2.9        27.5       66,227  32.8%  9,879.3
clock tree     -76.4      -27.3       10.0       68,964  26.5%  10,131.4
global route   -107.7     -45.5       -3.4       68,964  26.5%  10,131.4
route repair   -73.7      -41.6       4.7        69,256  26.5%  10,156.6
extracted      -76.9      -35.4       -25.4      69,256  26.5%  10,156.6
=============  =========  ==========  =========  ======  =====  ==========

Synthesis reads its slack on ideal wires sized by fanout, before any
repair, and is a guide only (-164 ps on the same basis at 941 ps). Hold is
read at the slow corner before the clock tree and at the fast one after it.
The placement stage's repair took the SLVT share to 32.8%, over the
specification's 32%; the clock stage's repair brought it back to 26.5%.

Deficit by stage
----------------

Worst setup path into each stage of each unit, at placement with ideal
clocks and estimated wires, and on the routed design with propagated clocks
and extracted wires (``flow/report_stages.tcl``). The delay is the data
arrival less the launch clock arrival.

=====  =====================  =================  =================  =================  =================
stage  unit                   placed slack (ps)  placed delay (ps)  routed slack (ps)  routed delay (ps)
=====  =====================  =================  =================  =================  =================
s00    ``u_input``            285.7              478.2              287.3              420.9
s01    ``u_color``            4.9                757.7              -7.2               760.5
s01    ``u_input``            270.9              502.5              258.9              493.7
s02    ``u_block_former``     155.4              588.3              218.3              545.9
s03    ``u_rate_control``     14.8               749.1              -19.6              755.6
s03    ``u_recon``            119.0              643.6              18.0               721.8
s03    ``u_trial_bp``         -33.2              797.0              -76.9              770.4
s03    ``u_trial_pattern``    -9.4               771.8              -61.1              802.9
s03    ``u_trial_transform``  -3.0               757.7              -66.1              767.8
s04    ``u_mode_select``      168.5              594.2              194.4              570.7
s04    ``u_rate_control``     23.0               739.4              24.0               728.7
s04    ``u_trial_pattern``    6.1                764.8              -46.4              756.1
s04    ``u_trial_transform``  12.9               749.9              -31.7              691.1
s05    ``u_trial_pattern``    -18.4              782.9              -68.5              793.3
s05    ``u_trial_transform``  -11.4              783.5              -31.5              796.1
s06    ``u_trial_pattern``    -13.8              759.5              -36.9              781.6
s06    ``u_trial_transform``  66.4               680.6              84.7               632.0
s07    ``u_trial_bp``         7.1                755.8              -48.0              794.4
s07    ``u_trial_transform``  5.1                757.6              -42.3              713.0
s08    ``u_trial_bp``         -7.5               794.1              -4.3               773.0
s08    ``u_trial_transform``  -25.2              788.3              -63.6              799.3
s09    ``u_trial_bp``         106.6              656.1              52.5               635.0
s09    ``u_trial_transform``  -17.1              789.2              -18.6              757.2
s10    ``u_trial_bp``         -13.3              777.4              -69.2              762.8
s10    ``u_trial_transform``  -13.9              778.2              -63.2              770.1
s11    ``u_trial_bp``         -35.6              798.3              -67.7              782.9
s11    ``u_trial_midpoint``   -9.0               771.5              -64.7              782.9
s11    ``u_trial_transform``  -5.3               768.0              5.0                775.1
s12    ``u_trial_bp``         -35.6              798.3              -38.6              781.7
s12    ``u_trial_midpoint``   20.3               741.9              -59.7              793.9
s12    ``u_trial_pattern``    315.4              452.0              307.1              397.5
s12    ``u_trial_transform``  -5.3               768.0              -48.4              720.1
s13    ``u_mode_select``      2.3                748.2              -59.6              768.1
s14    ``u_mode_select``      39.0               724.1              46.2               712.6
s15    ``u_entropy``          81.3               692.1              22.4               680.2
s15    ``u_rate_control``     84.5               683.3              83.3               652.1
s16    ``u_entropy``          198.7              565.0              90.8               619.6
s16    ``u_recon``            119.4              641.6              93.3               632.4
s17    ``u_entropy``          103.6              637.6              51.1               616.6
s18    ``u_packer``           90.8               680.8              31.1               684.3
=====  =====================  =================  =================  =================  =================

Every trial stage from s03 to s12 misses, by up to 77 ps, and so do mode
select's cost (s13), rate control's headroom (s03) and the color conversion
(s01). The worst rows are block prediction's SAD (s03), its line distortion
(s10 to s12), the pattern trial's map and group errors (s03 to s06), the
transform's scaling, inverse and rounding (s05, s07, s08, s10) and the
midpoint distortion (s11, s12). Their data delays of 750 to 800 ps against
about 760 ps available at zero slack (833 ps less the uncertainty, the setup
time and the derates) show a deficit of 5 to 10% of the period on about 25
stages, all of them inside the units. The stages with room are s00 to s02,
mode select's weights (s04), the pattern trial's late stages (s07 to s12),
and s14 to s18.

Deficit by class
----------------

Worst setup slack and failing ends of each class, on the routed design with
propagated clocks (``flow/report_classes.tcl``).

================================  ============  =============  ============================================
class                             placed (ps)   routed (ps)    worst routed path
================================  ============  =============  ============================================
loop register to register         -35.6 (387)   -76.9 (1,081)  ``u_block_former.blk_data_s02_q`` to
                                                               ``u_trial_bp.sad_s03_q``
SRAM reads                        362.1         325.4          recon line SRAM to ``u_recon.above_s16_q``
SRAM writes                       256.8         186.3          ``u_recon.left_s16_q`` to recon line SRAM
``pix_`` inputs                   285.7         211.7          ``pix_valid`` to the port clock gate
``bs_`` outputs                   86.6          117.6          ``u_packer.bs_data_q`` to ``bs_data``
clock-gate enables                421.9         413.9          register port address to a setting gate
QP, mode and fullness broadcast   53.1          -10.0 (6)      ``u_rate_control.fullness_s15_q`` to
                                                               ``u_rate_control.headroom_s03_q``
packer                            73.1          31.1           ``u_entropy.slot_q`` to ``u_packer``
================================  ============  =============  ============================================

Failing ends are in parentheses. The SRAM paths rest on the SRAM's
typical-only view with a 10% derate, so their figures are estimates. The
port paths, the clock-gate enables and the packer's shifter keep their room
at 833 ps; the QP and mode broadcast to the lanes meets it, and the
fullness feedback into the headroom (s15 to s03 of the next block, through
a register of cycle 3) misses by 10 ps. The deficit lies in the loop and
trial stages.

Hold
----

After the route stage's repair on global routes, hold at the fast corner
read -25.4 ps on extracted wires (2.4 ns in all). The ten worst ends are
direct transfers into block prediction's outputs ``bp_recon_s12`` from
``recon_s10_q`` and ``recon_line0_s11_q``, registers on different branches
of the tree. Setup has to close before hold is judged.

What follows
------------

The deficit is spread over many stages by 5 to 10% each, more than the flow
alone can recover, so the long stages are restructured in the RTL within the
unchanged schedule (pipeline chapter, section The 1.2 GHz grade), and the
flow is judged again at placement before routing.
