Release 1.2: skipped-slice status bit
=====================================

Release 1.2 adds ``STATUS`` bit 2, ``SLICE_SKIPPED``, which is set when a
slice starts that is not coded because ``ENABLE`` was 0 (chapter Interface,
section Skipped slices). The request came after the base layers of 1.1 were
fixed, so 1.2 is the 1.1 layout with the change made in the metal layers
alone, from the spare cells (chapter Floorplan, section Spare cells). No
cell is added, removed, moved or resized.

Release 1.1 stays as it is. ``rtl/``, ``tb/``, the constraints and the flow
scripts are those of 1.1, and ``make`` still builds the 1.1 layout from them.
The change to the RTL and the bench is kept as patches in ``eco/``, which
``make eco-src`` applies to a copy under ``build/eco/src``. The bench, the
synthesis of the patched copy and the release's sign-off configuration
(``signoff/dsce_eco.toml``) read that copy.

The change in the RTL
---------------------

The input unit gives the register block a one-cycle event, ``slice_skipped``,
in the cycle after the edge that samples a slice's first pixel, when
``ENABLE`` is 0 in that cycle:

::

    slice_skipped = slice_open & ~ctrl_enable
    slice_open    = pix_valid_s00_q & pix_slice_start_s00_q

``slice_open`` and ``ctrl_enable`` are the terms that already decide whether
the slice is coded (``active_q`` takes ``ctrl_enable`` when ``slice_open`` is
high), so the bit agrees with the coding of every slice. ``status_q`` grows
to three bits, with the same set, clear and reset rules as bits 0 and 1, and
the read mux returns it at ``STATUS``:

::

    status_q[2] <= rst_n & (slice_skipped | (status_q[2] & ~(status_write & reg_wdata[2])))
    reg_rdata[2] = (old term) | (reg_addr == STATUS & status_q[2])

Only ``dsce_input``, ``dsce_regs`` and the top change. The new port runs
between two units of the top, so the top's ports stay those of 1.1. The
reference model codes the pixels of a slice and has no registers, so it
does not change.

The bench
---------

The bench's change is the patch ``eco/tb.patch`` to ``tb/dsce_tb.sv`` and to
the checker bound into the register block (``tb/dsce_regs_rules.sv``), which
takes the three status bits. The runs are those of 1.1; the new cases are
folded into them, which adds about 17% of simulated time.

The bench keeps its own view of ``ENABLE`` and of ``SLICE_SKIPPED`` from the
pixels that it drives and the registers that it writes. A pixel with
``pix_slice_start`` at edge ``e`` counts unless ``rst_n`` was low at edge
``e - 2``. It sets the bit at ``e + 1`` when ``ENABLE`` is 0, and ``ENABLE``
is taken as written by the last acknowledged ``CTRL`` write. A core reset
clears the bit and sets ``ENABLE`` to 1. Every ``STATUS`` read of every run is
checked against this view. Where a ``CTRL`` or ``STATUS`` access in flight may
land on either side of a slice start, the view is unsure and the read is not
judged by it. The test that made the case then judges it. Each run ends with
the line ``SLICES N started, N skipped, N STATUS reads judged``.

The edge at which an access is performed is not visible at the ports. The
``regs`` run therefore raises the request at a ``cfg_clk`` edge that lies at
least 1/8 of a ``clk`` period from every ``clk`` edge, so that the access is
performed the same number of ``clk`` edges after it each time. small_a then
starts 0 to 4 edges after the first ``clk`` edge that can see a ``CTRL`` write
that inverts ``ENABLE``, from 1 and from 0. Whether it was coded is judged from
its words, all or none, and from ``BLOCK_COUNT``, and ``SLICE_SKIPPED`` must
agree. The offsets that take the new value must follow those that take the
old one, from the same offset both ways. That offset is where the write is
performed at edge ``e``. A clearing write of ``STATUS`` placed the same way
must leave the bit set at ``e - 1``, ``e`` and ``e + 1``, and clear it at
``e + 2``.

=============  =================================================================
run            cases
=============  =================================================================
``b2b``        the slice with ``ENABLE`` = 0 sets the bit, read in its upper
               line and after it
