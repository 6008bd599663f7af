Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below was fixed in the plan
or answered, and each names the test or run that would fail if the fault came
back. Bench runs are those of the top-level testbench (``+test=NAME``).
Findings R11 to R14 came later, from reading the plan against the
requirements once more, and each was then run on the design as it stood.

Findings R15 onward came from reading the requirements of release 1.2, the
interface change, the RTL patch and the ECO plan before the bench patch and
the layout change were final. Each was worked through the 1.1 RTL with the
RTL patch applied, or through the 1.1 netlist, and the last column names the
test or run of release 1.2 that covers it. Release 1.2 has since been folded
into the sources. The patched RTL and bench that these findings name are now
the design and its bench. The two new faults of R22 stand in the design's
own sign-off configuration beside ``status_write_wins``, which now acts on
bits 0 and 1 of the three-bit register. What the findings say of the 1.2
layout is kept in the run record Release 1.2: the metal-only change.

Findings R29 onward came from reading the requirements of release 2.0, the
chapter Pipeline and unit interfaces, section The 1.2 GHz grade, and the run
record Trial of the 1.2 GHz grade against the RTL that carries the plan out.
The RTL was read at the heads of its four branches (block prediction at
``72f8c39``, transform at ``768b6bc``, pattern and midpoint at ``f469a4e``,
mode select, rate control and color conversion at ``40bac17``), which are
merged at ``348b558``. Each changed unit was simulated beside its release 1.2
version on 16,000 random blocks of legal content, 16 cycles apart and
further, with every input random outside its hold window and with core resets
at random cycles, and no output of the unit differed in its valid cycles. The
merged RTL passed the bench and the coverage bar at 833 ps. A layout built
from it with the project's flow passed the sign-off's slack, clock and IR
checks (setup 6.8 ps at SS, hold 7.1 ps at FF, IR drop 2.13% on the worst
rail, SLVT 22.2%). The findings below are what remained, each with the test
or run that would fail if the fault came back.

Findings R36 onward came from reading the requirements of release 2.1 and
the specification's section Power against the RTL of the SRAM wrapper at
``d959dd8``, the two units that use the SRAMs, the clock stage of the flow
and the records of release 2.0. The cycle rules were worked through the RTL
by hand, and the input unit was simulated alone to see which of its
registers change while the closing counter runs. Timing figures are read
from the kit's Liberty tables at SS with an input slew of 20 ps. No layout
was built. The gated wrapper itself holds: accepted pixels are at least 2
cycles apart and blocks at least 16, so no macro is clocked in the cycle
after a read, each read is captured at the next edge while the macro's
clock is stopped, and neither a core reset, a register-port reset nor a
random start lets the data of a stray access be used.

Findings R47 onward came from reading the requirements of release 3.0 and
the specification's section Derivative dsce_1k against the RTL at
``96e523c``, which holds the derivative's RTL (``1cdaa4f``) and the fix for
a width field of zero (``807b26b``). The bench of record passed on
``dsce_1k`` through the sign-off (10 runs, 32 cycles a block, latency 24).
A directed testbench, kept outside the repository, drove ``dsce`` and
``dsce_1k`` with the same pixels and register accesses over 25 slices, with
the wrapper assertions on. Every slice that fits in 1,024 pixels gave the
same words in the same cycles in both blocks: 1,024 pixels at 8 and at
6 bpp, 1,016, 64, 1,024 with pixels 3 cycles apart, a valid slice after
each stopped one, a width written in mid-slice (which acted at the next
slice), a core reset and a register port reset in mid-slice, and widths 8
and 56 and a height of 0 followed by a valid slice. Slices of 1,032 and
2,048 pixels and a field of zero were stopped in ``dsce_1k`` with
``LINE_ERROR`` and no word, and a stopped slice that cut a coded one short
gave that slice its closing word after edge ``e + 26``. No access reached
a word past 127, and no setting left the block hung. A trial synthesis of
``dsce_1k`` at 941 ps and a proof of its input unit against release 2.1
were also run. The rows below are what remained.

