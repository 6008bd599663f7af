# Ragusite-DSCE

Ragusite-DSCE is a display stream compression slice encoder. It takes 10-bit
RGB 4:4:4 pixels, converts them losslessly to YCoCg-R, codes each 8x2 block
in the best of four modes (transform, block prediction, pattern, midpoint
fallback) under a rate-buffer model at 6 or 8 bits per pixel, and packs the
code into 64-bit words at a fixed latency. It is hardened as one flat macro
on ASAP7 at 1.0625 GHz (941 ps) with eight `fakeram_256x64` line-buffer SRAMs.

![routed block](runs/routed.png)

The routed block, 290.790 by 96.930 um, with the SRAM row along the north
edge in four face-to-face pairs.

## Status

Release 1.0 (see Release below). The whole sign-off run on the layout built
from commit `6c19eb0` ended in `SIGNOFF PASS dsce: 30 passed` in both modes at every
corner (excerpt in `runs/signoff_pass.txt`, figures in `runs/signoff.csv`),
and the project's own checks pass on the same layout.

This round kept the outline that was frozen at RTL freeze, which the locked
limits now hold as a goal, and closed the items of a physical design review
of the earlier layout (`runs/frozen_outline.rst`): hold buffers at their
cause (scan chains reordered by clock leaf, SRAMs clocked ahead of their
writers), `scan_en` timed in shift mode, SRAM and pin positions and the last
fixes written in Python, spaced SRAM pairs, decap fill, and a proof that the
final routed netlist equals the RTL.

Figures that rest on the SRAM's typical-only Liberty view (paths into and out
of the SRAMs, power and IR drop) are estimates.

## Targets and results

Figures of the whole sign-off run on the layout of `6c19eb0`, and of
the project's own checks and reports on the same layout.

| target | limit | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 30 checks | whole run, `runs/signoff_pass.txt` |
| die area (outline frozen at RTL freeze) | at most 28,186.3 um2 | 28,186.27 um2, 290.790 x 96.930 um | whole run, `goals` |
| setup, SS, 5% OCV, 28 ps uncertainty | >= 0 | +5.7 ps | whole run, `slack` |
| hold, FF, 8 ps uncertainty | >= 0 | +3.1 ps (shift), +5.6 ps (func) | whole run, `slack` |
| throughput (bench `cycles_per_block`) | 32 cycles a block | 32 | bench run `workload` |
| latency (bench `latency_cycles`) | at most 28 | 24 | bench run `workload` |
| static IR drop, 4 mW per SRAM | under 3% per rail | 1.91% (13.3 mV) | whole run, `ir` |
| layers | M1 to M7 | signals M2 to M7, grid to M7 | whole run, `routing` |
| DRC, LVS, router check | clean | 0, pass, 0 | whole run, `drc`, `lvs`, `routing` |
| SLVT share of cells | at most 32% | 26.1% | `make own-checks` |
| loop stages, each at least 65% of the period | at most 16 | 14 (s03 to s16), shortest 71% (s16) | `make stage-timing`, `runs/stage_timing.rst` |
| starting utilization, outline | 53%, exactly 3:1 | 53.2%, 290.790 x 96.930 um | `make own-checks`, `runs/floorplan.rst` |
| scan | 8 chains within one flop | 1,363 in chain 0, 1,362 in chains 1 to 7, shifted through | `make own-checks` |
| coverage, lines and branches | 90% | 99.5%, 99.2% | whole run, `coverage` |
| mutants | 85% all, 70% control | 90%, 95% | whole run, `mutants` |
| clock slew at registers, port skew | (sign-off bars) | 25.4 ps, 41.0 ps | whole run, `clocks` |
| placed cells | about 50,000 planned | 65,152 | whole run, `placement` |
| hold buffers | (no limit) | 808 (6,507 before), 38.0 uW | `make hold-buffers`, `runs/hold_buffers.rst` |
| setup at placement, ideal clocks | no worse than -47 ps | +12.1 ps | `make report`, `runs/table.rst` |
| power, workload at 941 ps | (no limit) | 60.2 mW, 56.0 in SRAMs | whole run, `power` |

The planned size of 50,000 placed cells was corrected after the first
synthesis: every legal block-prediction size lies above it, and the search is
set to the nearest, 16 positions (`runs/first_synthesis.rst`). How the
55,384 synthesized cells grew to the placed count is tabled by class in
`runs/cell_growth.rst`.

## Open points and known weaknesses

- The rule that an event wins over a clearing write of `STATUS` is checked
  by a checker bound into the register block, in the project's own bench
  runs (`make tb`) and by the sign-off's faults check through the
  simulator. The sign-off's own bench allows no binding into the design, so
  it still checks the rule only in part (`tb/README.rst`, Limits). Only
  `RATE_ERROR` is made to meet a write; no case makes a line error meet one.
- Four mutants survive that cannot change an output; `tb/README.rst` gives
  the reason for each.
- The proofs of equivalence hold with `scan_en` at 0 and clock checks off;
  scan is covered by the project's own shift simulation. The final netlist
  is proved in two jobs, with each register copy joined to its original, so
  the proof holds from every power-up in which a copy equals its register
  (`tools/README.rst`, Equivalence).
