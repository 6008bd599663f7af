Leakage recovery of release 2.1
===============================

Release 2.1 recovers logic leakage by a stage of its own between routing and
the ECO list (``make leakage``, ``flow/leakage.tcl``). The stage reads the
routed database with the route stage's extracted parasitics, swaps cells to a
slower threshold in place where setup allows, and writes the database, the
DEF and the list of ends for the ECO stage. The ECO stage therefore reads the
swapped database and mends whatever the swap left under its margin. The
kit's SLVT, LVT and RVT cells share footprint and pins, so a swap moves no
wire and needs no new routing, and the route stage's SPEF stands for the
swapped cells as well.

Stage
-----

The stage runs two passes, SLVT to LVT and then LVT to RVT. Each pass swaps
in steps of falling slack: first the cells whose worst setup slack lies
80 ps above the margin, then 40, 20, 10, 5 and 0 ps above it, so that a path
is not slowed by all its cells at once. After each step the design is timed
again in every scene, and each end that fell under its floor takes back
swapped cells of its path. The cells shared by the most failing paths go back
first, until the gain estimated from their delay covers the deficit (the
slower threshold adds 22% of a gate's delay for LVT and 30% for RVT at SS).
A cell that was put back keeps its threshold for the rest of the pass.

A path can also lose slack with no swapped cell on it, because a slower
driver of a side input raises the worst slew at a path pin. Such a path takes
back the swapped cells within two nets of its gates, or else those of its
end's fanin cone.

Cells with a pin on a clock network are never swapped: clock buffers, clock
gates and every register whose clock pin load sets a leaf's arrival keep
their threshold, so the clock plan is unchanged (2,615 cells). Spare cells
and cells marked dont-touch are held as well.

=========================  =========  ================================================
rule                       value      reason
=========================  =========  ================================================
setup floor of an end      12 ps      the ECO margin of 10 ps, and 2 ps for the
                                      extraction after the ECO stage's reroute
hold floor of an end       10 ps      the ECO margin
end under its floor        may lose   0.05 ps of setup or 0.5 ps of hold, and no more
before the swap
electrical violations      none new   slew, capacitance and fanout counted before and
                                      after
=========================  =========  ================================================

In release 2.0 the worst end moved by 0.1 ps from the route stage's
extraction to the final one, and the sign-off's extraction read setup 7.9 ps
above the flow's (13.1 against 21.0 ps), so the 2 ps above the ECO margin is
kept for the nets that the ECO stage routes again. The stage stops with an
error if an end is still under its floor after the last step, or if a
violation count rose. With the undo step replaced by one that puts nothing
back, it stopped as it should: ``leakage: 2817 ends under their floor``.

Leakage figures
---------------

``make leakage`` writes a report of the routed database and one of the
swapped database, and ``make leakage-final`` adds the final layout
(``flow/report_leakage.tcl``). Each report reads the TT libraries alone and
sums every cell's leakage from the timing engine's power analysis. No
workload activity is read, so the state-dependent leakage is weighted by the
default probabilities that the analysis propagates. The figures are
therefore lower than those of the sign-off's power check on the workload
(0.193 mW of logic leakage in release 2.0, at 24.3% SLVT), and the ratio of
after to before is the figure to compare.

Results
-------

The flow was run from synthesis to GDS with ``make finish THREADS=4`` and
``make gds THREADS=4`` on the RTL of this branch, whose routed layout already
differs from that of release 2.0.

====================================  ===========  ===========  ==========
figure                                routed       swapped      final
====================================  ===========  ===========  ==========
SLVT cells                            17,637       7,040        7,041
LVT cells                             18,178       18,995       18,996
RVT cells                             40,458       50,238       50,305
SLVT share                            23.1%        9.2%         9.2%
logic leakage at TT (mW)              0.1536       0.0853       0.0853
of which SLVT (mW)                    0.1308       0.0608       0.0608
SRAM leakage at TT (mW)               1.0312       1.0312       1.0312
setup WNS at SS, extracted (ps)       -6.2         -5.9         3.5
hold WNS at FF, extracted (ps)        -0.6         -0.6         6.0
ends under 10 ps for the ECO stage    116          116          -
====================================  ===========  ===========  ==========

Logic leakage fell to 55.5% of the routed layout's. The ECO stage received
the same 116 ends that the route stage reports before the swap, and made 72
changes: 69 hold buffers and three sized full adders, one of them back to
SLVT. The stage took 94 s.

===========  ======================  =======  ========  =====
pass         step above margin (ps)  swapped  put back  net
===========  ======================  =======  ========  =====
SLVT to LVT  80                      2,224    4         2,220
SLVT to LVT  40                      4,815    226       4,589
SLVT to LVT  20                      5,658    2,122     3,536
SLVT to LVT  10                      1,319    729       590
SLVT to LVT  5                       1,144    1,008     136
SLVT to LVT  0                       2,162    2,636     -474
LVT to RVT   80                      2,698    226       2,472
LVT to RVT   40                      5,029    1,062     3,967
LVT to RVT   20                      5,034    2,011     3,023
LVT to RVT   10                      3,912    2,867     1,045
LVT to RVT   5                       3,186    3,241     -55
LVT to RVT   0                       5,441    6,113     -672
===========  ======================  =======  ========  =====

The steps closest to the margin put back more cells than they swapped,
because their new swaps sit on paths that the earlier steps had already
slowed. Leaving out the last step of each pass is expected to keep about
1,100 more swaps, and is the next change to try.

Sign-off of slack and electrical limits
---------------------------------------

``signoff run -j 4 signoff/dsce_1200.toml --only slack,electrical`` on the
final layout passed slack and failed the electrical limits::

    PASS  slack        36 of 36 items passed, 659 s
    FAIL  electrical   10 of 13 items passed, 656 s
            fail slew/func/SS: 3 pins over; worst u_recon_u_recon_line_2_u_macro_clock_buffer/A 0.3832 ns (at most 0.32), clkbuf_0__012777_/A 0.3726 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]
    figures: period_ns=0.833 setup_slack_ns=0.006086 hold_slack_ns=0.005512

