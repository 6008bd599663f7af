Unit proofs of release 2.1
==========================

Release 2.1 gates the clocks of registers that mostly hold their value, in
the packer, the register block, the input unit and the block-prediction and
transform trials, and runs each line buffer macro's clock only in the cycles
of an access. Every unit that the branch changes in ``rtl/`` was compared
with its release 2.0 version (``b90340f``) by the miters of the chapter Unit
proofs, section Gated units of release 2.1, with ``make unit-proofs-2.1`` on
the work tree after the merge of ``rtl-21`` at ``63c9056``, in two calls
(the five other units with ``UNIT_JOBS=3``, then the two trials with
``UNIT_JOBS=2``). Each task had a time-out of 30 minutes, with four
solvers at most running side by side.

Results
-------

==================  ================================  ========  ===========
unit                task                              time (s)  result
==================  ================================  ========  ===========
packer              induction, depth 2                136       pass
                    bounded, 6 cycles                 420       pass
register block      induction, depth 2                0         pass
                    bounded, 24 cycles                1         pass
input unit          induction, depth 2                0         pass
                    bounded, 24 cycles                12        pass
block former        induction, depth 2                44        pass
                    bounded, 12 cycles                1,188     pass
reconstruction      induction, depth 2                158       pass
                    bounded, 24 cycles                454       pass
block-prediction    selects, induction, depth 2       2         pass
trial               outputs, bounded, 36 cycles       1,803     time-out
transform trial     selects, induction, depth 2       2         pass
                    outputs, bounded, 36 cycles       1,802     time-out
==================  ================================  ========  ===========

The block former and the reconstruction contain the SRAM wrapper, so their
proofs are the wrapper's as well, with both versions on the four-word macro
model. No task gave a counterexample, so no difference between release 2.1
and release 2.0 was found. For the outputs of the two trials this covers only
the cycles before cycle 13, where no result is compared yet.

The first inductions failed in their base case on the miters, not on the
units. A register without reset was taken as loaded from an input in the
first cycle, before the first reset had set the fill level (packer), the
stage flags (reconstruction) or the pixel valid flag (input unit) that
decide what it loads. Each such flag now counts only after the first reset.

Bounded depths
--------------

The bounded tasks start from unequal unset registers in the two copies, and
the solver matches them again cycle by cycle, so each cycle costs more than
the last. The packer's task reached cycle 12 of 40 in 30 minutes and the
block former's cycle 8 of 24 in 7 minutes, so their depths were cut to 6 and
12 and that of the reconstruction to 24. The inductions, which relate the
registers of both versions directly, cover every depth in at most 3 minutes.

A check that fails
------------------

``make unit-proofs-planted-2.1`` broke a copy of the register block and a
copy of the SRAM wrapper under ``build/``::

    planted:     .enable      (block_coded | status_write | line_error | rate_error | ~rst_n),
  regs_r20 bmc: FAIL after 1 s (work tree at 033dc20 against b90340f)
    failed assertion regs_miter._witness_.check_463 at regs_r20.sv:87.7-87.49 step 2
    planted:     .enable      (chip_enable & ~we),
  block_former_r20 bmc: FAIL after 3 s (work tree at 033dc20 against b90340f)
    failed assertion block_former_miter._witness_.check_991 at block_former_r20.sv:156.9-156.91 step 2
  unit proofs 2.1: both planted changes were found

In the first, a skipped slice after reset left the status register and the
block count unclocked, and the lemma on the status failed one cycle later.
In the second, the macro gate missed a write, and the lemma on the written
word failed in the cycle after it. The inductions of both copies ended
undecided, with traces from a free state.

Two further copies were broken by hand with ``UNIT_PLANT``. An input unit
whose line gate missed the slice start failed its bounded task at cycle 5 on
the control outputs, and a packer whose output gate missed the cycle after a
word failed at cycle 3 on ``bs_data``.

A recon line read in cycle 13 instead of 14 (the line buffer fault of the
same name in ``tests/cases/faults/``) is no difference at the ports. With
the macro clock gated, the read data of release 2.1 hold from that read to
the capture in cycle 15, and release 2.0 still reads in cycle 14. The
reconstruction's bounded task and induction both passed on that copy (600 s
and 149 s). Such a fault is caught only by the unit's own assertion
``above_capture_after_read``, which the proof copies drop, and by the
simulations that run it.

What is not proved
------------------

The outputs of the block-prediction and transform trials have no proof
against release 2.0. Both bounded tasks spent their 30 minutes on cycle 13,
the first cycle that compares results, without an answer either way. The two
copies start with unequal unset datapath registers, so after the first block
the solver has to match both copies of the whole datapath bit by bit. A
trial miter with a lemma for each pipeline register of the block-prediction
trial, each from the cycle where the first block after reset loads it, had
no answer on its induction step after 8 minutes, and ABC's ``pdr`` had none
on the same miter after 15 minutes. Neither miter is committed.

What is proved for the two trials is that the gated selects, and the stage
flags that open their gate, carry the release 2.0 values in every cycle after
the first reset. Every other line of the two units is the text of release
2.0, which the diff of ``b90340f`` against ``63c9056`` shows, but that is a
review and not a proof. ``make unit-proofs-2.1`` therefore fails on both
units.
