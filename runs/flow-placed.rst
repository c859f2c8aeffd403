First placement of the RTL
==========================

``make place`` from a clean build folder, on the RTL with ``HEADER_BYTES`` =
14, 8 threads. Synthesis takes 25 s, floorplan, scan and grid 7 s, global
placement with the chains 75 s and detailed placement 30 s.

=============================  ===================================
figure                         value
=============================  ===================================
cells after synthesis          26,583 (24,223 without buffers and ties)
flops, all scanned             6,481
die, core                      2660.16 x 1659.42 um, 2629.44 x 1629.18 um
utilization, global / placed   47.8% / 48.3% (cells and SRAMs over core)
scan chains                    8, 810 or 811 flops, 6 lockup latches
tie cells after placement      1,164 tiehi, 208 tielo, shared
setup at slow, func, placed    WNS -0.332 ns, TNS -4.280 ns
=============================  ===================================

Timing is with ideal clocks and placement parasitics. Only 63 endpoints lie
within 0.5 ns of the period, in three groups:

=======  =========  ===============================================
WNS      endpoints  path
=======  =========  ===============================================
-0.33    40         ``u_decode.port_q`` to ``s2_key``, stage 1 to 2,
                    about 40 gate levels through the per-port header
                    context select and extraction
-0.22    8          ``u_decode.port_q`` to ``header_error_events``
-0.20    8          ``u_laneN.entry2_q`` to ``forward_bit_s6``, stage 5
                    to 6, a parity chain of six XNORs and then a weak
                    gate on a long wire
=======  =========  ===============================================

The first group is logic depth and belongs to the RTL; the third is mostly
wire and buffering, which timing repair after the tree should recover.

Checks
------

``make ci-flow`` passes on the global placement: both SDCs read without a
warning, check_setup is clean in func and shift, the 12 SRAMs are inside the
core, apart, on the site grid and fixed, and both supplies are in one piece
with a via on every SRAM supply pin. ``signoff run --early`` on the placed
database gives::

    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: core_rst_n, qm_rst_n
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    SIGNOFF PARTIAL sorong_pcl-base (not signed off): 4 passed; not applicable: placement

``make check-floorplan`` passes. To show that it can fail,
``make check-floorplan-fault`` swaps the pins of in_data[0] and in_data[1] in
memory before the check, which then stops with::

    FAIL: north pin order: in_data[1] at 20.16 um is not east of in_data[0]
    check_floorplan: 1 failed

Not run yet: clock tree, routing, hold, static IR drop, the crossings and
electrical checks of a whole sign-off run, and a shift simulation of the
chains.