- Hold at the fast corner holds by 3.1 ps in shift mode and 5.6 ps in
  functional mode, on register data paths. Paths into and out of the SRAMs
  rest on the typical view with a 10% derate.
- The registers on port paths lie within 41.0 ps of the mean clock arrival,
  against the sign-off's bound of 5% of the period (47 ps), since the tree's
  skew bound was raised to 58 ps (`runs/frozen_outline.rst`).
- The margins are thin and the layout is sensitive to small changes: eight
  moved pins in the clone stage once turned +8.2 ps of setup into -9.8 ps
  before the tree's skew bound was corrected (`runs/frozen_outline.rst`).
- The `scan_en` tree takes about 1.6 ns at SS to reach its last pin, within
  the 10 ns shift period (`runs/scan_enable.rst`).
- The fullness that rate control keeps is a per-block model, so the link
  buffer must hold more than the rate buffer size. The interface chapter
  (section Link buffer) gives its size and start delay, and an integrator
  who sizes it to the rate buffer alone can overflow it.
- A core reset in the middle of a slice sends no closing word, so the link
  controller must discard the open slice on reset (interface chapter,
  section Bitstream output).

## Release

| | |
|---|---|
| version | 1.0 |
| commit of the layout and its figures | `6c19eb0` |
| sign-off | `signoff run signoff/dsce.toml --record` on the layout of `6c19eb0`: `SIGNOFF PASS dsce: 30 passed`, 36 min on 8 cores (`runs/signoff_pass.txt`, `runs/signoff.csv`) |
| release run | `signoff run signoff/dsce.toml --release` in the project, with the locked limits compared: `SIGNOFF PASS dsce: 31 passed`, 36 min on 8 cores (`runs/release.rst`) |
| rebuild from a clean checkout | `make signoff SIGNOFF_FLAGS=--release THREADS=8` in a fresh clone of `3ecdc15` with an empty `build/`: the same layout, `SIGNOFF PASS dsce: 30 passed` with every recorded figure within 2%, own checks passed, 2,511 s in all (`runs/release.rst`) |
| hand-off package | `make handoff` in the same clone, 250 s, into `build/handoff/dsce/`, with a manifest of checksums and the commit (`doc/integration.rst`) |

Closed in this release: every target of the specification above, the
items of the frozen-outline review (`runs/frozen_outline.rst`), the per-stage
timing table (`runs/stage_timing.rst`), the broadcast register report with
routed figures (`runs/clones_table.rst`), the hand-off package with the timing
models compared against the layout (`doc/integration.rst`), the placement
picture by unit (`runs/units.png`, `runs/floorplan.rst`) and the checker of
the `STATUS` rule. What stays open is listed under Open points above, each
with its reason. Nothing is on a pending list.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, coding algorithm, interface, pipeline, review table, own checks, integration notes |
| `rtl/` | SystemVerilog, one module per file, top `dsce` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the vector generator |
| `tests/` | model tests; `tests/cases/` holds the generated bench vectors, in `faults/` the planted faults that the sign-off puts back, and in `stages/` and `cell_growth/` the bad inputs that the project's reports are seen to fail on |
| `views/` | abstract and timing models of the final layout, written by `make views` |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | floorplan (with the SRAM and pin positions in Python), scan, power grid, placement, copies, clock tree and scan reorder, route, ECO (list in Python), finish, GDS, report and picture scripts |
| `tools/` | everything that names a particular tool: make include, synthesis script, equivalence job, hooks, versions |
| `signoff/` | sign-off configuration and locked limits |
| `scripts/` | the project's own checks and the scripts of its reports and hand-off package |
| `runs/` | run table, records and sign-off excerpts |

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the model tests,
the sign-off function checks (`lock`, `design`, `bench`, `coverage`,
`mutants`), the flow through placement with its floorplan and scan check,
equivalence of the placed netlist against the RTL, and the early sign-off
run on the placed design. `make signoff` rebuilds the design to GDS, runs
the whole sign-off and the own checks (scan shift, X after reset, targets,
equivalence of the final netlist); `make signoff SIGNOFF_FLAGS=--release`
applies the release bars. `make handoff` builds the hand-off package for
chip integration (`doc/integration.rst`). `make views` copies the abstract
and the timing models into `views/`, and the sign-off fails when the
committed ones differ from a fresh build.

Reports of the final layout, each written by a committed script: `make
stage-timing` (`runs/stage_timing.rst`), `make clones`
(`runs/clones_table.rst`), `make cell-growth` (`runs/cell_growth.rst`),
`make hold-buffers` (`runs/hold_buffers.rst`, after a whole sign-off run,
whose power it reads), `make scan-enable` and `make picture-units`
(`runs/units.png`).

Required tools: the `signoff` command (the project's sign-off), Verilator,
OpenROAD, KLayout, Python 3 with NumPy and pytest, and the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, with the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow` when unset).

`build/` holds every generated file. Make it a link to a cache folder if the
work tree is small; a clean checkout builds into a plain folder.
