Own checks
==========

The sign-off command judges most of the block. Eight checks of the project
cover what it does not measure: a shift of every scan chain in a simulation
of the netlist, a four-state simulation that looks for X on the control
outputs after reset, a check of the targets of the specification, section
Targets, that no sign-off item holds (``make check-targets``), the same
check with the loop stages timed at the 941 ps of the 1.0625 GHz grade
(``make check-targets-941``), the hold buffers of the layout against the
targets of release 2.1, at most 877 in all and 84 at SRAM inputs (``make
check-hold-buffers``), a proof that the final routed netlist equals the RTL
(``make equivalence-final``, described with the other proofs in
``tools/README.rst``), a check of the spare cells against the floorplan
chapter, section Spare cells (``make check-spares``), and a comparison of
the abstract's pins with those of release 1.2 (``make check-pins``).
``make own-checks`` runs them all. Each check runs even after another has
failed, and the last line names the failing ones.

A miss that is known stands in ``signoff/pending`` under the check's name,
with its figure and cause. A listed check that fails is reported as open
and does not fail ``make own-checks``, and a listed check that passes
fails it, so that its row is removed.

``make signoff`` takes the blocks one at a time. For ``dsce`` it rebuilds
the layout through the final stage of the back end (targets ``finish`` and
``gds``), runs the sign-off command on ``signoff/dsce_1200.toml`` (the
1.2 GHz grade), then the own checks, then the sign-off command on
``signoff/dsce.toml`` (the 1.0625 GHz grade, on the same layout). For
``dsce_1k`` it rebuilds the derivative's layout, runs the sign-off command on
``signoff/dsce_1k.toml`` and then the derivative's own checks. It fails if
any of them fails, and a failure does not stop the runs behind it.

``make BLOCK=dsce_1k own-checks`` runs the checks on the derivative. The
target check times the loop stages at its own period, 941 ps, the hold
buffers are held to the counts of release 2.1, the pin check compares edge,
layer, direction and order with the base's abstract under the name
``dsce_1k`` (``make check-pins-selftest`` shows it failing on two swapped
pins), and its rows in ``signoff/pending`` carry its name, as in
``dsce_1k/check-pins``.

Every output is written under ``build/own/`` (``build/own_1k/`` for the
derivative). The netlist and the stage
table are written again from the database on every run. They do not depend
on the flow's files, so the checks never start a flow stage.

Inputs
------

The layout under check is the final database of the back end once it exists,
and the placed database until then. Each input can be set on the make
command line.

=================  ==========================================  ==========================================
variable           default                                     used by
=================  ==========================================  ==========================================
``CHECK_DB``       the database in ``build/flow/finish/`` if   netlist, stage table
                   present, else ``build/flow/place/
                   dsce_placed.odb``
``CHECK_DEF``      ``CHECK_DB`` with ``.def``                  outline, threshold mix
``CHECK_SPEF``     ``CHECK_DB`` with ``.spef``, if present     stage table
``CHECK_CLOCKS``   ``ideal`` for the placed database, else     stage table
                   ``propagated``
``CHECK_NETLIST``  ``build/own/netlist/dsce.v``, written       scan shift, netlist X check
                   from ``CHECK_DB`` by the layout tool
``CHECK_STAGES``   ``build/own/stages/stages.rpt``, written    target check
                   by ``flow/report_stages.tcl``
``XCHECK_RTL``     the RTL of the build                        RTL X check
``OWN_SEED``       1                                           random scan patterns
=================  ==========================================  ==========================================

Scan shift
----------

``make scan-shift`` traces the chains in the netlist and then shifts them
in a simulation.

``scripts/scan_shift/chains.py`` follows each chain from ``scan_in[i]``
through the ``SI`` pins of the SDFH flops, the lockup latch and any buffers
or inverters to the AND gate that ``scan_en`` holds, and from there to
``scan_out[i]``. It counts the flops and the inversions of each chain. Every
SDFH inverts, because its only output is ``QN``, and every inverter on the
way counts as well. It writes the length and output polarity of each chain
as arguments for the testbench.

