Scan enable in shift mode
=========================

``scan_en`` reaches the scan mux of every flop (10,897 ``SE`` pins) and the
test enable of every clock gate through a buffer tree that the placement
stage grows. Up to commit ``92382d7`` both modes held it by case analysis,
at 0 in functional mode and at 1 in shift mode. Its tree was then timed in
neither mode, and the turn from shift to capture and back, where the tester
moves ``scan_en`` between two edges of the shift clock, was never checked.

Cause
-----

The shift constraints set ``set_case_analysis 1`` on ``scan_en`` ahead of
the port budgets, so the 4 ns input budget that every other shift input
gets stopped at the port. ``flow/report_scan_enable.tcl`` times ``scan_en``
against the shift clock and fails where it reaches no timed end. On the
layout of ``92382d7`` with its own shift constraints it stopped with::

    Error: report_scan_enable.tcl, 11 scan_en reaches no timed end

Fix
---

Shift mode now keeps ``scan_en`` free, so it takes the same input delays as
the other shift inputs, 4 ns late and 0 early against the mean arrival of
``clk``. Its tree must settle within the 10 ns shift period, and both values
of the scan mux are timed, the shift path through ``SI`` and the capture
path through ``D``. Functional mode keeps ``scan_en`` at 0. The reason stands
in the shift constraints.

Timing the capture paths in shift mode made shift mode time every functional
end as well, at the shift period. The route stage's hold repair in shift
mode therefore keeps the functional margin (5 ps) and mends only the ends
that miss it, because the functional repair has already padded the rest.

The first whole sign-off run with ``scan_en`` free failed two checks that
case analysis had kept quiet::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  crossings    7 of 8 items passed
            fail unlisted/shift: 63 crossings with no [[crossing]] entry: cfg_addr[11] (clk)
            to u_reg_bridge.addr_q[9] (cfg_clk), cfg_req (clk) to ...

The clone stage stitches the chains again after placement has put a buffer
at the ``scan_en`` port, and it hung the eight ``scan_out`` gates on the port
net itself. The stitch script now takes the net behind that buffer, so the
port drives one buffer alone. Shift mode had timed every port against
``clk``, so with the capture paths open the register port's inputs and read
data crossed into and out of the ``cfg_clk`` domain. The shift constraints
now time the register port against ``cfg_clk``, as functional mode does, and
a shift-mode entry lists the register port reset, which reaches the
synchronizer of ``clk`` as in functional mode.

Sessions that read the constraints before the extracted wires picked another
register as the reference for the mean clock arrival, and port paths moved
by several ps between sessions on one database. In one ECO run the check
read -4.4 ps of shift hold at ``u_trial_transform.scaled_s05_q[200]/SE``
behind ``scan_en_root``, where a session with the constraints read after the
wires read +0.1 ps. The route, ECO and final stages now read the constraints
of both modes again once the extracted wires are loaded, as the sign-off
reads them.

Result
------

``make scan-enable`` on the final layout, one corner a session:

@SCAN_ENABLE@

The tree settles within the period with several ns to spare at SS, and hold
at the ``SE`` pins has 0.2 ns or more at FF. Nothing needed repair beyond the
route stage's shift-mode hold repair and the ECO stage. The tree is slow
(about 1.6 ns from the port to the last ``SE`` pin at SS, with slews up to
0.25 ns against the 0.32 ns limit) because placement grows it for fanout
alone. That is within the shift budget, and no limit asks for more.
