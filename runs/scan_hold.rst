Hold buffers at their cause
===========================

The layout of commit ``92382d7`` signed off with 6,507 hold buffers. Most of
them did not mend a data path. They delayed scan inputs, where a chain joins
two flops with no logic between them, and SRAM inputs, which need 50 ps of
hold. Both causes sat in the clock tree's view of the design, so both are
mended there, and the repairs behind the tree were narrowed to the ends that
miss.

The buffers are counted by ``flow/report_hold.tcl``, which follows each
buffer named ``hold*`` forward, through any other hold buffers, to the pins
that it finally delays, and times those pins on the extracted wires of the
final stage at FF in both modes. ``scripts/hold_buffers.py`` sums them by the
kind of pin and adds the power of each buffer from the sign-off's power check
(``power/instances.tsv``, the workload at 941 ps). A buffer that delays a
scan input and a data input together is counted apart.

Cause
-----

On the layout of ``92382d7`` (``make hold-buffers`` on that commit's build,
power from ``signoff run --only power`` on the same layout)::

    ====================  =====  ==========  ==========  ===============
    delayed pins          cells  area (um2)  power (uW)  worst hold (ps)
    ====================  =====  ==========  ==========  ===============
    scan inputs           4,750  371.6       35.8        4.8
    scan and data inputs  333    27.4        2.5         4.6
    SRAM inputs           615    50.8        26.1        16.1
    register data inputs  449    34.6        45.3        6.5
    logic inputs          360    30.8        4.4         7.7
    all                   6,507  515.2       114.1
    ====================  =====  ==========  ==========  ===============

The 3,707 buffers that the earlier back-end record counts are those that
drive a scan input directly. This count also takes the buffers further up
each chain.

Scan inputs
    The chains are stitched by location right after the first global
    placement, before the tree exists. The tree builder then clusters the
    flops into leaves of up to 24, so that 8,348 of the 10,888 links between
    neighbours in a chain joined flops on different leaf nets. Every one of
    the scan-input buffers above sits on such a link, and none on a link
    inside one leaf. A link inside one leaf has no skew to pay for, and the
    flop's clock to output covers its hold time and the 8 ps of uncertainty.
    A link between leaves pays for the skew between them.

SRAM inputs
    Each SRAM was clocked by a buffer of its own, fed from the net above the
    nearest leaf buffer. At the fast corner its clock pin then arrived 14 to
    31 ps after the registers that write it (157.5 to 172.5 ps against a
    mean of 141.5 to 144.1 ps at the launching registers), and the SRAM asks
    for 50 ps of hold. Setup had room on both sides: at least 158 ps into the
    SRAMs and 378 ps out of them at SS.

Fix
---

Chains in the order of the tree
    ``flow/scan_reorder.tcl`` runs in the tree stage, after the tree and
    before any repair. It traces every chain from its ``scan_in`` port and
    keeps each chain's flops, so the eight chains keep their lengths (1,363
    and 1,362). Within a chain it walks the clock tree from the root: the
    flops of one net first, each time the nearest, then the branch whose
    flops lie nearest, down to the leaves. The lockup latch stays between
    the ``clk`` and the ``cfg_clk`` flops, each part being ordered on its
    own, and no chain ends on a synchronizer's first stage. Links between
    leaves fell from 8,348 to 1,231, and the flop-to-flop wire from 44.7 to
    33.2 mm.

    Two faults of the first version showed in the tree stage's report before
    repair, where the worst setup slack fell from -36.8 to -76.9 ps. Placement
    repair had put a buffer ahead of some scan inputs to keep their load off
    a critical flop output, and the new successor was wired to the output
    itself. A link can also jump between branches: ``u_recon.above_s16_q[697]``
    drove a scan input 70 um away, and its output switched in 162 ps with a
    slew of 167 ps. The successor now takes the net that fed the old
    successor's scan input, and the 333 links over 15 um get a ``BUFx2``
    beside the driving flop.

SRAM clocks ahead of their writers
    Each SRAM buffer is now fed from one tree level higher at a time until
    hold into the SRAM meets the 10 ps repair margin, as long as setup into
    the SRAM keeps 60 ps and hold from its read data to the registers behind
    it keeps 10 ps at both corners. The buffer stays beside the SRAM clock
    pin. A version that moved it beside the tree buffer it taps let the
    buffer drive the long wire, one SRAM climbed eleven levels to the
    ``clk`` port, and hold behind it failed by 84.3 ps at the slow corner on
    global routes (``u_recon_line[2]/rd_out[7]`` to ``u_recon.above_s16_q``).
    The final tree takes the SRAMs 1 to 4 levels above their leaves:

    ===================  ======  =========  ==========  ===========
    SRAM                 levels  hold into  setup into  hold behind
    ===================  ======  =========  ==========  ===========
    ``u_raw_line[0]``    2       26.1 ps    89.0 ps     100.7 ps
    ``u_raw_line[1]``    2       38.3 ps    87.3 ps     104.4 ps
    ``u_raw_line[2]``    1       25.6 ps    60.8 ps     156.9 ps
    ``u_raw_line[3]``    1       23.8 ps    156.4 ps    163.1 ps
    ``u_recon_line[0]``  4       36.5 ps    194.1 ps    74.6 ps
    ``u_recon_line[1]``  4       34.7 ps    185.1 ps    65.5 ps
    ``u_recon_line[2]``  3       22.5 ps    200.3 ps    97.6 ps
    ``u_recon_line[3]``  3       17.9 ps    198.5 ps    95.8 ps
    ===================  ======  =========  ==========  ===========

    The slacks are those of the tree stage on estimated wires, before repair.

Repairs behind the tree
    With the scan and SRAM buffers gone, the route stage's repairs became
    the largest source in the builds on the way to this flow. Its setup repair sized every cell for slack and
    area, 13,416 of them for 18 failing ends, which sped up paths that met
    and left 201 ends under the hold margin. It now changes only the failing
    paths (25 ends under the margin afterwards). Its hold repair then padded
    ends that still met the margin, 1,212 buffers for 25 ends, and now mends
    only the ends that miss (29 buffers). The tree stage still pads every end
    to 10 ps on estimated wires, and the ECO stage mends what the extracted
    wires show.

Result
------

Hold buffers inserted at each stage, from the stage logs:

=========================================  =============  =============
stage                                      ``92382d7``    this layout
=========================================  =============  =============
tree stage, within setup repair            140            5
tree stage, hold repair (10 ps margin)     4,275          734
route stage, global routes, both modes     2,087          36
after routing (route stage, then ECO)      5              33
all                                        6,507          808
=========================================  =============  =============

By the pins they delay, on the final layout, with the power of each buffer
from the recorded whole sign-off run:

.. include:: hold_buffers.rst

The scan-input buffers fell from 5,083 to 80 and the SRAM-input
buffers from 615 to 3. The buffers ahead of register data inputs
are the ones that hold repair exists for, paths of little logic between
leaves of different clock gates, and they stay about as many as before once
the shared ones are counted with them (782 then, 713 now). The
setup slack at SS is +5.7 ps and the hold slack at FF +3.1 ps (shift mode, +5.6 ps in functional mode) in
the recorded sign-off run.
