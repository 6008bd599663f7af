Integration notes
=================

The encoder is delivered as one hard macro, ``dsce``, 290.790 by 96.930 um.
``make handoff`` builds its views from the final layout into
``build/flow/handoff``. The abstract and the two timing models are also
committed in ``views/`` (``make views``), and the sign-off run compares them
with the ones built from the layout it checks.

===================  ==========================================================
view                 contents
===================  ==========================================================
``dsce.gds``         the layout, standard cells and SRAM abstracts merged
``dsce.lef``         abstract with pins and obstructions on M1 to M7
``dsce_SS.lib``      timing model at SS, 0.63 V, 100 C
``dsce_FF.lib``      timing model at FF
``dsce.v``           netlist without fill and tap cells
``dsce.spef``        extracted parasitics
``dsce_func.sdc``,   constraints of the two modes
``dsce_shift.sdc``
===================  ==========================================================

Each timing model is written in a session with its corner alone, from the
constraints without their driving cells, so that neither the slow
clock-to-output nor the driver of the clock port is counted into the fast
model. Paths into and out of the SRAMs rest on the SRAM's typical view with
a 10% derate, so the models' figures there are estimates.

Pins and supplies
-----------------

``pix_`` pins lie in the middle of the west edge, ``bs_`` pins spread over
the middle of the east edge, and ``cfg_``, ``scan_``, ``clk`` and ``rst_n``
along the south edge, with the clock and reset at its centre. Signal pins
are on M4 and M5, and nothing of the block lies above M7.

The supplies ``VDD`` and ``VSS`` are brought out as M7 straps across the full
height of the block, 10.8 um apart for each net. The chip's horizontal M8
straps must cross them and drop vias at every crossing. The static IR
analysis assumed M8 straps every 20 um, alternating ``VDD`` and ``VSS``, and
gave 2.0% drop in the block with 4 mW in each SRAM. A wider strap pitch adds
drop, and the block's share must then be budgeted against the chip's.

Link controller
---------------

Every complete slice is exactly ``ceil(W * H * bpp / 64)`` words, and every
slice that gives a word ends with exactly one word with ``bs_slice_end``
high, a closing word where the slice was cut short. The link's rate buffer
must hold ``B + (W + 10) * bpp + 64`` bits, not ``B`` alone, and start to
drain after the delay given in the chapter Interface, section Link buffer.
When the encoder's core reset is asserted, the link controller must discard
the slice it holds open, because that slice gets no closing word.

Clocks and resets
-----------------

``clk`` reaches the registers about 300 ps after the pin at SS, with 40 ps of
skew, and ``cfg_clk`` is balanced to it so that the two can be shifted as one
domain in test. The port budgets of the constraints count from the mean
arrival, so the chip's clock tree must balance its own sinks to the pin and
not to the registers. Both resets are asynchronous to the block and are
synchronized inside it. Each must be held low for at least 4 cycles of its
clock, with the clock running.

Test
----

The eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, with 1,363
scan flops in chains 0 to 5 and 1,362 in chains 6 and 7. A scan flop passes
its data inverted, so a pattern leaves chains 0 to 5 inverted and chains 6
and 7 as it went in. Chain 0 holds the ``cfg_clk`` flops at its end, behind a
lockup latch. In shift, ``scan_en`` is 1 and both clocks run at 10 ns from
the tester, and the scan ports are budgeted at 4 ns. In use, ``scan_en`` must
be tied to 0, which also holds every ``scan_out`` at 0 and lets the SRAMs be
enabled.
