Release runs
============

Each release is one layout, signed off by a whole run with ``--record`` and
then by runs that apply the release bars, under which no item may stay open:
for releases 1.0 to 1.2 one in the project beside the locked limits and
``make signoff`` in a fresh clone with an empty ``build/``, for release 2.0
the clean-checkout run of both grades.

In the excerpts below, the clone's line of ``lock`` is paraphrased, since
the tool's own words name the folder that holds the locked copies.

Release 3.0
-----------

Release 3.0 holds two blocks. ``dsce`` is the layout of release 2.1 (final
DEF SHA-256 ``77da03642935``), signed off in both grades by
``signoff/dsce_1200.toml`` and ``signoff/dsce.toml``. ``dsce_1k`` is the
derivative built from commit ``3cc2762`` with ``BLOCK=dsce_1k`` (final DEF
``d7b0aa5771ac``), signed off at 941 ps by ``signoff/dsce_1k.toml``, whose
recorded run was made on that layout (``runs/signoff_pass_1k.txt``). The
project's copies of the locked files were compared with the lock by
``signoff lock``: ``LOCK PASS``, 43 locked files equal and no pending row
outside the lock's list.

Rebuild from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of commit ``264d136`` with an empty ``build/`` ran::

    make signoff SIGNOFF_FLAGS=--release THREADS=8

It built ``dsce`` from synthesis to GDS and wrote the final DEF with the
SHA-256 ``77da03642935`` again (flow stages 629 s), ran the whole sign-off
of the 1.2 GHz grade, the base's own checks and the whole sign-off of the
1.0625 GHz grade, then built ``dsce_1k`` and wrote its final DEF
``d7b0aa5771ac`` again (flow stages 555 s), and ran its whole sign-off and
its own checks, all with the release bars, in 7,647 s::

    SIGNOFF PASS dsce_1200: 30 passed; not applicable: lock, frozen, antenna, levels
    own checks: passed
    SIGNOFF PASS dsce: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS dsce_1k: 30 passed; not applicable: lock, frozen, antenna, levels
    own checks: passed

The clone has no lock folder beside it, so ``lock`` had nothing to compare
there. The ``record`` check of each run found every main figure within 2 %
of ``runs/signoff.csv``. The faults check passed 8 of 8 faults in each
grade of ``dsce`` and 15 of 15 in ``dsce_1k``. The clone's own checks wrote
the spare groups table of ``dsce_1k`` from the release layout, as the
project's copy at a later commit holds it, and redrew both routed pictures.

The derivative's lines::

    signoff 1.6d: dsce_1k (block, asap7); logs in build/signoff/dsce_1k
    N/A   lock         (the clone has no lock folder beside it, so nothing was compared)
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 67 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  grid         7 of 7 items passed, 86 s
    PASS  structure    7 of 7 items passed, 92 s
    PASS  design       14 of 14 items passed, 135 s
    PASS  crossings    9 of 9 items passed, 325 s
    PASS  lvs          7 of 7 items passed, 359 s
    PASS  macros       7 of 7 items passed, 394 s
    PASS  parasitics   3 of 3 items passed, 424 s
    PASS  electrical   13 of 13 items passed, 424 s
    PASS  slack        36 of 36 items passed, 428 s
    PASS  corners      11 of 11 items passed, 428 s
    PASS  bench        14 of 14 items passed, 1042 s
    PASS  equiv        6 of 6 items passed, 1133 s
    PASS  coverage     3 of 3 items passed, 1200 s
    PASS  routing      6 of 6 items passed, 1280 s
    PASS  power        4 of 4 items passed, 1479 s
    PASS  gatesim      20 of 20 items passed, 1545 s
    PASS  drc          3 of 3 items passed, 1577 s
    PASS  constrained  19 of 19 items passed, 1607 s
    PASS  exceptions   3 of 3 items passed, 1607 s
    PASS  clocks       16 of 16 items passed, 1608 s
    PASS  sdc          21 of 21 items passed, 1608 s
    PASS  rtl          7 of 7 items passed, 1639 s
    PASS  ir           2 of 2 items passed, 1696 s
    PASS  mutants      2 of 2 items passed, 1706 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       15 of 15 items passed, 390 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dsce_1k: 30 passed; not applicable: lock, frozen, antenna, levels

