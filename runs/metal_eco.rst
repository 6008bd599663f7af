Release 1.2: the metal-only change
==================================

Release 1.2 added ``STATUS`` bit 2, ``SLICE_SKIPPED``, which is set when a
slice starts that is not coded because ``ENABLE`` was 0 (chapter Interface,
section Skipped slices). The request came after the base layers of 1.1 were
fixed, so 1.2 is the signed-off 1.1 layout (commit ``367b2e1``, final DEF
SHA-256 ``212fe8f90612``) with the change made in the metal layers alone,
from its spare cells (specification, section Spare cells). No cell
was added, removed, moved or resized. ``make metal-eco`` rebuilt the change
from the 1.1 final database, and two runs gave the same 1.2 DEF (SHA-256
``b6e1e1c5a436``).

While 1.2 was made, ``rtl/``, ``tb/``, the constraints and the flow scripts
stayed those of 1.1, and ``make`` built the 1.1 layout from them. The change
to the RTL and the bench was kept as two patches (``eco/rtl.patch`` and
``eco/tb.patch``), which ``make eco-src`` applied to a copy under
``build/eco/src``. The bench, the synthesis of the patched copy and the
release's own sign-off configuration (``signoff/dsce_eco.toml``) read that
copy.

Both patches have since been applied to ``rtl/`` and ``tb/``, so the bit is
part of the design and its bench. The patched copy, the metal-only stage,
the 1.2 sign-off configuration, the rehearsal and their make targets were
then removed. The targets and files named below are those of the project
when 1.2 was released. The 1.2 abstract and timing models stay in
``views/1.2/`` as the reference for the pins of later releases.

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
high), so the bit agrees with the coding of every slice. ``status_q`` grew
to three bits, with the same set, clear and reset rules as bits 0 and 1, and
the read mux returns it at ``STATUS``:

::

    status_q[2] <= rst_n & (slice_skipped | (status_q[2] & ~(status_write & reg_wdata[2])))
    reg_rdata[2] = (old term) | (reg_addr == STATUS & status_q[2])

Only ``dsce_input``, ``dsce_regs`` and the top changed. The new port runs
between two units of the top, so the top's ports stayed those of 1.1. The
reference model codes the pixels of a slice and has no registers, so it
did not change.

The bench
---------

The bench's change was the patch to ``tb/dsce_tb.sv`` and to the checker
bound into the register block (``tb/dsce_regs_rules.sv``), which takes the
three status bits. The runs stayed those of 1.1, and the new cases were
folded into them, which added about 17% of simulated time. The chapter
Testbench, section Skipped slices, describes the cases.

The patched bench failed on the 1.1 RTL (runs ``b2b``, ``core_reset``,
``cfg_reset``, ``errors`` and ``regs``), and on each broken copy of the new
logic that was tried: the set, clear, hold, reset or read term dropped or
stuck, ``ENABLE`` ignored or taken a cycle early, the event a cycle late, and
a clearing write that wins over the event. Three of those were caught by
``regs`` alone, and the lost reset by ``core_reset`` alone when the run
starts from zeros (every run fails on X in the four-state simulator).

The nets
--------

The change was a stage of its own on the 1.1 final database
(``make metal-eco``). ``flow/metal_eco.py`` found the nets and chose the
spares, and wrote the pin connections. ``flow/metal_eco.tcl`` made them,
routed the nets whose pins changed, and wrote the 1.2 database, DEF,
netlist and parasitics, and ``make metal-eco`` then streamed the GDS.

The nets were found by their logic function, not by name. The script
evaluated every net of the final netlist on 8,192 vectors with the register
outputs free, and took the nets whose values equal a given function of the
registers, or its complement, under two seeds. The vectors lean towards the
rare terms (``reg_addr`` towards ``STATUS`` and the access terms towards an
access), because ``status_write`` holds on one vector in 32,768 of uniform
ones and would then match any constant net. Nets of spare and tie cells were
never taken, and a function that stays constant on the vectors stopped the
stage. The equivalence checks decided whether a match was right. In the 1.1
layout of ``367b2e1`` the script found:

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

Where several nets matched, the one with a pin nearest to the gate was
taken. ``status_write`` and the full decode of ``STATUS`` are the nets that
already clear and read bits 0 and 1. The plan's log
(``build/flow/metal_eco/plan.log``) gave:

::

    metal_eco: net addr_status_n    _018299_
    metal_eco: net core_rst_n       net19617
    metal_eco: net ctrl_enable      _017757_
    metal_eco: net old_rdata2       _031109_
    metal_eco: net slice_open_n     _018283_
    metal_eco: net status_write     _039506_
    metal_eco: net wdata2_n         _000160_
    metal_eco: chain 1 between u_trial_transform.rounded_s08_q[67]$_DFF_P_
               and u_trial_transform.rounded_s08_q[91]$_DFF_P_, SE from net13268

