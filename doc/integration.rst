Sorong-PCL integration notes
============================

Sorong-PCL is the frame-relay and Cisco-HDLC classifier of the line chip. It
takes the destuffed word stream of the four OC-48c deframers on its north
edge and returns every word after a fixed delay on the same edge, with FECN,
BECN and the FCS rewritten, together with up to two descriptors a cycle for
the ingress buffer manager. The traffic manager writes the congestion
bitmap through the east edge on its own clock, and the scan pins are on the
south edge. The block is one flat hard macro, ``sorong_pcl``, in IHP SG13G2,
with twelve SRAMs and its own supply grid up to TopMetal1. What the ports do
is specified in the Sorong-PCL interface document.

Revisions and hand-off files
----------------------------

Three revisions are built. The base stepping is the routed database of the
frozen flow, and it ships for the package trial at the base limits. The
production stepping (``eco``) is the same database after the scripted ECO,
which repairs it for the foundry's revised margins (60 ps of hold uncertainty
at both corners and a 1.0 ns maximum transition). The ECO adds, resizes and
moves cells and routes their nets again, and its netlist is proved
equivalent to the base. It is the stepping that is delivered, with the frozen
function.

From release 1.4 the base carries spare cells (doc/plan.rst, "Spare cells of
release 1.4"): 51 clusters of two-input gates, inverters, AOI21 and OAI21,
muxes, XORs, size-4 buffers and tie cells, and 26 spare scan flops. They
are fixed in place, their inputs are tied and their outputs open, and the
ECO leaves every one of them as it is (``make spares-frozen``).

The third revision, ``fix``, is the production stepping's metal-only
successor, delivered when the link-management rule of the interface document
is taken up ("Link management in the fix revision"). It starts from the
finished production database, filler cells included, and rewires spare gates
into each lookup lane. It changes only wires and vias on Metal1 to Metal5
(Via1 to Via4): no cell is added, removed, moved or resized, and the base
layers, the clock tree, the pins and their order, the outline and the
TopMetal1 and TopVia1 grid are those of the production stepping, which
sign-off's frozen check of the fix confirms. Its netlist is proved
equivalent to the patched RTL.

Release 1.5 adds the speed grade ``sorong_pcl_125``: a second
implementation of the fix revision's function, closed with ``core_clk`` at
125 MHz (8.0 ns) at the production margins, for the chip's faster grade. It
drops into the same slot as the 115 MHz revisions: its outline, core, pins
(names, layers, shapes and places), pin order on every edge, SRAM places and
orientations and its TopMetal1 supply grid are those of the release 1.4
base, which ``make dropin`` checks on its final database (and
``make dropin-fault`` shows failing on a moved pin and on a moved SRAM).
Its cells, clock tree and routing are its own, and so are its views: a
block built for one grade does not stand in for the other. Its ports,
budgets in nanoseconds and function are the fix revision's. Only
``core_clk`` is faster, and ``qm_clk`` stays at 100 MHz and scan shift at
25 MHz.

The pins, the outline and the SRAM placement did not move in release 1.4,
and they are the same in all three revisions and the speed grade, so the
tables below hold for each. ``make integration-tables`` wrote them, and
written again from the base of run release-1.6b they equal the files in
the tree byte for byte.

The base views are written to build/flow/views by ``make views``, the
ECO's views, with the same names, to build/eco/views by ``make eco-views``,
the fix's to build/fix/views by ``make fix-views``, and the speed grade's to
build/g125/views by ``make g125-views``, with its database, GDS, netlist
and SPEFs beside them in build/g125 (``make g125-final``,
``make g125-gds``). The grade's SDC views carry its 8.0 ns ``core_clk``.

==========================  ===================================================
file                        contents
==========================  ===================================================
``sorong_pcl.gds``          layout, with the kit's cell and SRAM layouts merged
``sorong_pcl.lef``          abstract: pins, the TopMetal1 supply stripes, and
                            an obstruction over the outline on Metal1 to
                            TopMetal1
``sorong_pcl_slow.lib``     timing model at slow, 1.08 V, 125 C
``sorong_pcl_typ.lib``      timing model at typical, 1.20 V, 25 C
``sorong_pcl_fast.lib``     timing model at fast, 1.32 V, -40 C (the SRAMs from
                            the kit's -55 C view)
``sorong_pcl.v``            final netlist, without fill cells and supply
                            connections
``sorong_pcl_slow.spef``    parasitics with the slow corner's RC (capacitance
                            1.12 times nominal)
``sorong_pcl_typ.spef``     parasitics at nominal RC
``sorong_pcl_fast.spef``    parasitics with the fast corner's RC (capacitance
                            0.88 times nominal)