Release 2.1
-----------

Release 2.1 is the layout built from commit ``fed56da`` (final DEF SHA-256
``77da03642935``), signed off in both grades by ``signoff/dsce_1200.toml``
and ``signoff/dsce.toml``, whose recorded runs were both made on this layout
(``runs/signoff_pass_1200.txt``, ``runs/signoff_pass_941.txt``). The
project's copies of the locked files were compared with the lock by
``signoff lock``: ``LOCK PASS``, 42 locked files equal and no pending row
outside the lock's list.

Rebuild from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of commit ``1c913db`` with an empty ``build/`` ran::

    make signoff SIGNOFF_FLAGS=--release THREADS=8

It rebuilt the design from synthesis to GDS and wrote the final DEF with the
SHA-256 ``77da03642935`` again. The flow stages took 540 s (synthesis 53 s,
placement 43 s, spares 64 s, clock tree 133 s, route 91 s, leakage 55 s,
ECO 43 s). It then ran the whole sign-off of the 1.2 GHz grade, the own
checks and the whole sign-off of the 1.0625 GHz grade, with the release
bars, in 4,195 s in all:

::

    SIGNOFF PASS dsce_1200: 30 passed; not applicable: lock, frozen, antenna, levels
    own checks: passed
    SIGNOFF PASS dsce: 30 passed; not applicable: lock, frozen, antenna, levels

The clone has no lock folder beside it, so ``lock`` had nothing to compare
there. The ``record`` check of each grade found every main figure within
2 % of ``runs/signoff.csv``, and the goals of release 2.1 passed in both.
The own checks passed as in the project: eight chains shifted through, no
X after reset, the targets at 833 ps and at 941 ps, 688 hold buffers with
28 at SRAM inputs, the final netlist proved equal to the RTL, the spare
plan and the pins.

The 1.2 GHz grade's lines::

    signoff 1.6d: dsce_1200 (block, asap7); logs in build/signoff/dsce_1200
    N/A   lock         (the clone has no lock folder beside it, so nothing was compared)
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 69 s
    PASS  size         2 of 2 items passed, 84 s
    PASS  grid         7 of 7 items passed, 92 s
    PASS  design       14 of 14 items passed, 99 s
    PASS  structure    7 of 7 items passed, 104 s
    PASS  lvs          7 of 7 items passed, 460 s
    PASS  macros       7 of 7 items passed, 526 s
    PASS  parasitics   3 of 3 items passed, 583 s
    PASS  electrical   13 of 13 items passed, 583 s
    PASS  slack        36 of 36 items passed, 586 s
    PASS  corners      11 of 11 items passed, 586 s
    PASS  bench        16 of 16 items passed, 686 s
    PASS  crossings    9 of 9 items passed, 696 s
    PASS  coverage     3 of 3 items passed, 1028 s
    PASS  routing      6 of 6 items passed, 1303 s
    PASS  power        4 of 4 items passed, 1332 s
    PASS  equiv        6 of 6 items passed, 1413 s
    PASS  exceptions   3 of 3 items passed, 1458 s
    PASS  constrained  19 of 19 items passed, 1458 s
    PASS  clocks       16 of 16 items passed, 1459 s
    PASS  sdc          21 of 21 items passed, 1459 s
    PASS  gatesim      24 of 24 items passed, 1542 s
    PASS  ir           2 of 2 items passed, 1558 s
    PASS  drc          3 of 3 items passed, 1587 s
    PASS  rtl          7 of 7 items passed, 1602 s
    PASS  mutants      2 of 2 items passed, 1668 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       8 of 8 items passed, 164 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dsce_1200: 30 passed; not applicable: lock, frozen, antenna, levels

Release 2.0
-----------