``scripts/scan_shift/cell_models.py`` writes a Verilog model of every cell
master that the netlist uses. Combinational cells are built from the
``function`` of their output pins in the slow Liberty files of the kit, and
flops and latches from their ``ff`` and ``latch`` groups. The clock gate and
the SRAM are written by hand. Gates have no delay, and flops, latches and the
SRAM change their outputs 50 ps after their clock, so that a flop behind more
clock buffers or gates than its neighbour still takes the old value.

The testbench ``scripts/scan_shift/scan_shift_tb.sv`` runs in mode shift:
``scan_en`` is 1 and both clocks have a period of 10 ns. ``cfg_clk`` rises
2 ns after ``clk``, so a chain that passes from ``clk`` to ``cfg_clk`` flops
without the lockup latch loses one bit there. Every flop starts at X. A
random pattern of 256 bits enters each chain after its flush, one bit a
cycle on the falling edge of ``clk``, and ``scan_out[i]`` is compared on the
falling edge after rising edge ``L + k`` with bit ``k`` of the pattern,
inverted where the chain inverts, where ``L`` is the length of the chain.

The check fails when:

* a chain breaks, loops, or ends anywhere but ``scan_out[i]``;
* a scan flop is on no chain, unless it is a spare flop (``spare_*_flop*``)
  whose ``SE`` and ``SI`` are driven by a tie-low cell;
* two chains differ in length by more than one flop;
* a chain enters the ``cfg_clk`` flops without a lockup latch, or the latch
  is clocked by anything but ``clk``;
* any compared bit of ``scan_out`` is wrong or X;
* the simulation exits with an error, gives no ``SCAN PASS`` line or runs
  longer than 900 s.

Spare cells
-----------

``scripts/check_spares.py`` reads the final DEF and holds it to the spare
plan in ``scripts/spare_plan.toml``. The plan table names the blocks laid
out from it (``dsce`` and ``dsce_1k``), and a DEF whose ``DESIGN`` is not
listed fails. Every figure and name below is the table's, so a block with
another plan gets a table of its own and the script is unchanged.

The check fails when a group lacks a role of the specification's table or
has a cell of the wrong master, when any other cell is named ``spare_*``,
when a spare input is on another net than its group's tie-low net or that
net reaches outside the group, when a gate or tie-high output is connected,
when a flop's clock is open, or when a point of the standard-cell rows lies
more than 20 um (Manhattan) from the mean of a group's cell centres. The
four extra groups must lie within 15 um of the median of the register
block's and bridge's instances and within 30 um of rate control's.

The spare flops' clock is followed through the layout, with each cell's
output pins taken from the kit's LEF files. Both flops of a group must hang
on the group's own ``BUFx2_ASAP7_75t_L``, named ``clock_<group>``, which
drives nothing else. While the flops are free, the net on that buffer's
input must be a gated leaf of ``clk``, which is the net that the clock stage
chooses:

* it is driven by a tree buffer (``BUF*``), not by a clock gate itself;
* it clocks at least one register of the design (an ``SDFH*`` that is no
  spare);
* the walk from it through tree buffers (``A`` to ``Y``) and clock gates
  (``ICG*``, ``CLK`` to ``GCLK``) reaches the port ``clk`` and passes at
  least one clock gate.

Once a fix takes a flop of the group (``--used`` below), the buffer may
also be fed from a free-running leaf, or from a leaf of ``cfg_clk``, since
the fix joins it to the clock net of the register that the flop stands for.
A walk that meets any other cell, a net without a driver, a net with two
drivers or a master missing from the LEF files fails. A buffer named
``clock_spare_*`` without its group fails too.

The check prints the figures of the groups, then one line for each group's
buffer with the leaf, the tree buffer that drives it and the clock gate
behind it. It also writes ``runs/spare_groups.rst``, the count of each spare
cell, the place of every group and the leaf and gate that clock its flops,
which the hand-off package carries. ``SPARE_SUMMARY`` sets another path for
that table, for a derivative built into another flow folder.

After a metal-only change, ``--used`` gives the check a list of the spares
that the change took into the logic, as JSON with the ``flop`` and the other
``cells``. Each of those must have every pin connected and none on its tie
net, and every other spare is held to the rules above. The check then also
prints the count of used and free cells of each master.

