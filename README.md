# Ragusite-DSCE

Ragusite-DSCE is a display stream compression slice encoder. It takes 10-bit
RGB 4:4:4 pixels, converts them losslessly to YCoCg-R, codes each 8x2 block
in the best of four modes (transform, block prediction, pattern, midpoint
fallback) under a rate-buffer model at 6 or 8 bits per pixel, and packs the
code into 64-bit words at a fixed latency. It is hardened as one flat macro
on ASAP7 with eight `fakeram_256x64` line-buffer SRAMs. Release 2.0 is one
layout sold in two speed grades: 1.2 GHz (833 ps) and 1.0625 GHz (941 ps),
both pin- and cycle-compatible with release 1.2.

![routed block](runs/routed.png)

The routed block of release 2.0, 290.790 by 96.930 um, with the SRAM row
along the north edge in four face-to-face pairs.

## Status

Release 2.0 adds a 1.2 GHz grade to the block. The RTL was restructured
for `clk` at 833 ps within the unchanged cycle schedule, and one layout, built
for 833 ps on the outline, pins, SRAM row and spare plan of release 1.2, is
signed off in both grades:

- 1.2 GHz: `signoff run signoff/dsce_1200.toml --record` on the layout built
  from commit `366a01b` (final DEF SHA-256 `9ba0d09591e4`) ended in
  `SIGNOFF PASS dsce_1200: 30 passed` (`runs/signoff_pass_1200.txt`);
- 1.0625 GHz: `signoff run signoff/dsce.toml --record` ended in
  `SIGNOFF PASS dsce: 30 passed` on the layout of `027dbbf`
  (`runs/signoff_pass_941.txt`), which has the same RTL and differs from the
  release layout only in the place of two spare groups, and the release run
  below passed it on the release layout.

The project's own checks pass on that layout (`make own-checks`: scan shift
through all eight chains, no X after reset, the targets with SLVT at 24.3%
and every loop stage over 65% of 833 ps, the final netlist proved equal to
the RTL, the spare plan, and the pins against release 1.2). With the release
bars, `make signoff SIGNOFF_FLAGS=--release THREADS=8` in a fresh clone of
`b90340f` with an empty `build/` rebuilt the same final DEF and ended in
`SIGNOFF PASS dsce_1200: 30 passed`, `own checks: passed` and
`SIGNOFF PASS dsce: 30 passed`, in 5,023 s (`runs/release.rst`). `signoff
lock` found the locked files unchanged (`LOCK PASS`).

The RTL is no longer that of 1.2, but the locked bench of 1.2 passes on it
unchanged: the same words in the same cycles, latency 24, one block every 32
cycles, the same register map with `SLICE_SKIPPED`. The abstract's pins and
outline equal those of `views/1.2/dsce.lef` (`make check-pins`). Releases 1.0
to 1.2 are rebuilt from their own commits (Release below).

Figures that rest on the SRAM's typical-only Liberty view (paths into and out
of the SRAMs, power and IR drop) are estimates.

## Targets and results

Figures of the whole sign-off runs of both grades and of the project's own
checks and reports on the release 2.0 layout (final DEF SHA-256
`9ba0d09591e4`, built from `366a01b`), beside release 1.2 (the 1.1 layout of
`367b2e1` with its metal-only change).