Release 2.0 is the layout built from commit ``366a01b`` (final DEF SHA-256
``9ba0d09591e4``), signed off in two grades: the 1.2 GHz grade by
``signoff/dsce_1200.toml`` and the 1.0625 GHz grade by ``signoff/dsce.toml``,
which share the layout's configuration ``signoff/dsce_layout.toml``. The
recorded run of the 1.2 GHz grade was made on this layout
(``runs/signoff_pass_1200.txt``); the recorded run of the 1.0625 GHz grade
was made on the layout of ``027dbbf`` (``runs/signoff_pass_941.txt``), which
has the same RTL and differs only in the place of two spare groups (run
record Closure of the 1.2 GHz grade).

The project's copies of the locked files were compared with the lock by
``signoff lock`` at commit ``b90340f``: ``LOCK PASS``, 42 locked files equal
and no pending row. No release run was made in the project beside the
locked limits; the clean-checkout run below is the release run.

Rebuild from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of commit ``b90340f`` with an empty ``build/`` ran::

    make signoff SIGNOFF_FLAGS=--release THREADS=8

It rebuilt the design from synthesis to GDS and wrote the final DEF with the
SHA-256 ``9ba0d09591e4`` again, as every stage's DEF equalled that of the
project's build. The flow stages took 533 s (synthesis 53 s, placement 41 s, spares 73 s,
clock tree 149 s, route 83 s, ECO 61 s). It then ran the whole
sign-off of the 1.2 GHz grade, the own checks and the whole sign-off of the
1.0625 GHz grade, with the release bars, in 5,023 s in all:

::

    SIGNOFF PASS dsce_1200: 30 passed; not applicable: lock, frozen, antenna, levels
    own checks: passed
    SIGNOFF PASS dsce: 30 passed; not applicable: lock, frozen, antenna, levels

The clone has no lock folder beside it, so ``lock`` had nothing to compare
there. The ``record`` check of each found every main
figure within 2 % of ``runs/signoff.csv``, that of the 1.0625 GHz grade
against the figures of its run on ``027dbbf``. On the release layout the
1.0625 GHz grade gave setup +129.0 ps at SS and hold +8.4 ps at FF, IR drop
1.88% with 4 mW per SRAM, 61.0 mW on the workload, clock slew 25.5 ps and
port skew 18.7 ps at SS (bound 47.1). The own checks passed as in the
project: eight chains shifted through, no X after reset, the targets, the
final netlist proved equal to the RTL, the spare plan and the pins.

The 1.2 GHz grade's lines:

    signoff 1.6d: dsce_1200 (block, asap7); logs in build/signoff/dsce_1200
    N/A   frozen       the configuration freezes nothing
    N/A   lock         (the clone has no lock folder beside it, so nothing was compared)
    PASS  rebuilt      3 of 3 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 74 s
    PASS  design       14 of 14 items passed, 83 s
    PASS  size         2 of 2 items passed, 98 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  structure    7 of 7 items passed, 121 s
    PASS  macros       7 of 7 items passed, 266 s
    PASS  crossings    9 of 9 items passed, 332 s
    PASS  lvs          7 of 7 items passed, 607 s
    PASS  bench        16 of 16 items passed, 670 s
    PASS  coverage     3 of 3 items passed, 880 s
    PASS  electrical   13 of 13 items passed, 1024 s
    PASS  parasitics   3 of 3 items passed, 1027 s
    PASS  slack        36 of 36 items passed, 1035 s
    PASS  corners      11 of 11 items passed, 1038 s
    PASS  equiv        6 of 6 items passed, 1147 s
    PASS  power        4 of 4 items passed, 1300 s
    PASS  routing      6 of 6 items passed, 1397 s
    PASS  gatesim      24 of 24 items passed, 1691 s
    PASS  ir           2 of 2 items passed, 1846 s
    PASS  exceptions   3 of 3 items passed, 1856 s
    PASS  constrained  19 of 19 items passed, 1857 s
    PASS  clocks       16 of 16 items passed, 1857 s
    PASS  sdc          21 of 21 items passed, 1858 s
    PASS  rtl          7 of 7 items passed, 1970 s
    PASS  drc          3 of 3 items passed, 2006 s
    PASS  mutants      2 of 2 items passed, 2075 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 190 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_block=32 bench_latency_cycles=24 synth_cells=59966 die_area_um2=28186 core_area_um2=27353 cell_area_um2=10940 wire_length_um=6.5598e+05 power_mw=68.711 period_ns=0.833 setup_slack_ns=0.021002 hold_slack_ns=0.008449 timed_endpoints=62304 exceptions=10 excepted_endpoints=291 max_delays_ns=3.866
    SIGNOFF PASS dsce_1200: 30 passed; not applicable: lock, frozen, antenna, levels

