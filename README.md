# Ragusite-DSCE

Ragusite-DSCE is a display stream compression slice encoder. It takes 10-bit
RGB 4:4:4 pixels, converts them losslessly to YCoCg-R, codes each 8x2 block
in the best of four modes (transform, block prediction, pattern, midpoint
fallback) under a rate-buffer model at 6 or 8 bits per pixel, and packs the
code into 64-bit words at a fixed latency. It is hardened as one flat macro
on ASAP7 with eight `fakeram_256x64` line-buffer SRAMs. Release 2.1 is one
layout sold in two speed grades, 1.2 GHz (833 ps) and 1.0625 GHz (941 ps),
pin- and cycle-compatible with releases 1.2 and 2.0, and draws 37% less
power on the workload than release 2.0.

![routed block](runs/routed.png)

The routed block of release 2.1, 290.790 by 96.930 um, with the SRAM row
along the north edge in four face-to-face pairs.

## Status

Release 2.1 recovers power from the 2.0 block without a change that the
chip sees. Each SRAM is clocked only in the cycles of an access, six
register groups that mostly hold their value have clock gates of their
own, the spare flops hang on gated clock nets, each SRAM's gate is clocked
ahead for hold at its inputs instead of padding them, and a stage after
routing moves cells with room for it to slower thresholds (specification,
section Power). One layout, built from commit `fed56da` with `THREADS=8`
(final DEF SHA-256 `77da03642935`), is signed off in both grades:

- 1.2 GHz: `signoff run signoff/dsce_1200.toml --record` ended in
  `SIGNOFF PASS dsce_1200: 30 passed` (`runs/signoff_pass_1200.txt`);
- 1.0625 GHz: `signoff run signoff/dsce.toml --record` on the same layout
  ended in `SIGNOFF PASS dsce: 30 passed` (`runs/signoff_pass_941.txt`).

Both runs judge the power goals of release 2.1 that the sign-off's figures
give (total power at each grade, the logic's power and the logic's
leakage). One target of 2.1 is not met and stands in `signoff/pending`:
leakage at 80% of 2.0's on the whole figure, which the SRAM views' own
leakage alone exceeds (Open points). The project's own checks pass on that layout (`make own-checks`:
scan shift through all eight chains, no X after reset, the targets with the
loop stages judged at 833 ps and at 941 ps, the hold buffers against the
targets of 2.1, the final netlist proved equal to the RTL, the spare plan,
and the pins against release 1.2). With the release bars, `make signoff
SIGNOFF_FLAGS=--release THREADS=8` in a fresh clone of `1c913db` with an
empty `build/` rebuilt the same final DEF and ended in `SIGNOFF PASS
dsce_1200: 30 passed`, `own checks: passed` and `SIGNOFF PASS dsce: 30
passed`, in 4,195 s (`runs/release.rst`). `signoff lock` found the locked
files unchanged (`LOCK PASS`).

The locked bench of release 1.2 passes unchanged on the RTL of 2.1: the same
words in the same cycles, latency 24, one block every 32 cycles, the same
register map. Releases 1.0 to 2.0 are rebuilt from their own commits
(Release below).

Figures that rest on the SRAM's typical-only Liberty view (paths into and out
of the SRAMs, power and IR drop) are estimates. The view charges its clock
energy at every edge whatever the enable, so the saving from the SRAM clock
gates is an upper bound for a real macro.

## Targets and results

Figures of the whole sign-off runs of both grades and of the project's own
checks and reports on the release 2.1 layout (final DEF SHA-256
`77da03642935`, built from `fed56da`), beside release 2.0 at 1.2 GHz (final
DEF `9ba0d09591e4`, the release run of `b90340f`). The power targets of 2.1
are release 2.1's own, set against the figures of 2.0.

