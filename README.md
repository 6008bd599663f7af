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

Release 1.2 (see Release below) adds `STATUS` bit 2, `SLICE_SKIPPED`, set
when a slice is not coded because `ENABLE` was 0 (interface chapter,
section Skipped slices). It is a metal-only change on the 1.1 layout: seven
spare gates, a spare flop and a spare buffer were taken into the logic by
metal, 20 nets were rerouted, and no cell was added, removed, moved or
resized (chapter Release 1.2: skipped-slice status bit;
record `runs/metal_eco.rst`). `rtl/` and `tb/` stay those of 1.1; the RTL
and bench change is the patch set in `eco/`, applied to a copy under
`build/`. The whole sign-off run of the 1.2 configuration,
`signoff run signoff/dsce_eco.toml --record`, ended in
`SIGNOFF PASS dsce-eco: 30 passed` (excerpt in `runs/signoff_pass_1_2.txt`),
and the project's own checks pass on the 1.2 layout. With the release bars
it passed in the project (32 checks, the lock among them) and in a clean
checkout, where `make signoff SIGNOFF_FLAGS=--release` rebuilt both layouts
bit for bit and passed both configurations and both sets of own checks
(`runs/release.rst`).

Release 1.1 stays signed off as it was. The whole sign-off run on the layout
built from commit `367b2e1` ended in `SIGNOFF PASS dsce: 30 passed` in both
modes at every corner (excerpt in `runs/signoff_pass.txt`, figures in
`runs/signoff.csv`), and the project's own checks pass on the same layout.

Release 1.1 adds spare cells in the base layers for metal-only fixes after
tape-out: 58 groups of 17 cells on a 20 um staggered grid and beside the
register block and rate control, placed after global placement, with their
inputs tied, outputs open and flops clocked from the nearest leaf of `clk`
(specification, floorplan chapter, section Spare cells; `runs/spares.rst`,
`runs/spares.png`). A metal-only rehearsal on the released 1.1 layout joined
one spare buffer to a functional net, and the sign-off's frozen check found
only wires changed (`runs/rehearsal.rst`; an earlier record had given the
figures of a run on an intermediate 1.1 layout, `6495e57`, and the run was
made again on the release layout). The function and the RTL of 1.1 are those
of release 1.0.

Figures that rest on the SRAM's typical-only Liberty view (paths into and out
of the SRAMs, power and IR drop) are estimates.

## Targets and results

Figures of the whole sign-off runs on the 1.1 layout of `367b2e1` and on the
1.2 layout made from it (`signoff/dsce.toml` and `signoff/dsce_eco.toml`,
both with `--record`), and of the project's own checks and reports on the
same layouts (`make own-checks`, `make own-checks-eco`). The 1.2 layout
(final DEF SHA-256 `b6e1e1c5a436`) is built by the metal-only stage as
committed in `ea83afc`, and its records are in `9c19086`.