The 1.0625 GHz grade's lines:

    signoff 1.6d: dsce (block, asap7); logs in build/signoff/dsce
    N/A   frozen       the configuration freezes nothing
    N/A   lock         (the clone has no lock folder beside it, so nothing was compared)
    PASS  rebuilt      3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 62 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  grid         7 of 7 items passed, 79 s
    PASS  structure    7 of 7 items passed, 84 s
    PASS  design       14 of 14 items passed, 112 s
    PASS  macros       7 of 7 items passed, 158 s
    PASS  crossings    9 of 9 items passed, 179 s
    PASS  lvs          7 of 7 items passed, 389 s
    PASS  coverage     3 of 3 items passed, 659 s
    PASS  bench        16 of 16 items passed, 700 s
    PASS  equiv        6 of 6 items passed, 736 s
    PASS  electrical   13 of 13 items passed, 738 s
    PASS  parasitics   3 of 3 items passed, 747 s
    PASS  slack        36 of 36 items passed, 752 s
    PASS  corners      11 of 11 items passed, 754 s
    PASS  rtl          7 of 7 items passed, 1460 s
    PASS  routing      6 of 6 items passed, 1479 s
    PASS  gatesim      24 of 24 items passed, 1529 s
    PASS  power        4 of 4 items passed, 1628 s
    PASS  drc          3 of 3 items passed, 1723 s
    PASS  exceptions   3 of 3 items passed, 1741 s
    PASS  constrained  19 of 19 items passed, 1742 s
    PASS  clocks       16 of 16 items passed, 1742 s
    PASS  sdc          21 of 21 items passed, 1742 s
    PASS  ir           2 of 2 items passed, 1804 s
    PASS  mutants      2 of 2 items passed, 1865 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 199 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_block=32 bench_latency_cycles=24 synth_cells=59966 die_area_um2=28186 core_area_um2=27353 cell_area_um2=10940 wire_length_um=6.5598e+05 power_mw=60.993 period_ns=0.941 setup_slack_ns=0.129 hold_slack_ns=0.008449 timed_endpoints=62304 exceptions=10 excepted_endpoints=291 max_delays_ns=4.082
    SIGNOFF PASS dsce: 30 passed; not applicable: lock, frozen, antenna, levels

Release 1.2
-----------

Release 1.2 is the 1.1 layout of ``367b2e1`` with ``STATUS`` bit 2 added in
the metal layers alone (``runs/metal_eco.rst``). Its sign-off configuration
is ``signoff/dsce_eco.toml``, and its layout has the final DEF SHA-256
``b6e1e1c5a436``.

Release run in the project
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the project's work tree at commit ``057f85f``, with the recorded run's
figures in ``runs/signoff.csv`` and the 1.2 views in ``views/1.2/``, beside
the locked limits::

    signoff run -j 6 signoff/dsce_eco.toml --release --out build/signoff/release-eco