The new logic
-------------

The new logic took seven spare gates and one spare flop. With ``s`` the
flop's state and ``QN`` its only output, the gates are:

=========  ==============================================================  =====================
gate       function                                                        spare
=========  ==============================================================  =====================
INV        ``wdata2 = ~QN(wdata_q[2])``                                    ``spare_regs1_inv1``
AOI21      ``keep = ~((status_write & wdata2) | QN)``, the held bit        ``spare_regs1_aoi21``
NOR2       ``event = ~(~slice_open | ctrl_enable)``                        ``spare_regs1_nor1``
OAI21      ``next_n = ~((event | keep) & core_rst_n)``                     ``spare_regs1_oai21``
INV        ``D = ~next_n``, into the spare flop                            ``spare_regs1_inv0``
INV        ``rdata_n = ~(old reg_rdata[2])``                               ``spare_g01_inv0``
OAI21      ``reg_rdata[2] = ~((~(reg_addr == STATUS) | QN) & rdata_n)``,   ``spare_g01_oai21``
           into ``u_reg_bridge.read_data_q[2]``'s ``D``
=========  ==============================================================  =====================

The flop, ``spare_regs1_flop1``, holds ``s`` in true polarity at ``D``, as
the synthesized registers do, so the final inverter must stay. Its ``CLK``
was already on a leaf of ungated ``clk``, and the reset is built into ``D``
because a scan flop has no reset pin, as synthesis builds the synchronous
reset of bits 0 and 1. Each gate was taken from the free spares of its kind
nearest to the flop, and the two read-side gates nearest to the point
between the flop and the read data register. The flop is the free spare
flop nearest to the register block's status, control, write data and read
data registers and to a scan link of chains 1 to 7.

The flop kept its name. Renaming it would change a cell of the base layers
in the frozen check, and the sign-off's equivalence checks pair a register
of another name by its function. The project's own equivalence check pairs
registers by name, so it renamed the flop to ``u_regs.status_q[2]`` in its
own copy of the netlist (``make equivalence-eco``).

=====================  ===============================  ==========================
spare                  use                              place (um)
=====================  ===============================  ==========================
``spare_regs1_flop1``  the status bit, on chain 1       36.13, 5.40
``spare_regs1_inv1``   ``reg_wdata[2]``                 35.69, 5.67
``spare_regs1_aoi21``  held bit                         36.02, 5.67
``spare_regs1_nor1``   skipped-slice event              35.21, 5.67
``spare_regs1_oai21``  next state, inverted             36.13, 5.94
``spare_regs1_inv0``   next state into ``D``            35.53, 5.67
``spare_g01_inv0``     old read data bit 2, inverted    32.56, 1.35
``spare_g01_oai21``    read data bit 2                  33.32, 1.62
``spare_regs1_buf0``   hold on the scan link into       (same group)
                       the flop
=====================  ===============================  ==========================

Nine spares were used and 977 stayed free (``make check-spares-eco``). No
cell was added, removed, moved or resized: the database holds 154,853
instances with fill before and after. The stage rerouted the 20 nets whose
pins changed, 11 of them new, and the wire on those nets went from 246.8 um
to 353.9 um (107.1 um added). The router left 0 DRC markers and 0 antenna
violations, in 45 s a pass on 8 threads.

.. image:: metal_eco.png

The picture (``make picture-metal-eco``) shows the south-west corner of the
block, 16 to 52 um in x and 0 to 14 um in y, with the 20 rerouted nets in
green and the used spares highlighted. The nets that reach beyond it run
north to their drivers.

Scan
----

The flop joined chain 1 by metal. The register block lies on chain 0, which
already held 1,363 flops, so the nearest link of chains 1 to 7 was taken, on
chain 1 between ``u_trial_transform.rounded_s08_q[67]`` and
``rounded_s08_q[91]``, about 7 um from the flop. Only a link whose earlier
flop's ``QN`` net is the later flop's ``SI`` net was taken, so no buffer or
inverter of the chain was left without a load. The spare's ``SI`` joined
that net, the later flop's ``SI`` moved to the spare's ``QN``, and the
spare's ``SE`` left the tie net for the later flop's ``scan_en`` leaf. Chain
1 then held 1,363 flops, as chain 0 does, and one more inversion, so its
output is inverted.

Hold
----