``sorong_pcl_func.sdc``     functional constraints, written out after the
                            final slow parasitics are read, with their
                            reference pins resolved
``sorong_pcl_shift.sdc``    scan shift constraints, written out the same way
==========================  ===================================================

Each Liberty view is written in an OpenROAD session that loads only its own
corner, with that corner's SPEF. The extraction is the one that sign-off
makes: the kit's rules at nominal with the kit's via resistance, and the
capacitance scaled by 1.12 at slow and 0.88 at fast. The views model the
functional mode with ``scan_en`` and ``test_mode`` held at 0, and they carry
the clock insertion delay as clock-tree-path arcs on ``core_clk`` and
``qm_clk``. They are written without a driving cell on the inputs, so the
chip's own drivers set the input slews.

The constraints of both modes are kept by revision:

=======  ===========================  ===============================
mode     base stepping                production stepping (ECO)
=======  ===========================  ===============================
func     ``constraints/func.sdc``     ``constraints/eco_func.sdc``
shift    ``constraints/shift.sdc``    ``constraints/eco_shift.sdc``
=======  ===========================  ===============================

The ECO files read the base ones and add the 60 ps hold uncertainty and the
1.0 ns transition limit. Time the package trial with the base views and the
base constraints, and the production stepping with the ECO's views and the
ECO constraints. The fix is timed at the production stepping's limits, with
the ECO constraints and its own views. The source files call the sign-off tool's SDC helpers to find
the reference register of the port budgets, so outside this project the
written ``sorong_pcl_func.sdc`` and ``sorong_pcl_shift.sdc`` are the
self-contained forms.

The sign-off state of each revision is in the README's status section.

Pin order
---------

Every signal pin is a 0.2 x 1.0 um rectangle on the die edge, and the west
edge has none. On the north edge the word streams go byte lane by byte lane
from the west, each lane's input byte and its three marks followed by the
output byte and marks of the same lane, so a byte enters and leaves the block
side by side. The word controls, ``in_fcs_next``, ``core_rst_n`` and
``core_clk`` stand between byte lanes 8 and 9. The pitch differs on the two
sides of ``core_clk`` so that it lands at the centre of the edge, and the
descriptors take the east end. The congestion bus enters the east edge level
with the channel between lane 1's lower table banks.

.. include:: integration_pins.rst

Release 1.3 outline
~~~~~~~~~~~~~~~~~~~

Release 1.3 sets the outline from the cells that the block keeps after its
area recovery (doc/plan.rst, "Outline of release 1.3"). Against release 1.2,
read from the pin and SRAM tables of both releases:

- The die is 2,646.72 x 1,659.42 um (4.392 mm2), 41.28 um narrower and
  26.46 um lower than the 2,688.00 x 1,685.88 um of release 1.2. The
  south-west corner is the origin of both.
- North edge: the same 402 pins in the same order, still from 20.16 um. The
  pitch is 6.357 um west of ``core_clk`` (was 6.458) and 6.649 um east of it
  (was 6.754), so ``core_clk`` stays at the centre, now at x = 1,323.36 um
  (was 1,344.00), and the last pin is at 2,626.56 um (was 2,667.84). Each
  pin moves west by 0 to 41.28 um; the spine's taps must follow.
- East edge: the 17 pins keep their positions from the south-east corner.
- South edge: the 18 scan and test pins move 20.64 um west, with the centre.
- SRAMs: lane 0's banks and bitmaps keep their positions; lane 1's move west
  by 41.28 um. Every SRAM keeps its y position and orientation.
- Supply pins: TopMetal1 stripes of the same width and pitch, with a new
  phase (first ``VDD`` stripe at x = 54.94 um, first ``VSS`` at 29.74 um;
  52 of each). The chip's TopMetal2 straps and the sign-off feed points
  follow them (IR drop feed assumption below).

