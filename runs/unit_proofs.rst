Unit proofs against release 1.2
===============================

The units restructured for the 1.2 GHz grade were proved against their
release 1.2 versions (``76d9d7d``) with ``verif/units/prove.sh``, one unit at
a time, at the heads of their branches. Every proof below uses the miters and
constraints of the chapter Unit proofs. No counterexample was found on any
unit.

Results
-------

==================  ===============  ======================================  ========  ===========
unit                restructured     task                                    time (s)  result
==================  ===============  ======================================  ========  ===========
pattern trial       rtl-pat          layers 1 to 4 by induction, 9 tasks     1,262     pass
                    ``f469a4e``      outputs by induction                    11        pass
                                     bounded, 40 cycles, lemmas assumed      3,010     pass
midpoint trial      rtl-pat          layers 1 and 2 by induction, 7 tasks    291       pass
                    ``f469a4e``      outputs by induction                    4         pass
                                     bounded, 48 cycles, lemmas assumed      923       pass
colour conversion   rtl-ms           bounded, 48 cycles                      38        pass
                    ``40bac17``      induction, depth 4                      2         pass
mode select         rtl-ms           bounded, 48 cycles                      316       pass
                    ``40bac17``      induction, depth 20                     41        pass
rate control        rtl-ms           bounded, 48 cycles                      324       pass
                    ``40bac17``      induction, depth 20                     65        pass
block prediction    rtl-bp           bounded, 40 cycles                      5,402     time-out
                    ``72f8c39``
transform trial     rtl-tr           bounded, 40 cycles                      5,402     time-out
                    ``768b6bc``
==================  ===============  ======================================  ========  ===========

The layer tasks of the pattern trial took 20 s (layer 1), 26 s (layer 2),
103 to 343 s for each of the six groups of layer 3, and 34 s (layer 4). Those
of the midpoint trial took 21 to 72 s for each group of layer 1 and 63 s for
layer 2. Every induction of the layers runs at depth 2.

Without the lemmas, neither trial could be bounded. The first cycle that
compares the pattern trial's results (cycle 11 of the proof) had no answer
after 30 minutes of Yices, nor after 5 minutes of ABC's ``bmc3``, with the
clock gates modelled as latches or as enables alike. A single group of eight
errors, summed as release 1.2 does and as the restructured trial does, took
Yices 32 s on its own, while the whole distortion took ABC's ``iprove`` more
than 15 minutes. The layers keep every step down to one such group. A bounded
run of the pattern trial to 48 cycles reached cycle 46 in the hour it was
given, so its bounded task stops at 40.

The first miter of the rate control gave two counterexamples that came from
the miter, not from the unit. In one, a block killed by a reset left the
fullness unset, and the next block after that reset was not the first of a
slice. In the other, a block presented during a reset loaded the QP from the
unset fullness, in a cycle that no unit reads it. The constraint that the
first block after every reset opens a slice and the window of the QP output
(chapter Unit proofs, sections Miter and Constraints) come from these.

A check that fails
------------------

``make unit-proofs-planted UNIT_REV=rtl-ms`` dropped the lowest bit of the
blue input in a copy of the colour conversion under ``build/``::

    planted:   assign blue  = {pix_data_s00[9:1], 1'b0};
    color_convert bmc: FAIL after 1 s (rtl-ms 40bac17 against 76d9d7d)
      failed assertion color_convert_miter._witness_.check_495 at color_convert.sv:49.7-49.35 step 1
    unit proofs: the planted change was found

A cut carry network in the same copy (``distance < 8`` in place of
``distance < 12``) failed in the same way, on a pixel with R 945, G 5 and
B 69, where the restructured unit gave Y 0 against 256.

What is not proved
------------------

The block-prediction and transform trials have no proof. Both bounded runs
spent their 90 minutes on cycle 13, the first cycle that compares results,
without an answer either way. The block-prediction trial's distortion, the 24
folded errors of a line summed in a chain by release 1.2 and in a carry-save
tree by the restructured trial, had no answer after 15 minutes on its own,
and the restructured unit has no register inside that tree to split the sum
at. ``make unit-proofs`` therefore fails on both units.
