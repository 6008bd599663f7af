# Ragusite-DSCE

Ragusite-DSCE is a display stream compression slice encoder. It takes 10-bit
RGB 4:4:4 pixels, converts them losslessly to YCoCg-R, codes each 8x2 block
in the best of four modes (transform, block prediction, pattern, midpoint
fallback) under a rate-buffer model at 6 or 8 bits per pixel, and packs the
code into 64-bit words at a fixed latency. Release 3.0 holds two hard
macros on ASAP7, built from one RTL and one flow:

- `dsce`, the block of release 2.1, with eight `fakeram_256x64` line-buffer
  SRAMs for slices up to 2,048 pixels, one layout sold in two speed grades,
  1.2 GHz (833 ps) and 1.0625 GHz (941 ps), unchanged from release 2.1;
- `dsce_1k`, its derivative for slices up to 1,024 pixels, with eight
  `fakeram7_128x64` SRAMs, sold at 1.0625 GHz, 14% smaller, with the same
  pins in the same order, the same words in the same cycles and the same
  register map, and a read-only `MAX_WIDTH` register that tells it from the
  base (specification, section Derivative dsce_1k).

![routed block](runs/routed.png)

The routed block `dsce` of release 2.1, 290.790 by 96.930 um, with the SRAM
row along the north edge in four face-to-face pairs.

![routed derivative](runs/routed_1k.png)

The routed derivative `dsce_1k`, 269.730 by 89.910 um, with its row of
128x64 SRAMs in the same order and pairs.

## Status

Release 3.0 adds the derivative `dsce_1k` beside the block of release 2.1.
The define `DSCE_1K` builds the same RTL with line buffers of 128 words,
stops a slice wider than 1,024 pixels (or with a width field of 0) at its
first pixel with `LINE_ERROR`, and adds `MAX_WIDTH` at 0x02C. Without the
define the RTL synthesizes to the netlist of release 2.1 (SHA-256
`bd154c613731`), and `make BLOCK=dsce` (the default) rebuilds the 2.1 layout
with the same final DEF, `77da03642935` at `THREADS=8`, so its two sign-off
runs of release 2.1 stand for it (`runs/signoff_pass_1200.txt`,
`runs/signoff_pass_941.txt`).

The derivative's layout, built from commit `3cc2762` with `BLOCK=dsce_1k`
(its layout stages pinned at 6 threads, final DEF SHA-256 `d7b0aa5771ac`),
is signed off at 941 ps: `signoff run signoff/dsce_1k.toml --record` ended
in `SIGNOFF PASS dsce_1k: 30 passed` (`runs/signoff_pass_1k.txt`), with the
die-area goal of its frozen outline, 24,251.4 um2. Its own checks are those
of the base with the loop rule at 941 ps and the pin check on edge and
order (`make BLOCK=dsce_1k own-checks`, section Targets and results).

With the release bars, `make signoff SIGNOFF_FLAGS=--release THREADS=8` in a
fresh clone of `264d136` with an empty `build/` rebuilt both final DEFs
(`77da03642935` and `d7b0aa5771ac`) and ended in `SIGNOFF PASS dsce_1200: 30
passed`, `own checks: passed`, `SIGNOFF PASS dsce: 30 passed`, `SIGNOFF PASS
dsce_1k: 30 passed` and `own checks: passed`, in 7,647 s
(`runs/release.rst`). `signoff lock` finds the locked files unchanged (`LOCK
PASS`). `bash .ci/run` in a fresh clone of `ca94ca0` with an empty `HOME`
passed in 27 minutes, with the derivative's function checks in it on 4
jobs (Open points).

Release 2.1, the base, recovers power from the 2.0 block without a change
that the chip sees: SRAM and register clock gates, spare flops on gated
clock nets, SRAM gates clocked ahead for hold, and a leakage stage after
routing (specification, section Power). Both grades passed with the power
goals of 2.1, and one target of 2.1 stands in `signoff/pending`: leakage at
80% of 2.0's on the whole figure, which the SRAM views' own leakage alone
exceeds (Open points). The clean-checkout release runs of 2.1 and 3.0 are
in `runs/release.rst`.

