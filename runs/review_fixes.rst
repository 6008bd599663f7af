Rate-control end limits and closing words
=========================================

Review findings R11 to R14 (chapter Design review) were run on the signed-off
design before any change. Two of them failed and changed the RTL, one was a
gap in the specification, and one held already.

Cases and causes
----------------

R11 failed. The guards only kept the fullness between 0 and ``B``, so
nothing held a slice to its budget of ``ceil(W * H * bpp / 64)`` words. On
the RTL before the change, the ``workload`` slice ended 16 words short of
its 256, and two back-to-back slices of 2,048 by 4 pixels at 8 bpp, with a
rate buffer of 16,384 bits, an initial fullness of 4,096 and grain content
that codes above the target, each ended far above it. With its word count
check left out, the bench's link buffer then held 32,936 bits against its
limit of 32,912. Rate control now narrows both guards towards the initial
fullness over the last blocks of a slice (chapter Coding algorithm, section
Rate control). A mode other than midpoint is selected only where its rate
fits under the upper limit, and stuffing lifts a slice that would end below
the lower one. Every complete slice is now exactly its budget in words.

R12 was a gap in the specification. The fullness is a per-block model and
does not see the link drain while an upper line brings no blocks. The
interface chapter (section Link buffer) now gives the link buffer size and
the start delay that keep the real buffer from overflowing or running empty,
and the ``workload`` and ``link`` runs of the bench drain a buffer of that
size at the configured rate.

R13 held. Every setting, ``ENABLE`` included, is sampled at a slice's first
pixel and travels with its blocks. The ``b2b`` run now writes new settings
during the upper line of a coded and of a disabled slice.

R14 failed. A slice cut short by a short or long line, or by an early slice
start, ended with no ``bs_slice_end``, and a slice start whole lines early
set no status bit. The input stage now tracks whether the open slice has
formed a block and whether it is complete. A slice that is cut short after
its first block gets a closing word with ``bs_slice_end`` 26 cycles after
the pixel that cut it, and a slice start before the coded slice has all its
lines sets ``LINE_ERROR``. A core reset sends no closing word, and the
interface chapter says that the link controller discards the open slice.

Each new check of the bench failed on the RTL before the change or on a
one-line fault (chapter Testbench, section Checks seen to fail). The two
faults of R11 and R14 are kept as patches in ``tests/cases/faults``, and the
sign-off's ``faults`` check sees the bench fail on each::

    PASS  faults       2 of 2 items passed, 105 s
    no_end_limits    caught by bench:run/test=workload: BENCH FAIL workload word 6 (offset 656) missing in cycle 1037 (bs_valid 0)
    no_closing_word  caught by bench:run/test=errors: BENCH FAIL small_b cut short at edge 619: no closing word in cycle 645 (bs_valid 0 end 0)

Layout
------

The RTL change added about 1,100 synthesized cells for the limits and
headroom of rate control and the slice tracking of the input stage. The
outline and
every flow setting stayed as they were, and the flow was rerun from
synthesis. Placement met setup by 17.9 ps with ideal clocks, and the routed
design by 8.5 ps on the flow's own extraction, with no router violation.

Whole sign-off run
------------------

The whole run was ``signoff run -j 8 signoff/dsce.toml --record`` on the
layout built from commit ``f73933f``, in 32 minutes::

    PASS  slack        36 of 36 items passed, 590 s
    setup/func/SS   0.013019 ns (at least 0), u_trial_bp.sad_half_q[0]$_DFF_P_/QN to u_trial_bp.sad_s03_q[23]$_DFF_P_/D
    hold/func/FF    0.004096 ns (at least 0), u_trial_transform.recon_line0_s10_q[14]$_DFF_P_/QN to u_trial_transform.tr_recon_s12[14]$_DFF_P_/D
    drop/VSS        1.9763 % (at most 3), 13.8 mV at _072049_ (184.059, 95.58)
    SIGNOFF PASS dsce: 30 passed; not applicable: frozen, antenna, levels, record

==============================  ==============  ==============
figure                          before          after
==============================  ==============  ==============
synthesized cells               54,308          55,384
placed cells                    69,238          70,683
cell area                       10,131.3 um2    10,251.9 um2
SLVT share                      29.5 %          27.0 %
starting utilization            52.7 %          53.2 %
setup, func SS                  +18.8 ps        +13.0 ps
hold, func and shift FF         +4.2 ps         +4.1 ps
IR drop, VSS                    2.00 %          1.98 %
power, workload (estimate)      60.7 mW         60.5 mW
wire length                     606 mm          607 mm
scan chains                     8 x 1,343       8 x 1,363 or 1,362
coverage, lines and branches    99.7 %, 99.6 %  99.5 %, 99.2 %
mutants, all and control        90 %, 95 %      90 %, 95 %
==============================  ==============  ==============

The before column is the recorded run of the layout that was signed off
before the change. Power and IR drop rest on the SRAM's typical-only view
and are estimates.

Mutants
-------

The first whole run on the new layout passed with 86.7 % of the general
draw caught. One more mutant survived than before, the far flag of luma lane
1 held at 0 in the forward transform, because the end limits had changed
the mode choices of the old cases. Only a lane far past the quantizer range
exposes it, and only where the wrapped value would make the transform trial
the cheapest. The new case ``lanes_qp0`` (64 by 4 at QP 0, one luma lane
per block) has such a block, and the bench fails on that mutant::

    BENCH FAIL lanes_qp0 word 4 (offset 208) missing in cycle 4638 (bs_valid 0)

The recorded run then caught 90 % again, with the same four survivors as
before (chapter Testbench, section Survivors).

Coverage misses the branch for a negative headroom, which no bench case
reaches, and a branch of the candidate search that 16 positions never take.