Pins
----

``make check-pins`` compares the abstract of the layout
(``build/handoff/models/dsce.lef``, written by the hand-off step) with the
abstract of release 1.2 in ``views/1.2/dsce.lef``, which the chip floorplan
was made from. Every pin must exist in both with the same direction, use,
layers and shapes, and the macro size must be the same. The check prints each
difference and fails on any; an abstract without a size or pins fails too.
``tests/test_check_pins.py`` shows it failing on a pin moved by one track and
on a missing pin.

X after reset
-------------

``make reset-xcheck`` runs the testbench ``scripts/reset_xcheck/
reset_xcheck_tb.sv`` twice in the simulator, which is four-state: on the RTL
with the simulation models of ``tb/models/``, and on the netlist with the
cell models of the scan shift.

Both resets are low from time zero, with the clocks of the main testbench
(941 ps and 5 ns, ``cfg_clk`` starting 1.37 ns late). ``rst_n`` is released
after 8 ``clk`` edges and ``cfg_rst_n`` after 5 ``cfg_clk`` edges, and the
inputs stay idle at zero for 100 cycles. The settings of
``tests/cases/small_a.mem`` are then written through the register port and
its pixels are played at their offsets. ``STATUS`` is read once the resets
have ended, before the settings. The testbench waits for the slice-end word,
idles for another 100 cycles and reads ``BLOCK_COUNT`` and ``STATUS``.

``bs_valid``, ``bs_slice_end`` and ``scan_out`` are sampled on every falling
edge of ``clk`` from edge 3, where the core reset held from time zero has
acted. ``cfg_ack`` is sampled on every falling edge of ``cfg_clk`` from
edge 3 of that clock. The check fails when:

* any of these outputs is X or Z in a sample;
* the number of words or slice ends differs from the case file, a word
  differs from its vector, or ``BLOCK_COUNT`` does not read 8;
* either read of ``STATUS`` is not exactly 0, which also catches a status
  bit held by a flop without a reset pin that leaves reset as X;
* ``cfg_ack`` does not rise or fall within 50 ``cfg_clk`` cycles;
* the simulation exits with an error, gives no ``XCHECK PASS`` line or runs
  longer than 900 s.

The words are compared only in their order, not in their cycle, which the
main testbench checks.

Targets
-------

``make check-targets`` runs ``scripts/check_targets.py``, which reads the
stage table, the DEF of the layout under check, the outline, the synthesized
area and the latency figure.

======================  ==============================  =======================================
target                  limit                           source
======================  ==============================  =======================================
outline                 width exactly 3 times height    ``DIEAREA`` of the DEF, in database
                                                        units, and equal to ``flow/outline.tcl``
SLVT share              at most 32 % of cells           DEF, cells of the kit's three
                                                        thresholds without taps, fill and decap
starting utilization    53 % when rounded               the scan-flop cell area and SRAM area
                                                        that ``flow/outline.tcl`` was sized
                                                        from at RTL freeze, over its core; the
                                                        present netlist's figure from
                                                        ``area.json`` is reported beside it
stage slack             at least 0 in every row         stage table
loop stage delay        at least 65 % of the period     stage table, worst path of each loop
                        that the table was timed at     stage
                        (541.5 ps at 833 ps)
loop stage count        at most 16                      stage table
latency                 at most 28 cycles               ``bench_max_latency_cycles`` of
                                                        ``build/signoff/dsce_1200/report.json``,
                                                        else the ``FIGURE latency_cycles`` lines
                                                        of the bench log
clone report            present                         ``runs/clones.rst``, required once the
                                                        layout under check is the final one
======================  ==============================  =======================================

``flow/report_stages.tcl`` loads the database with the slow libraries and
the functional constraints, reads the parasitics of ``CHECK_SPEF`` or else
estimates the wires from the placement, and writes one row for each stage
and unit. Its first line names the check, the corner, the clocks, the period,
the database and the parasitics, and the target check refuses a table that
is not a setup table at SS. The same script, run at SS and at FF in two
sessions by ``make stage-timing``, also gives the per-stage timing table of
the hand-off, ``runs/stage_timing.rst``. Clocks are ideal on the placed database and propagated on any
later one. A register belongs to stage ``NN`` when its name carries ``_sNN_``, and
a row gives the worst path into the ``D`` pins of that stage's registers in
that unit: its slack and its delay, which is the data arrival less the clock
latency at the launching register.

