Register copies
===============

A few registers broadcast one value to loads all along the block: the
quantization parameter of rate control and of the transform trial, the
selected mode, the valid bits of the transform trial and the shift and side
of the block-prediction search. After placement each of them drove a buffer
and inverter tree that crossed most of the 290 um die, so the tree, not the
logic, set the arrival at the far loads.

The clone stage copies such registers once for each cluster of loads and
then places the design again from where it stands. A copy takes the ``D``,
``CLK`` and ``SE`` nets of its original, so the two hold the same value in
functional mode. In shift mode every copy is a scan cell of its own. The stage
removes the scan-output gates and buffers and the lockup latch, and then
stitches all chains anew by location, so every copy joins a chain and the
chains no longer keep their order from placement.

Selection
---------

The stage finds the registers by query, with these rules:

* The register lies in rate control, mode selection, a trial unit or the
  block former. Synchronizer stages are never copied, because a first stage
  must feed only its second stage.
* Its output reaches at least 100 cell inputs through buffers and inverters.
* Those loads are spread over more than 100 um in x.

The loads are split by k-means on their positions. The number of clusters
starts at two and grows while a load lies more than 40 um from its cluster
centre, up to five clusters, and never so far that a cluster has fewer than
16 loads. The cluster nearest the original stays with it, and each other
cluster gets a copy at its centre. Loads that took the inverted value get an
inverter of their own beside their copy, and the old tree is removed, so
repair builds a fresh tree behind each copy.

Twenty registers qualify in the current layout (nineteen in the first full
pass). The fullness register of rate control is not
among them, because each of its bits drives two loads. Its value reaches the
block only through the quantization parameter, which is copied.

Result
------

``make clones`` writes the table below. The placed figures are copied from
the clone stage's own table. Loads are cell inputs reached through buffers and
inverters, the scan input of the next cell in the chain among them, and the
slack is the worst setup slack through the register output at the slow
corner, before the clock tree. The routed figures come from
``flow/report_clones.tcl`` on the final database, timed at the slow corner
alone with propagated clocks and the extracted wires of the final SPEF.
Fanout counts the cell inputs on the register's output net itself, and loads
are counted as in the placed columns.

.. include:: clones_table.rst

In the first full pass, 36 copies moved the worst setup slack before the
clock tree only from 11.6 ps to 14.2 ps, because the paths that set it lie in the
block-prediction search and the transform butterflies. They pay off behind the clock tree, where
the broadcast trees would otherwise add their delay to the skew of the
transform and search stages.

The routed figures are from ``make clones`` on the final layout of release
1.0 (``runs/frozen_outline.rst``, setup WNS 7.9 ps at SS in the final stage).
It has 33 copies of 20 registers. Repair has put a buffer tree behind nearly
every copy, so most drive one to six cell inputs directly, and the loads
behind each tree are those of placement within one. The least routed slack
of a copy is 22.8 ps (``u_trial_transform.valid_s10_q`` copy2), and of an
original 16.8 ps, both above the worst path of the block, so no copy
limits the clock.