| target | limit | 2.1 at 1.2 GHz | 2.1 at 1.0625 GHz | 2.0 at 1.2 GHz | run |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 30 checks | PASS, 30 checks | PASS, 30 checks | whole runs, `runs/signoff_pass_1200.txt`, `runs/signoff_pass_941.txt` |
| power on the workload | 49.2 mW at 1.2 GHz, 43.6 mW at 1.0625 GHz | 43.12 mW | 38.34 mW | 68.71 mW (60.99 mW at 1.0625 GHz) | `power`, `goals` |
| logic power (power less the macros) | 4.73 mW, 85% of 2.0's | 4.47 mW | 4.01 mW | 5.57 mW | `goals` |
| leakage | logic 0.1544 mW, 80% of 2.0's; whole 0.979 mW | logic 0.078 mW; whole 1.109 mW, missed (Open points) | 1.109 mW | logic 0.193 mW, whole 1.224 mW | `goals`, `signoff/pending` |
| hold buffers | at most 877, at most 84 at SRAM inputs | 688, 28 at SRAM inputs | the same layout | 1,495, 283 at SRAM inputs | `make check-hold-buffers`, `runs/hold_buffers.rst` |
| core clock at SS | 833 ps / 941 ps | 833 ps | 941 ps | 833 ps | `sdc` |
| setup, SS, 5% OCV, 28 ps uncertainty | >= 0 | +8.9 ps | +116.9 ps | +21.0 ps | `slack` |
| hold, FF, 8 ps uncertainty | >= 0 | +9.3 ps (func and shift) | +9.3 ps | +8.4 ps | `slack` |
| die area (outline of 1.2) | at most 28,186.3 um2 | 28,186.27 um2, 290.790 x 96.930 um | the same | the same | `goals` |
| pins | those of 1.2 | 201 pins and the outline equal | the same | the same | `make check-pins` |
| throughput (bench `cycles_per_block`) | 32 cycles a block | 32 | 32 | 32 | bench run `workload` |
| latency (bench `latency_cycles`) | at most 28 | 24 | 24 | 24 | bench run `workload` |
| static IR drop | under 3% per rail | 1.19% with 4.52 mW per SRAM | 1.06% with 4 mW per SRAM | 2.13% | `ir` |
| layers | M1 to M7 | signals M2 to M7, grid to M7 | the same | the same | `routing` |
| DRC, LVS, router check | clean | 0, pass, 0 | the same | 0, pass, 0 | `drc`, `lvs`, `routing` |
| SLVT share of cells | at most 32% | 5.9% | the same layout | 24.3% | `make own-checks` |
| loop stages, each at least 65% of the period | at most 16 | 14 (s03 to s16), shortest 701.8 ps (s16): 84% of 833 ps, 75% of 941 ps | the same | shortest 599.1 ps, 72% of 833 ps, 64% of 941 ps | `make own-checks`, `runs/stage_timing.rst` |
| starting utilization, outline | 53% at RTL freeze, exactly 3:1 | 52.9% at freeze | the same | the same | `make own-checks` |
| scan | 8 chains within one flop | 1,529 flops in each chain, shifted through | the same | 1,529 and 1,528 | `make own-checks` |
| spare cells within reach | no point of the rows over 20 um from a group | 58 groups, 986 cells, worst point 19.2 um, all free | the same | the same | `make check-spares` |
| coverage, lines and branches | 90% | 99.8%, 99.6% | the same | 99.8%, 99.6% | `coverage` |
| mutants | 85% all, 70% control | 97%, 95% | the same | 97%, 95% | `mutants` |
| clock slew at registers, port skew | 60 ps; 5% of the period | 33.0 ps; 17.4 ps at SS (bound 41.7) | 33.0 ps | 25.5 ps; 18.7 ps | `clocks` |
| clock skew among `clk` registers | (no limit) | 107 ps | the same | 84 ps | `clocks` |
| placed cells | about 50,000 planned | 73,673 (986 spares) | the same | 72,838 | `placement` |

The planned size of 50,000 placed cells was corrected after the first
synthesis (`runs/first_synthesis.rst`); the RTL of 2.1 synthesizes to
60,809 cells with 12,206 registers.

## Open points and known weaknesses

- The leakage target of release 2.1 on the whole figure, 80% of 2.0's
  1.224 mW (0.979 mW), lies under the SRAM views' own leakage of 1.031 mW,
  which no change of the design moves, so it cannot be met and stands in
  `signoff/pending` (design review, R36). The logic's own leakage fell from
  0.193 to 0.078 mW, 41% of 2.0's, which the sign-off goal
  `logic_leakage_mw` holds to 80%. The whole figure is 1.109 mW, 91%.
- The outputs of the block-prediction and transform trials are not proved
  equal to release 2.0, nor to release 1.2: both bounded proofs stopped
  undecided at cycle 13 (`runs/unit_proofs_2_1.rst`, `runs/unit_proofs.rst`,
  and the row `unit-proofs` of `signoff/pending`). Their gated selects are
  proved, and the other five gated units (packer, register block, input,
  block former and reconstruction with the SRAM wrapper) are proved
  cycle-equivalent to 2.0 by induction. The unit proofs drop the RTL's
  assertions, so a recon line read a cycle early passes them and is caught
  only by the assertion `above_capture_after_read` in the bench.
- Setup holds by 8.9 ps at 833 ps, against 21.0 ps in 2.0, because the
  leakage stage spends slack down to 12 ps in the flow's extraction. Paths
  into and out of the SRAMs rest on the typical view with a 10% derate.
- The spare flops are clocked from gated leaves, so a fix that puts one on
  a register of the free-running clock must also move its buffer's input
  to a free-running net. The spare check lists the leaf and clock gate
  behind every spare buffer and fails on a feed that the spare plan does
  not allow (design review, R46).