SRAM placement
--------------

The eight table banks stand in two columns on the flanks, lookup lane 0 on the
west and lane 1 mirrored on the east. All pins of a macro are on one long
edge, so the banks pair face to face across a channel that holds their read
registers and compare logic. The four bitmaps pair the same way at the south
end of the centre, next to the ``qm_clk`` logic. The logic of the word path
fills the band under the north edge.

.. include:: integration_srams.rst

Clocks and resets
-----------------

==============  =====  ===================================================
pin             edge   what the chip provides
==============  =====  ===================================================
``core_clk``    north  115 MHz (8.695 ns), at the centre of the edge
``qm_clk``      east   100 MHz, asynchronous to ``core_clk``
``core_rst_n``  north  active low, asserted and released at any time
``qm_rst_n``    east   active low, asserted and released at any time
==============  =====  ===================================================

The block is timed with 260 ps of setup and 40 ps of hold uncertainty
(60 ps in the ECO) and 5% on-chip variation. The only logic crossing between
the clocks is the bitmap-ready flag, through a two-flop synchronizer inside
the block, so the chip treats the two clocks as unrelated.

The port budgets count from the mean clock arrival at the block's own
registers, not from the clock pin. The deframer inputs have 3.9 ns of input
delay and the word and descriptor outputs 4.35 ns of output delay against
``core_clk``. The congestion bus has 4.0 ns both ways against ``qm_clk``. Every
minimum delay is 0, with a ``sg13g2_buf_2`` driving each input and 15 fF on
each output. The chip must therefore balance the clocks of its neighbouring
registers against the block's insertion delay, which the Liberty views give.

The ``core_clk`` tree is a quadtree trunk from a ``sg13g2_buf_16`` at the
north pin. Below the trunk every register sits behind a clock gate (or a
size-4 buffer where it has none), a branch buffer and a leaf buffer of at most
eight registers, with no delay cells, and the SRAM clock pins are one leaf
stage ahead of the registers. A branch that stays early with every cell at
size 4 gets one more branch buffer (``clkdeep_*``). In the routed base of
release-1.6b the ``core_clk`` registers are reached 1.992 to 2.195 ns after
the pin at slow (2.098 ns mean) and 0.836 to 0.979 ns at fast (0.909 ns
mean), and the SRAM clock pins 0.24 to 0.49 ns before their clock's mean at
slow and 0.04 to 0.20 ns before it at fast. The ``qm_clk`` registers are
reached 1.060 to 1.079 ns after the pin at slow and 0.473 to 0.479 ns at
fast (``make clock-report``). Sign-off's mean arrival, which the port
budgets count from, is 1.999 ns at slow, 1.274 ns at typical and 0.866 ns at
fast for ``core_clk``, and 1.018 ns, 0.657 ns and 0.453 ns for ``qm_clk``
(sign-off report of release-1.6b). The ECO and the fix keep the clock tree,
and the ECO's arrivals in ``make clock-report`` are within 0.006 ns of the
base's (release-1.6b).

Each clock pin meets one ``sg13g2_buf_16``. Port buffers start at size 2
and repair sizes them. In the routed base of release-1.6b every output is
driven by a ``sg13g2_buf_1`` (218) or ``sg13g2_buf_2`` (9). Hold repair has
put a delay cell (``sg13g2_dlygate4sd3_1``) as the one gate on 78 inputs
(75 of the deframer's, 2 scan inputs and one of the congestion bus; one of
them also has an antenna diode), and the other inputs meet one
``sg13g2_buf_1`` (98), ``sg13g2_buf_2`` (24), ``sg13g2_buf_4`` (2) or
``sg13g2_buf_8`` (6).

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain, so the chip needs no synchronizer of its own.
In operation the reset pins reach only those synchronizers, and their paths
are bounded at 8 ns. Either reset can be used alone, and no port takes a
transfer while the logic behind it is in reset.

