Register copies
===============

A few registers broadcast one value to loads all along the block: the
quantization parameter of rate control and of the transform trial, the
selected mode, the valid bits of the transform trial and the shift and side
of the block-prediction search. After placement each of them drove a buffer
and inverter tree that crossed most of the 290 um die, so the tree, not the
logic, set the arrival at the far loads.

The clone stage copies such registers once for each cluster of loads and
then places the design again from where it stands. The copies take the same
``D``, ``CLK``, ``SE`` and ``SI`` nets as the original, so they hold the same
value in functional and in shift mode, and the scan chains keep their order.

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

The table is written by the clone stage and copied here by ``make clones``.
Loads are cell inputs reached through buffers and inverters, and the slack is
the worst setup slack through the register output at the slow corner, before
the clock tree.

.. include:: clones_table.rst

In the first full pass, 36 copies moved the worst setup slack before the
clock tree only from 11.6 ps to 14.2 ps, because the paths that set it lie in the
block-prediction search and the transform butterflies. They pay off behind the clock tree, where
the broadcast trees would otherwise add their delay to the skew of the
transform and search stages. The layout after the rate-control change of
review finding R11 has 39 copies of 20 registers, as the table shows.
