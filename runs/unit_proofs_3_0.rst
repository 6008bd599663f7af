Unit proofs of the derivative dsce_1k
=====================================

The derivative ``dsce_1k`` is release 2.1 built with ``DSCE_1K``: line
buffers of 128 words, a coded slice wider than 1,024 pixels stopped at its
first pixel with a line error, and the register ``MAX_WIDTH`` at 0x02C. The
define is read by the input unit, the register block and the SRAM wrapper,
which the block former and the reconstruction contain. These four units were
compared with release 2.1 (``5445537``) by the miters of the chapter Unit
proofs, section Derivative dsce_1k, with ``make unit-proofs-3.0
UNIT_JOBS=2`` on the work tree at ``3f3a901``. Each task had a time-out of 30
minutes, with two solvers at most running side by side. The call took 11
minutes.

Results
-------

==================  ================================  ========  ======
unit                task                              time (s)  result
==================  ================================  ========  ======
register block      induction, depth 2                1         pass
                    bounded, 24 cycles                2         pass
input unit          induction, depth 2                2         pass
                    bounded, 24 cycles                13        pass
                    wide slices, induction, depth 2   1         pass
                    wide slices, bounded, 24 cycles   1         pass
block former        induction, depth 2 (Z3)           6         pass
                    bounded, 12 cycles                658       pass
reconstruction      induction, depth 2                87        pass
                    bounded, 24 cycles                516       pass
==================  ================================  ========  ======

No task gave a counterexample, so no difference between the derivative and
release 2.1 was found at widths up to 128 blocks. The register block reads as
release 2.1 at every address but 0x02C, which reads 1024. The input unit's
wide-slice tasks show that the derivative accepts no pixel of a coded slice
wider than 128 blocks and raises ``line_error`` at its first pixel, and that
every pixel it accepts lies in a block below 128. That range is the one the
block former and reconstruction miters assume.

The block former and the reconstruction were proved on macro models that
keep one word at a free address below 128, so their line buffers agree at
every address from 0 to 127. The wrapper's check that each access lies below
128 held in both.

The first induction of the block former, on Yices as the other tasks, ran
into the time-out on its step. Z3 proved the same step in seconds, so the
task now names Z3.

==================  ====================  ========  ========
task                solver                time (s)  result
==================  ====================  ========  ========
block former,       Yices                 1,802     time-out
induction, depth 2  Z3                    6         pass
==================  ====================  ========  ========

A check that fails
------------------

``make unit-proofs-planted-3.0`` broke a copy of the input unit and a copy of
the SRAM wrapper under ``build/``::

    planted:   assign too_wide = slice_width > 9'(dsce_pkg::LINE_WORDS + 1);
  input_r21 wide_bmc: FAIL after 1 s (work tree at 3f3a901 against 5445537)
    failed assertion input_miter._witness_.check_543 at input_r21.sv:179.7-179.70 step 2
    planted:     .addr_in ({1'b0, addr[5:0]}),
  block_former_r21 bmc: FAIL after 2 s (work tree at 3f3a901 against 5445537)
    failed assertion block_former_miter._witness_.check_1083 at block_former_r21.sv:182.7-182.53 step 2
  unit proofs 3.0: both planted changes were found

In the first, a coded slice of 129 blocks started with no line error. In the
second, a read of segment 64 in cycle 1 reached word 0 of the derivative's
macro, and the read data of the two versions differed in cycle 2. The input
unit's comparison tasks passed on its broken copy, because they hold the
width to 128 blocks, and the inductions of both copies ended undecided.

What is not proved
------------------

A ``slice_width`` of 0, outside the specification (Interface, section
Registers), is assumed away in the wide-slice tasks. With it the input unit
counts a line of 2,048 pixels, the derivative's width check lets the slice
through, and its segments 128 to 255 would alias the lower half of each line
buffer. Release 2.1 takes such a slice as well, with an unspecified
bitstream.

The macro models return the address itself for every word but the watched
one, and the timing of the macro is the sign-off's to check. The top module,
which only takes the name ``dsce_1k``, and the path from the input unit to
the reconstruction are not proved as a whole. The block former passes
``pos_column[10:3]`` and ``slice_row_blocks`` into ``blk_info_s02`` with logic
that the define leaves unchanged, which is a review and not a proof. No other
unit reads the define.