| target | limit | 1.1 (`367b2e1`) | 1.2 (metal-only change) | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 30 checks | PASS, 30 checks (`runs/signoff_pass_1_2.txt`) | whole run, `runs/signoff_pass.txt` |
| die area (outline frozen at RTL freeze) | at most 28,186.3 um2 | 28,186.27 um2, 290.790 x 96.930 um | the same outline | whole run, `goals` |
| setup, SS, 5% OCV, 28 ps uncertainty | >= 0 | +19.7 ps | +19.7 ps | whole run, `slack` |
| hold, FF, 8 ps uncertainty | >= 0 | +2.7 ps (func and shift) | +2.7 ps (func and shift) | whole run, `slack` |
| throughput (bench `cycles_per_block`) | 32 cycles a block | 32 | 32 | bench run `workload` |
| latency (bench `latency_cycles`) | at most 28 | 24 | 24 | bench run `workload` |
| static IR drop, 4 mW per SRAM | under 3% per rail | 1.86% (13.0 mV, VSS) | 1.86% (13.0 mV, VSS) | whole run, `ir` |
| layers | M1 to M7 | signals M2 to M7, grid to M7 | the same | whole run, `routing` |
| DRC, LVS, router check | clean | 0, pass, 0 | 0, pass, 0 | whole run, `drc`, `lvs`, `routing` |
| SLVT share of cells | at most 32% | 24.8% | 24.8% | `make own-checks` |
| loop stages, each at least 65% of the period | at most 16 | 14 (s03 to s16), shortest 71% (s16) | 14, shortest 71% (s16) | `make own-checks`, `runs/stage_timing.rst` |
| starting utilization, outline | 53%, exactly 3:1 | 53.2%, 290.790 x 96.930 um | the same | `make own-checks`, `runs/floorplan.rst` |
| scan | 8 chains within one flop | 1,363 in chain 0, 1,362 in chains 1 to 7, shifted through | 1,363 in chains 0 and 1, 1,362 in chains 2 to 7, shifted through | `make own-checks` |
| spare cells within reach | no point of the rows over 20 um from a group | 58 groups, 986 cells, 116.7 um2 (1.2% of cell area), worst point 19.2 um | the same groups; 9 cells used, 977 free (`make check-spares-eco`) | `make check-spares`, `runs/spare_groups.rst` |
| coverage, lines and branches | 90% | 99.5%, 99.2% | 99.5%, 99.2% (patched RTL and bench) | whole run, `coverage` |
| mutants | 85% all, 70% control | 90%, 95% | 90%, 95% | whole run, `mutants` |
| clock slew at registers, port skew | (sign-off bars) | 48.6 ps (bound 60), 32.6 ps in func at SS (bound 47) | 48.6 ps, 32.6 ps | whole run, `clocks` |
| placed cells | about 50,000 planned | 66,132, of them 986 spares | 66,132, unchanged | whole run, `placement` |
| hold buffers | (no limit) | 877 (808 in 1.0), 44.2 uW; 84 of them at SRAM inputs, 3 in 1.0 | 877, unchanged, and one spare buffer (`runs/metal_eco.rst`) | `make hold-buffers`, `runs/hold_buffers.rst` |
| setup at placement, ideal clocks | no worse than -47 ps | +12.1 ps | (1.1 placement) | `make report`, `runs/table.rst` |
| power, workload at 941 ps | (no limit) | 60.4 mW, 56.0 in SRAMs; spares 0.15 mW (0.61 uW leakage) | 60.4 mW | whole run, `power`; `runs/spare_power.rst` |

The planned size of 50,000 placed cells was corrected after the first
synthesis: every legal block-prediction size lies above it, and the search is
set to the nearest, 16 positions (`runs/first_synthesis.rst`). How the
55,384 synthesized cells grew to the placed count is tabled by class in
`runs/cell_growth.rst`, with the spares as a class of their own. The port
skew figure that the sign-off reports overall (60.9 ps) is that of mode
shift, whose bound is 500 ps.

## Open points and known weaknesses

- Hold at the fast corner holds by 2.7 ps in both modes, on register data
  paths, and setup by 19.7 ps. Paths into and out of the SRAMs rest on the
  typical view with a 10% derate.
- The layout is sensitive to small changes. Adding the spares moved the
  clock tree, and six builds missed setup or port skew before the clock
  stage clocked the worst launch registers ahead (33 steps on 19 registers)
  and fed the leaves of late port registers from higher up
  (`runs/spares.rst`). The skew among all `clk` registers is therefore
  138 ps by design, against 60 ps in 1.0.
- The spare flops are clocked, so they cost about 0.15 mW of clock pin
  power, and their clock pins give the worst clock slew of the block
  (48.6 ps against 60). They stand outside the scan chains, so a fix that
  uses one must also rejoin a chain to keep it scanned, as 1.2 does.