| target | limit | 2.0 at 1.2 GHz | 2.0 at 1.0625 GHz | 1.2 (at 1.0625 GHz) | run |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 30 checks | PASS, 30 checks (release run) | PASS, 30 checks | whole runs, `runs/signoff_pass_1200.txt`, `runs/release.rst` |
| core clock at SS | 833 ps / 941 ps | 833 ps | 941 ps | 941 ps | `sdc` |
| setup, SS, 5% OCV, 28 ps uncertainty | >= 0 | +21.0 ps | +129.0 ps | +19.7 ps | `slack` |
| hold, FF, 8 ps uncertainty | >= 0 | +8.4 ps (func and shift) | +8.4 ps | +2.7 ps | `slack` |
| die area (outline of 1.2) | at most 28,186.3 um2 | 28,186.27 um2, 290.790 x 96.930 um | the same | the same | `goals` |
| pins | those of 1.2 | 201 pins and the outline equal | the same | reference | `make check-pins` |
| throughput (bench `cycles_per_block`) | 32 cycles a block | 32 | 32 | 32 | bench run `workload` |
| latency (bench `latency_cycles`) | at most 28 | 24 | 24 | 24 | bench run `workload` |
| static IR drop | under 3% per rail | 2.13% (14.9 mV) with 4.52 mW per SRAM | 1.88% (13.2 mV) with 4 mW per SRAM | 1.86% with 4 mW | `ir` |
| layers | M1 to M7 | signals M2 to M7, grid to M7 | the same | the same | `routing` |
| DRC, LVS, router check | clean | 0, pass, 0 | the same | 0, pass, 0 | `drc`, `lvs`, `routing` |
| SLVT share of cells | at most 32% | 24.3% | the same layout | 24.8% | `make own-checks` |
| loop stages, each at least 65% of 833 ps | at most 16 | 14 (s03 to s16), shortest 599.1 ps, 72% (s16) | judged at 833 ps (R29) | 14, shortest 71% of 941 ps | `make own-checks`, `runs/stage_timing.rst` |
| starting utilization, outline | 53% at RTL freeze, exactly 3:1 | 52.9% at freeze; the 2.0 netlist fills 56.2% of the same outline | the same | 53.2% | `make own-checks` |
| scan | 8 chains within one flop | 1,529 in chains 0 to 5, 1,528 in chains 6 and 7, shifted through | the same | 1,363 and 1,362 | `make own-checks` |
| spare cells within reach | no point of the rows over 20 um from a group | 58 groups, 986 cells, worst point 19.2 um, all free | the same | 58 groups, 9 used | `make check-spares` |
| coverage, lines and branches | 90% | 99.8%, 99.6% | the same | 99.5%, 99.2% | `coverage` |
| mutants | 85% all, 70% control | 97%, 95% | the same | 90%, 95% | `mutants` |
| clock slew at registers, port skew | 60 ps; 5% of the period | 25.5 ps; 18.7 ps at SS (bound 41.7) | 25.5 ps; 18.7 ps at SS (bound 47.1) | 48.6 ps; 32.6 ps (bound 47) | `clocks` |
| clock skew among `clk` registers | (no limit) | 84 ps | the same | 138 ps | `clocks` |
| hold buffers | (no limit) | 1,495, 283 at SRAM inputs (listed under Open points) | the same | 877, 84 at SRAM inputs | `make hold-buffers`, `runs/hold_buffers.rst` |
| placed cells | about 50,000 planned | 72,838 (986 spares) | the same | 66,132 | `placement` |
| power on the workload | (no limit) | 68.7 mW, 63.1 in SRAMs | 61.0 mW, 56.0 in SRAMs | 60.4 mW | `power` |

The planned size of 50,000 placed cells was corrected after the first
synthesis (`runs/first_synthesis.rst`); the restructured RTL synthesizes to
59,966 cells with 12,206 registers, against 55,384 and 10,864 for 1.2
(`runs/closure_1200.rst`, `runs/cell_growth.rst`).

## Open points and known weaknesses

- The 65% loop rule is judged at 833 ps, the period the layout is built
  for (specification, Targets; design review, R29). On the same layout at
  941 ps, s16 of reconstruction (599.1 ps) is 64% of the period, under the
  611.6 ps that the rule would ask of the slower grade on its own.
- The SRAM inputs take 283 hold buffers, against 84 in 1.2, and the block
  1,495 in all, against 877. The raw line SRAMs are not clocked ahead of
  their writers at 833 ps, because one tree level up would take setup into
  them under the clock stage's 60 ps floor (62 to 100 ps at their leaf), so
  their write inputs are padded instead (`runs/closure_1200.rst`,
  `runs/hold_buffers.rst`).