Setup at SS is +6.1 ps and hold at FF +5.5 ps, against +21.0 and +8.4 ps in
release 2.0. Both electrical failures are in the routed database already,
before the stage runs: the three clock pins over the slew limit are those the
route stage's own report lists (the clock buffer of the recon line SRAM 2,
the tree root ``clkbuf_0__012777_`` and the clock gate of
``u_trial_transform.u_gate_s10_hold``), and ``scan_in[1]`` reaches the scan
input of ``u_rate_control.rc_qp_s03[3]`` with no buffer in the route stage's
DEF. The stage holds every clock cell and counted three slew violations both
before and after the swap. The lower setup figure cannot be laid to the swap
alone, because the routed layout of this branch missed setup by 6.2 ps at SS
before the stage ran, and no layout without the stage was signed off for
comparison.

What failed on the way
----------------------

- The first version swapped each cell as soon as its slack was read, so that
  every read timed the design again. It kept more swaps (12.3% SLVT) but took
  10 minutes. Reading every slack of a step first and swapping afterwards
  took the stage to 70 s.
- An end (``u_trial_transform.high_s07_q[69]``) fell from 12.24 to 11.93 ps
  with no swapped cell on its path: a swapped driver of a full adder's other
  input raised the worst slew at its carry output from 70.8 to 71.2 ps. The
  undo step now also searches the path's neighbours.
- One end (``u_trial_transform.low_s04_q[134]``, 2.34 ps short) had no
  swapped cell within two nets of its path, and only the fanin cone found the
  cause.

Not checked
-----------

The sign-off's power check, which runs the workload on the final netlist,
was not run, so no workload figure of the swapped layout exists yet. The
whole sign-off of both grades, the own checks and the equivalence of the
final netlist were not run on this layout either.
