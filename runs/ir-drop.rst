Static IR drop at the chip's strap crossings
============================================

The block's supply pins are its TopMetal1 stripes, 4.0 um wide at 50.4 um per
net, 52 for each of ``VDD`` and ``VSS``. They reach the Metal1 rails through
via stacks and cross the Metal5 stripes. The sign-off of the base fed each
rail over all 52 stripes along their whole length, which turns every stripe
into an ideal supply, so its 0.062% showed little. The chip will feed the
block from its own TopMetal2 straps instead, which run horizontally over the
block and drop onto our stripes where they cross.

Feed assumption
---------------

We take the chip's straps as horizontal TopMetal2 straps 10 um wide, with
``VDD`` and ``VSS`` alternating 100 um apart, so each rail repeats every
200 um. That is the sparse end of the pitches that chip grids commonly use,
so a denser chip grid can only lower the figure, and it still leaves the chip
90 um of TopMetal2 between straps for its own wiring. The pattern is centred
on the die. On the first routed base (2,660.16 x 1,659.42 um) that gave 16
straps from y = 79.71 um, 8 per rail, each crossing all 52 stripes of its net,
or 416 feed points per rail. On the closure outline (2,688.00 x 1,685.88 um)
the straps start at y = 92.94 um, and ``VSS`` has 53 stripes, so 424 points. Each point lies on the strap's centre line and the
stripe's centre, and sign-off holds the supply there.

Where the chip's straps fall relative to the block is not known yet, so both
phases were run. The committed table has ``VSS`` lowest, which gave the larger
drop.

The points are listed in the ``[power]`` table of signoff/sorong_pcl.toml,
which scripts/power_sources.tcl writes from the die and the TopMetal1 pin
shapes of a database. It must be run again after every floorplan change::

    openroad -no_init -no_splash -exit scripts/power_sources.tcl

``DATABASE`` (default build/flow/9_final.odb), ``CONFIG`` (default
signoff/sorong_pcl.toml) and ``FIRST_STRAP=VDD`` (the other phase) can be set
in the environment. On a database without a grid it stops and leaves the
configuration alone::

    $ DATABASE=build/flow/2_floorplan.odb openroad -no_init -no_splash -exit scripts/power_sources.tcl
    Error: power_sources.tcl, 65 no net VDD in build/flow/2_floorplan.odb

Run
---

The IR check ran alone on build/flow/9_final.odb, in its own output folder::

    signoff run signoff/sorong_pcl.toml --only ir -j 4 --out OUTPUT_FOLDER

It reran the workload's activity and power first (80.06 mW on
``test=workload``, mode ``func``, typical corner) and took about 5 minutes.
The other phase ran from a copy of the configuration whose table the script
wrote with ``FIRST_STRAP=VDD``. The committed phase reported::

    PASS  ir           2 of 2 items passed, 304 s
            pass drop/VSS: 0.085167 % (at most 3), 1.02 mV at clkbuf_3_3_0_u_word_delay.g_stage[6].gated_clk (815.28, 1640.91)
            pass drop/VDD: 0.0555 % (at most 3), 0.666 mV at clkbuf_2_2_0_u_word_delay.g_stage[1].gated_clk (1329.84, 1469.91)
            note: static, with ideal supplies: VSS at the 416 points of power.sources; VDD at the 416 points of power.sources

and the solver's own report for ``VSS``::

    Worstcase IR drop: 1.02e-03 V
    Percentage drop  : 0.09 %

Results
-------

The limit is 3% of 1.2 V, or 36 mV, on each rail.

======================================  ==================  ==================
feed                                    VDD                 VSS
======================================  ==================  ==================
all 52 TopMetal1 stripes (before)       0.048% (0.58 mV)    0.062% (0.74 mV)
straps every 200 um, VSS lowest         0.056% (0.67 mV)    0.085% (1.02 mV)
straps every 200 um, VDD lowest         0.067% (0.80 mV)    0.066% (0.79 mV)
======================================  ==================  ==================

The worst point of either phase is on ``VSS`` at (815.28, 1640.91) um, a clock
buffer of the word delay line's gated stage 6 in the top row of the north
edge band, 161 um above the nearest ``VSS`` strap. In the other phase the worst
``VDD`` point is in the same row (821.87, 1643.97). The largest drops on both
rails lie in the top 100 um of the die, where the pin registers, the delay
line and its gated clock buffers stand.

The strap feed costs at most 0.28 mV over the stripe feed. TopMetal1 is 5.3
mohm per um of stripe (0.021 ohm per square over 4 um), and a stripe carries
about 1.3 mA on average, so even the 165 um run from the last strap to the top
of the core drops little. Most of the drop is in the Metal1 rails and the via
stacks between stripes, which the feed does not change. The block uses under
0.1% of the supply on either rail, and the grid needs no change.

Closure outline
---------------

The table was written again from the closure flow's power grid
(build/flow/4_pdn.odb, the committed table) and the whole sign-off of the run
``base-closure-1`` (run signoff-try) measured, on the workload's 74.27 mW:

.. code-block:: text

   pass drop/VSS: 0.05325 % (at most 3), 0.639 mV at clkbuf_5_13__f_u_word_delay.g_stage[6].gated_clk (973.877, 1662.9)
   pass drop/VDD: 0.0485 % (at most 3), 0.582 mV at clkbuf_1_0_0_u_word_delay.g_stage[1].gated_clk (879.6, 1478.49)
   note: static, with ideal supplies: VSS at the 424 points of power.sources; VDD at the 416 points of power.sources

The drop fell with the power (80.1 to 74.3 mW, mostly the clock tree's
smaller leaves). Both release builds read the same drop (runs/release-1.0.rst).

Not checked
-----------

The straps' own resistance and the TopVia2 arrays at the crossings belong to
the chip and are not modelled, since the supply is ideal at each point. Only
the typical-corner power of the workload was used, as sign-off does. Dynamic
drop and current density were not judged (the solver's largest segment
current on the first base was 0.71 mA). Other strap pitches were not run.