The locked bench of release 1.2 passes unchanged on both blocks: the same
words in the same cycles, latency 24, one block every 32 cycles, the same
register map. On `dsce_1k` it runs through a shell named `dsce`, with every
run whose slices fit in 1,024 pixels (all but `width2048` and `link`), and
the derivative's own bench adds slices of 1,024 pixels at both bit rates,
widths 64 and 1,016, slices too wide and the slices after them, widths
written during a slice, core resets and `MAX_WIDTH` (`tb/README.rst`,
section Derivative dsce_1k). Releases 1.0 to 2.1 are rebuilt from their own
commits (Release below).

Figures that rest on the SRAM's typical-only Liberty view (paths into and out
of the SRAMs, power and IR drop) are estimates. The view charges its clock
energy at every edge whatever the enable, so the saving from the SRAM clock
gates is an upper bound for a real macro.

## Targets and results

Figures of the whole sign-off runs and of the project's own checks and
reports. `dsce` is the release 2.1 layout (final DEF SHA-256
`77da03642935`, built from `fed56da` and rebuilt unchanged in release 3.0)
in both grades; `dsce_1k` is the derivative's layout (final DEF
`d7b0aa5771ac`, built from `3cc2762`), at its only period, 941 ps. The
power targets of 2.1 are release 2.1's own, set against the figures of 2.0.