- Release 1.2 finds its nets by their logic function on biased random
  vectors; a match is only a candidate, and the equivalence checks decide.
  Its new scan link took a spare buffer for hold (3.6 ps before, 15.3 ps
  after, in the stage's own timing), and the worst hold of the block stays
  2.7 ps at FF as in 1.1.
- The 1.2 bench places its exact-edge cases (a `CTRL` or clearing write at
  the edge of a slice's first pixel) on a fixed latency from a `cfg_clk`
  request to the `clk` edge that performs it, which holds in a simulation
  without delays but is not a property of the interface; its sweeps fail
  if it changes. Three broken copies of the new logic are caught by the
  run `regs` alone, and no case starts a slice at the first edge of a core
  reset or puts a clearing write at the edges where `cfg_rst_n` falls
  (design review, R19 and R20). The bench reads the address aliases of
  `STATUS` only while every bit is 0 (R27); the equivalence checks cover
  the decode.
- The synthesis of the patched sources, which the 1.2 equivalence check
  compares with, has 59,156 cells against 55,384 for 1.1; synthesis takes
  another structure for them. It is a reference only.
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

| | 1.0 | 1.1 | 1.2 |
|---|---|---|---|
| layout commit | `6c19eb0`, still buildable from that commit | `367b2e1` | the 1.1 layout of `367b2e1` changed in metal by the stage of `ea83afc` (DEF SHA-256 `b6e1e1c5a436`) |
| change | closure at the frozen outline, hand-off package | 58 groups of spare cells in the base layers; clock stage clocks the worst launch registers ahead and feeds late port registers' leaves higher; ECO planner without the setup buffer move. Same RTL and outline. | `STATUS` bit 2, `SLICE_SKIPPED`, from 9 spare cells joined by metal; 20 nets rerouted, no cell added, removed, moved or resized; chain 1 takes the new flop. RTL and bench change as patches in `eco/`. |
| sign-off | `signoff run signoff/dsce.toml --record`: `SIGNOFF PASS dsce: 30 passed`, 36 min on 8 cores | the same: `SIGNOFF PASS dsce: 30 passed`, 31 min on 8 cores (`runs/signoff_pass.txt`, `runs/signoff.csv`) | `signoff run signoff/dsce_eco.toml --record`: `SIGNOFF PASS dsce-eco: 30 passed` (`runs/signoff_pass_1_2.txt`) |
| release run | `signoff run signoff/dsce.toml --release` in the project: `SIGNOFF PASS dsce: 31 passed`, 36 min | `signoff run signoff/dsce.toml --release` in the project: `SIGNOFF PASS dsce: 31 passed`, 1,890 s (`runs/release.rst`) | `signoff run signoff/dsce_eco.toml --release` in the project: `SIGNOFF PASS dsce-eco: 32 passed`, with the frozen check and the change's goals (`runs/release.rst`) |
| rebuild from a clean checkout | `make signoff SIGNOFF_FLAGS=--release THREADS=8` in a fresh clone of `3ecdc15`: the same layout, `SIGNOFF PASS dsce: 30 passed`, record within 2%, own checks passed, 2,511 s | `make signoff SIGNOFF_FLAGS=--release THREADS=8` in a fresh clone of `7d46f20` with an empty `build/`: the same final DEF (SHA-256 `212fe8f90612`), `SIGNOFF PASS dsce: 30 passed`, record within 2%, own checks passed, 2,009 s; the clone of `4cbe257` before it failed the spare check on a missing report folder (`runs/release.rst`) | `make signoff SIGNOFF_FLAGS=--release THREADS=8` in a fresh clone of `a78edc5` with an empty `build/`: the same 1.1 and 1.2 final DEFs, `SIGNOFF PASS dsce: 30 passed` and `SIGNOFF PASS dsce-eco: 31 passed`, records within 2%, own checks passed on both, 5,637 s (`runs/release.rst`) |
| hand-off package | `make handoff`, 250 s | `make handoff THREADS=4` in the same clone, 221 s, into `build/handoff/dsce/` with the spare table; timing models within 0.7 ps of the layout at every port bit (`doc/integration.rst`) | `make handoff THREADS=8` in the same clone, 378 s, builds both packages; the 1.2 one in `build/handoff-eco/dsce/`, 16 files with the 1.2 views, the change's record and the count of free spares; timing models within 0.7 ps of the 1.2 layout at every port bit |
| records | `runs/release.rst`, `runs/frozen_outline.rst` | `runs/release.rst`, `runs/spares.rst`, `runs/rehearsal.rst` | `runs/release.rst`, `runs/metal_eco.rst`, `runs/metal_eco.png`, `runs/rehearsal.rst` |

Closed in release 1.2: the interface text of the new bit with every meeting
case, the RTL and bench patches with the bench's cases and scoreboard, the
review of the change (design review, R15 to R28), the scripted metal-only
stage with nets found by function and hold on spare buffers, the release's
own sign-off configuration with its frozen table and goals, the own checks
on the 1.2 layout, the 1.2 package and views, and the rehearsal run again on
the released 1.1 layout. Every target of the specification holds on 1.2 with
the figures above.

Closed in release 1.1: the spare plan in the specification, the spare stage
with positions computed in Python, the cost of the spares (congestion in
`runs/spare_congestion.rst`, timing and power above, cell growth), their
function checks (final-netlist proof, scan shift, LVS and structure with the
spares in), the metal-only rehearsal, and the hand-off package with the spare
table (`doc/integration.rst`, section Spare cells). Every target of the
specification holds. What stays open is listed under Open points above, each
with its reason. Nothing is on a pending list.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, coding algorithm, interface, pipeline, review table, own checks, integration notes |
| `rtl/` | SystemVerilog, one module per file, top `dsce` (release 1.1) |
| `eco/` | release 1.2: the RTL and bench patches, applied by `make eco-src` to a copy under `build/eco/src`, and the design file of the 1.2 sign-off |
| `tb/` | self-checking top-level testbench (release 1.1; `eco/tb.patch` for 1.2) |
| `model/` | bit-exact reference model and the vector generator |
| `verif/` | `units/`: proofs that the units restructured for the 1.2 GHz grade keep the ports of release 1.2 cycle for cycle (`make unit-proofs`, outside CI; `verif/units/README.rst`, record in `runs/unit_proofs.rst`) |
| `tests/` | model tests and the tests of the project's own checks; `tests/cases/` holds the generated bench vectors, in `faults/` the planted faults that the sign-off puts back (for 1.2 also two in the patch itself), in `stages/` and `cell_growth/` the bad inputs that the project's reports are seen to fail on, and in `spares/` the small layout of the spare check |
| `views/` | abstract and timing models of the final layout, written by `make views`; those of 1.2 in `views/1.2/` (`make views-eco`) |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | floorplan (with the SRAM and pin positions in Python), scan, power grid, placement, copies, spare cells (positions in Python), clock tree and scan reorder, route, ECO (list in Python), finish, GDS, metal-only rehearsal, the metal-only change of 1.2 (net search and spare choice in Python), report and picture scripts |
| `tools/` | everything that names a particular tool: make include, synthesis script, equivalence job, hooks, versions |
| `signoff/` | sign-off configurations of 1.1 and 1.2 (`dsce_eco.toml`, with its frozen table), locked limits, and the rehearsal's configuration |
| `scripts/` | the project's own checks and the scripts of its reports and hand-off package |
| `runs/` | run table, records and sign-off excerpts |

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the model tests,
the sign-off function checks (`lock`, `design`, `bench`, `coverage`,
`mutants`), the same `design`, `bench` and `coverage` checks of release 1.2
on the patched copy, the flow through placement with its floorplan and scan
check, equivalence of the placed netlist against the RTL, and the early
sign-off run on the placed design. `make signoff` rebuilds the 1.1 design to
GDS, makes the 1.2 change on it, and runs the whole sign-off and the own
checks (scan shift, X after reset, targets, equivalence of the final
netlist, spare cells) of both releases; `make signoff SIGNOFF_FLAGS=--release`
applies the release bars. `make handoff` builds the hand-off packages of 1.1
and 1.2 for chip integration (`doc/integration.rst`). `make metal-eco`
makes the 1.2 change alone, and `make own-checks-eco` runs the own checks
on it. `make views` copies the abstract
and the timing models into `views/`, and the sign-off fails when the
committed ones differ from a fresh build.

Reports of the final layout, each written by a committed script: `make
stage-timing` (`runs/stage_timing.rst`), `make clones`
(`runs/clones_table.rst`), `make cell-growth` (`runs/cell_growth.rst`),
`make hold-buffers` (`runs/hold_buffers.rst`, after a whole sign-off run,
whose power it reads), `make scan-enable`, `make picture-units`
(`runs/units.png`), `make picture-spares` (`runs/spares.png`), `make
congestion` (`runs/spare_congestion.rst`) and `make spare-power`
(`runs/spare_power.rst`, after a whole sign-off run). `make rehearsal`
makes the metal-only rehearsal on the final database, and `make
rehearsal-frozen` runs the sign-off's frozen check on it; neither is part of
`make signoff`.

Required tools: the `signoff` command (the project's sign-off), Verilator,
OpenROAD, KLayout, Python 3 with NumPy and pytest, and the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, with the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow` when unset).

`build/` holds every generated file. Make it a link to a cache folder if the
work tree is small; a clean checkout builds into a plain folder.