``core_rst_n`` alone
  While it is low and for two cycles after it rises, no word is taken and
  nothing leaves (``out_valid`` and both ``descN_valid`` are 0). The word
  presented two cycles after the rising edge is the first one taken. Each line
  port's words are then dropped until that port's next start mark, while host
  words are taken at once, with no host frame open. The core side clears both
  table copies, which ends within 520 cycles, and meanwhile every lookup
  misses, no frame is marked and host table commands answer ``BUSY``.
  Counters and port registers return to 0. The ``qm_clk`` side runs on and
  the bitmaps keep their contents.

``qm_rst_n`` alone
  While it is low, ``qm_cong_ready`` is 0 and no update is taken. The flag
  falls as the reset asserts, without waiting for a ``qm_clk`` edge, so
  ``qm_clk`` may be stopped while the reset is low. After the release the
  ``qm_clk`` side clears all four bitmaps (256 cycles) and then raises
  ``qm_cong_ready``, at most 260 ``qm_clk`` cycles after the release. The
  core side stops marking within three ``core_clk`` cycles of the reset and
  starts again once the cleared bitmaps are ready. Words, lookups and
  descriptors go on as usual.

Scan and test
~~~~~~~~~~~~~

=================  =====  =================================================
pin                edge   use
=================  =====  =================================================
``scan_en``        south  1 while shifting, 0 in operation
``test_mode``      south  1 in test, 0 in operation
``scan_in[7:0]``   south  chain inputs, chain i starts at ``scan_in[i]``
``scan_out[7:0]``  south  chain outputs, chain i ends at ``scan_out[i]``
=================  =====  =================================================

The block has full scan on eight chains of 822 or 823 flops, the 26 spare
flops among them, with two lockup latches
where a chain passes from one clock to the other. The chains are stitched in
the layout, so ``scan_out`` is tied low in the RTL and only the netlist shows
them. To shift, the tester drives ``core_clk`` and ``qm_clk`` in phase at
25 MHz (40 ns) and holds ``test_mode`` and both resets at 1. It changes its
inputs between 0 and 12 ns (30% of the period) after a clock edge and samples
the outputs 12 ns before the next edge, both counted from the mean register
clock arrival. While ``test_mode`` is 1 the reset pins reach the flops
directly, bypassing the synchronizers, so the tester controls the resets.
``scan_en`` also disables the SRAMs and turns on every clock gate. It is timed
in the shift mode with the same budget as the other tester inputs, so its tree
must settle at every scan flop, clock gate and SRAM enable within the 28 ns
left after the tester's change, from the last shift edge to capture and back.
The block has the modes ``func`` and ``shift`` only, and capture has no timing
mode of its own.

Capture protocol: with ``scan_en`` at 0, the tester pulses ``core_clk`` and
``qm_clk`` in separate capture cycles, never both in one, as is usual for
asynchronous domains; the ATPG run must keep the two clocks in separate
capture groups. The shift constraints rest on this: they remove the hold check
from the bitmap-ready flag (``qm_clk``) to the first stage of its ``core_clk``
synchronizer. In shift that check cannot race, because the synchronizer takes
its scan input, and with separate capture cycles the flag is still whenever the
synchronizer clocks. A capture cycle that pulsed both clocks together would
race there between the two clock trees, which the block does not time.

In operation the chip ties ``scan_en`` and ``test_mode`` to 0.

What the neighbouring blocks must do
------------------------------------

The block never stores a frame, so part of its behaviour rests on rules that
the deframers, the buffer manager and the traffic manager keep.

Deframers
  With every line-port word whose last frame is still open at its end, the
  deframer gives on ``in_fcs_next`` the number of FCS bytes (0 to 3) that the
  port's next word holds for that frame. The block then corrects the first FCS
  bytes in this word and the rest in the port's next word however late it
  comes, so a straddling FCS has no time window and overhead gaps need not be
  smoothed. When ``in_fcs_next`` is 1 to 3 and the end mark of the port's
  next word is not in lane ``in_fcs_next - 1``, ``FCS_NEXT_ERRORS`` counts
  it. A value of 0 is not checked. A marked frame whose FCS does not fall
  where ``in_fcs_next`` said leaves with a bad FCS.

  A split address has a window. A 4-octet Q.922 address that starts in byte
  lane 13, or a 3- or 4-octet address that starts in lane 14, ends in the
  port's next word, and octet 2 is marked only if that word comes at most 3
  cycles after the first. At line rate a port's words are about 6 cycles apart,
  so the deframers should send that next word within the window. A later word
  leaves the frame unmarked with a correct descriptor, and ``LATE_MARKS``
  counts it when it would have been marked.