| target | limit | `dsce` at 1.2 GHz | `dsce` at 1.0625 GHz | `dsce_1k` at 1.0625 GHz | run |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 30 checks | PASS, 30 checks | PASS, 30 checks | whole runs, `runs/signoff_pass_1200.txt`, `runs/signoff_pass_941.txt`, `runs/signoff_pass_1k.txt` |
| power on the workload | 49.2 mW at 1.2 GHz, 43.6 mW at 1.0625 GHz (2.1's); none set for `dsce_1k` | 43.12 mW | 38.34 mW | 38.12 mW (estimate) | `power`, `goals`, `runs/power_3_0.rst` |
| logic power (power less the macros) | 4.73 mW, 85% of 2.0's | 4.47 mW | 4.01 mW | 3.74 mW | `goals`, `runs/power_3_0.rst` |
| leakage | logic 0.1544 mW, 80% of 2.0's; whole 0.979 mW | logic 0.078 mW; whole 1.109 mW, missed (Open points) | 1.109 mW | logic 0.065 mW, whole 1.096 mW | `goals`, `signoff/pending` |
| hold buffers | at most 877, at most 84 at SRAM inputs (2.1's, held for `dsce_1k` too) | 688, 28 at SRAM inputs | the same layout | 717, 8 at SRAM inputs | `make check-hold-buffers` |
| core clock at SS | 833 ps / 941 ps | 833 ps | 941 ps | 941 ps | `sdc` |
| setup, SS, 5% OCV, 28 ps uncertainty | >= 0 | +8.9 ps | +116.9 ps | +7.0 ps | `slack` |
| hold, FF, 8 ps uncertainty | >= 0 | +9.3 ps (func and shift) | +9.3 ps | +7.2 ps | `slack` |
| die area | at most 28,186.3 um2 (outline of 1.2); `dsce_1k` its frozen outline, 24,251.5 | 28,186.27 um2, 290.790 x 96.930 um | the same | 24,251.42 um2, 269.730 x 89.910 um | `goals` |
| pins | those of 1.2; `dsce_1k` the same edges, layers and order | 201 pins and the outline equal | the same | 201 pins in the base's order | `make check-pins` |
| throughput (bench `cycles_per_block`) | 32 cycles a block | 32 | 32 | 32 | bench run `workload` |
| latency (bench `latency_cycles`) | at most 28 | 24 | 24 | 24 | bench run `workload` |
| static IR drop | under 3% per rail | 1.19% with 4.52 mW per SRAM | 1.06% with 4 mW per SRAM | 1.70% with 4 mW per SRAM | `ir` |
| layers | M1 to M7 | signals M2 to M7, grid to M7 | the same | the same | `routing` |
| DRC, LVS, router check | clean | 0, pass, 0 | the same | 0, pass, 0 | `drc`, `lvs`, `routing` |
| SLVT share of cells | at most 32% | 5.9% | the same layout | 6.1% | `make own-checks` |
| loop stages, each at least 65% of the period | at most 16 | 14 (s03 to s16), shortest 701.8 ps (s16): 84% of 833 ps, 75% of 941 ps | the same | 14, shortest 805.9 ps (s12): 86% of 941 ps | `make own-checks`, `runs/stage_timing.rst` |
| starting utilization, outline | 53% at RTL freeze, exactly 3:1 | 52.9% at freeze | the same | 52.9% at its own freeze | `make own-checks`, `runs/floorplan_1k.rst` |
| scan | 8 chains within one flop | 1,529 flops in each chain, shifted through | the same | 1,529 in two chains and 1,528 in six, shifted through | `make own-checks` |
| spare cells within reach | no point of the rows over 20 um from a group | 58 groups, 986 cells, worst point 19.2 um, all free | the same | 60 groups, 1,020 cells, worst point 19.2 um, all free | `make check-spares` |
| coverage, lines and branches | 90% | 99.8%, 99.6% | the same | 99.8%, 99.6%; 99.7%, 99.3% by the bench of record alone | `coverage` |
| mutants | 85% all, 70% control | 97%, 95% | the same | 97%, 95%; 93%, 90% by the bench of record alone | `mutants` |
| clock slew at registers, port skew | 60 ps; 5% of the period | 33.0 ps; 17.4 ps at SS (bound 41.7) | 33.0 ps | 32.0 ps; 15.6 ps at SS (bound 47.1) | `clocks` |
| clock skew among `clk` registers | (no limit) | 107 ps | the same | 112 ps | `clocks` |
| placed cells | about 50,000 planned | 73,673 (986 spares) | the same | 67,247 (1,020 spares) | `placement` |

The planned size of 50,000 placed cells was corrected after the first
synthesis (`runs/first_synthesis.rst`); the RTL of 2.1 synthesizes to
60,809 cells with 12,206 registers at 833 ps, and that of `dsce_1k` to
57,603 cells with 12,205 registers at 941 ps.

## Open points and known weaknesses

Of `dsce_1k`:

- Setup holds by 7.0 ps at SS and hold by 7.2 ps at FF. The derivative is
  synthesized at its only period, 941 ps, which sizes less than the base's
  833 ps, so its paths keep little margin (the base has 116.9 ps at
  941 ps). Paths into and out of the SRAMs rest on the typical view with a
  10% derate, and the 128x64 view carries the same tables as the 256x64
  one, so its SRAM timing and power are estimates.
- The derivative's own bench and the base's second bench run on it as
  extra benches, which the sign-off does not count at a release. Their
  cases of wide slices and `MAX_WIDTH` are judged at a release through the
  planted faults of `signoff/dsce_1k_bench.toml`, each of which runs the
  own bench in the project's simulator and must pass on the clean copy
  (design review, R50). By the bench of record alone the default draw
  catches 28 of 30 and 18 of 20 mutants, and coverage is 99.7% of lines
  and 99.3% of branches. The draw of seed 2 passes with both extra benches
  but catches 25 of 30 by the bench of record alone, under the release bar
  of 85%; its survivors are those of the base's draws (`tb/README.rst`,
  Survivors and Limits), a clock gate's test enable, which shows only in
  scan mode, and a stuck term of the rate headroom in mode selection.
- Two survivors of the base's draws are reached only by runs `width2048`
  and `link`, whose slices the derivative does not take, so no run of
  `dsce_1k` reaches them (`tb/README.rst`, Limits).
- The hold-buffer check holds the derivative to the counts of 2.1 (877
  and 84), since no target of its own was set.
- The unit proofs against 2.1 cover the register block, the input unit,
  and block forming and reconstruction with the SRAM wrapper
  (`runs/unit_proofs_3_0.rst`). The top module, which only takes the name
  `dsce_1k`, and the path from the input unit to reconstruction as a whole
  are not proved; the proofs drop the RTL's assertions, so the range check
  `access_in_range` is asserted in the miters instead.
- The RTL of the two blocks cannot be compiled into one simulation, since
  the define gives the same module names other contents.
- The 15 um SRAM channel of the base was kept from the channel arithmetic
  and the congestion map (`runs/layout_1k.rst`); no other width was tried.
- One of four clean-clone runs of `bash .ci/run` failed in the sign-off's
  mutation check of `dsce_1k`, whose first bench script could not start
  (`Text file busy`), a race of the sign-off's own runner when a script is
  started while another process still holds it open. The check is not
  changed; `make function` runs the derivative's checks on 4 jobs instead
  of 8, which makes such a race less likely but does not rule it out.

Of `dsce`:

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
  release.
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

| | 1.0 | 1.1 | 1.2 | 2.0 | 2.1 | 3.0 |
|---|---|---|---|---|---|
| grade | 1.0625 GHz | 1.0625 GHz | 1.0625 GHz | 1.2 GHz and 1.0625 GHz from one layout | 1.2 GHz and 1.0625 GHz from one layout | `dsce`: 1.2 GHz and 1.0625 GHz from one layout; `dsce_1k`: 1.0625 GHz |
| layout | built from `6c19eb0` | built from `367b2e1` (final DEF `212fe8f90612`) | the 1.1 layout changed in metal by the stage of `ea83afc` (final DEF `b6e1e1c5a436`) | built from `366a01b` (final DEF `9ba0d09591e4`) | built from `fed56da` (final DEF `77da03642935`) | `dsce`: the 2.1 layout, rebuilt unchanged (final DEF `77da03642935`); `dsce_1k`: built from `3cc2762` (final DEF `d7b0aa5771ac`) |
| change | closure at the frozen outline, hand-off package | spare cells in the base layers | `STATUS` bit 2 from spare cells, metal only | RTL restructured for 833 ps within the same schedule; 1.2 folded into the sources; spare flops on leaf buffers of their own; ECO margin 10 ps for hold | SRAM and register clock gates; spare flops on gated leaves; SRAM gates clocked ahead for hold; leakage recovery after routing | the derivative `dsce_1k` under the define `DSCE_1K`: 128x64 line buffers, slices up to 1,024 pixels, `MAX_WIDTH`; the flow and own checks for either block; the spare check follows each spare flop's clock |
| sign-off | `SIGNOFF PASS dsce: 30 passed` | `SIGNOFF PASS dsce: 30 passed` | `SIGNOFF PASS dsce-eco: 30 passed` | `SIGNOFF PASS dsce_1200: 30 passed`; `SIGNOFF PASS dsce: 30 passed` | `SIGNOFF PASS dsce_1200: 30 passed`; `SIGNOFF PASS dsce: 30 passed` | `SIGNOFF PASS dsce_1200: 30 passed`; `SIGNOFF PASS dsce: 30 passed`; `SIGNOFF PASS dsce_1k: 30 passed` |
| rebuild | `git checkout 3ecdc15`, then `make signoff SIGNOFF_FLAGS=--release THREADS=8` | `git checkout 7d46f20`, then the same | `git checkout a78edc5`, then the same, which builds 1.1 and makes the 1.2 change on it | `git checkout b90340f`, then the same | `git checkout 1c913db`, then the same | `make signoff SIGNOFF_FLAGS=--release THREADS=8` on main |
| clean-checkout release run | 2,511 s, PASS | 2,009 s, PASS | 5,637 s, both PASS | 5,023 s, both PASS, the same final DEF | 4,195 s, both PASS, the same final DEF | 7,647 s, all three PASS, the same final DEFs of both blocks |
| records | `runs/release.rst`, `runs/frozen_outline.rst` | `runs/release.rst`, `runs/spares.rst` | `runs/release.rst`, `runs/metal_eco.rst` | `runs/trial_1200.rst`, `runs/closure_1200.rst`, `runs/release.rst` | `runs/power_baseline.rst`, `runs/clock_plan_2_1.rst`, `runs/leakage_2_1.rst`, `runs/closure_2_1.rst`, `runs/power_2_1.rst`, `runs/release.rst` | `runs/floorplan_1k.rst`, `runs/layout_1k.rst`, `runs/own_checks_1k.rst`, `runs/unit_proofs_3_0.rst`, `runs/power_3_0.rst`, `runs/release.rst` |

The commits of 1.0 to 2.1 in the table are those whose clean-checkout runs
are recorded in `runs/release.rst`; the commits after each of them change
only records and documents. Their sign-off configurations read the locked
limits of their time.

Closed in release 3.0: the derivative `dsce_1k` from the same RTL under one
define, with the base's netlist and final DEF unchanged; its plan in the
specification (section Derivative dsce_1k) and the review of it (design
review, R47 to R55), each finding fixed and covered; the model's widest
slice, the derivative's own bench, its extra benches and planted faults,
coverage and mutants judged as for the base; the unit proofs of the changed
units against 2.1 (`make unit-proofs-3.0`); the flow for either block from
the same scripts with the frozen outline as an input, the derivative's
layout, whole sign-off with the die-area goal and own checks; its hand-off
package and committed views; the power of both blocks at 941 ps by class;
the spare check that follows each spare flop's clock to its gate (design
review, R46); and the mutant draws of seeds 2 and 3 repeated on the present
RTL, with each survivor given a case or listed.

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
| `rtl/` | SystemVerilog, one module per file, top `dsce`, or `dsce_1k` under the define `DSCE_1K` |
| `designs/` | the design file of the derivative `dsce_1k` (the base's is `design.json`) |
| `tb/` | self-checking top-level testbench of record and its register checker |
| `model/` | bit-exact reference model and the vector generator |
| `tests/` | model tests, the tests of the project's own checks and the second bench of the same top; `tests/cases/` holds the generated bench vectors, in `faults/` the planted faults that the sign-off puts back, in `stages/` and `cell_growth/` the bad inputs that the project's reports are seen to fail on, and in `spares/` the small layout of the spare check |
| `verif/` | `models/`: the simulation model of the 128x64 SRAM, which the kit lacks; `units/`: proofs that the units restructured for the 1.2 GHz grade keep the ports of release 1.2 cycle for cycle (`make unit-proofs`, outside CI; record in `runs/unit_proofs.rst`), that the units gated in release 2.1 keep the ports of release 2.0 (`make unit-proofs-2.1`, outside CI; record in `runs/unit_proofs_2_1.rst`), and that the units the derivative changes keep those of release 2.1 at widths up to 1,024 (`make unit-proofs-3.0`, outside CI; record in `runs/unit_proofs_3_0.rst`) |
| `views/` | abstract and timing models of the final layout, written by `make views`; the derivative's in `views/dsce_1k/`; the 1.2 abstract, which the pin check compares with, in `views/1.2/` |
| `constraints/` | SDC for modes `func` and `shift`; the core period is 833 ps unless `CORE_PERIOD` is set |
| `flow/` | the settings of each block (`flow/blocks/`), floorplan (with the SRAM and pin positions in Python), scan, power grid, placement, copies, spare cells (positions in Python), clock tree and scan reorder, route, ECO (list in Python), finish, GDS, report and picture scripts |
| `tools/` | everything that names a particular tool: make include, synthesis script, equivalence job, hooks, versions |
| `signoff/` | the sign-off configurations of the base's layout, shared by the 1.2 GHz grade (`dsce_1200.toml`) and the 1.0625 GHz grade (`dsce.toml`), and of the derivative (`dsce_1k.toml`), the locked limits of each, the ports, crossings and planted faults that both blocks share (`dsce_common.toml`), and `pending`, the open items of the project's own checks and targets |
| `scripts/` | the project's own checks and the scripts of its reports and hand-off package |
| `runs/` | run table, records and sign-off excerpts |

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the model tests
and the tests of the project's own scripts, the sign-off function checks of
the 1.2 GHz grade and of `dsce_1k` (`lock`, `design`, `bench`, `coverage`,
`mutants`), the base's flow through placement with its floorplan and scan
check, equivalence of the placed netlist against the RTL, and the early
sign-off run on the placed design. The flow builds the block that `BLOCK`
names (`dsce` by default, or `dsce_1k` into `build/flow_1k`), with the
settings of `flow/blocks/BLOCK.tcl`. `make signoff THREADS=8` rebuilds both
layouts to GDS and runs, one at a time, the whole sign-off of the 1.2 GHz
grade, the base's own checks (scan shift, X after reset, targets at 833 ps
and at 941 ps, hold buffers, equivalence of the final netlist, spare cells,
pins against release 1.2), the whole sign-off of the 1.0625 GHz grade on
the same layout, the whole sign-off of `dsce_1k` and its own checks (the
same, with the targets at 941 ps and the pins on the base's edges and
order); `make signoff SIGNOFF_FLAGS=--release` applies the release bars. An
own check that fails while `signoff/pending` lists it stays open there. The
layout depends on the thread count, so a rebuild that is to match the
recorded one uses `THREADS=8`; the derivative pins its layout stages at 6
threads. `make handoff` builds the hand-off packages of both blocks for chip
integration (`doc/integration.rst`; `make BLOCK=dsce_1k handoff-block`
builds one). `make
views` copies the abstract and the timing models into `views/` (or
`views/dsce_1k/`), and the sign-off fails when the committed ones differ
from a fresh build. `make unit-proofs`, `make unit-proofs-2.1` and `make
unit-proofs-3.0` run the unit proofs against the RTL of releases 1.2, 2.0
and 2.1, all outside CI.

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