- Setup holds by 21.0 ps at 833 ps and hold by 8.4 ps at FF. Paths into and
  out of the SRAMs rest on the typical view with a 10% derate.
- The clock stage still clocks launch registers ahead: 18 registers in 26
  steps (block prediction's SAD part and source registers, five transform
  registers), part of the 84 ps of skew among the `clk` registers.
- The 1.0625 GHz grade's figures in `runs/signoff.csv` are those of the
  layout of `027dbbf`, whose spare groups beside the register block failed
  the spare check; the release layout moved them, and its sign-off of that
  grade is the clean-checkout release run, whose record check found it
  within 2% of them.
- Synthesis moved unchanged logic by 10 to 40 ps from run to run while the
  design missed its clock, and the layout depends on the thread count: a
  rebuild that is to match the recorded layout uses `THREADS=8`.
- The scan chains are those of the new netlist (1,529 and 1,528 flops, the
  `cfg_clk` flops on chain 1), so test patterns of 1.2 do not apply
  (integration notes, section Release 2.0).
- The mutant draws of other seeds left two survivors for which no case was
  found (a block-prediction error bit of a clipped sample and a carry of the
  search cost), and the second bench's tie cases catch by probability
  (`tb/README.rst`, Limits). The second bench does not count at a release.
- The restructured units were compared with their 1.2 versions by the locked
  bench, by random co-simulation outside the project, and by the proofs of
  `make unit-proofs` (outside CI): five of the seven units are proved
  cycle-equivalent to 1.2 (pattern, midpoint, color conversion, mode select,
  rate control); the block-prediction and transform proofs timed out at
  cycle 13 of 40 with no answer, so the target fails on them
  (`runs/unit_proofs.rst`).
- The units gated in release 2.1 were compared with their 2.0 versions by
  `make unit-proofs-2.1` (outside CI): the packer, register block, input
  unit, block former and reconstruction (with the SRAM wrapper, on a
  four-word macro model) are proved cycle-equivalent by induction; in the
  block-prediction and transform trials only the gated selects are proved,
  and the comparison of their outputs had no answer at cycle 13 in 30
  minutes, so the target fails on them (`runs/unit_proofs_2_1.rst`).
- The rule that an event wins over a clearing write of `STATUS` is checked
  by a checker bound into the register block in the project's own bench runs
  and by the sign-off's faults check through the simulator; the sign-off's
  own bench allows no binding, so it checks the rule only in part.
- The fullness that rate control keeps is a per-block model, so the link
  buffer must hold more than the rate buffer size (interface chapter,
  section Link buffer), and a core reset in the middle of a slice sends no
  closing word (section Bitstream output).

## Release

| | 1.0 | 1.1 | 1.2 | 2.0 |
|---|---|---|---|---|
| grade | 1.0625 GHz | 1.0625 GHz | 1.0625 GHz | 1.2 GHz and 1.0625 GHz from one layout |
| layout | built from `6c19eb0` | built from `367b2e1` (final DEF `212fe8f90612`) | the 1.1 layout changed in metal by the stage of `ea83afc` (final DEF `b6e1e1c5a436`) | built from `366a01b` (final DEF `9ba0d09591e4`) |
| change | closure at the frozen outline, hand-off package | spare cells in the base layers | `STATUS` bit 2 from spare cells, metal only | RTL restructured for 833 ps within the same schedule; 1.2 folded into the sources; spare flops on leaf buffers of their own; ECO margin 10 ps for hold |
| sign-off | `SIGNOFF PASS dsce: 30 passed` | `SIGNOFF PASS dsce: 30 passed` | `SIGNOFF PASS dsce-eco: 30 passed` | `SIGNOFF PASS dsce_1200: 30 passed`; `SIGNOFF PASS dsce: 30 passed` |
| rebuild | `git checkout 3ecdc15`, then `make signoff SIGNOFF_FLAGS=--release THREADS=8` | `git checkout 7d46f20`, then the same | `git checkout a78edc5`, then the same, which builds 1.1 and makes the 1.2 change on it | `make signoff SIGNOFF_FLAGS=--release THREADS=8` on main |
| clean-checkout release run | 2,511 s, PASS | 2,009 s, PASS | 5,637 s, both PASS | 5,023 s, both PASS, the same final DEF |
| records | `runs/release.rst`, `runs/frozen_outline.rst` | `runs/release.rst`, `runs/spares.rst` | `runs/release.rst`, `runs/metal_eco.rst` | `runs/trial_1200.rst`, `runs/closure_1200.rst`, `runs/release.rst` |

