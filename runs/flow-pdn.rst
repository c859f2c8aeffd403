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
