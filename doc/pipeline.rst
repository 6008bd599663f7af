Pipeline and unit interfaces
============================

Every unit takes a new block every 16 cycles at most. Cycle ``n`` of a block
is the clock cycle that follows rising edge ``t0 + n``, where ``t0`` is the
edge at which the block's last pixel (lower line, column ``8k+7``) is sampled
at the ``pix_`` ports. A register of stage ``n`` carries ``_sNN_`` in its
name and holds the block's value during cycle ``n``.

Schedule
--------

=====  ================================  ===================================
cycle  unit                              register outputs
=====  ================================  ===================================
0      ``dsce_input``                    port registers
1      ``dsce_color_convert``            YCoCg-R pixel
2      ``dsce_block_former``             block, block information
3-12   trials                            rate, distortion, validity,
                                         reconstruction and code payload
                                         at ``_s12_``
3      ``dsce_rate_control``             QP, the overflow guard and the
                                         end limits
4      ``dsce_rate_control``             rate headroom, stuffing deficit
13-14  ``dsce_mode_select``              selected mode and its rate
15     ``dsce_rate_control``             stuffing, fullness
15-16  ``dsce_recon``                    reconstruction mux, neighbour
                                         registers, recon line write
11-24  ``dsce_entropy``                  field ``i`` in cycle ``17 + i``
18-26  ``dsce_packer``                   ``bs_`` registers
=====  ================================  ===================================

Outputs of a stage are held by clock gating until the next block replaces
them. The block data at ``_s02_`` are stable in cycles 2 to 17, the trial
outputs at ``_s12_`` in cycles 12 to 27, and the context of a block (left
history, line above, QP) from cycle 0 to cycle 15.

The reconstruction loop runs from the neighbour registers written at cycle
16 of block ``k-1`` (at the latest cycle 0 of block ``k``) through block
``k``'s trials, mode select and reconstruction mux back to the neighbour
registers at cycle 16 of block ``k``.

Common signals
--------------

Every unit has ``clk``, ``rst_n`` (the synchronized core reset, active low,
acting synchronously) and ``scan_en``. Datapath registers sit behind
``dsce_clock_gate`` instances and have no reset. Valid flags, counters and
state machines run on ``clk`` and are reset.

A pixel is 32 bits: Y in [31:22], Co in [21:11], Cg in [10:0]. A block is
``logic [1:0][7:0][31:0]``, indexed by line ``j`` and column ``i``.

``dsce_pkg::blk_info_t`` travels with each block:

===============  =====  ==============================================
field            bits   meaning
===============  =====  ==============================================
``k``            8      block index in its row
``row_blocks``   9      ``W / 8``
``slice_blocks`` 20     ``N``, blocks in the slice
``row_first``    1      block row 0 of the slice
``slice_first``  1      first block of the slice
``slice_last``   1      last block of the slice
``bpp8``         1      8 bits per pixel, else 6
``rc_buffer``    16     rate buffer size ``B``
``rc_init``      16     initial fullness
``rc_shift``     4      ``RC_QP_SHIFT``
===============  =====  ==============================================

Unit interfaces
---------------

Block former to the rest, at cycle 2: ``blk_valid_s02`` (one-cycle pulse),
``blk_data_s02``, ``blk_info_s02``.

Reconstruction context, from ``dsce_recon``, stable in cycles 0 to 15 of
block ``k``:

- ``ctx_left[j][m]``, ``logic [1:0][31:0][31:0]``: the reconstruction of
  line ``j`` of the current block row at column ``8k - 32 + m``, so
  ``ctx_left[j][31]`` is ``L[j]``;
- ``ctx_above[m]``, ``logic [39:0][31:0]``: the line above at column
  ``8k - 16 + m`` (segments ``k-2`` to ``k+2``).

Entries outside the slice hold any value; users derive availability from
``blk_info``.

Rate control to the trials and mode select, stable from cycle 3 (cycle 4
for the headroom) to cycle 15: ``rc_qp_s03`` (4 bits), ``rc_force_mid_s03``
and ``rc_headroom_s04`` (10 bits, ``U - F + T`` limited to 0 to 1023, the
largest rate that fits). To the entropy coder: ``rc_stuff_s15`` (7 bits,
``S``). Rate control counts the blocks left in the slice from
``slice_blocks`` at the slice's first block.

Trials, at cycle 12, with prefix ``tr_`` (transform), ``bp_``, ``pat_`` and
``mid_``:

