Shared tie cells and late supply connections
============================================

Most registers of the RTL have no asynchronous reset, but every IHP flop has
a RESET_B pin, so synthesis ties it high. ``repair_tie_fanout`` then gave one
tie cell to each load::

    [INFO RSZ-0042] Inserted 6381 tie sg13g2_tiehi instances.
    [INFO RSZ-0042] Inserted 1632 tie sg13g2_tielo instances.

The flow now gives each group of up to eight loads within 40 um its own tie
cell, which keeps within the kit's fanout limit of 8.

A trial sign-off run on the placed database (``--only grid,macros,placement``
and the logic checks) then failed the grid::

    FAIL  grid  fail pins: 27786 supply pins are on no net of their kind (global_connect ties cells that were added late)

The buffers from repair, the tie cells and the lockup latches were created
after the grid stage and never joined VDD and VSS. Both placement stages now
run ``global_connect`` before they save, and the CI check fails on any supply
pin that is on no supply net. On the older global placement it reported
``FAIL: 9440 supply pins are on no supply net``.

=========================  ==========  ==========
figure                     before      after
=========================  ==========  ==========
tie cells                  8,013       1,372
utilization, placed        49.4%       48.3%
TNS at slow, func (ns)     -4.496      -4.280
sign-off grid              FAIL        PASS
=========================  ==========  ==========

The same trial run passed placement, macros, crossings, structure (the six
lockup latches listed) and equiv against the synthesized netlist with
scan_en and test_mode at 0.
