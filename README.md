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

The design is signed off: the whole sign-off run on the layout built from
commit `f73933f` ended in `SIGNOFF PASS dsce: 30 passed` in both modes at
every corner (excerpt in `runs/signoff_pass.txt`, figures in
`runs/signoff.csv`). The project's own checks pass on the same layout.

The RTL changed after its freeze for two later review findings: rate control
now ends every slice at its budget, and a slice cut short gets a closing
word (`runs/review_fixes.rst`). The outline did not change. The sign-off
holds the committed abstract and timing models in `views/` to a fresh build,
and puts back the faults of both findings to see the bench fail on each.

Figures that rest on the SRAM's typical-only Liberty view (paths into and out
of the SRAMs, power and IR drop) are estimates.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 30 checks | whole run, `runs/signoff_pass.txt` |
| setup, SS, 5% OCV, 28 ps uncertainty | >= 0 | +13.0 ps | whole run, `slack` |
| hold, FF, 8 ps uncertainty | >= 0 | +4.1 ps (func and shift) | whole run, `slack` |
| throughput (bench `cycles_per_block`) | 32 cycles a block | 32 | bench run `workload` |
| latency (bench `latency_cycles`) | at most 28 | 24 | bench run `workload` |
| static IR drop, 4 mW per SRAM | under 3% per rail | 1.98% (13.8 mV, VSS) | whole run, `ir` |
| layers | M1 to M7 | signals M2 to M7, grid to M7 | whole run, `routing` |
| DRC, LVS, router check | clean | 0, pass, 0 | whole run, `drc`, `lvs`, `routing` |
| SLVT share of cells | at most 32% | 27.0% | `make own-checks` |
| loop stages, each at least 65% of the period | at most 16 | 14, shortest 71% (s16) | `make own-checks`, `runs/closure.rst` |
| starting utilization, outline | 53%, exactly 3:1 | 53.2%, 290.790 x 96.930 um | `make own-checks`, `runs/floorplan.rst` |
| scan | 8 chains within one flop | 1,363 in chains 0 to 5, 1,362 in 6 and 7, shifted through | `make own-checks` |
| coverage, lines and branches | 90% | 99.5%, 99.2% | whole run, `coverage` |
| mutants | 85% all, 70% control | 90%, 95% | whole run, `mutants` |
| clock slew at registers, port skew | (sign-off bars) | 26.5 ps, 13.1 ps | whole run, `clocks` |
| placed cells | about 50,000 planned | 70,683 | whole run, `placement` |
| setup at placement, ideal clocks | no worse than -47 ps | +17.9 ps | `runs/table.rst` |
| power, workload at 941 ps | (no limit) | 60.5 mW, 56.0 in SRAMs | whole run, `power` |

The planned size of 50,000 placed cells was corrected after the first
synthesis: every legal block-prediction size lies above it, and the search is
set to the nearest, 16 positions (`runs/first_synthesis.rst`).

## Open points and known weaknesses

- The testbench checks the rule that an event wins over a clearing write of
  `STATUS` only in part, because the cycle in which a write lands is not
  visible at the ports (`tb/README.rst`, Limits).
- Four mutants survive that cannot change an output; `tb/README.rst` gives
  the reason for each. A fifth, which the changed mode choices of the end
  limits had let through, is now caught by the case `lanes_qp0`.
- Equivalence of the placed netlist holds with `scan_en` at 0 and clock
  checks off; scan is covered by the project's own shift simulation
  (`tools/README.rst`, Equivalence).
- The sign-off's RTL comparison rests on random cycles for 1,039 of its
  33,575 compare points.
- Hold at the fast corner holds by 4.1 ps, on a register path of the
  transform trial. Paths into and out of the SRAMs rest on the typical view
  with a 10% derate.
- The fullness that rate control keeps is a per-block model, so the link
  buffer must hold more than the rate buffer size. The interface chapter
  (section Link buffer) gives its size and start delay, and an integrator
  who sizes it to the rate buffer alone can overflow it.
- A core reset in the middle of a slice sends no closing word, so the link
  controller must discard the open slice on reset (interface chapter,
  section Bitstream output).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, coding algorithm, interface, pipeline, review table, own checks, integration notes |
| `rtl/` | SystemVerilog, one module per file, top `dsce` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the vector generator |
| `tests/` | model tests; `tests/cases/` holds the generated bench vectors and, in `faults/`, the planted faults that the sign-off puts back |
| `views/` | abstract and timing models of the final layout, written by `make views` |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | floorplan, scan, power grid, placement, copies, clock tree, route, finish and GDS scripts |
| `tools/` | everything that names a particular tool: make include, synthesis script, equivalence job, hooks, versions |
| `signoff/` | sign-off configuration and locked limits |
| `scripts/` | the project's own checks |
| `runs/` | run table, records and sign-off excerpts |

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the model tests,
the sign-off function checks (`lock`, `design`, `bench`, `coverage`,
`mutants`), the flow through placement with its floorplan and scan check,
equivalence of the placed netlist against the RTL, and the early sign-off
run on the placed design. `make signoff` rebuilds the design to GDS, runs
the whole sign-off and the own checks, and `make handoff` builds the views
for chip integration (`doc/integration.rst`). `make views` copies the
abstract and the timing models into `views/`, and the sign-off fails when
the committed ones differ from a fresh build.

Required tools: the `signoff` command (the project's sign-off), Verilator,
OpenROAD, KLayout, Python 3 with NumPy and pytest, and the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, with the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow` when unset).

`build/` holds every generated file. Make it a link to a cache folder if the
work tree is small; a clean checkout builds into a plain folder.