====================  =========================  ===============================
signal                type                       meaning
====================  =========================  ===============================
``*_valid_s12``       1                          the mode is valid for the block
``*_rate_s12``        10                         ``R``
``*_dist_s12``        17                         ``D``
``*_recon_s12``       ``[1:0][7:0][31:0]``       reconstruction
``tr_q_s12``,         ``[5:0][7:0][6:0]``        group values, group ``g`` in the
``bp_q_s12``                                     order of the group code
``tr_size_s12``,      ``[5:0][2:0]``             group sizes
``bp_size_s12``       
``bp_index_s12``      6                          ``n*``
``pat_color_a_s12``   22                         Y code [21:14], Co [13:7], Cg [6:0]
``pat_color_b_s12``   22                         as ``pat_color_a_s12``
``pat_map_s12``       16                         bit 15 is pixel 0
``mid_code_s12``      ``[2:0][15:0][2:0]``       codes by component and pixel,
                                                 right-aligned
====================  =========================  ===============================

Mode select, at cycle 14: ``sel_mode_s14`` (2 bits) and ``sel_rate_s14``
(10 bits).

Entropy coder to packer, one field a cycle in cycles 17 to 24:
``ent_valid``, ``ent_data`` (64 bits, right-aligned), ``ent_length``
(7 bits, 0 to 64), ``ent_slot`` (3 bits), ``ent_slice_first`` and
``ent_slice_last``.

Input to packer: ``slice_close``, a one-cycle pulse in cycle ``e + 24`` for a
slice cut short at edge ``e`` after forming a block. The packer then
presents its remaining bits as the closing word, as it does after a slice's
last field. ``dsce_input`` tracks whether the slice has formed a block and
whether it is complete from the accepted pixels, one cycle after each.

Memories
--------

``dsce_sram_256x64`` wraps one ``fakeram_256x64``. Its ports are ``clk``,
``scan_en``, ``ce``, ``we``, ``addr`` (8 bits), ``wdata`` and ``rdata``
(64 bits each). Read data appear in the cycle after the read and are only
valid then. ``scan_en`` holds the chip enable low.

The raw line buffer (``u_raw_line[0..3]`` in ``dsce_block_former``) stores
upper-line pixels, SRAM ``j`` holding columns ``8s + 2j`` (bits [31:0]) and
``8s + 2j + 1`` (bits [63:32]) at address ``s``. The recon line buffer
(``u_recon_line[0..3]`` in ``dsce_recon``) stores the lower line of every
reconstructed block in the same layout.

The 1.2 GHz grade
-----------------

Release 2.0 runs ``clk`` at 833 ps and keeps the schedule above cycle for
cycle: every interface signal of this chapter keeps its stage, the latency
stays at 24 cycles and the loop at the 14 stages s03 to s16. No stage is
added. The work of the long stages moves within each unit, into stages of
the same unit that had room, or is rewritten so that fewer bits ripple in
one cycle.

Budget
~~~~~~

A register-to-register path at the slow corner has 833 ps less 28 ps of
setup uncertainty and about 40 ps of flop setup time, or about 765 ps of
derated data delay at placement with ideal clocks. The built tree and the
routed wires took a median of 41 ps more in the trial of the grade (record
of the trial), mostly clock skew between the branches behind different
clock gates, together with the 5% derates on the clock paths that the
branches do not share. A stage is therefore planned at 735 ps or less at
placement, 30 ps of slack, and the clock stage's own repair closes the rest.
The 65% floor of a loop stage is 541 ps.

=================  ==============  =============================================
stage              units           change
=================  ==============  =============================================
s01                color           the four lifting steps of YCoCg-R as three
                                   independent sums (``Co = R - B``,
                                   ``Cg = (2G - R - B + 1) >>> 1``,
                                   ``Y = (2G + R + B) >> 2``), each through a
                                   prefix carry network
s03, s04, s15      rate control    the end limits taken from ``n`` rather than
                                   ``n - 1``, whose one wrap flips their top
                                   bit; the headroom ``U - F + T`` summed in
                                   three 8-bit parts in s03, their carries
                                   added in s04 ahead of the clamp; the
                                   stuffing deficit's low part and both forms
                                   of its high part registered in s04 and the
                                   high part picked in s15
s03 to s08         block           the SAD kept as two seven-bit halves through
                   prediction      3:2 compressors, the carry out of the low
                                   half added a cycle later, before the search;
                                   the half-line selects registered one-hot and
                                   copied; each search level compares every
                                   pair of its four entries at once, and s08
                                   registers only the winning node
s09 to s12         block           the source line registered beside the
                   prediction      prediction; the error against the source
                                   formed in s10 beside the reconstruction from
                                   masks registered in s08; the group size read
                                   from a table of QP; the distortion summed
                                   from the registered errors through a
                                   balanced 3:2 tree, line 0 held as two
                                   partial-sum rows, with a parallel-prefix
                                   final adder