- The mutant draw leaves two survivors: a stuck `pos_lower` in block
  forming's upper-pixel decode, which only adds raw-buffer writes in a
  lower line that are overwritten before any read, and the transform's
  stage-3 gate enable stuck at 1, which only costs power and whose proof did
  not finish. The draws of seeds 2 and 3, repeated on the present RTL,
  pass the bars (90% and 95%, 96.7% and 90%) with seven survivors: two
  that can change a word but no case reaches (`tb/README.rst`, Limits),
  and five that no port shows, two of them new line buffer captures that
  only the capture assertions stop. The second bench does not count at a
  release. The derivative `dsce_1k`, whose configuration has the bench of
  record alone, fails the general bar at seed 2 (25 of 30). The second
  bench catches six of its survivors on the derivative with
  `+max_width=1024`, and two more are reached only by runs `width2048` and
  `link`, which its configuration leaves out.
- Synthesis moved unchanged logic by 10 to 40 ps from run to run while the
  design missed its clock, and the layout depends on the thread count: a
  rebuild that is to match the recorded layout uses `THREADS=8`.
- The scan chains are those of the new netlist (8 chains of 1,529 flops,
  the `cfg_clk` flops at the end of chain 0), so test patterns of 2.0 do not
  apply (integration notes, section Release 2.1).
- The rule that an event wins over a clearing write of `STATUS` is checked
  by a checker bound into the register block in the project's own bench runs
  and by the sign-off's faults check through the simulator; the sign-off's
  own bench allows no binding, so it checks the rule only in part.
- The fullness that rate control keeps is a per-block model, so the link
  buffer must hold more than the rate buffer size (interface chapter,
  section Link buffer), and a core reset in the middle of a slice sends no
  closing word (section Bitstream output).

## Release

| | 1.0 | 1.1 | 1.2 | 2.0 | 2.1 |
|---|---|---|---|---|---|
| grade | 1.0625 GHz | 1.0625 GHz | 1.0625 GHz | 1.2 GHz and 1.0625 GHz from one layout | 1.2 GHz and 1.0625 GHz from one layout |
| layout | built from `6c19eb0` | built from `367b2e1` (final DEF `212fe8f90612`) | the 1.1 layout changed in metal by the stage of `ea83afc` (final DEF `b6e1e1c5a436`) | built from `366a01b` (final DEF `9ba0d09591e4`) | built from `fed56da` (final DEF `77da03642935`) |
| change | closure at the frozen outline, hand-off package | spare cells in the base layers | `STATUS` bit 2 from spare cells, metal only | RTL restructured for 833 ps within the same schedule; 1.2 folded into the sources; spare flops on leaf buffers of their own; ECO margin 10 ps for hold | SRAM and register clock gates; spare flops on gated leaves; SRAM gates clocked ahead for hold; leakage recovery after routing |
| sign-off | `SIGNOFF PASS dsce: 30 passed` | `SIGNOFF PASS dsce: 30 passed` | `SIGNOFF PASS dsce-eco: 30 passed` | `SIGNOFF PASS dsce_1200: 30 passed`; `SIGNOFF PASS dsce: 30 passed` | `SIGNOFF PASS dsce_1200: 30 passed`; `SIGNOFF PASS dsce: 30 passed` |
| rebuild | `git checkout 3ecdc15`, then `make signoff SIGNOFF_FLAGS=--release THREADS=8` | `git checkout 7d46f20`, then the same | `git checkout a78edc5`, then the same, which builds 1.1 and makes the 1.2 change on it | `git checkout b90340f`, then the same | `make signoff SIGNOFF_FLAGS=--release THREADS=8` on main |
| clean-checkout release run | 2,511 s, PASS | 2,009 s, PASS | 5,637 s, both PASS | 5,023 s, both PASS, the same final DEF | 4,195 s, both PASS, the same final DEF |
| records | `runs/release.rst`, `runs/frozen_outline.rst` | `runs/release.rst`, `runs/spares.rst` | `runs/release.rst`, `runs/metal_eco.rst` | `runs/trial_1200.rst`, `runs/closure_1200.rst`, `runs/release.rst` | `runs/power_baseline.rst`, `runs/clock_plan_2_1.rst`, `runs/leakage_2_1.rst`, `runs/closure_2_1.rst`, `runs/power_2_1.rst`, `runs/release.rst` |

The commits of 1.0 to 2.0 in the table are those whose clean-checkout runs
are recorded in `runs/release.rst`; the commits after each of them change
only records and documents. Their sign-off configurations read the locked
limits of their time.

