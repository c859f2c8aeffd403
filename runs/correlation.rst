Flow timing against sign-off
============================

Run ``correlation``, on the routed base of run signoff-base (commit 854c59c),
before the flow changes of this record.

Cause
-----

On the same layout the flow's final stage read setup +0.484 ns and hold
-0.243 ns, while sign-off read -0.329 ns and -0.050 ns. Three things differed.

* Sign-off extracts once at nominal with the kit's via resistance (20 ohm a
  cut on Via1 to Via4, 4 ohm on TopVia1), then scales capacitance by 1.12 for
  the slow corner and 0.88 for the fast one (the SPEF's ``*C_UNIT``). The
  flow extracted with the platform's via resistance, a tenth of the kit's.
* The flow read one nominal SPEF for both corners.
* Before routing, the flow estimated wires with the platform's per-layer fit
  at nominal for both corners, so repair at placement, clock tree and global
  route chased nominal delays.

Fix
---

``flow/common.tcl`` now sets per-corner wire RC (``set_corner_rc``: the same
per-layer fit, capacitance scaled 1.12 at slow and 0.88 at fast, the kit's via
resistance) in every stage, and ``extract_corners`` extracts as sign-off does
and reads one scaled SPEF a corner. The post-route repair stage, the final
stage, the clock report and the ECO all time on these SPEFs, so none of them
needs a sign-off run's parasitics any more.

Result
------

The same routed database, timed by a flow session with ``extract_corners``
(script in this record's run, same libraries and SDC as the flow):

.. code-block:: text

   worst slack max -0.329
   worst slack min -0.051
   wns_slow -0.32913495083210664
   hold_fast -0.04959677253716722

=====================  ===========  ======================  ======================
figure                 flow before  flow after              sign-off
=====================  ===========  ======================  ======================
setup WNS, slow, func  +0.484 ns    -0.329 ns               -0.329 ns
hold WNS, fast, func   -0.243 ns    -0.050 ns               -0.050 ns
worst setup endpoint   (other)      u_rewrite.out_data[35]  u_rewrite.out_data[35]
=====================  ===========  ======================  ======================

Both figures agree to the picosecond, well inside the 25 ps asked for. The
estimates before routing are not compared here: they use the scaled fit, and
the record of the next base run gives their distance from the extracted
figures at each stage.