s03 to s05         pattern         the luma extremes of each quarter (s03) and
                                   of the block (s04) with every pair compared
                                   at once; map and colors registered in s05
s06 to s09         pattern         each error folded with its sign and summed
                                   in separate five-bit and six-bit fields over
                                   s06 to s08, joined in the distortion in s09
                                   and held to s12
s09 to s12         midpoint        the error sums spread over s09 to s11 in the
                                   same way, distortion in s12
s03, s04           transform       the first level of each line and its column
                                   step added at the byte: the low eight bits
                                   in s03 with their carries registered, the
                                   high bits in s04 from the block; the line
                                   flag copied per component; the DC offset a
                                   register of its own, cleared in s04 for
                                   line 1
s04 to s10         transform       the low byte of the last forward level
                                   added in s04; the QP rounding added into a
                                   register of lane 0 in s06; the inverse
                                   second level split at four bits across s07
                                   and s08; the dequantizer compares against
                                   clip bounds less the prediction, registered
                                   in s04; the rate taken in s08 from the held
                                   sizes; the source line of the error sums
                                   selected by a flag copy per pixel
s13, s14           mode select     the cost summed in three 6-bit blocks: s13
                                   registers the low block's carry, the two
                                   upper blocks with and without a carry in,
                                   and the order of the low blocks; s14 picks
                                   the blocks, compares bits 6 to 17 in two
                                   halves and selects the rate one-hot
=================  ==============  =============================================

Each moved register is loaded by the clock gate of its own stage, whose
enable is the previous stage's valid flag, and every value that a new stage
reads from an earlier unit is read inside its hold window. ``blk_data_s02``
is stable in cycles 2 to 17 and is read as late as cycle 11 (the midpoint
codes), and the transform reads it in cycles 3, 4, 9 and 10. The trials'
outputs keep their cycle 12 and their hold to cycle 27.

SRAM and port paths
~~~~~~~~~~~~~~~~~~~

The SRAM paths keep their room at 833 ps: 325 ps of setup slack on the
reads into the reference window and 186 ps on the writes in the trial of the
grade, both estimates on the typical-only view with its 10% derate. The
raw line SRAMs need their clock ahead of their writers for hold (50 ps at
their inputs), and the clock stage climbs their buffers only while setup
into them keeps 60 ps.

The ``bs_`` outputs leave 363 ps inside the block, less the 28 ps of
uncertainty, for the output register's offset from the mean clock arrival,
its clock to output, an inverter and the port buffer. The packer's output
registers stand at the east edge, clocked within 30 ps of the mean by the
clock stage, and the path measures about 215 ps from the register's clock,
with 118 ps of slack in the trial and 120 ps on the final layout. The
``pix_`` inputs leave 458 ps and had 212 ps of slack in the trial.

Clock plan
~~~~~~~~~~

The tree is built as in the 1.0625 GHz layout and bounded at 58 ps, with
these steps after it:

- the SRAM clock pins hang on buffers of their own, fed from as high in the
  tree as hold into the SRAM needs and setup into it allows;
- each spare group's two flops hang on a leaf buffer of their own beside
  them, at leaf depth, instead of on the nearest leaf, whose long wire gave
  them the block's worst clock slew;
- leaves of port registers that arrive over 30 ps after the mean are fed
  from one level higher;
- the registers that launch the worst paths into the gated stages are
  clocked ahead, each step bounded by setup into the register and hold
  behind it at both corners, and only while a path is under 40 ps.

With the stages restructured, fewer registers need the last step than in
the 1.0625 GHz layout; the count and the skew it sets are in the closure
record.

Cell growth
~~~~~~~~~~~

The outline and the SRAM row are those of release 1.2, sized for 53%
starting utilization. The new stage registers (12,206 registers after
synthesis against 10,865, 1,341 more) and the faster gates take the
standard-cell area after routing from 9,899 um2 in release 1.2 to
10,940 um2, and the utilization with the SRAMs from 56.7% to 60.5%. The
closure record gives the figures of the final layout and its congestion.

In release 2.0 the loop rule of 65% was judged at 833 ps, the period the
layout is built and timed for. The 1.0625 GHz grade is the same layout
clocked slower, so its stages kept the balance of the faster grade: s16 of
reconstruction, at 599.1 ps on the final layout, was 72% of 833 ps and 64%
of 941 ps. Release 2.1 judges the rule at both periods. Its leakage stage
moves cells with room to slower thresholds, which lengthens the short
stages most, and s16 is now the shortest loop stage at 701.8 ps, 84% of
833 ps and 75% of 941 ps.