The loop is stage s03 to s12 of the four trials, s13 and s14 of mode select
and s16 of the reconstruction. The worst path of a loop stage is the row of
least slack among these units, and its delay must reach 65 % of the period.
The stage count runs from the first loop stage to the last, s03 to s16, and
so includes cycle 15, in which the reconstruction mux has no register.

The check fails on any target out of its limit, and also when a file is
missing, when the stage table lists no loop register for a loop stage, or
when no source gives a latency figure.

Results on the final layout
---------------------------

All eight checks pass on the layout of release 2.1 built from commit
``fed56da`` (final DEF SHA-256 ``77da03642935``, 73,673 placed cells), run
by ``make own-checks`` after the recorded whole sign-off run of the 1.2 GHz
grade, whose latency figure the target checks read. The run listed
``check-targets-941`` in ``signoff/pending`` from release 2.0, and the
check passed, so the run failed on that row alone, which was then removed.

=====  =====  ==========  ===========  ===================================
chain  flops  inversions  scan_out     lockup latch
=====  =====  ==========  ===========  ===================================
0      1,529  1,579       inverted     ``scan_lockup_0``, then 65 cfg_clk
                                       flops
1      1,529  1,711       inverted
2      1,529  1,671       inverted
3      1,529  1,605       inverted
4      1,529  1,627       inverted
5      1,529  1,617       inverted
6      1,529  1,691       inverted
7      1,529  1,867       inverted
=====  =====  ==========  ===========  ===================================

The 116 spare flops stand outside the chains with ``SE`` and ``SI`` tied
low. The X check passed on both runs. The target checks gave:

====================================  =====================================
target                                value
====================================  =====================================
outline                               290.790 x 96.930 um
SLVT share                            5.9 % of 73,673 cells
starting utilization at RTL freeze    52.9 %
worst stage slack at SS               11.0 ps at 833 ps, 119.0 ps at
                                      941 ps (s12, ``u_trial_bp``)
least loop stage delay                701.8 ps (s16, ``u_recon``), 84 % of
                                      833 ps and 75 % of 941 ps
loop stage count                      14 (s03 to s16)
latency                               24 cycles
clone report                          present
hold buffers                          688 in all, 28 at SRAM inputs
====================================  =====================================

The least loop stage delay rose from 599.1 ps in release 2.0, because the
leakage stage moved most cells of the loop to slower thresholds where
their paths had room, so the loop rule now holds at the 1.0625 GHz grade's
period too. The proof of the final netlist ended with exit 0 in both jobs,
in 37 s and 3 s. The spare check found 58 groups, 986 cells and
116.7 um2, with the worst point of the rows 19.2 um from a group. The pin
check found the 201 pins and the outline equal to those of release 1.2.

The spare check of release 3.0, which also follows the spare flops' clock,
passes on the same final DEF::

   spares: 58 groups, 986 cells, 116.7 um2, worst point 19.2 um from a group at (96.08, 32.00) um
   spare clocks: 116 flops on 58 buffers, fed from 55 leaves behind 27 clock gates, 0 free-running
     clock_spare_g00 fed from clknet_leaf_1__012752_ (clkbuf_leaf_1__012752_, behind u_rate_control.u_cg_s03.u_icg, port clk)

Three pairs of groups share a leaf. The gates behind the 58 buffers belong
to ten units:

=======================  =======
unit                     buffers
=======================  =======
``u_trial_bp``           12
``u_trial_transform``    12
``u_recon``              9
``u_trial_pattern``      6
``u_block_former``       5
``u_rate_control``       4
``u_regs``               3
``u_packer``             3
``u_entropy``            2
``u_input``              2
=======================  =======


On the layout of release 2.0 the two checks of release 2.1 fail:
``check-targets-941`` on s16 at 599.1 ps, 64 % of 941 ps, and
``check-hold-buffers`` on 1,495 buffers in all and 283 at SRAM inputs.

