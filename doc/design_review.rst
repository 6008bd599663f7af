Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below was fixed in the plan
or answered, and each names the test or run that would fail if the fault came
back. Bench runs are those of the top-level testbench (``+test=NAME``).
Findings R11 to R14 came later, from reading the plan against the
requirements once more, and each was then run on the design as it stood.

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
