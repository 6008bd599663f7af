Metal-only rehearsal
====================

The rehearsal shows on the release 1.1 layout that a spare cell can be put
to use in the metal layers alone. It is a scripted stage outside
``make signoff`` (``make rehearsal``, ``flow/rehearsal.tcl``) and does not
ship. The figures below are those of a run on the released 1.1 layout,
built from commit ``367b2e1`` (final DEF SHA-256 ``212fe8f90612``), the
layout that the recorded 1.1 sign-off run and the release run passed. An
earlier record gave the figures of a run on the layout of ``6495e57``, an
intermediate 1.1 build whose sign-off failed, although the README said it
was the release database; the run was made again on the release layout.
The stage and its sign-off configuration were removed when release 1.2 was
folded into the sources.

The change
----------

The stage takes the register block's first spare buffer,
``spare_regs0_buf0``, and joins its input to the nearest functional net
that has at least 150 ps of setup slack and 40 ps of hold slack at its
driver and at most six pins. On the release layout that is ``_030659_``,
1.05 um away, the read data bit that feeds ``u_reg_bridge.read_data_q[11]``.
The buffer's output stays open, so the function does not change. The buffer and the tie net lose their
``dont_touch`` for the edit and get it back after it. The wires of the two
nets whose pins changed (``_030659_`` and ``spare_regs0_lo``) are taken off,
and both are routed again by an incremental global route and detailed
route. No cell is added, moved or resized and the fill stays in place.

=======================================  ===========  ==========
figure                                   before       after
=======================================  ===========  ==========
setup slack at the net's driver, SS      281.6 ps     274.1 ps
hold slack at the net's driver, FF       63.5 ps      66.3 ps
worst setup, SS (func)                   12.3 ps      12.3 ps
worst hold, FF (func)                    3.4 ps       3.4 ps
worst hold, FF (shift)                   3.4 ps       3.4 ps
router DRC markers, antenna violations   0, 0         0, 0
=======================================  ===========  ==========

The stage ran in 37 s on 8 threads (``build/flow/rehearsal/reports/rehearsal.rpt``),
with the slacks timed on freshly extracted wires. The "before" column is the
final layout's timing.

The sign-off's frozen check
---------------------------

``make rehearsal-frozen`` runs ``signoff run signoff/dsce_rehearsal.toml
--only frozen`` with the final DEF of the release as the start and
``base_layers``, ``ports``, ``pins`` and ``outline`` kept. On the release
layout it took 183 s:

::

    PASS  frozen       4 of 4 items passed, 183 s
    SIGNOFF PARTIAL dsce-rehearsal (not signed off): 1 passed; not run: ...

Its figures are ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 2, and every kept item reports
0 changes. Only wires changed. The frozen check starts from the DEF, because
the sign-off's OpenROAD cannot read the layout tool's database (section
Notes of the tool notes). The rehearsal was checked by the frozen check
alone; the other sign-off checks were not run on it. Release 1.2 then made
a real change the same way, with the whole sign-off on it (run record
Release 1.2: the metal-only change).

Using a spare flop
------------------

A spare flop's clock pin is already on the nearest leaf of ungated ``clk``,
and that leaf's load was timed in the release, so a fix needs no clock wire
and leaves the tree as it is. To use one, the fix joins ``D`` to the
next-state net (built from the group's gates) and ``QN`` to its loads, after
taking ``D`` off the tie net and lifting the flop's ``dont_touch``. The flop
then works in functional mode, but it holds ``SE`` and ``SI`` low, so it is
not scanned. To scan it, ``SE`` joins the nearest leaf net of the
``scan_en`` tree, and one link of one of chains 1 to 7 is broken so that the
flop sits between two chain flops on nearby leaves: the earlier flop's
``QN`` goes to the spare's ``SI`` and the spare's ``QN`` to the later flop's
``SI``. That keeps the chains within one flop of each other, flips the
polarity of the chain's output, which the scan shift simulation takes from
the netlist, and needs hold in shift mode on the two new links. A reset
cannot be added by metal alone, because the scan flop has none, so a fix
that needs a reset must build it into ``D`` with a spare gate.
