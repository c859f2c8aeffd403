Setup and hold of the base
==========================

Runs signoff-base (before), ``base-closure-1`` (the first run of the closure
flow) and ``release-1.0``.

Cause
-----

The first full pass closed against nominal parasitics (runs/correlation.rst)
and had no repair after detailed routing, so sign-off found what routing and
the real capacitance added.

.. code-block:: text

   setup -0.329 ns at slow in func, 32 endpoints (u_rewrite.s8_valid to u_rewrite.out_data[35])
   hold  -0.050 ns at fast in func and shift (u_lane0.reverse_read_s7 SCD)

Fix
---

All stages time at sign-off's corner RC. A post-route stage
(flow/post_route.tcl) reads the extracted SPEF of each corner, made in a
session of its own, and repairs transition, setup with 50 ps of margin and
hold with 30 ps, then legalizes only the changed cells and reroutes the nets
whose pins changed. The hold margin covers the 20 ps that the production
stepping adds to the hold uncertainty, so that its ECO has little hold to
mend. The clock tree's latency balance (runs/clock-tree.rst) removed the
0.3 ns of skew that the worst path of the first pass carried.

A first try extracted in the same session as the rerouting. The router then
stopped on the extracted wires (``DRT-1010 Unsupported non-orthogonal wire``
on untouched nets beside the SRAM pins), so extraction now runs alone
(flow/extract.tcl).

Figures of ``base-closure-1``
-----------------------------

Slow setup and fast hold, from the stage reports (placed parasitics up to
the tree, global-route parasitics at global route, extracted after routing).

========================================  ==========  ==========
stage                                     setup WNS   hold WNS
========================================  ==========  ==========
placement, ideal clocks, before repair    -1.571 ns   -0.151 ns
clock tree, after repair                  -0.024 ns   +0.039 ns
global route, before repair               -1.234 ns   -0.018 ns
global route, after repair                -0.188 ns   +0.051 ns
detailed route, extracted                 -0.030 ns   -0.018 ns
post-route repair, extracted (final)      +0.011 ns   +0.034 ns
sign-off (run signoff-try)                met         met
========================================  ==========  ==========

The global route estimate reads about 1.2 ns worse than the tree's before
repair and 0.16 ns worse than extraction after it, as expected on this kit.
Sign-off of the run met setup and hold in both modes at every corner, and
the pending row for the base's slack had nothing left under it.

The worst setup path after routing starts at ``u_decode.port_select_q`` and
ends at ``header_error_events``, with the launch clock 0.3 ns later than the
capture at global route. The post-route repair took it to +0.011 ns.

Sign-off of the release builds (runs/release-1.0.rst) met setup and hold in
both modes at every corner: setup +0.014 ns at slow and hold +0.033 ns at
fast in release-1.0b (+0.012 and +0.033 ns in release-1.0), hold at slow
+0.128 ns.

With the second clock balance
-----------------------------

The second clock balance (runs/clock-tree.rst) moves most register leaves
0.1 to 0.4 ns later and the SRAMs with them, so the post-route repair starts
from a different place: -0.163 ns of setup at slow (nine endpoints, the worst
at a bitmap SRAM's ``B_MEN`` and at ``header_error_events[0]``) and -0.075 ns
of hold at fast (four endpoints).

The trial on the ``clock-rebalance`` database and the clean build
``release-1.1a`` (commit 455ec18, with 212771d pulled in before its
post-route stage) both ended at -0.004 ns of setup after routing, and
sign-off's slack check of release-1.1a failed on it. The resizer had
read +0.082 ns on that path at the end of its repair. Its pin swaps and
buffers leave their nets without parasitics, and it times such nets as
ideal, so its last moves were worth less than it counted. Raising the setup
margin from 50 to 100 ps changed nothing, because the repair stopped at the
same moves.

The post-route repair now sizes first (``repair_timing`` with pin swaps,
cloning and buffering off). A resized cell keeps its nets' extracted
parasitics, and reading the SPEFs again after a sizing pass gave exactly the
same worst slack. Sizing took the worst slack from -0.163 to -0.035 ns with
nine cells, and the full repair after it to +0.103 ns.

=============================================  ==========  ==========
post-route trial on the same routed database   setup WNS   hold WNS
=============================================  ==========  ==========
before repair                                  -0.163 ns   -0.075 ns
212771d, after rerouting and extraction        -0.004 ns   +0.030 ns
abf6d0c, after rerouting and extraction        +0.099 ns   +0.030 ns
=============================================  ==========  ==========

A first version sized before ``repair_design`` and then stopped in it on a
resized cell's net whose global route missed a pin (``RSZ-0074``). Sizing now
follows the first ``repair_design``, and the second one, after hold repair,
reports and goes on if it stops. It did not stop in the trial.

The base's hold margin
----------------------

Up to release 1.1 the post-route repair held 30 ps of hold margin, so that
the production stepping's extra 20 ps of hold uncertainty left its ECO
little to mend. That margin was the ECO's, not the base's. What the base
itself needs after its last repair is the change that rerouting and the final
extraction make to the repaired hold slack. In the release-1.1 build the
repair read +0.030 ns at its end and the final extraction +0.030 ns on the
same endpoints, and setup moved by 4 ps (+0.103 to +0.099 ns):

.. code-block:: text

   repair_timing -hold   final |  0.030 | u_lane0.u_bank0.u_sram/A_DIN[10]
   final stage           worst slack max 0.099, worst slack min 0.030

The post-route hold margin is now 10 ps, which covers that spread with room.
The tree and global-route stages keep 50 ps: they repair on estimated
parasitics, and routing moved the worst hold by 126 ps in release 1.1
(+0.051 ns at global route, -0.075 ns after routing), so their margin only
saves repair work later and does not set what the base ships with. The
ECO now mends the 20 ps itself (runs/eco.rst).