Seen to fail
------------

Each check was seen to fail on a bad copy of its input. The doctored stage
table is kept in ``tests/cases/stages/`` and fails the target check in the
model tests (``tests/test_check_targets.py``) on every run. The spare check's
bad layouts are edits of the small layout in ``tests/cases/spares/``
(``tests/test_check_spares.py``: a group removed, a gate output or input on
a functional net, a missing role, an unknown ``spare_`` cell, a flop in a
scan chain and more). Two of them are kept as files beside it:
``free_running_leaf.def`` feeds the buffer of ``spare_g01`` from a
free-running leaf, and ``no_clock_buffer.def`` hangs that group's flops on
the gated leaf without their buffer. The other clock faults are edits made
by the tests: a buffer fed from a gate's own output, from the root net,
from a leaf of ``cfg_clk`` or from a logic net, a tree that stops at a
register, a buffer that also clocks a register, a flop on another group's
buffer, a buffer of the wrong master or with an open input, and a clock net
with two drivers. The chain trace's bad inputs are small netlists written by
``tests/test_scan_chains.py`` (a spare flop with a live scan enable, a
register on no chain). Both run with the model tests. The other bad
inputs were kept in the build folder and not in the repository.

=======================================  ================  ==================================================
bad input                                check             first message
=======================================  ================  ==================================================
``SI`` of one flop of chain 7 left       chain trace       ``chain 7 breaks after u_trial_bp.sad_s03_q[41]``
open                                                       ``$_DFF_P_``
the same netlist, chain table of the     shift simulation  ``chain 7 bit 0: scan_out x, expected 1``
good one
lockup latch replaced by a buffer        chain trace       ``chain 0 enters the cfg_clk flops without a``
                                                           ``lockup latch``
the same netlist, chain table of the     shift simulation  ``chain 0 bit 0: scan_out 0, expected 1``
good one                                                   (127 bits wrong)
chain 3 given one flop less, chain 5     shift simulation  ``chain 3 bit 0: scan_out 0, expected 1``
the wrong polarity
reset of ``bs_valid_q`` removed from     RTL X check       ``clk edge 3: bs_valid x`` (8 samples)
the packer
``D`` of the ``bs_valid`` flop left      netlist X check   ``clk edge 3: bs_valid x`` (1,009 samples)
open in the netlist
s16 delay set to 600.0 ps and one        target check      ``loop stage s16 worst path 600.0 ps (64%,``
s05 slack to -3.0 ps in the stage                          ``u_recon)``, ``worst stage slack at SS -3.0 ps``
table
die 1 nm wider                           target check      ``outline 290.791 x 96.930 um``
every RVT cell renamed SLVT, scan cell   target check      ``SLVT share 76.1%``, ``starting``
area raised by 600 um2                                     ``utilization 54.9 %``
stage table and latency source missing,  target check      ``No such file``, ``no latency figure``,
clone report required                                      ``clones.rst is missing``
=======================================  ================  ==================================================

The spare check's ``--used`` option fails on its own bad inputs in the model
tests: a used spare left on its tie net or with an open output, a listed
cell that is no spare, and an unreadable list.

Limits
------

* The shift simulation has no delays, so hold and setup in shift are left to
  the timing of mode shift. The lockup latch is shown to work for
  ``cfg_clk`` 2 ns late only.
* The cell models come from the Liberty functions, not from the kit's own
  simulation models, and a gate with an X input gives X wherever Verilog's
  operators do.
* The X check covers one slice with idle inputs before and after it. X in
  ``bs_data`` and ``cfg_rdata`` is not judged, apart from the compared words.
* The latency is read from the last sign-off report, which can be older than
  the layout under check when ``make own-checks`` runs alone.
* The starting utilization is that of the present netlist in the fixed
  outline, so it moves with synthesis while the outline does not.
* The clone report is only checked for presence.
* The latency figure is that of the last block of the ``workload`` run.
  That every block has the same latency rests on the bench's comparison of
  the cycle of every word with the model (runs ``workload`` and ``noisy``),
  not on a figure for each block.