Buffer manager
  Descriptors carry no frame number and are matched by port and order. A core
  reset cuts the frames in flight, and such a frame leaves without its end
  mark, and without its descriptor if its header window had not completed.
  The buffer manager must discard a frame whose start is followed by another
  start on the same port with no end between, and with it every descriptor of
  that port received in cycles before the new start's word. The new frame's
  own descriptor leaves in its start word or later, so it is kept.

Traffic manager
  The update bus carries only changes, and the bitmap clear after
  ``qm_rst_n`` drops every standing congestion bit. Once ``qm_cong_ready``
  rises after a ``qm_rst_n`` reset, the traffic manager must resend every
  queue that is congested, or those queues stay unmarked until they change.
  A lookup in a ``core_clk`` cycle that starts at least two ``qm_clk`` cycles
  after an update was taken sees it.

Bitmap collisions
-----------------

This is an open integration risk. The bitmaps are written on ``qm_clk``
through port A of the two-port macro and read on ``core_clk`` through port B,
and with unrelated clocks a read can meet a write to the same row. The macro's
datasheet gives no rule for that, and the kit's model cannot show one. We take
the write as completing, because the ports are independent, and the read as
returning either value for that one marking decision. The FCS is corrected for
the mark actually written into octet 2, so the frame stays consistent
whichever value the read returns. The testbench accepts either mark in its
collision run and checks the FCS against the mark written. If a colliding
write did not complete, the queue's bit would stay wrong until the traffic
manager updates that queue again.

Latency
-------

The spine delay-matches its GFP bypass to this block, so the latency must not
move. A word presented in cycle n leaves in cycle n + 13 of ``core_clk``, line
and host words alike, and a dropped word (tag 5 to 7) leaves an empty slot in
the same place. A descriptor leaves with the word in which its frame's header
window completes. The testbench measures 13 cycles with no spread in every
run, and the ECO changes no function, so both revisions have the same delay.
A core reset empties the pipeline. Words still inside when it is asserted
never leave, and nothing leaves until the first word taken after the release
comes out 13 cycles later.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V nominal. The SRAM
supplies (``VDD!``, ``VDDARRAY!`` and ``VSS!``) join them inside the block.
The grid is Metal1 rails under the cells, horizontal Metal5 stripes with
denser straps over the SRAMs, and vertical TopMetal1 stripes, and those
TopMetal1 stripes are the block's supply pins (the Supply pins table above).
TopMetal2 belongs to the chip, and the block has no shapes on it. The chip's
TopMetal2 straps feed the block where they cross the stripes. On the
testbench workload the base of release-1.6b draws 65.19 mW at the typical
corner, of which 14.09 mW is in the clock buffers and clock gates (sign-off's
power report and ``make clock-power``).

IR drop feed assumption
~~~~~~~~~~~~~~~~~~~~~~~

The specification allows 3% of 1.2 V (36 mV) of static IR drop per rail. We
assume horizontal TopMetal2 straps 10 um wide, ``VDD`` and ``VSS``
alternating 100 um apart, so each rail repeats every 200 um, centred on the
block, with ``VSS`` lowest, and a via array at every crossing of a strap with
a TopMetal1 stripe of its net. Sign-off holds the supply at those 416
(``VDD``) and 416 (``VSS``) crossings. With that feed the block's worst static
drop in the base of release-1.6b is 0.070% (0.837 mV) on ``VDD`` and 0.042%
(0.506 mV) on ``VSS``. The chip's straps must cross the block at that pitch or
closer. The block uses under 0.1% of the 3% on either rail, and the rest is the
chip's, for its straps, the vias down to the crossings, bumps and package,
whose drop adds to the block's. The table of feed points is written by
scripts/power_sources.tcl into signoff/sorong_pcl.toml.

Metal density
-------------

Metal density is not judged at block level, because fill belongs to the chip.
The block carries no metal fill and the kit's density rules were not run on
it. The chip fills over the block together with the rest of the die and
checks density there.