.. list-table::
   :header-rows: 1
   :widths: 5 22 9 26 26

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Pixels every 2 cycles: on a lower line blocks end 16 cycles apart, and
       a 32-cycle acceptance rule rejected every second block, so the fastest
       legal input gave 48 cycles a block.
     - serious
     - One input rule only (pixels at least 2 cycles apart). Every unit
       accepts a block every 16 cycles, the loop has at most 16 stages, and
       the recon buffer sees one read and one write per 16-cycle slot.
     - Bench run ``workload`` at 2 cycles a pixel with every word and cycle
       checked, and its figure ``cycles_per_block`` held to 32 by the locked
       goal; loop stage count in the stage table.
   * - R2
     - A slice start 2 cycles after the previous slice's last pixel: the old
       block's trials, fullness update and fields ran on the new settings.
     - serious
     - Every setting is sampled at the slice's first pixel and travels with
       the slice's blocks, and rate control and the packer are cleared by the
       new slice's first block.
     - Bench run ``b2b``: two back-to-back slices with changed width, bit
       rate, buffer size and QP shift, both checked word by word, and a
       disabled slice between.
   * - R3
     - A core reset just after an acknowledged read cleared the acknowledge
       level while the request was still high, so the access was performed
       again and ``cfg_ack`` fell and rose.
     - serious
     - The bridge's ``clk``-side handshake is reset only by ``cfg_rst_n``
       synchronized into ``clk``. ``rst_n`` resets the register file and holds
       new accesses off until the core leaves reset.
     - Bench run ``core_reset``: ``rst_n`` pulses during and just after an
       acknowledged access, with back-to-back accesses checked for repeats
       and losses.
   * - R4
     - Flat content at 8 bpp codes about 10 bits a block against 128
       drained, so the fullness crossed zero within the first block row.
     - serious
     - Rate control appends zero stuffing, split over the first and last
       fields, to keep the fullness at or above its lower limit. It is
       counted in the rate, the fullness and the field limit, and never
       exceeds 123 bits.
     - Bench run ``flat`` (initial fullness 32, the least allowed, stuffing
       from the first block) checked word by word; the model's tests hold
       the fullness within its limits on every case.
   * - R5
     - Reset statements ignored the synchronizer's two-cycle lag:
       ``bs_valid`` stayed high two cycles after ``rst_n`` fell, and a slice
       start just after ``rst_n`` rose landed in reset.
     - serious
     - Port behaviour is specified in edges from both reset edges (chapter
       Interface, section Resets).
     - Bench runs ``core_reset`` and ``cfg_reset``: each reset alone, with a
       pixel, a slice start and a register access in the first cycle after
       each reset ends.
   * - R6
     - The latency was counted at a block's first chunk, so a noisy block's
       last bits entered the packer past cycle 28 and at a different cycle
       for each block.
     - serious
     - Eight fields in fixed slots for every block (empty fields for short
       codes), a field limit of 64 bits enforced by mode select, and the
       latency measured at the last slot.
     - Bench run ``noisy`` (fallback and groups over the limit) with every
       word's cycle checked; figure ``latency_cycles`` held to 28 by the
       locked goal.
   * - R7
     - The outline was sized from the plain netlist, and the later scan swap
       raised the starting utilization from 53% to 57%.
     - serious
     - The core is sized with every flop at scan-flop area.
     - Floorplan check script on the placed design.
   * - R8
     - The band under a macro row that ended at the east edge reached 74%
       local density while the east end stayed nearly empty.
     - serious
     - The macro row leaves the east end free for the entropy coder and
       packer, and the west end for the input side and the transform.
     - Local density by region from the first placement, in the run record.
   * - R9
     - A 273 by 91 um core with 1 um margins gave a die of 2.96 to 1.
     - minor
     - The die is derived first at exactly 3 to 1, then the core inside it.
     - Floorplan check script.
   * - R10
     - The locked size ceiling of 100,000 cells lets synthesis hold 150,000.
     - serious as reported
     - None. The locked value is a ceiling against a gross blow-up, because
       synthesis settings alone move the count by half. The planned 50,000
       placed cells are held by the project's own count and by
       ``BP_POSITIONS``.
     - Placed-cell count against 50,000 in the README's target table.
   * - R11
     - Back-to-back 960 by 108 slices at 8 bpp with a rate buffer of 16,384
       and an initial fullness of 4,096: the guards only kept the fullness
       between 0 and ``B``, so a slice could end near 16,000 and hand about
       12,000 bits more than its budget to the link, which the next slice's
       fresh start did not see.
     - serious
     - Rate control narrows the upper and lower limits towards the initial
       fullness over a slice's last blocks, and a mode is selected only if it
       fits under the upper limit. Every complete slice is exactly
       ``ceil(W * H * bpp / 64)`` words.
     - Bench run ``link`` (two such slices back to back, word count of every
       complete slice); model tests ``test_slice_budget`` and
       ``test_link_buffer_fails_without_end_limits``.
   * - R12
     - Width 2,048 at 8 bpp and a pixel every 2 cycles: a lower line adds
       16,384 bits more to the link than it removes, and the per-block
       fullness does not see it, so a link buffer of size ``B`` overflows.
     - serious
     - The specification defines the fullness as a per-block model and gives
       the link buffer size (``B + (W + 10) * bpp + 64``) and the start
       delay that keeps it from running empty (chapter Interface, section
       Link buffer).
     - Bench runs ``link`` and ``workload`` with a draining link buffer;
       model test ``test_link_buffer``.
   * - R13
     - A write of width, bit rate and ``ENABLE`` during a disabled slice's
       upper line would, in the plan, code that slice at its first block
       with the old width.
     - serious as reported
     - None needed in the design, which samples every setting, ``ENABLE``
       included, at the slice's first pixel and carries it with the blocks.
       The specification now says so.
     - Bench run ``b2b``: writes during the upper line of a disabled and of
       a coded slice.
   * - R14
     - After a slice cut short by an error, a core reset or an early
       ``pix_slice_start``, the link saw no ``bs_slice_end`` and joined the
       next slice to it. A slice start whole lines early set no status bit.
     - serious
     - A slice that formed a block and is cut short gets a closing word with
       ``bs_slice_end`` 26 cycles after the pixel that cut it. A slice start
       before the coded slice has all its lines sets ``LINE_ERROR``. A core
       reset ends the open slice, and the link controller must then discard
       it.
     - Bench runs ``errors`` (closing word after each error and after early
       slice starts) and ``core_reset`` (no closing word after a reset).
   * - R15
     - The 1.1 bench on the patched RTL. Run ``b2b`` plays a slice with
       ``ENABLE`` 0 and then expects ``STATUS`` to read 0, which now reads
       0x4. The rules checker bound into the register block takes a two-bit
       ``status_q``, so bit 2 is cut off and its event-over-write rule is
       never checked. No bench patch stands beside the RTL patch, so no run
       checks the edges that the chapter Interface, section Skipped
       slices, promises.
     - serious
     - A bench patch beside the RTL patch (``eco/tb.patch``). The bench
       already has the twelve runs that the sign-off allows, so the cases
       of that section are folded into them: ``b2b`` expects bit 2 after the
       disabled slice; ``regs`` sweeps a ``CTRL`` write and a clearing write
       across the slice's first pixel; ``core_reset`` and ``cfg_reset`` take
       the reset cases; ``errors`` the early starts with ``ENABLE`` 0 and 1.
       A scoreboard checks bit 2 on every ``STATUS`` read of every run. The
       rules checker grows to three bits.
     - Bench runs ``b2b``, ``regs``, ``core_reset``, ``cfg_reset`` and
       ``errors`` (chapter Testbench, section Skipped slices).
   * - R16
     - The plan finds ``status_write`` by its values on 4,096 vectors with
       the register outputs free. It is the product of 15 register terms
       (four access qualifiers, ``write_q`` and ten address bits) and is
       true on one vector in 32,768, so in about 88% of draws it is 0 on
       every vector and equals any constant net, a spare tie-low net among
       them. Wired to such a net, ``SLICE_SKIPPED`` would never clear.
       ``reg_addr == STATUS`` is true on about four vectors, too few to tell
       it from a partial decode.
     - serious
     - 8,192 vectors under two seeds, biased towards the rare terms
       (address bits towards 0x007, access qualifiers towards 1). A function
       that is constant on the vectors stops the script, and tie and spare
       nets are never candidates. The nets taken are those that clear and
       read bits 0 and 1 in the 1.1 netlist (``status_write`` is
       ``_039506_``, the full ten-bit decode ``_018298_`` and its complement
       ``_018299_``).
     - Both equivalence checks of the sign-off and the project's own proof
       of the 1.2 netlist. The plan's log lists every net it took.
   * - R17
     - The register block lies on chain 0, which already holds 1,363 flops.
       The link of chains 1 to 7 nearest to ``spare_regs1`` is on chain 1,
       between ``u_trial_transform.rounded_s08_q[67]`` and ``[91]``, on a
       leaf behind the clock gate ``u_gate_s08``, which passes the clock in
       shift. At FF that leaf is reached at about 146 ps and the spare's
       ungated leaf ``clknet_leaf_48_clk`` at about 179 ps, so the link into
       the spare pays 33 ps of skew with only the earlier flop's clock to
       output to cover it.
     - minor
     - The stage times the new endpoints after a probe pass and puts the
       nearest free spare ``BUFx2`` into every new path under the route
       stage's 5 ps hold margin. The spare's ``SI`` had 3.6 ps in the probe,
       and ``spare_regs1_buf0`` took it to 15.3 ps.
     - The stage's timing of the new endpoints at FF in both modes, the
       sign-off's slack check in both modes, and the scan shift
       simulation.
   * - R18
     - The plan joins the earlier chain flop's ``QN`` to the spare's ``SI``.
       In 1,388 of the 10,889 links a cell (a long-link ``BUFx2``, a hold
       buffer or an inverter) sits between that ``QN`` and the next ``SI``,
       and it would be left driving nothing while the new wire loads a
       functional output. On the chain 1 link above, the ``QN`` of
       ``rounded_s08_q[67]`` also feeds two gates of the transform.
     - minor
     - The spare's ``SI`` takes the net that fed the later flop's ``SI``, as
       the scan reorder of the tree stage does, so a buffer on the link
       stays in front of the spare. Links whose earlier ``QN`` carries a path
       with little setup slack are not chosen.
     - Scan shift simulation. Timing report in mode ``func`` at SS on the
       earlier flop's paths.
   * - R19
     - The chapter Interface, section Skipped slices, lets ``e`` be any
       edge at which the core is out of reset, and section Resets counts edges ``n`` and ``n + 1`` as
       such. With ``ENABLE`` 0, a slice start at ``n`` sets the bit at
       ``n + 1`` and the reset clears it at ``n + 2``, and a start at
       ``n + 1`` never sets it because the reset wins at ``n + 2``. No read
       can be performed in between, so the read at ``e + 2`` returns 0 and
       the bit is not set by every skipped slice, as the section claims. A
       simulation of the patched RTL shows both.
     - minor
     - The section gains a case for the first edges of a core reset (a
       slice start at ``n`` or ``n + 1`` leaves the bit at 0), and its read
       rule returns the bit set until a clearing write or a core reset.
     - Bench run ``core_reset`` with a disabled slice start at ``n + 1``,
       and ``STATUS`` read as 0 in the first access after the reset. No case
       starts a slice at ``n``.
   * - R20
     - The chapter Interface, section Skipped slices, says that no clearing
       write can be performed while ``cfg_rst_n`` is low. The ``clk`` side sees that reset through
       its own two-flop synchronizer, so an access that the ``clk`` domain
       has already seen is still performed at the first two ``clk`` edges
       that sample ``cfg_rst_n`` low. A clearing write whose request was
       sampled just before the reset can clear the bit after ``cfg_rst_n``
       fell.
     - minor
     - The text says that an access can still be performed at those two
       edges and at none after them until the register port leaves reset,
       in line with section Resets, where an access already performed stays
       performed.
     - Bench run ``cfg_reset`` with a skipped slice during the reset, read
       in the first access after it. No case puts a clearing write at the
       two edges where ``cfg_rst_n`` falls; the text is taken from section
       Resets.
   * - R21
     - The plan counts the used spares with the spare check, but that check
       fails whenever a spare input is off its group's tie net or a gate
       output is connected, which is what the ECO does to seven gates and a
       flop, and to any spare ``BUFx2`` taken for hold.
     - minor
     - The spare check reads the ECO's list of used spares, hold buffers
       included, requires every pin of those to be connected and off the
       tie net, keeps the old rules for the rest and reports the count for
       each master. The chapter Own checks, section Spare cells, follows.
     - Spare check on the 1.2 DEF with the ECO's list.
   * - R22
     - The 1.2 sign-off configuration must read the patched copy, but the
       project's design file lists the 1.1 sources, so an RTL check and
       bench read from it would compare the 1.2 layout with 1.1. The fault
       patch ``status_write_wins`` no longer applies to the patched copy,
       because its context line is the one that the RTL patch changes, so
       the mutation test of the event-over-write rule drops out, and bit 2
       never had one.
     - minor
     - The 1.2 configuration names a design file of its own
       (``eco/design.json``) that lists the patched RTL and bench. It carries
       the two faults of 1.1 that lie outside the change, planted under the
       patch, and two new faults planted in the patch itself: a clearing
       write that wins over the event on bit 2, and a bit set by every slice
       start. ``status_write_wins`` stays with the 1.1 configuration, since
       bits 0 and 1 are unchanged.
     - Sign-off of the 1.2 configuration, with its bench, RTL check and
       fault items.
   * - R23
     - After the ECO, chain 1 holds 1,363 flops and its output leaves
       inverted, and one spare flop is in a chain with its outputs loaded.
       The chapter Integration still gives 1,362 flops and a true output for
       chains 1 to 7 and spare flops in no chain with open outputs, and the
       specification's section Spare cells says the same of the flops. Scan
       patterns written from the 1.1 text fail on chain 1.
     - minor
     - The chapter Integration gained a section Release 1.2 with chain 1 at
       1,363 flops and an inverted output, and the section Spare cells of
       the specification names the spares that 1.2 used, both from the
       chain table of the 1.2 netlist. The hand-off section of the run
       record Release 1.2: the metal-only change now holds that text.
     - Chain table of the scan shift simulation, compared with the chapter
       Integration.
   * - R24
     - The spare keeps its name ``spare_regs1_flop1``, because a rename
       would fail the frozen check of the base layers, so the equivalence
       checker cannot pair it with ``u_regs.status_q[2]`` by name. It has
       only ``QN``, no reset pin, and its ``SE`` is on ``scan_en``.
     - note
     - None beyond the plan. The checker pairs renamed registers by
       function. The flop stores the bit true, because the last spare
       inverter drives ``D`` with the next state, the same as the
       synthesized register, and the core reset sits in ``D`` as the RTL's
       synchronous reset does. The checker holds ``scan_en`` at 0, which
       selects ``D``. The last inverter must stay, because a flop that
       stored the complement would ask the checker for an inverted
       register.
     - Equivalence check with no unproved point for ``u_regs.status_q[2]``.
   * - R25
     - The new logic reads ``u_reg_bridge.wdata_q[2]`` and ``addr_q`` from
       ``cfg_clk`` into a ``clk`` flop that bears another name than the RTL
       register.
     - note
     - None. The qualified crossing names those registers at the source.
       ``wdata_q[2]`` meets ``status_write`` in one AOI21 ahead of the flop,
       as ``wdata_q[0]`` does in 1.1 (``_087058_``), and the read term
       reaches ``read_data_q[2]``, whose clock gate follows from the access.
       The functional constraints bound every path from ``cfg_clk`` to
       ``clk`` by clock, so the new end is held to one core period.
     - Crossing check of the 1.2 netlist in mode ``func``. Timing report in
       mode ``func`` at SS.
   * - R26
     - The spare flop has no reset pin and holds X from power-up until its
       ``D`` takes the reset.
     - note
     - None in the design. ``D`` is 0 from edge ``n + 2``, as for bits 0
       and 1, and no read is performed before ``m + 2``. The reset X-check
       reads only ``BLOCK_COUNT``, so it gains a read of ``STATUS`` after
       the reset and at its end, which fails on X or on any set bit.
     - Reset X-check on the 1.2 netlist.
   * - R27
     - The bench reads the unmapped addresses, ``STATUS``'s alias 0x03C
       among them, only while every status bit is 0, so a read decode of
       the new term that missed an address bit would pass.
     - note
     - No bench case was added. The read term takes the full ten-bit decode
       of the 1.1 netlist, which the equivalence checks compare with the
       RTL's.
     - Equivalence checks of the 1.2 netlist. Not covered by the bench.
   * - R28
     - The chapter Interface, section Pixel input, says that a pixel one
       cycle after another sets ``RATE_ERROR`` whichever of them were
       accepted, while section Skipped slices says that an early slice start
       with ``ENABLE`` 0 sets none. The RTL does the latter, because
       ``rate_error`` needs a slice being coded.
     - note
     - Section Pixel input limits the rule to pixels of a slice being coded.
     - Bench run ``errors``, whose early start with ``ENABLE`` 0 reads
       ``RATE_ERROR`` as 0.
   * - R29
     - One layout serves both grades, and the specification holds every
       loop stage's worst path to 65% of the period. The final layout built
       from ``348b558``, timed at 941 ps on the same database
       (``CORE_PERIOD=941``), gives s16 of ``u_recon``
       (``sel_mode_s14`` to ``left_s16_q``) at 577.8 ps, 61% of 941 ps and
       33.8 ps under its floor of 611.6 ps, and the target check fails on
       that table. Release 1.2 had the same stage at 638.5 ps (68%), and a
       routed build from the earlier branch heads gave 584.6 ps. The
       restructured stages are cut for 833 ps, so the slower grade can only
       lose share. ``make signoff`` runs the target check on the 833 ps
       table alone, so no run reports it.
     - serious
     - The specification must say at which period the loop rule is judged.
       Judging it at 833 ps, the period that the layout is built and timed
       for, is proposed, with the reason in the Targets table: the
       1.0625 GHz grade is the same layout clocked slower, and its loop
       balance is that of the faster grade. If the slower grade is instead
       held to the rule on its own, s16 must grow by at least 34 ps and
       ``make signoff`` must run the target check on a 941 ps table as well.
     - Target check on the stage table of the final layout, at 833 ps as
       now, and at 941 ps if the rule is kept for both grades. The 941 ps
       table above fails on s16 today.
   * - R30
     - The sign-off's planted fault ``no_end_limits``, which stands for
       review finding R11, edits ``headroom_s03_q`` in rate control. Since
       ``9cd03a0`` that register is split, and at ``40bac17`` it is
       ``headroom_low_s03_q``, ``headroom_middle_s03_q`` and
       ``headroom_high_s03_q``. ``patch -p1 --dry-run`` on ``348b558``
       reports ``Hunk #1 FAILED at 80``. The faults check cannot plant the
       fault, so it fails in the sign-off of both grades, and the end limits
       have no planted fault behind them.
     - minor
     - The patch is written again against the new registers:
       ``lower_s03_q`` is cleared as before, and the rate headroom is held
       at its top unless it is negative, as the 1.1 fault did. It applies to
       the restructured RTL, and the sign-off's faults check sees the bench
       fail on it. A second form, with ``headroom_high_s03_q`` set to
       ``8'h01``, fails the bench run ``workload`` with ``word 6 (offset
       656) missing``.
     - Faults check of both sign-off configurations, with ``no_end_limits``
       caught by the bench run ``workload``.
   * - R31
     - The chapter Integration, section Test, gives 1,363 flops in chain 0
       and 1,362 in chains 1 to 7, with the 65 ``cfg_clk`` flops at the end
       of chain 0 and the output polarity of each chain derived from those
       lengths. The final layout built from ``348b558`` stitches 12,230
       flops (register copies included) in chains of 1,529 (chains 0 to 5)
       and 1,528 (chains 6 and 7), with the ``cfg_clk`` flops on chain 1.
       Scan patterns written from the 1.2 text shift the wrong length on
       every chain. The plan does not mention the chains, although the
       release is to be a drop-in for 1.2.
     - minor
     - The hand-off text of release 2.0 takes the chain lengths, the chain
       that ends on the ``cfg_clk`` flops and the polarity of each output
       from the chain table of the final netlist, as R23 did for 1.2.
     - Chain table of the scan shift simulation on the final netlist,
       compared with the chapter Integration.
   * - R32
     - The section Cell growth counts about 900 new flops. Synthesis of
       ``348b558`` holds 12,206 registers against 10,865 in the trial's
       synthesis of ``76d9d7d``, 1,341 more, half as many again as planned.
       The area conclusion still holds. The final layout has 10,843.8 um2
       of standard cells, 60.2% of the core with the SRAMs, under the
       planned 10,950 um2 and 60.6%.
     - minor
     - The section gives the measured count. The outline needs no change.
     - Register count in the synthesis results, and the cell area of the
       final layout in the closure record.
   * - R33
     - The section's table no longer describes the RTL at the heads. Mode
       select is said to split the cost at bit 9 and compare the high
       halves in s14, while ``40bac17`` sums it in three 6-bit blocks and
       registers both sums of the upper two in s13. Rate control is said to
       sum the headroom in two 12-bit halves, while the RTL uses three 8-bit
       parts and picks the deficit's high part in s15. The transform is said
       to keep the DC offset as a register, while ``768b6bc`` selects it in
       s04 again, also splits the first level and the column step at the
       byte across s03 and s04, splits the inverse second level at four
       bits and takes the rate in s08. Block prediction at ``72f8c39`` also
       holds line 0's distortion in carry-save form and sizes the groups
       from a table of the leading bit.
     - minor
     - The table is written again from the merged RTL, one row for each
       change that a stage's timing rests on.
     - None by test. The section is read against the RTL at the release
       commit.
   * - R34
     - The section says that every new stage reads ``blk_data_s02`` no later
       than cycle 8. At ``348b558`` the transform reads it in cycles 3 and 4
       (high bits of the first level) and in cycles 9 and 10 (source line of
       the error), ``source_s09_q`` of block prediction loads line 1 from it
       at the end of cycle 9, and the midpoint codes load from it at the end
       of cycle 11. Every read lies inside the stable window of cycles 2 to
       17, so no output is wrong, but a later change that trusted cycle 8
       would break the transform, block prediction and the midpoint trial.
     - minor
     - The section states the real bound, cycle 17, and names the latest
       reader, the midpoint codes in cycle 11.
     - None by test, since the block former holds the block to cycle 17.
       The unit simulation beside the 1.2 RTL, with ``blk_data_s02`` random
       from cycle 18 on, passes.
   * - R35
     - The section says that the ``bs_`` path is about 92 ps of clock to
       output, an inverter and the port buffer, with 118 ps of slack in the
       trial. The block keeps 363 ps, less 28 ps of uncertainty and up to
       30 ps of offset from the mean arrival, so a 92 ps path would leave
       about 213 ps. The trial's placed slack of 86.6 ps with ideal clocks
       puts the path at 248 ps, the chapter Integration gives 508.1 ps from
       the pin with about 280 ps of clock latency, and the final layout of
       ``348b558`` has 120.0 ps of slack. The real margin is about half of
       what the text implies.
     - minor
     - The section gives the measured path, about 215 ps from the register's
       clock, and the slack of the final layout.
     - Class report of the final layout, row ``bs_`` outputs.
   * - R36
     - The leakage target cannot be met. Release 2.0 leaks 1.22 mW at the
       power check's corner, 1.03 mW of it in the eight SRAM views
       (0.129 mW each) and 0.19 mW in the logic, so 80% is 0.976 mW. The
       SRAM views alone are 84.4% of 2.0's figure, and no design change
       moves them. With the planned 0.1 mW of Vt recovery the block leaks
       about 1.12 mW, 91.8%.
     - serious
     - The sign-off goal logic_leakage_mw holds the logic's leakage to 80% of
       its 0.1931 mW of 2.0 (at most 0.1544 mW), and the bar on the whole
       figure stands in the pending list with its cause. The section Leakage
       gives the bound.
     - Goals check of the 1.2 GHz sign-off (logic_leakage_mw), and the
       pending row leakage-total.
   * - R37
     - The hold buffer target of 877 cannot be met by the SRAM clock plan,
       the plan's only hold measure. Of 2.0's 1,495 hold buffers 283 stand
       at SRAM inputs and 1,047 at register data inputs. With every SRAM
       input buffer gone the layout still has 1,212, 335 over the target,
       and the register data inputs alone exceed it.
     - serious
     - The clock stage's hold repair mends only the ends under its margin
       instead of padding every end to it (509 buffers on 254 ends before),
       and the SRAM inputs are clocked ahead (R38). The flow reached 688 hold
       buffers in all.
     - Own check check-hold-buffers on the final layout, with the total held
       to 877 and the SRAM inputs to 84.
   * - R38
     - The raw line SRAMs still cannot be clocked ahead. In 2.0 their input
       paths had 62 to 100 ps of setup at their leaf against the 60 ps
       floor, and one level (a BUFx4 is about 41 ps at SS) took them under
       it. The wrapper change leaves every path into these macros as it
       was (``pos_column[10:3]``, ``write_pair``, ``ycc_s01`` and
       ``pair_even_q``), and the gate's own delay only moves the tap up
       without moving the arrival. The raw line therefore keeps the roughly
       200 hold buffers by which 2.0's 283 exceed the 84 of the 1.0625 GHz
       layout, and the SRAM input target fails.
     - serious
     - The raw line gates climb after the first setup repair, with hold into
       the SRAMs left out of that repair, and climb again on the first global
       routes of the route stage before hold repair. The registers are not
       copied. The flow reached 28 hold buffers at SRAM inputs.
     - Clock and route stage logs (steps, hold into each SRAM, setup into it,
       hold behind it) and the SRAM input row of check-hold-buffers.
   * - R39
     - The wrapper instantiates ``ICGx1_ASAP7_75t_R``, and the plan puts it
       beside the macro's clock pin with nothing between. The pin is 25 fF,
       and with about 3 fF of wire the RVT SS table gives the gate a rising
       edge of about 399 ps and a delay of 198 ps. The clock slew limit is
       60 ps (2.0 signed off at 25.5 ps). Even ``ICGx5`` gives 88 ps. The BUFx8 of 2.0 gives 50 ps and 46 ps at the same load.
     - serious
     - A BUFx8 stays between the gate and the pin, both beside the macro, and
       the climb times the arrival through both.
     - Sign-off clock and electrical checks on the final layout.
   * - R40
     - The clock stage of the flow, unchanged for 2.1, miswires the gated
       macros. Its step that takes the SRAM clock pins off the tree cuts
       each pin from its own gate's output. The step that joins them again
       walks up from that net to the clock port, stops at the ICG and finds
       no port, and then joins the macro to the nearest leaf buffer whose
       walk also found none, which is a leaf behind another unit's gate
       (the stage gates of block forming and block prediction lie near the
       raw line pairs). The macro would be clocked by another enable, and
       its own gate would drive nothing. The step that clocks SRAMs ahead
       climbs only through buffers, so it cannot move the gate either.
     - serious
     - The clock stage keeps each macro on its own gate and buffer, takes the
       gate's clock input off the tree instead, and climbs that input.
     - Equivalence of the final netlist with the RTL (own checks), the bench
       on the netlists (sign-off gatesim) and the clock stage log.
   * - R41
     - The section gates block prediction's SAD part and above registers,
       while the section Clocks and resets keeps the clock buffers of their
       own that clock the launch registers of the worst paths ahead. On 2.0's
       final layout 12 of the ``sad_part_q`` registers were clocked ahead,
       and the s03 path of block prediction from ``sad_part_q[3]`` had
       20.9 ps of setup with it. Behind an ICG the launch register step can
       climb only to the gate's output, since it walks through buffers only.
       One level lost is about 41 ps at SS, which puts s03 near -20 ps.
     - serious
     - The gate stays. Its enable is timed at the gate's own clock, and the
       s03 path of block prediction is judged in the stage table and the
       slack check of the final layout.
     - Stage timing table, row s03 of block prediction, and the sign-off
       slack check.
   * - R42
     - The input's closing counter cannot be gated by an enable built only
       from registers outside it. In the unit harness a slice was cut short
       by a slice start 41 cycles after its last block, with the host idle
       afterwards. Over the 22 edges up to the one at which ``slice_close``
       rises, ``close_count_q`` steps from 22 down to 1 and no other
       register of the unit changes, and the last block's pipeline has
       drained. An enable
       without ``close_count_q != 0`` stops the count, and the closing word
       after edge ``e + 26`` never comes.
     - serious
     - The closing counter and the entropy coder's cycle counter stay on the
       free-running clock. The section Register clock gates says why.
     - Bench runs link and errors (cut slices and their closing words) and
       the unit proof of the input unit against release 2.0.
   * - R43
     - The table of 2.0's power adds to 69.76 mW, not 68.7 mW, and its
       shares to 101.7%. The clock pin alone is 2.69 pJ a cycle times
       1.2 GHz times 8, 25.8 mW, so the row of 26.9 mW already holds the
       views' 1.03 mW of leakage, which the next row counts again.
     - minor
     - The table reads 25.95 mW for the view without its leakage and adds up
       to 68.71 mW.
     - None by test. The table is read against the power record of release
       2.0, made by make power-record.
   * - R44
     - The logic power target is not met by the plan's own figures. The
       logic of 2.0 draws 68.7 - 36.2 - 26.9 = 5.6 mW, so 85% asks for
       0.84 mW less. The register gates, the spare flops and the Vt
       recovery add to 0.65 mW, 88% of 2.0's logic. The eight new gates on
       the free-running clock cost about 0.03 mW. What the plan leaves out
       is small: the SRAM clock branches switch in 2 of 32 cycles
       (8 x 25 fF at 0.7 V and 1.2 GHz is 0.12 mW before the buffers'
       own power), and the 283 SRAM input hold buffers draw 33 uW, so the
       logic stays at about 86% at best.
     - serious
     - The spare flops hang on gated nets and the gated groups take their
       leaf buffers off the free-running tree, which the plan had not
       counted. The logic's power is measured by the sign-off's power check
       and held by the goal logic_power_mw.
     - Goals check of the 1.2 GHz sign-off (logic_power_mw at most 4.73 mW)
       and the power record of release 2.1.
   * - R45
     - The section says that assertions in the wrapper and in both units
       hold the access rules in every bench run. The wrapper and block
       forming have none. Reconstruction checks only that stage valid flags
       14 and 16 are not both set, which says nothing of the capture edge
       or of a write after a read. The runs from a random start also switch
       assertions off. A change that captured the recon line one cycle late
       would pass while the view's data is held.
     - minor
     - The wrapper asserts macro_clock_follows_enable, block forming
       upper_capture_after_read and reconstruction above_capture_after_read,
       each sampled on the falling edge. Three planted faults (a gate a cycle
       late, a capture a cycle late, a read a cycle early) must fail the
       bench.
     - Sign-off faults check (sram_gate_late, upper_capture_late,
       above_read_early).
   * - R46
     - The section Spare cells still says that each group's flops hang on a
       leaf fed from the nearest ungated ``clk`` leaf and that a fix finds
       its flop's clock already on the tree. With 2.1's plan a fix of the
       kind made in release 1.2 (a ``STATUS`` bit, on the free-running
       clock) also needs the buffer's input moved, and after the register
       gates the free-running leaves are the valid flags and port valid
       registers, which may lie far from a group. The spare check does not
       read which net feeds a spare leaf.
     - minor
     - The section Spare cells states the gated feed and what a fix must
       move. Closed by the spare check, which follows each group's clock
       buffer to the leaf on its input, the tree buffer and clock gate behind
       it and the port, and fails on a buffer fed from a net that the spare
       plan does not allow. On the release 2.1 layout (final DEF
       ``77da03642935``) it found 116 flops on 58 buffers, fed from 55 gated
       leaves of ``clk`` behind 27 clock gates of ten units, none
       free-running.
     - Spare check (``make check-spares``) on the final layout, which lists
       the feeding net and gate of every group, and its bad cases in the
       model tests (a buffer on a free-running leaf, flops without their
       buffer).
   * - R47
     - The fault ``skipped_every_slice`` of the base's sign-off no longer
       applies. Its patch needs the line
       ``assign line_error = structure_error | early_slice;`` right after the
       ``slice_skipped`` assignment of ``dsce_input.sv``, and ``1cdaa4f``
       put the derivative's ``ifdef`` there, so the hunk at line 177 fails.
       The faults check of ``signoff/dsce_1200.toml`` passed 7 of its 8
       faults and failed on this one (patch exited with 1), and
       ``signoff/dsce.toml`` holds the same fault, so the 2.1 block, which
       must stay signed off, is not.
     - serious
     - Fixed in the tests: the patch was made again against the current
       ``dsce_input.sv`` (``8d4d444``). Every other patch under
       ``tests/cases/faults`` still applies.
     - Sign-off faults check of both grades of ``dsce``
       (``skipped_every_slice``). The check of ``signoff/dsce_1200.toml``
       at ``8d4d444`` passed 8 of 8 faults.
   * - R48
     - The bench of record reaches no line-buffer word above 31 in
       ``dsce_1k``. Its widest case is ``workload`` at 256 pixels, so
       address bits 5 and 6, words 32 to 127, the recon read that wraps at
       128 and the width check at 1,024 are judged by no run. A width check
       written ``slice_width >= 9'(LINE_WORDS)``, which stops every
       1,024-pixel slice, or a wrapper that passes ``addr[5:0]``, passes
       all ten runs.
     - serious
     - Made in the tests and the model: the derivative's own bench with
       1,024 pixels at both bit rates and 1,016, and the model's widest
       slice as a setting. Until the
       vectors exist, the words of ``dsce_1k`` can be compared with those of
       ``dsce`` on the same pixels, which needs no model and matched on all
       25 slices of the directed testbench.
     - The derivative's own bench, runs ``w1024`` (1,024 pixels at 8 and
       6 bpp) and ``widths`` (64 and 1,016), with vectors from the model's
       widest-slice setting; planted fault ``wide_segment_wrap``.
   * - R49
     - The fix of ``807b26b`` has no covering case. The own bench in the
       plan has slices of 1,032 and 2,048 but none with a width field of
       zero, and the bench of record writes zero only with ``ENABLE`` at 0.
       With the fix taken back (``slice_width > 9'(LINE_WORDS)``), a
       field-0 slice of 2,048-pixel lines fails ``access_in_range`` in
       ``u_raw_line[0]`` at the pixel pair of columns 1,024 and 1,025. With the
       fix it is stopped, and the next 1,024-pixel slice is bit-exact.
     - serious
     - The fix holds (the field less one, in 9 bits, is 511). Made in the
       tests: a field of zero with ``ENABLE`` 1, followed by a valid slice,
       in the own bench.
     - Own bench run ``too_wide``: the pixels of ``w2048`` under a field of
       zero, then ``w1024``, with the wrapper assertions on. Planted fault
       ``wide_zero_field`` (the check without the field of zero) fails it.
   * - R50
     - The own bench cannot run as part of the bench of record. The
       sign-off takes one bench top in the design file, which is the locked
       bench, so a second top can only be an extra bench, and an extra bench
       counts for coverage and mutants but not at a release. At a release,
       the width check and ``MAX_WIDTH`` are reached by no run that counts,
       and a mutant that holds ``too_wide`` at 0 survives if it is drawn.
     - serious
     - Made: the derivative's planted faults run the own bench through a
       command of their own (as ``status_write_wins`` runs
       the project's simulator), so that the faults check at a release still
       sees each of them fail.
     - Faults of ``signoff/dsce_1k_bench.toml``, each run by a command on
       the own bench: ``wide_not_halted``, ``wide_segment_wrap``,
       ``wide_limit_low_bits``, ``wide_error_late``, ``wide_zero_field``,
       ``max_width_alias`` and ``max_width_write_lands``. The whole run of
       ``signoff/dsce_1k.toml`` passed 15 of 15 faults.
   * - R51
     - The plan has no proof of the changed units against release 2.1,
       which the requirements ask for. It lists only the equivalence of the
       netlist with the RTL. A miter built from that of ``input_r20`` proved
       the input unit under ``DSCE_1K`` equal to 2.1's for width fields 1 to
       128 by k-induction, and BMC found the difference at field 129, as it
       must. The register block and the wrapper were not proved.
     - serious
     - Made in the proofs: the input unit (fields 1 to 128, and the halt of
       a field of 0 or above 128), the register block (every address but
       0x02C) and block forming and reconstruction with the wrapper
       (addresses below 128) against 2.1, beside ``unit-proofs-2.1``; the
       unit script resolves the define in the new copy alone.
     - ``make unit-proofs-3.0`` (input unit, register block, block forming
       and reconstruction with the wrapper, all passed) and ``make
       unit-proofs-planted-3.0`` (a width check one segment high and a
       macro address without bit 6, both found), ``runs/unit_proofs_3_0.rst``.
   * - R52
     - ``dsce_1k`` has one register fewer than ``dsce``.
       ``u_recon.read_addr_s03_q[7]`` drives only ``addr[7]`` of the
       wrapper, which the derivative leaves open, so synthesis drops it even
       under the keep policy. The trial synthesis at 941 ps gave 57,611
       cells and 12,205 registers against 12,206 in 2.1. The scan chains
       then hold 1,526 flops in five chains and 1,525 in three, against six
       and two in ``dsce``, and the plan's count of 12,206 flops is one too
       many.
     - minor
     - Made: the scan scripts read the chains from the derivative's own
       netlist, and the integration notes give its flop count. The
       sign-off's register check accepted the missing bit.
     - Sign-off rtl, structure and gatesim checks of ``dsce_1k`` (passed in
       its whole run), and the scan shift bench on its netlist: chains of
       1,529, 1,529 and six of 1,528 flops.
   * - R53
     - ``MAX_WIDTH`` is judged in neither block. The plan says that the
       second bench of ``dsce`` reads 0x02C as zero, but
       ``tests/dsce_extra_tb.sv`` has no such read and the plan's file table
       does not list it. Of the single-bit aliases of 0x02C, the locked
       bench reads only 0x024, 0x028 and 0x03C, not 0x06C, 0x0AC, 0x12C,
       0x22C, 0x42C or 0x82C. The RTL holds: the directed testbench read
       0x400 at 0x02C to 0x02F in ``dsce_1k``, also after a write of ones,
       zero at every alias, ``SLICE_HEIGHT`` at 0x00C, and zero at 0x02C in
       ``dsce``.
     - minor
     - Made in the tests: the second bench reads 0x02C (zero in ``dsce``,
       1024 with ``+max_width=1024``), and the own bench reads 0x02C to
       0x02F and every single-bit alias of 0x02C.
     - Own bench run ``max_width`` (0x02C to 0x02F read 1024, every
       single-bit alias of 0x02C reads zero or its own register, writes
       leave it unchanged); second bench run ``cuts`` reads 0x02C as zero in
       ``dsce``. The upper aliases of 0x02C are read in ``dsce_1k`` only.
   * - R54
     - The section Registers of the interface chapter excepted only a width
       above 1024 from the unspecified settings, and said nothing of a
       written value of 4,096 or more. Such a value loses its upper bits:
       4,104 sets a width of 8, which ``dsce_1k`` codes as a narrow slice
       and does not stop, and 4,096 sets a field of zero, which it stops.
     - minor
     - Made: the section names the field of zero among the settings that
       ``dsce_1k`` stops and gives the width as the field read back.
     - None by test. A write of 4,104 could join the own bench's register
       cases.
   * - R55
     - The derivative's sign-off runs neither the second bench nor any of
       the eight planted faults of 2.1, because they stand in
       ``signoff/dsce_layout.toml``, which only the base includes. The
       faults that cover R45 (``sram_gate_late``, ``upper_capture_late``,
       ``above_read_early``) therefore judge a wrapper whose macro, under
       ``DSCE_1K``, lies in a branch of its own, in ``dsce`` alone.
     - minor
     - Made in the sign-off configuration (see the last column).
     - Made: the seven faults that the bench of record catches moved to
       ``signoff/dsce_common.toml``, ``status_write_wins`` has an entry of
       its own for ``dsce_1k``, and the second bench runs on the derivative
       through its shell. Sign-off faults check of ``dsce_1k`` (15 of 15 in
       its whole run).
