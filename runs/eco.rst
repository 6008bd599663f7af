ECO stage after routing
=======================

The last fixes on the routed design used to run inside the route stage. After
the first detailed route it extracted the wires, repaired setup and hold with
a margin of 3 ps, legalized and routed again. The repair chose its own cells
and left no list behind, so a change on the routed design could not be read
or replayed apart from the route. The fixes now form a stage of their own
between the route and the final stage, and Python works out the list of
changes.

The stage
---------

The route stage ends after the first detailed route and its antenna check,
and saves ``dsce_routed.odb`` and ``.def``. It then extracts the wires,
writes ``dsce_routed.spef``, reads it into the scenes ``slow``, ``fast`` and
``shift_fast``, and writes every end under 3 ps to
``build/flow/route/reports/eco_ends.csv``. Setup is read at SS and hold at
FF, in both modes. A hold row carries the end's setup slack, and a setup row
the slowest gate on its path.

``flow/eco.py`` reads that report and writes ``build/flow/eco/eco_list.tsv``.
A report that is missing, cut short or malformed stops the stage. Each hold
end gets a chain of ``BUFx2_ASAP7_75t_R`` long enough to reach the margin.
The delay per cell is read from the kit's Liberty tables at 10 ps of input
slew and 1.44 fF of load, the smaller edge at FF (14.4 ps) for the count and
the larger at SS (29.3 ps) to price the chain against the end's setup slack.
A chain that the setup slack cannot carry is shortened where hold still
meets, and stops the stage where it would miss.
A setup end has its slowest gate sized up, or moved to a faster threshold.
Where neither exists, the end is left as it is and the list says so. The
first version put a ``BUFx4_ASAP7_75t_L`` ahead of such an end, but on the
layouts with spare cells that took ``u_trial_bp.bp_dist_s12[15]`` from
+0.28 ps to -29.0 ps on a net with one other load, as it had done to a
scratch end below, so the move was dropped (``runs/spares.rst``).

``flow/eco.tcl`` loads the routed database and applies the list with
``insert_buffer`` and ``replace_cell``. A new cell is named
``eco_hold_<n>_`` or ``eco_setup_<n>_`` and its net ``eco_hold_<n>_net`` or
``eco_setup_<n>_net``, and ``insert_buffer`` appends a counter to each. The
wires of the changed nets are removed, the new and resized cells are
legalized with every other cell locked, and the changed nets are routed
incrementally. The
stage then extracts the wires again and fails, deleting its database, on any
router marker or on negative slack in either mode. An empty list copies the
routed database and still runs the timing check. The final stage loads
``build/flow/eco/dsce_eco.odb``.

Result
------

On the current netlist the route stage reported six rows for four ends. Two
ends appear in both scenes, and their first four columns read::

    hold,fast,u_trial_transform.tr_recon_s12[191]$_DFF_P_/SI,2.26
    hold,fast,u_trial_transform.tr_recon_s12[155]$_DFF_P_/D,2.52
    hold,shift_fast,u_trial_transform.tr_q_s12[204]$_DFF_P_/SI,-16.97
    hold,shift_fast,u_trial_transform.rounded_s08_q[167]$_DFF_P_/SI,-2.66

The list asks for one cell at three of them and two at ``tr_q_s12[204]``,
which ``scan_in[3]`` drives directly. The stage added five cells, and the
incremental route closed with no violation::

    eco: 5 cells added, 0 resized
    eco: worst max slack in scene slow 8.5 ps
    eco: worst max slack in scene shift_fast 4894.0 ps
    eco: worst min slack in scene fast 3.6 ps
    eco: worst min slack in scene shift_fast 3.6 ps

The five cells have the masters and placements of the five buffers that the
old repair added on the same netlist. The final DEF of the baseline, with
those five cells and their five output nets renamed, equals the new one in
every component, net, special net and pin. The layout is therefore unchanged
apart from names.

==============================  =======================  ==============
figure                          baseline layout of main  ECO stage
==============================  =======================  ==============
ends mended after routing       4                        4
cells added after routing       5                        5
cells named ``eco_*``           0                        5
components, final DEF           454,435                  454,435
setup WNS, SS                   8.5 ps                   8.5 ps
hold WNS, FF                    3.6 ps                   3.6 ps
hold WNS, FF, shift             3.6 ps                   3.6 ps
cells, buffers                  70,683, 10,820           70,683, 10,820
cell area                       10,251.9 um2             10,251.9 um2
router DRC markers, final       0                        0
antenna violations, final       0                        0
==============================  =======================  ==============

Slacks and counts are from ``build/flow/finish/reports/summary.rpt`` and
``checks.rpt``. The ECO stage took 31 to 37 s on 4 threads. The route stage
took 113 s against 70 s on main, but its timing repair at global route, which
did not change, took 39 s against 20 s, so the machine was loaded and the
times cannot be compared.

Checks and open items
---------------------

- With the list emptied by hand, the stage copied the routed database and
  failed as it should::

      eco: min slack -15.1 ps in scene shift_fast

  A report cut to its first lines, one with a row missing, one with a bad
  number and a missing report each stopped ``flow/eco.py``.
- Sizing and the setup buffer were run only on a hand-made list in a scratch
  folder, because the design has no setup end under the margin. ``_090555_``
  went from ``OR3x1`` to ``OR3x2``, and a ``BUFx4`` was put ahead of
  ``u_trial_bp.sad_s03_q[23]$_DFF_P_/D``. Both were placed and routed with no
  violation, but the buffer cost 25.8 ps of setup on that short net (8.5 to
  -17.3 ps), and the stage failed. The buffer helps only where the end hangs
  on a long or heavily loaded net.
- The route session reads shift-mode hold at ``tr_q_s12[204]`` 1.9 ps worse
  than a new session on the same database and SPEF (-17.0 against -15.1 ps).
  The list is made from the route session, the more pessimistic of the two.
- Sign-off was not rerun, since the DEF is the baseline's apart from names.
