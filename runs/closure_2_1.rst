Closure of release 2.1
======================

Release 2.1 recovers power from the 2.0 block with the same outline, pins,
SRAM row, spare plan and cycle behaviour. Release 2.0 drew 68.71 mW on the
workload at 1.2 GHz, 63.14 mW of it in the SRAMs, and most of the SRAMs'
own share was the view's clock energy, charged at every edge while each
macro is accessed in about 2 cycles of 32 (power record of release 2.0).
This record gives the changes, the figures of the layout by stage, the
sign-off of both grades and what failed on the way.

Changes
-------

RTL. Each SRAM wrapper puts a clock gate ahead of its macro, enabled by the
macro's chip enable, and six register groups that mostly hold their value
got gates of their own (specification, section Power). The locked bench
passes unchanged, coverage stays at 99.8% of lines and 99.6% of branches,
and the mutant bars hold at 29 of 30 and 19 of 20. Three assertions hold
the SRAM clocking and the capture of read data, and three planted faults
show that the bench stops them. The gated units are proved cycle-equivalent
to release 2.0 by the unit proofs, except the outputs of the block
prediction and transform trials (record of the release 2.1 unit proofs).

Flow. Four changes, each recorded in its own run record.

- SRAM clock plan (record Clock plan of release 2.1). Each gate stands beside
  its macro and drives the pin through a BUFx8. Its clock input climbs the
  tree after the first setup repair until hold into the macro meets 10 ps,
  and climbs again on the first global routes of the route stage, where the
  wire from the tap to the gate read up to 16 ps slower than its estimate.
- Hold repair behind the tree mends only the ends under its margin, where it
  had padded every end to it (509 buffers on 254 ends).
- Spare flops hang on buffers fed from gated leaves of ``clk``.
- Leakage recovery (record Leakage recovery of release 2.1). A stage after
  routing moves cells from SLVT to LVT and from LVT to RVT where setup keeps
  12 ps, and the ECO stage mends what it leaves under 10 ps.

Figures by stage
----------------

The layout of the sign-off runs was built from commit ``fed56da`` with
``THREADS=8`` (final DEF SHA-256 ``77da03642935``). Slacks are those of the
flow's own reports, setup at SS and hold at FF, the worse of modes ``func``
and ``shift``.

=================  =========  =========  ======  =====
stage              WNS (ps)   hold (ps)  cells   SLVT
=================  =========  =========  ======  =====
clock tree         10.1       10.0       72,243  21.3%
global route       -26.3      -11.6      72,242  21.3%
route              11.0       3.9        73,619  26.0%
leakage            11.4       3.9        73,619  5.9%
ECO and finish     11.0       9.4        73,673  5.9%
=================  =========  =========  ======  =====

The first global route ended with 5 tracks of overflow and detailed routing
with no violation. The leakage stage moved 14,816 cells from SLVT to LVT and
12,304 from LVT to RVT, net of the cells it put back, and took the SLVT
share from 26.0% to 5.9%. The ECO stage added 54 hold buffers and
sized no gate.

Sign-off
--------

=====================================  ==============  ==============  ================
figure                                 2.0, 1.2 GHz    2.1, 1.2 GHz    2.1, 1.0625 GHz
=====================================  ==============  ==============  ================
verdict                                PASS, 30        PASS, 30        PASS, 30
power on the workload                  68.71 mW        43.12 mW        38.34 mW
logic (power less the macros)          5.570 mW        4.472 mW        4.005 mW
leakage                                1.224 mW        1.109 mW        1.109 mW
logic leakage                          0.193 mW        0.078 mW        0.078 mW
setup at SS                            +21.0 ps        +8.9 ps         +116.9 ps
hold at FF                             +8.4 ps         +9.3 ps         +9.3 ps
clock slew at registers                25.5 ps         33.0 ps         33.0 ps
skew among ``clk`` registers           84 ps           107 ps          107 ps
static IR drop                         2.13%           1.19%           1.06%
hold buffers, in all and at SRAMs      1,495 and 283   688 and 28      the same layout
cells                                  72,838          73,673          the same layout
=====================================  ==============  ==============  ================

The goals of release 2.1 stand in the sign-off configurations, and the
hold-buffer counts in the own check ``check-hold-buffers``. The power
record of release 2.1 breaks the power down by class.

What failed on the way
----------------------

The first layout with all four changes, built before the second climb of
the SRAM gates, met setup by 3.0 ps in the route stage's extraction and
missed it by 2.0 ps at sign-off, on one end
(``u_trial_bp.winner_s08_q[3]`` to ``u_trial_bp.bp_valid_s12``). Its launch
clock came through the ICGx1 of stage 8 with 242 ps of slew into a BUFx16f.
The same layout held 199 hold buffers at SRAM inputs. The second climb on
global routes took the tree to 106.8 ps of skew from 148.2 ps, and the next
layout met setup by 11.0 ps in the flow and by 8.9 ps at sign-off. The
route stage's setup margin of 5 ps was not raised.

Not run: the metal-only ECO flow, which release 2.1 does not use.