``core_reset`` the bit set when the mid-slice reset comes and read as 0 in the
               first access after it; slice starts with ``ENABLE`` = 0 at
               edges ``n + 1`` and ``m + 1``, which leave nothing to read;
               a ``CTRL`` write held through a reset and performed at edge
               ``m + 2`` with small_a's first pixel, which is skipped
``cfg_reset``  the bit kept through a reset in which a coded slice starts, and
               set by a slice skipped while ``cfg_rst_n`` is low, each read in
               the first access after the reset
``errors``     a slice start one cycle after small_a's last pixel, with
               ``ENABLE`` 0 (bit 2 alone) and 1 (``RATE_ERROR`` alone); a slice
               start in every cycle with ``ENABLE`` 0 while the bit is cleared
``regs``       the bit with ``ENABLE`` 0 and no slice start, after a slice
               start alone, after writing 3, 0 and 4, after a pixel without a
               slice start; the two sweeps above
=============  =================================================================

The register block checker judges bit 2 as it does bits 0 and 1, and fails
an ``errors`` or ``regs`` run in which no clearing write meets a skipped
slice.

The patched bench fails on the 1.1 RTL (runs ``b2b``, ``core_reset``,
``cfg_reset``, ``errors`` and ``regs``), and on each broken copy of the new
logic that was tried: the set, clear, hold, reset or read term dropped or
stuck, ``ENABLE`` ignored or taken a cycle early, the event a cycle late, and
a clearing write that wins over the event. Three of those are caught by
``regs`` alone, and the lost reset by ``core_reset`` alone when the run
starts from zeros (every run fails on X in the four-state simulator).

The exact-edge cases rest on a fixed number of ``clk`` edges between the
``cfg_clk`` edge that samples a request and the edge that performs it, which
holds in a simulation without delays but is not a property of the interface.
The sweeps check it for consistency, so a change in it shows as a failure
and not as a pass.

The change in the layout
------------------------

The change is a stage of its own on the 1.1 final database
(``make metal-eco``). ``flow/metal_eco.py`` finds the nets and chooses the
spares, and writes the pin connections; ``flow/metal_eco.tcl`` makes them,
routes the nets whose pins changed, and writes the 1.2 database, DEF,
netlist and parasitics. ``make metal-eco`` then streams the GDS.

The nets are found by their logic function, not by name. The script
evaluates every net of the final netlist on 8,192 vectors with the register
outputs free, and takes the nets whose values equal a given function of the
registers, or its complement, under two seeds. The vectors lean towards the
rare terms (``reg_addr`` towards ``STATUS`` and the access terms towards an
access), because ``status_write`` holds on one vector in 32,768 of uniform
ones and would then match any constant net. Nets of spare and tie cells are
never taken, and a function that stays constant on the vectors stops the
stage. The equivalence checks decide whether a match is right. In the 1.1
layout of ``367b2e1`` the script finds:

===========================  ===========  ============  ==========================
function                     true         complement    taken
===========================  ===========  ============  ==========================
``slice_open``               1 net        1 net         complement (``_018283_``)
``ctrl_enable``              1 net        1 net         true (``_017757_``)
``status_write``             1 net        none          true (``_039506_``)
``reg_wdata[2]``             none         1 net         complement, the QN of
                                                        ``u_reg_bridge.wdata_q[2]``
``reg_addr == STATUS``       1 net        1 net         complement (``_018299_``)
core reset                   8 nets       9 nets        true (``net19617``)
old ``reg_rdata[2]``                                    the D net of
                                                        ``u_reg_bridge.read_data_q[2]``
===========================  ===========  ============  ==========================

Where several nets match, the one with a pin nearest to the gate is taken.
``status_write`` and the full decode of ``STATUS`` are the nets that already
clear and read bits 0 and 1.

The new logic takes seven spare gates and one spare flop. With ``s`` the
flop's state and ``QN`` its only output, the gates are:

=========  ==========================================================  =====================
gate       function                                                    spare
=========  ==========================================================  =====================
INV        ``wdata2 = ~QN(wdata_q[2])``                                ``spare_regs1_inv1``
AOI21      ``keep = ~((status_write & wdata2) | QN)``, the held bit    ``spare_regs1_aoi21``
NOR2       ``event = ~(~slice_open | ctrl_enable)``                    ``spare_regs1_nor1``
OAI21      ``next_n = ~((event | keep) & core_rst_n)``                 ``spare_regs1_oai21``
INV        ``D = ~next_n``, into the spare flop                        ``spare_regs1_inv0``
INV        ``rdata_n = ~(old reg_rdata[2])``                           ``spare_g01_inv0``
OAI21      ``reg_rdata[2] = ~((~(reg_addr == STATUS) | QN) & rdata_n)``,  ``spare_g01_oai21``
           into ``u_reg_bridge.read_data_q[2]``'s ``D``
=========  ==========================================================  =====================

The flop, ``spare_regs1_flop1``, holds ``s`` in true polarity at ``D``, as
the synthesized registers do, so the final inverter must stay. Its ``CLK``
is already on a leaf of ungated ``clk``, and the reset is built into ``D``
because a scan flop has no reset pin, exactly as synthesis builds the
synchronous reset of bits 0 and 1. Each gate is taken from the free spares
of its kind nearest to the flop, and the two read-side gates nearest to the
point between the flop and the read data register. The flop is the free
spare flop nearest to the register block's status, control, write data and
read data registers and to a scan link of chains 1 to 7.

The flop keeps its name. Renaming it would change a cell of the base
layers in the frozen check, and the sign-off's equivalence checks pair a
register of another name by its function. The project's own equivalence
check pairs registers by name, so it renames the flop to
``u_regs.status_q[2]`` in its own copy of the netlist
(``make equivalence-eco``).

Scan
----

The flop joins chain 1 by metal. The register block lies on chain 0, which
already holds 1,363 flops, so the nearest link of chains 1 to 7 is taken, on
chain 1 between ``u_trial_transform.rounded_s08_q[67]`` and
``rounded_s08_q[91]``, about 7 um from the flop. Only a link whose earlier
flop's ``QN`` net is the later flop's ``SI`` net is taken, so no buffer or
inverter of the chain is left without a load. The spare's ``SI`` joins that
net, the later flop's ``SI`` moves to the spare's ``QN``, and the spare's
``SE`` leaves the tie net for the later flop's ``scan_en`` leaf. Chain 1
then holds 1,363 flops, as chain 0 does, and one more inversion, so its
output is inverted.

Hold
----

The stage runs twice. The first pass makes the change, routes it and times
the new paths at the fast corner in both modes; each new endpoint with less
than 5 ps of hold (the route stage's margin) gets the nearest free spare
``BUFx2`` in series, and the second pass makes the change again from the
1.1 database with those buffers in and writes the layout. The spare's
``SI`` is clocked from a gated leaf of the transform trial about 33 ps
before the spare's leaf, and its hold was 3.6 ps in the first pass.
``spare_regs1_buf0`` was put in that link, which took it to 15.3 ps. No
delay cell is added, and no cell moves.

Checks
------

The change has these targets of its own, which the release's sign-off
configuration holds as goals:

=====================================  ==========  ==========================================
figure                                 target      reason
=====================================  ==========  ==========================================
cells added, removed, resized, moved   0           a metal-only change
nets rerouted                          at most 20  only the nets whose pins change: the nine
                                                   functional, scan and scan-enable nets that
                                                   gain or lose a pin, the two groups' tie
                                                   nets and the nine new nets
base layers, ports, pins, outline      kept        the frozen check, from the 1.1 final DEF
=====================================  ==========  ==========================================

The release's own sign-off configuration, ``signoff/dsce_eco.toml``,
includes the same locked limits, reads the patched copy (``eco/design.json``)
and its synthesized netlist, and has a ``[frozen]`` table that starts from
the 1.1 final DEF and keeps ``base_layers``, ``ports``, ``pins`` and
``outline``. Its goals hold the cells added, removed, resized and moved to
zero. Its faults are the two of 1.1 outside the change, planted under the
patch, and two in the change (a clearing write that wins over the event, and
a bit set by every slice start), planted in the patch.

The project's own checks run on the 1.2 layout as on 1.1
(``make own-checks-eco``): the scan shift simulation, the four-state reset
simulation, the SLVT share and loop stages (``check-targets``), the
equivalence check against the patched RTL, and the spare check, which takes
the plan's list of used spares and counts the used and free cells.
