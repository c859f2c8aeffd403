Port buffers, SRAM outputs and slow edges
=========================================

Runs signoff-base (the first full pass, before), ``base-closure-1`` (the
first run of the closure flow, signed off as run ``signoff-try``) and
``release-1.0`` and ``release-1.0b`` (the release builds, runs/release-1.0.rst).

Cause
-----

Sign-off of the first full pass listed four kinds of electrical miss.

.. code-block:: text

   fail slew: 25 pins over (worst 1.876 ns, at most 1.5)
   fail capacitance: 26 table SRAM A_DOUT pins over 64 fF (worst 88.8 fF)
   fail fanout: 15 clock buffers with fanout 16 (at most 8)
   fail port_buffers: 235 ports with no buffer

* The flow never buffered its ports.
* Repair saw nominal wire capacitance, 12% under sign-off's slow figure (see
  runs/correlation.rst), so nets near the limit passed in the flow.
* Every SRAM output ran straight to its loads across the bank channel, and
  the flow put an antenna diode beside each of those loads. The macro's weak
  output saw the whole wire and the diodes, up to 88.8 fF. The worst setup
  path of that pass (``u_rewrite.s8_valid``, a size-1 flop driving 136 fF
  through a size-1 buffer) was the same class: repair judged its wires light.
* The fanout misses were the clock tree's (runs/clock-tree.rst).

Fix
---

* ``buffer_ports -inputs -outputs`` with ``sg13g2_buf_4`` in the placement
  stage (199 input and 227 output buffers). Every timing repair after it
  runs with ``-skip_buffer_removal``, so the buffers stay, and repair may
  still resize them.
* A ``sg13g2_buf_4`` beside every SRAM output pin (576), inserted before the
  placement repair. The macro drives a few microns, and the long wire to the
  read logic has a driver that repair can size. The antenna diodes for SRAM
  outputs now stand beside these buffers only.
* The corner RC of runs/correlation.rst in every stage.
* In the post-route stage, repair on the extracted nets with a 20% slew
  margin, and a size-8 buffer at the driver of any net that still breaks
  the limit. repair_design falls back to wire-load models on a routed net
  (EST-0027), so it cannot see a net that the router took on a detour.
* A diode right beside any antenna pin that the repair rounds leave.

What the first closure run left
-------------------------------

Sign-off of ``base-closure-1`` (with the post-route stage at 10% slew margin
and without the two last fixes) passed every electrical item but one slew,
and failed one antenna net.

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst place11720/A 1.65 ns (at most 1.5), _32330_/Y 1.649 ns
   fail nets: 1 nets break an antenna rule: net4308 on Metal2 at fanout4298/A (ratio 279.53, at most 200.00)

The slow net is ``_09372_``, a size-1 XNOR of lookup lane 1's key compare in
the channel between banks 3 and 2. It runs 165 um but carries 124 fF of
extracted wire, so the router took it on a long detour through the channel.
On the same database, ``repair_design -slew_margin 20`` left it alone, while
buffer_slow_edges put a size-8 buffer at the XNOR. The antenna net kept six
diodes that repair_antennas had placed 250 um from the failing pin, and a
diode beside the pin cleared it on a copy of the database (check_antennas:
1 net before, 0 after).

============================  ============  ==============  ===========  ============
item                          signoff-base  base-closure-1  release-1.0  release-1.0b
============================  ============  ==============  ===========  ============
pins over transition          25            2               5            0
SRAM A_DOUT over 64 fF        26            0               0            0
clock nets over fanout 8      15            0               0            0
ports without a buffer        235           0               0            0
antenna nets                  0             1               0            0
============================  ============  ==============  ===========  ============

The clean build release-1.0 had the slow-edge and pin-diode fixes but still
let the post-route repair use size-1 buffers. Its five slow pins were SRAM
inputs behind such a buffer (``wire17820`` driving 181 fF into
``u_lane1.u_bank2.u_sram/A_DIN[25]`` at 1.581 ns), the same cause as in the
ECO trials (runs/eco.rst). Commit ba2c500 leaves sizes 1 and 2 out of both
routed repairs, and release-1.0b, rebuilt from the same routed database,
passed every electrical item; its worst transition at slow is 0.535 ns on
``u_lane0.u_bitmap_rev.u_sram/B_ADDR[3]`` (limit 0.595 ns).

