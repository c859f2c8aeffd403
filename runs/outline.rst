Outline from the locked limits
==============================

Run ``base-closure-1`` and ``release-1.0``.

At RTL freeze the specification's limits took the outline: a die area of
4.44 to 4.62 mm2 and a width to height ratio of 1.57 to 1.63. The first full
pass used a fixed die of 2,660.16 x 1,659.42 um (4.414 mm2), under the new
minimum.

flow/floorplan.tcl now derives the die. The core holds the frozen routed
cell area (768,799 um2) and the SRAMs, whose area it reads from the database
(1,430,901 um2), at 50% utilization. The die height is solved for a ratio
of 1.6 with the 15 um margins, and the core is rounded up to whole rows and
sites. The SRAM positions count from the core's corners, so the banks, the
channels and the bitmaps keep their places relative to the core, and the
north pin pitch follows the die width.

.. code-block:: text

   outline: SRAMs 1430901 um2, core 2657.28 x 1655.64 um, die 2688.00 x 1685.88 um (4.532e+06 um2, aspect 1.594)

================  ===================  ===================
figure            first full pass      closure flow
================  ===================  ===================
die               2,660.16 x 1,659.42  2,688.00 x 1,685.88
die area          4.414 mm2            4.532 mm2
width to height   1.603                1.594
north pin pitch   6.5 um               6.6 um
================  ===================  ===================

The utilization of the closed base is measured by ``make utilization``
(scripts/utilization.tcl) and stated in the README with its run.