It ran beside the clean-checkout run below, so its 3,259 s say little about
its own cost. It ended in ``SIGNOFF PASS dsce-eco: 32 passed``, with the
lock comparison, the record, the rebuilt views, the frozen check and the
eight goals (the change's own among them) passing. Its lines:

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         1 of 1 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 93 s
    PASS  grid         7 of 7 items passed, 105 s
    PASS  size         2 of 2 items passed, 119 s
    PASS  structure    7 of 7 items passed, 142 s
    PASS  design       14 of 14 items passed, 184 s
    PASS  frozen       4 of 4 items passed, 519 s
    PASS  lvs          7 of 7 items passed, 828 s
    PASS  electrical   13 of 13 items passed, 938 s
    PASS  parasitics   3 of 3 items passed, 945 s
    PASS  slack        36 of 36 items passed, 950 s
    PASS  corners      11 of 11 items passed, 950 s
    PASS  macros       7 of 7 items passed, 1163 s
    PASS  crossings    9 of 9 items passed, 1236 s
    PASS  bench        16 of 16 items passed, 1565 s
    PASS  power        4 of 4 items passed, 1800 s
    PASS  coverage     3 of 3 items passed, 1985 s
    PASS  equiv        6 of 6 items passed, 1996 s
    PASS  ir           2 of 2 items passed, 2215 s
    PASS  exceptions   3 of 3 items passed, 2334 s
    PASS  constrained  19 of 19 items passed, 2335 s
    PASS  clocks       16 of 16 items passed, 2335 s
    PASS  sdc          21 of 21 items passed, 2335 s
    PASS  routing      6 of 6 items passed, 2405 s
    PASS  gatesim      24 of 24 items passed, 2528 s
    PASS  rtl          7 of 7 items passed, 2559 s
    PASS  drc          3 of 3 items passed, 2882 s
    PASS  mutants      2 of 2 items passed, 2962 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       4 of 4 items passed, 283 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dsce-eco: 32 passed; not applicable: antenna, levels

Rebuild from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of commit ``a78edc5`` with an empty ``build/`` ran::

    make signoff SIGNOFF_FLAGS=--release THREADS=8

It rebuilt 1.1 from synthesis to GDS, made the 1.2 change on its final
database, and ran the whole sign-off and the own checks of both releases.
The 1.1 final DEF had the SHA-256 ``212fe8f90612`` again and the 1.2 DEF
``b6e1e1c5a436`` again. The whole command took 5,637 s on a machine of 15
cores, of which the first hour shared the machine with the release run in
the project above. The flow stages took 497 s (synthesis 61 s, spares 86 s,
clock tree 97 s, route 75 s) and the 1.2 stages 143 s (synthesis of the
patched copy 49 s, the two passes of the change 48 s and 46 s). Both
sign-offs passed with the release bars, and both own-check runs ended in
``own checks: passed``:

::

    SIGNOFF PASS dsce: 30 passed; not applicable: lock, frozen, antenna, levels
    own checks: passed
    SIGNOFF PASS dsce-eco: 31 passed; not applicable: lock, antenna, levels
    own checks: passed

The clone has no lock folder beside it, so ``lock`` had nothing to compare
there. The ``record`` check of each found every main figure within 2 % of
``runs/signoff.csv``. The 1.2 sign-off's lines:

    N/A   lock         (the clone has no lock folder beside it, so nothing was compared)
    PASS  rebuilt      3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 109 s
    PASS  grid         7 of 7 items passed, 116 s
    PASS  design       14 of 14 items passed, 122 s
    PASS  size         2 of 2 items passed, 129 s
    PASS  structure    7 of 7 items passed, 148 s
    PASS  macros       7 of 7 items passed, 317 s
    PASS  parasitics   3 of 3 items passed, 420 s
    PASS  electrical   13 of 13 items passed, 420 s
    PASS  slack        36 of 36 items passed, 432 s
    PASS  corners      11 of 11 items passed, 447 s
    PASS  frozen       4 of 4 items passed, 451 s
    PASS  crossings    9 of 9 items passed, 463 s
    PASS  bench        16 of 16 items passed, 473 s
    PASS  lvs          7 of 7 items passed, 598 s
    PASS  equiv        6 of 6 items passed, 1018 s
    PASS  routing      6 of 6 items passed, 1073 s
    PASS  exceptions   3 of 3 items passed, 1161 s
    PASS  constrained  19 of 19 items passed, 1163 s
    PASS  clocks       16 of 16 items passed, 1164 s
    PASS  sdc          21 of 21 items passed, 1164 s
    PASS  coverage     3 of 3 items passed, 1320 s
    PASS  power        4 of 4 items passed, 1549 s
    PASS  gatesim      24 of 24 items passed, 1739 s
    PASS  ir           2 of 2 items passed, 1857 s
    PASS  drc          3 of 3 items passed, 1900 s
    PASS  mutants      2 of 2 items passed, 1982 s
    PASS  rtl          7 of 7 items passed, 2024 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       4 of 4 items passed, 161 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dsce-eco: 31 passed; not applicable: lock, antenna, levels

``make handoff THREADS=8`` in the same clone then built both packages in
378 s. The 1.2 package in ``build/handoff-eco/dsce/`` holds 16 files: the
1.2 GDS, netlist, parasitics, abstract and timing models, the constraints,
the integration notes with their section Release 1.2, the chapter Release
1.2, this change's record, the spare table and the count of used and free
spares (``spares_eco.txt``), the model table and the manifest. Its timing
models matched the 1.2 layout to within 0.7 ps at every port bit, and its
abstract equals that of 1.1 but for the header line. The manifest names
commit ``a78edc5`` and the three files that the 1.1 package's build
rewrites first (``doc/integration.rst`` and ``runs/stage_timing.rst`` in
their lines naming the commit, and ``runs/routed.png``).

Release 1.1
-----------

Release 1.1 is the layout built from commit ``367b2e1``: release 1.0 with
spare cells in the base layers (``runs/spares.rst``). The whole sign-off run
with ``--record`` on it ended in ``SIGNOFF PASS dsce: 30 passed`` in 31
minutes (``runs/signoff_pass.txt``).

Release run in the project
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the project's work tree at commit ``367b2e1``, with the recorded run's
figures in ``runs/signoff.csv`` (committed next, in ``1bdb7b1``), beside the
locked limits, on the layout built from ``367b2e1``::

    signoff run signoff/dsce.toml --release -j 8 --out build/signoff/release

It took 1,890 s and ended in ``SIGNOFF PASS dsce: 31 passed``, the lock
comparison and the record among them. Its lines:

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 66 s
    PASS  size         2 of 2 items passed, 82 s
    PASS  grid         7 of 7 items passed, 90 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  design       14 of 14 items passed, 106 s
    PASS  crossings    9 of 9 items passed, 402 s
    PASS  lvs          7 of 7 items passed, 443 s
    PASS  parasitics   3 of 3 items passed, 630 s
    PASS  electrical   13 of 13 items passed, 630 s
    PASS  slack        36 of 36 items passed, 633 s
    PASS  corners      11 of 11 items passed, 633 s
    PASS  macros       7 of 7 items passed, 665 s
    PASS  bench        16 of 16 items passed, 674 s
    PASS  coverage     3 of 3 items passed, 847 s
    PASS  equiv        6 of 6 items passed, 866 s
    PASS  power        4 of 4 items passed, 1046 s
    PASS  rtl          7 of 7 items passed, 1177 s
    PASS  exceptions   3 of 3 items passed, 1363 s
    PASS  constrained  19 of 19 items passed, 1363 s
    PASS  clocks       16 of 16 items passed, 1363 s
    PASS  sdc          21 of 21 items passed, 1363 s
    PASS  routing      6 of 6 items passed, 1368 s
    PASS  gatesim      24 of 24 items passed, 1368 s
    PASS  ir           2 of 2 items passed, 1431 s
    PASS  drc          3 of 3 items passed, 1610 s
    PASS  mutants      2 of 2 items passed, 1680 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 195 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dsce: 31 passed; not applicable: frozen, antenna, levels

Rebuild from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of commit ``4cbe257`` with an empty ``build/`` ran
``make signoff SIGNOFF_FLAGS=--release THREADS=8``. It rebuilt a final DEF
with the same SHA-256 as the project's (``212fe8f90612``) and the sign-off
passed with 30 checks, but the own checks failed: the spare check wrote its
table into ``build/reports/``, which a clean checkout does not have yet.
Commit ``7d46f20`` makes the folder first, and a fresh clone of it ran::

    make signoff SIGNOFF_FLAGS=--release THREADS=8

It rebuilt the layout from synthesis to GDS, ran the whole sign-off with the
release bars and then the project's own checks, in 2,009 s on a machine of
15 cores. The flow stages took 371 s (synthesis 42 s, spares 62 s, clock
tree 81 s, route 63 s), and the final DEF had the same SHA-256 again. The
sign-off's ``record`` check found every main figure within 2 % of
``runs/signoff.csv``, and the own checks ended with ``own checks: passed``.
The clone has no lock folder beside it, so ``lock`` had nothing to compare
there. The sign-off's lines:

    N/A   frozen       the configuration freezes nothing
    N/A   lock         (the clone has no lock folder beside it, so nothing was compared)
    PASS  rebuilt      3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 55 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  grid         7 of 7 items passed, 73 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  crossings    9 of 9 items passed, 163 s
    PASS  parasitics   3 of 3 items passed, 313 s
    PASS  electrical   13 of 13 items passed, 314 s
    PASS  slack        36 of 36 items passed, 319 s
    PASS  corners      11 of 11 items passed, 322 s
    PASS  lvs          7 of 7 items passed, 382 s
    PASS  macros       7 of 7 items passed, 479 s
    PASS  equiv        6 of 6 items passed, 651 s
    PASS  routing      6 of 6 items passed, 811 s
    PASS  bench        16 of 16 items passed, 811 s
    PASS  coverage     3 of 3 items passed, 888 s
    PASS  exceptions   3 of 3 items passed, 944 s
    PASS  constrained  19 of 19 items passed, 945 s
    PASS  clocks       16 of 16 items passed, 945 s
    PASS  sdc          21 of 21 items passed, 945 s
    PASS  gatesim      24 of 24 items passed, 1097 s
    PASS  rtl          7 of 7 items passed, 1224 s
    PASS  power        4 of 4 items passed, 1283 s
    PASS  drc          3 of 3 items passed, 1302 s
    PASS  mutants      2 of 2 items passed, 1382 s
    PASS  ir           2 of 2 items passed, 1421 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 101 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dsce: 30 passed; not applicable: lock, frozen, antenna, levels

``make handoff THREADS=4`` in the same clone then built the 1.1 package in
``build/handoff/dsce/`` in 221 s: 13 files with the spare table
(``runs/spare_groups.rst``) beside the integration notes, whose section
Spare cells gives where the spares are and how many of each cell. Its
manifest names commit ``7d46f20`` and lists the four files that the build
itself rewrites (``doc/integration.rst`` and ``runs/stage_timing.rst`` in
their lines naming the commit and the model table, ``runs/clones_table.rst``
and ``runs/routed.png``). The model table and the register copy table it
wrote are committed as they came, and the timing models matched the layout
to within 0.7 ps at every port bit.

Release 1.0
-----------

Release 1.0 is the layout built from commit ``6c19eb0``.

Release run in the project
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the project's work tree, beside the locked limits, on the layout built
from ``6c19eb0``::

    signoff run signoff/dsce.toml --release -j 8

It took 36 minutes and ended in ``SIGNOFF PASS dsce: 31 passed``, the lock
comparison among them. Its lines:

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 57 s
    PASS  size         2 of 2 items passed, 71 s
    PASS  grid         7 of 7 items passed, 83 s
    PASS  structure    7 of 7 items passed, 84 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  macros       7 of 7 items passed, 191 s
    PASS  crossings    9 of 9 items passed, 248 s
    PASS  lvs          7 of 7 items passed, 450 s
    PASS  parasitics   3 of 3 items passed, 737 s
    PASS  electrical   13 of 13 items passed, 737 s
    PASS  slack        36 of 36 items passed, 740 s
    PASS  corners      11 of 11 items passed, 741 s
    PASS  coverage     3 of 3 items passed, 875 s
    PASS  bench        16 of 16 items passed, 957 s
    PASS  routing      6 of 6 items passed, 1384 s
    PASS  power        4 of 4 items passed, 1569 s
    PASS  equiv        6 of 6 items passed, 1641 s
    PASS  exceptions   3 of 3 items passed, 1648 s
    PASS  constrained  19 of 19 items passed, 1648 s
    PASS  clocks       16 of 16 items passed, 1649 s
    PASS  gatesim      24 of 24 items passed, 1649 s
    PASS  sdc          21 of 21 items passed, 1649 s
    PASS  ir           2 of 2 items passed, 1803 s
    PASS  drc          3 of 3 items passed, 1854 s
    PASS  mutants      2 of 2 items passed, 1923 s
    PASS  rtl          7 of 7 items passed, 2003 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 168 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dsce: 31 passed; not applicable: frozen, antenna, levels

Rebuild from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of commit ``3ecdc15`` with an empty ``build/`` ran::

    make signoff SIGNOFF_FLAGS=--release THREADS=8

It rebuilt the layout from synthesis to GDS, ran the whole sign-off with the
release bars and then the project's own checks, in 2,511 s on a machine of
15 cores (8 threads for the sign-off and the layout stages, 8 for the route).
The flow stages took 464 s (synthesis 53 s, route 148 s, ECO 62 s), and the
sign-off about 36 minutes. The final stage gave the same figures as the
layout of ``6c19eb0`` (65,152 cells, setup 7.9 ps, hold 8.0 ps and 2.8 ps in
shift mode), and the sign-off's ``record`` check found every main figure
within 2 % of ``runs/signoff.csv``. The clone has no lock folder beside it,
so ``lock`` had nothing to compare there. The sign-off's lines:

    N/A   frozen       the configuration freezes nothing
    N/A   lock         (the clone has no lock folder beside it, so nothing was compared)
    PASS  rebuilt      3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 62 s
    PASS  size         2 of 2 items passed, 75 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  structure    7 of 7 items passed, 90 s
    PASS  design       14 of 14 items passed, 118 s
    PASS  crossings    9 of 9 items passed, 241 s
    PASS  lvs          7 of 7 items passed, 436 s
    PASS  bench        16 of 16 items passed, 550 s
    PASS  electrical   13 of 13 items passed, 714 s
    PASS  parasitics   3 of 3 items passed, 723 s
    PASS  slack        36 of 36 items passed, 728 s
    PASS  corners      11 of 11 items passed, 728 s
    PASS  macros       7 of 7 items passed, 845 s
    PASS  coverage     3 of 3 items passed, 848 s
    PASS  equiv        6 of 6 items passed, 912 s
    PASS  routing      6 of 6 items passed, 1278 s
    PASS  power        4 of 4 items passed, 1319 s
    PASS  exceptions   3 of 3 items passed, 1470 s
    PASS  gatesim      24 of 24 items passed, 1470 s
    PASS  clocks       16 of 16 items passed, 1470 s
    PASS  constrained  19 of 19 items passed, 1470 s
    PASS  sdc          21 of 21 items passed, 1471 s
    PASS  ir           2 of 2 items passed, 1642 s
    PASS  rtl          7 of 7 items passed, 1666 s
    PASS  drc          3 of 3 items passed, 1769 s
    PASS  mutants      2 of 2 items passed, 1826 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 99 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dsce: 30 passed; not applicable: lock, frozen, antenna, levels

The own checks ended with ``own checks: passed``.

``make handoff THREADS=4`` in the same clone then built the package in
``build/handoff/dsce/`` in 250 s. Its manifest names commit ``3ecdc15`` and
lists the three files that the build itself rewrites
(``doc/integration.rst``, ``runs/stage_timing.rst``, ``runs/routed.png``,
each only in its line naming the commit or in the picture's metadata). The
final DEF had the same SHA-256 (``333252308934``) as the one built in the
project's work tree, and the timing models matched the layout to within
0.6 ps at every port bit, as in ``doc/integration.rst``.