The commits of 1.0 to 1.2 in the table are those whose clean-checkout runs
are recorded in `runs/release.rst`; the commits after each of them change
only records and documents. Their sign-off configurations read the locked
limits of their time.

Closed in release 2.0: the fold of 1.2 into the sources, the trial at 833 ps
with its deficit by stage and class (`runs/trial_1200.rst`), the plan in the
pipeline chapter (section The 1.2 GHz grade) and its review (design review,
R29 to R35), the restructured RTL with the locked bench passing and a second
bench for the mutants it lets through, the layout on the 1.2 outline and pins
with the spare plan of 1.1, the clock figures of 1.2 improved (hold 2.7 to
8.4 ps, clock slew 48.6 to 25.5 ps, skew 138 to 84 ps, port skew 32.6 to
18.7 ps), both grades' sign-off, the own checks with the new pin check, and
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
| `signoff/` | the layout's sign-off configuration, shared by the 1.2 GHz grade (`dsce_1200.toml`) and the 1.0625 GHz grade (`dsce.toml`), and the locked limits of each |
| `scripts/` | the project's own checks and the scripts of its reports and hand-off package |
| `runs/` | run table, records and sign-off excerpts |

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the model tests,
the sign-off function checks of the 1.2 GHz grade (`lock`, `design`,
`bench`, `coverage`, `mutants`), the flow through placement with its
floorplan and scan check, equivalence of the placed netlist against the RTL,
and the early sign-off run on the placed design. `make signoff THREADS=8`
rebuilds the design to GDS and runs the whole sign-off of the 1.2 GHz grade,
the own checks (scan shift, X after reset, targets, equivalence of the final
netlist, spare cells, pins against release 1.2) and the whole sign-off of the
1.0625 GHz grade on the same layout; `make signoff SIGNOFF_FLAGS=--release`
applies the release bars. The layout depends on the thread count, so a
rebuild that is to match the recorded one uses `THREADS=8`. `make handoff`
builds the hand-off package for chip integration (`doc/integration.rst`).
`make views` copies the abstract and the timing models into `views/`, and
the sign-off fails when the committed ones differ from a fresh build. `make
unit-proofs` runs the unit proofs against the release 1.2 RTL, and `make
unit-proofs-2.1` those of the gated units against the release 2.0 RTL, both
outside CI.

Reports of the final layout, each written by a committed script: `make
stage-timing` (`runs/stage_timing.rst`), `make path-classes`, `make clones`
(`runs/clones_table.rst`), `make cell-growth` (`runs/cell_growth.rst`),
`make hold-buffers` (`runs/hold_buffers.rst`, after a whole sign-off run,
whose power it reads), `make scan-enable`, `make picture-units`
(`runs/units.png`), `make picture-spares` (`runs/spares.png`), `make
congestion` and `make spare-power` (after a whole sign-off run).

Required tools: the `signoff` command (the project's sign-off), Verilator,
OpenROAD, KLayout, Yosys with SBY, Python 3 with NumPy and pytest, and the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME` (`/opt/orfs/flow` when unset).

`build/` holds every generated file. Make it a link to a cache folder if the
work tree is small; a clean checkout builds into a plain folder.