The stage ran twice. The first pass made the change, routed it and timed
the new paths at the fast corner in both modes. Each new endpoint with less
than 5 ps of hold (the route stage's margin) got the nearest free spare
``BUFx2`` in series, and the second pass made the change again from the
1.1 database with those buffers in and wrote the layout. No delay cell was
added, and no cell moved.

The probe pass timed the four new endpoints, and one was under the margin:

::

    metal_eco: hold 3.6 ps at spare_regs1_flop1/SI, under 5 ps: spare_regs1_buf0 joins the path

The earlier chain flop is clocked from a gated leaf of the transform trial,
which is reached about 33 ps before the spare's ungated leaf. The final pass
put ``spare_regs1_buf0`` into that link, which took its hold to 15.3 ps.
Flow timing on the extracted wires of the final pass, before (1.1) and
after:

=================================================  ==============  =============
endpoint                                           setup, SS       hold, FF
=================================================  ==============  =============
``spare_regs1_flop1/D``                            (tied) 262.8    (tied) 32.3
``u_reg_bridge.read_data_q[2]/D``                  338.2 -> 288.2  56.9 -> 46.7
``spare_regs1_flop1/SI``                           (tied) 711.1    (tied) 15.3
``u_trial_transform.rounded_s08_q[91]/SI``         772.7 -> 711.5  28.8 -> 20.9
=================================================  ==============  =============

The sign-off's worst slacks of 1.2 are those of 1.1 to within 0.1 ps,
because no worst path passes through a changed net:

=====================  ==============  ==============
slack (ns)             1.1             1.2
=====================  ==============  ==============
setup, func, SS        0.01969         0.01969
setup, func, FF        0.37804         0.37806
setup, shift, SS       4.133           4.132
hold, func, SS         0.02494         0.02462
hold, func, FF         0.002732        0.002732
hold, shift, SS        0.021838        0.021942
hold, shift, FF        0.002732        0.002732
=====================  ==============  ==============

The 1.1 figures are those of the recorded 1.1 whole sign-off run, the 1.2
figures those of ``signoff run signoff/dsce_eco.toml --only timing,layout``
on the 1.2 layout, which passed 14 checks (antenna not applicable).

Targets and configuration
-------------------------

The change had these targets of its own, which the release's sign-off
configuration held as goals:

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

The release's sign-off configuration included the same locked limits, read
the patched copy through a design file of its own (``eco/design.json``) and
its synthesized netlist, and had a ``[frozen]`` table that started from the
1.1 final DEF and kept ``base_layers``, ``ports``, ``pins`` and ``outline``.
Its goals held the cells added, removed, resized and moved to zero. Its
faults were the two of 1.1 outside the change, planted under the patch, and
two in the change (a clearing write that wins over the event, and a bit set
by every slice start), planted in the patch. Those two faults are now
patches of ``rtl/`` and stand in the design's own configuration.

The whole sign-off
------------------

``signoff run signoff/dsce_eco.toml --record`` on the 1.2 layout, with the
patched bench in place, ended in ``SIGNOFF PASS dsce-eco: 30 passed``
(antenna, rebuilt, levels and record not applicable; excerpt in
``runs/signoff_pass_1_2.txt``, figures under ``dsce-eco`` in
``runs/signoff.csv``). The run was started before the 1.2 views were
committed, so its ``rebuilt`` check had no view to compare. The release run
from a clean checkout had them. Its figures beside those of the recorded
1.1 run:

========================  ==================  ==================
figure                    1.1                 1.2
========================  ==================  ==================
setup slack, SS           +19.69 ps           +19.69 ps
hold slack, FF            +2.73 ps            +2.73 ps
port skew, func, SS       32.6 ps             32.6 ps
clock slew at registers   48.6 ps             48.6 ps
IR drop, VSS              1.86%               1.86%
power, workload           60.40 mW            60.40 mW
wire length               604,629 um          604,736 um
timed endpoints           55,662              55,667
coverage, lines           99.5%               99.5%
mutants, all and control  90%, 95%            90%, 95%
faults                    3 of 3              4 of 4
frozen                    (none)              4 of 4, 0 cells changed,
                                              20 nets rerouted
========================  ==================  ==================

The timed endpoints rose by five, because the used spare flop's inputs
now lie on live nets. The mutants that survived are the four of 1.1, which
cannot change an output (chapter Testbench, section Survivors). The
synthesized netlist of the patched copy, the reference of the ``equiv``
check, has 59,156 cells against 55,384 of 1.1, because synthesis takes
another structure for the patched sources. It is a reference only, and the
layout is the 1.1 layout.

The faults check planted the two faults of 1.1 that lie outside the change
under the patch, and the two of the change in the patch. Each was caught by
the bench:

::

    no_closing_word      caught by bench:run/test=errors
    no_end_limits        caught by bench:run/test=workload
    skipped_every_slice  caught by bench:run/test=workload: BENCH FAIL STATUS reads 00000004 ...
    skipped_clear_wins   caught by bench:run/test=regs: BENCH FAIL clearing write at edge e + 1 ...

Function
--------

Run on the 1.2 layout before the whole sign-off:

* ``signoff run signoff/dsce_eco.toml --only logic``: size, structure,
  crossings, frozen, equiv and rtl passed (6 checks). The equivalence
  checks paired the spare flop with ``u_regs.status_q[2]`` of the patched
  synthesis and RTL without a rename. The frozen check found 0 cells added,
  removed, resized or moved, and 0 changes to the base layers, ports, pins
  and outline. That run was made before the hold buffer went in.
* ``make equivalence-eco``: both jobs exit 0 (33 s and 4 s). The same proof
  against the 1.1 RTL ends in exit 1 (NOT-EQUIVALENT) in its first job,
  which shows that it sees the change.
* The scan shift simulation traced chain 1 with 1,363 flops, inverting, and
  shifted 256 bits through every chain. 115 spare flops stay outside.
* The reset X check passed on the patched RTL and on the 1.2 netlist, with
  ``STATUS`` read as 0 after the resets and after the slice. A copy of the
  1.2 netlist with the reset input of ``spare_regs1_oai21`` tied high failed
  it (``STATUS reads 0000000X after reset``).

Own checks
----------

``make own-checks-eco`` ran the project's own checks on the 1.2 layout as
on 1.1: the scan shift simulation, the four-state reset simulation with the
patched RTL, the target check, the proof against the patched RTL, and the
spare check given the list of spares that the change used. All five passed,
after the whole sign-off run of the 1.2 configuration. Chain 1 held 1,363
flops and inverted, the other chains were those of 1.1, and 115 spare flops
stayed outside. The X check read ``STATUS`` as 0 after the resets and after
the slice on the patched RTL and on the 1.2 netlist. The target check gave
the 1.1 figures (24.8% SLVT, 14 loop stages, shortest 71%, worst stage
slack 12.3 ps, latency 24 cycles). The proof ended with exit 0 in both jobs
(44 s and 3 s), and the spare check counted 9 used and 977 free spares.

Each 1.2 part of the own checks was seen to fail on a bad input:

=======================================  ================  ==================================================
bad input                                check             first message
=======================================  ================  ==================================================
the 1.2 layout, without the list of      spare check       ``spare_regs1_oai21: input B is on net``
used spares                                                ``net19617, not on the tie net of spare_regs1``
reset input of the 1.2 change            netlist X check   ``STATUS reads 0000000X after reset``
(``spare_regs1_oai21/B``) tied high
the 1.2 netlist against the 1.1 RTL      1.2 proof         exit 1, ``NOT-EQUIVALENT``
=======================================  ================  ==================================================

Hand-off
--------

``STATUS`` bit 2 was the only change to the interface. The ports, pins,
abstract, outline and every cell of the base layers are those of 1.1, so the
1.1 abstract fits the 1.2 macro, and the chip's floorplan and power grid
stayed as they were. Only wires on the metal layers differ. ``make
handoff-eco`` built the 1.2 package into ``build/handoff-eco/dsce`` with the
same files as that of 1.1, its own timing models and model table, the
release chapter and this record, and the spare check's count of used and
free cells (``spares_eco.txt``).

For the chip's test program, chain 1 holds 1,363 flops on 1.2 silicon, as
chain 0 does, and the new flop adds an inversion, so a pattern leaves
chain 1 inverted. The other chains are those of 1.1. A driver reads the bit
in ``STATUS`` and clears it by writing 1 to bit 2. On 1.0 and 1.1 silicon
the bit reads 0 and ignores writes.

What failed on the way
----------------------

* The first probe met hold on the new scan link by 3.6 ps, under the route
  stage's 5 ps margin, so the stage gained its probe pass and the spare
  buffer.
* The first form of the net search ran on 4,096 uniform vectors. The review
  of the plan (finding R16 of the design review) showed that
  ``status_write`` is true on one vector in 32,768 of those, and could then
  match a tie net. The search was changed to bias the vectors, refuse a
  constant function and never take a spare or tie net, and it found the same
  nets.
* The spare check of 1.1 fails on the 1.2 layout, as it should, on every
  used spare. It gained the ``--used`` option, which takes the list of used
  spares that the stage wrote.
