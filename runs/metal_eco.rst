Release 1.2: the metal-only change
==================================

Release 1.2 adds ``STATUS`` bit 2, ``SLICE_SKIPPED``, to the signed-off 1.1
layout (commit ``367b2e1``, final DEF SHA-256 ``212fe8f90612``) in the metal
layers alone, from its spare cells. The plan and the reasons are in the
chapter Release 1.2: skipped-slice status bit. This record gives what the
stage did and what the checks found. ``make metal-eco`` rebuilds it from the
1.1 final database; two runs gave the same 1.2 DEF (SHA-256
``b6e1e1c5a436``).

The change
----------

The plan (``build/flow/metal_eco/plan.log``) found each net by its function
on 8,192 biased vectors under two seeds, and took seven gates and the flop
from two groups beside the register block:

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

Nine spares are used and 977 stay free (``make check-spares-eco``). No cell
was added, removed, moved or resized: the database holds 154,853 instances
with fill before and after. The stage rerouted the 20 nets whose pins
changed, 11 of them new, and the wire on those nets went from 246.8 um to
353.9 um (107.1 um added). The router left 0 DRC markers and 0 antenna
violations, in 45 s a pass on 8 threads.

.. image:: metal_eco.png

The picture (``make picture-metal-eco``) shows the south-west corner of the
block, 16 to 52 um in x and 0 to 14 um in y, with the 20 rerouted nets in
green and the used spares highlighted; the nets that reach beyond it run
north to their drivers.

Hold
----

The probe pass routed the change without buffers and timed the four new
endpoints. One was under the 5 ps margin of the route stage:

::

    metal_eco: hold 3.6 ps at spare_regs1_flop1/SI, under 5 ps: spare_regs1_buf0 joins the path

The earlier chain flop is clocked from a gated leaf of the transform trial,
which is reached earlier than the spare's ungated leaf. The final pass put
``spare_regs1_buf0`` into that link. Flow timing on the extracted wires of
the final pass, before (1.1) and after:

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

The whole sign-off
------------------

``signoff run signoff/dsce_eco.toml --record`` on the 1.2 layout, with the
patched bench in place, ended in ``SIGNOFF PASS dsce-eco: 30 passed``
(antenna, rebuilt, levels and record not applicable; excerpt in
``runs/signoff_pass_1_2.txt``, figures under ``dsce-eco`` in
``runs/signoff.csv``). The run was started before the 1.2 views were
committed, so its ``rebuilt`` check had no view to compare; the release run
from a clean checkout has them. Its figures beside those of the recorded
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

The timed endpoints rise by five, because the used spare flop's inputs
now lie on live nets. The mutants that survive are the four of 1.1, which cannot change an output
(``tb/README.rst``). The synthesized netlist of the patched copy, the
reference of the ``equiv`` check, has 59,156 cells against 55,384 of 1.1,
because synthesis takes another structure for the patched sources. It is a
reference only; the layout is the 1.1 layout.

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
  shifted 256 bits through every chain; 115 spare flops stay outside.
* The reset X check passed on the patched RTL and on the 1.2 netlist, with
  ``STATUS`` read as 0 after the resets and after the slice. A copy of the
  1.2 netlist with the reset input of ``spare_regs1_oai21`` tied high failed
  it (``STATUS reads 0000000X after reset``).

What failed on the way
----------------------

* The first probe met hold on the new scan link by 3.6 ps, under the route
  stage's 5 ps margin, so the stage gained its probe pass and the spare
  buffer.
* The first form of the net search ran on 4,096 uniform vectors. The review
  of the plan (finding R16 of the design review) showed that
  ``status_write`` is true on one vector in 32,768 of those, and could then
  match a tie net. The search now biases the vectors, refuses a constant
  function and never takes a spare or tie net; it found the same nets.
* The spare check of 1.1 fails on the 1.2 layout, as it should, on every
  used spare. It now takes the list of used spares that the stage writes.
