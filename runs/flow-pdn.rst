Power grid channels
===================

The first grid joined the Metal1 rails to the Metal5 stripes, as the grid's
layer order suggests. pdngen stopped on the floorplan of the 12 SRAMs::

    [WARNING PDN-0178] Remaining channel (15.3600, 1050.6200) - (2644.8000, 1644.5200) on Metal1 for nets: VSS, VDD
    [ERROR PDN-0179] Unable to repair all channels.

Metal1 and Metal5 both run horizontally, so a rail only met a stripe where
the two happened to overlap. We joined the rails to the TopMetal1 stripes
instead, through via stacks, and kept Metal5 for the horizontal stripes and
the SRAM straps. The next run still left VDD rows unconnected in bands around
every Metal5 stripe::

    [WARNING PDN-0178] Remaining channel (15.3600, 744.4400) - (2644.8000, 760.0000) on Metal1 for nets: VDD

With the stripes on a row boundary the stacks of the rows next to them could
not be placed. Moving the Metal5 offset from 18.9 um to 20.79 um cleared the
bands and left two channels, the 40 um gaps between lookup lane 1's banks and
its bitmaps, which no TopMetal1 stripe of each net crossed at a pitch of
75.6 um. A pitch of 50.4 um puts both nets into every gap.

======================  =========  ================  =================
run                     Metal5     TopMetal1 pitch   result
======================  =========  ================  =================
rails to Metal5         18.9 um    75.6 um           PDN-0179, all rows
rails to TopMetal1      18.9 um    75.6 um           PDN-0179, 16 bands
rails to TopMetal1      20.79 um   75.6 um           PDN-0179, 2 gaps
rails to TopMetal1      20.79 um   50.4 um           clean
======================  =========  ================  =================

The last grid gives ``PSM-0040 All shapes on net VDD are connected`` (and VSS),
and the CI check finds a Metal4 to Metal5 via on every VDD!, VDDARRAY! and
VSS! pin of the 12 SRAMs. Static IR drop has not been run on it yet.

PDN-0110 at the east bank column
--------------------------------

Since release 1.3 the grid step logs 24 ``PDN-0110`` warnings, each "No via
inserted between Metal5 and TopMetal1" on VSS at x = 1,844.14 to 1,844.32 um,
every 75.6 um up the west edge of lookup lane 1's bank column. The shapes
there, read from the power grid stage's database of release 1.3 (at
y = 34.81 um; the others are the same shifted by the Metal5 pitch):

=================================  =====================  ==================
shape                              x (um)                 y (um)
=================================  =====================  ==================
core Metal5 stripe, VSS            1,793.74 to 1,844.32   34.81 to 37.01
TopMetal1 stripe, VSS              1,844.14 to 1,848.14   14.90 to 1,644.52
SRAM ``u_lane1.u_bank3`` origin    1,846.56               15.12
=================================  =====================  ==================

The core grid's horizontal Metal5 stripe ends at the SRAM's halo, 2.24 um
west of the macro, and the vertical TopMetal1 stripe of the same net starts
0.18 um before that end. The two overlap in a sliver of 0.18 by 2.2 um. A
TopVia1 cut is 0.42 um square with 0.1 um of Metal5 and 0.42 um of TopMetal1
around it (the kit's technology LEF), so it needs an overlap of at least
0.62 um of Metal5 and 1.26 um of TopMetal1 across, and no via fits in the
sliver. None is needed there: both shapes are VSS, so the touch is not a
short, and the stripe is joined to TopMetal1 at its full crossings with the
VSS stripes further west, every 100.8 um. ``check_power_grid`` finds both
nets in one piece, and sign-off's IR drop and grid checks pass. The warnings
stay, because moving the stripe phase would move the supply pins of the
release 1.3 outline, which release 1.4 keeps.
