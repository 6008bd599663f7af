Own checks of dsce_1k
=====================

``make BLOCK=dsce_1k own-checks`` runs the checks of the base on the
derivative's final layout, with these differences:

* The target check times the loop stages at the block's own period,
  941 ps, so there is no separate run at 941 ps.
* The hold buffers have no limit of their own for the derivative. It holds
  the logic of release 2.1 with as many SRAM inputs, so it is held to the
  counts of 2.1, at most 877 in all and 84 at SRAM inputs.
* The pins are compared with the abstract of the base's release 2.1 layout
  (``views/dsce.lef``) in edge, layer, direction and order along each edge,
  since the outline differs, and the abstract must carry the macro name
  ``dsce_1k``. ``make check-pins-selftest`` shows the comparison failing on
  two pins swapped on the west edge (``tests/cases/pins/swapped.lef``).
* Rows of the pending list for the derivative carry its name, as in
  ``dsce_1k/check-pins``. None stands there.

The table gives the run on the release layout (final DEF SHA-256
``d7b0aa5771ac``, built from ``3cc2762`` at ``flow_threads`` 6), made with
``THREADS=6`` after the recorded whole sign-off run of the derivative, whose
report gave the latency. An earlier run on a layout of the same flow before
the width check took a field of 0 (DEF ``e9e4afbe524c``) passed as well, with
the latency from a bench-only run.

=====================  =========================================================
check                  result
=====================  =========================================================
scan shift             8 chains of 1,529, 1,529 and six of 1,528 flops, the
                       lockup latch in chain 1 with 65 ``cfg_clk`` flops behind
                       it, 120 spare flops outside the chains, 256 bits through
                       each
X after reset          RTL and netlist: 16 words, 1 slice end, ``BLOCK_COUNT``
                       8, no X
targets                outline 269.730 x 89.910 um, SLVT 6.1% of 67,247 cells,
                       starting utilization 52.9%, worst stage slack 11.3 ps
                       (s05, ``u_trial_pattern``), least loop stage 805.9 ps
                       (s12, ``u_trial_bp``), 86% of 941 ps, 14 loop stages,
                       latency 24 cycles
hold buffers           717 in all, 8 at SRAM inputs (limits 877 and 84)
final netlist proved   exit 0 in both jobs, 32 s and 3 s
spare cells            60 groups, 1,020 cells, 120.7 um2, worst point of the
                       rows 19.2 um from a group (``runs/spare_groups_1k.rst``)
pins                   201 pins on the base's edges and in its order, macro
                       ``dsce_1k``
=====================  =========================================================

The run ended in ``own checks: passed``.