Closed in release 2.1: the power baseline of 2.0 by class at both grades
(`runs/power_baseline.rst`, `make power-report`), the plan in the
specification (section Power) and its review (design review, R36 to R46),
the SRAM clock gates with assertions and planted faults for their rules, six
register clock gates, the unit proofs of the gated units against 2.0 where
they finish, the SRAM clock plan that took the SRAM input hold buffers from
283 to 28 and all hold buffers from 1,495 to 688, the leakage stage (SLVT
from 24.3% to 5.9%), both grades' sign-off with the power goals, the own
checks with the loop rule judged at 941 ps as well (it now holds there) and
the hold-buffer targets, both grades recorded from the release layout, and
the hand-off package.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, coding algorithm, interface, pipeline (with the 1.2 GHz grade's plan), review table, own checks, integration notes |
| `rtl/` | SystemVerilog, one module per file, top `dsce` |
| `tb/` | self-checking top-level testbench of record and its register checker |
| `model/` | bit-exact reference model and the vector generator |
| `tests/` | model tests, the tests of the project's own checks and the second bench of the same top; `tests/cases/` holds the generated bench vectors, in `faults/` the planted faults that the sign-off puts back, in `stages/` and `cell_growth/` the bad inputs that the project's reports are seen to fail on, and in `spares/` the small layout of the spare check |
| `verif/` | `units/`: proofs that the units restructured for the 1.2 GHz grade keep the ports of release 1.2 cycle for cycle (`make unit-proofs`, outside CI; record in `runs/unit_proofs.rst`), and that the units gated in release 2.1 keep the ports of release 2.0 (`make unit-proofs-2.1`, outside CI; record in `runs/unit_proofs_2_1.rst`) |
| `views/` | abstract and timing models of the final layout, written by `make views`; the 1.2 abstract, which the pin check compares with, in `views/1.2/` |
| `constraints/` | SDC for modes `func` and `shift`; the core period is 833 ps unless `CORE_PERIOD` is set |
| `flow/` | floorplan (with the SRAM and pin positions in Python), scan, power grid, placement, copies, spare cells (positions in Python), clock tree and scan reorder, route, ECO (list in Python), finish, GDS, report and picture scripts |
| `tools/` | everything that names a particular tool: make include, synthesis script, equivalence job, hooks, versions |
| `signoff/` | the layout's sign-off configuration, shared by the 1.2 GHz grade (`dsce_1200.toml`) and the 1.0625 GHz grade (`dsce.toml`), the locked limits of each, and `pending`, the open items of the project's own checks and targets |
| `scripts/` | the project's own checks and the scripts of its reports and hand-off package |
| `runs/` | run table, records and sign-off excerpts |

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the model tests
and the tests of the project's own scripts, the sign-off function checks of
the 1.2 GHz grade (`lock`, `design`, `bench`, `coverage`, `mutants`), the
flow through placement with its floorplan and scan check, equivalence of the
placed netlist against the RTL, and the early sign-off run on the placed
design. `make signoff THREADS=8` rebuilds the design to GDS and runs the
whole sign-off of the 1.2 GHz grade, the own checks (scan shift, X after
reset, targets at 833 ps and at 941 ps, hold buffers, equivalence of the
final netlist, spare cells, pins against release 1.2) and the whole sign-off
of the 1.0625 GHz grade on the same layout; `make signoff
SIGNOFF_FLAGS=--release` applies the release bars. An own check that fails
while `signoff/pending` lists it stays open there. The layout depends on the
thread count, so a rebuild that is to match the recorded one uses
`THREADS=8`. `make handoff` builds the hand-off package for chip
integration (`doc/integration.rst`). `make views` copies the abstract and
the timing models into `views/`, and the sign-off fails when the committed
ones differ from a fresh build. `make unit-proofs` runs the unit proofs
against the release 1.2 RTL, and `make unit-proofs-2.1` those of the gated
units against the release 2.0 RTL, both outside CI.

Reports of the final layout, each written by a committed script: `make
stage-timing` (`runs/stage_timing.rst`), `make path-classes`, `make clones`
(`runs/clones_table.rst`), `make cell-growth` (`runs/cell_growth.rst`),
`make hold-buffers` (`runs/hold_buffers.rst`, after a whole sign-off run,
whose power it reads), `make power-report` and `make power-record` (power
by class of both grades' whole sign-off runs, `runs/power_2_1.rst`),
`make leakage-final` (leakage by threshold at TT), `make scan-enable`, `make picture-units`
(`runs/units.png`), `make picture-spares` (`runs/spares.png`), `make
congestion` and `make spare-power` (after a whole sign-off run).

Required tools: the `signoff` command (the project's sign-off), Verilator,
OpenROAD, KLayout, Yosys with SBY, Python 3 with NumPy and pytest, and the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME` (`/opt/orfs/flow` when unset).

`build/` holds every generated file. Make it a link to a cache folder if the
work tree is small; a clean checkout builds into a plain folder.
