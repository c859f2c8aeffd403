Spare cells as built
====================

The base of run release-1.4 carries 51 spare clusters with 740 cells and
8,128.5 um2, 1.15% of its 707,647 um2 of standard cells (doc/plan.rst,
"Spare cells of release 1.4", derives the plan). flow/spares.tcl wrote the
sites to the report of the global placement stage:

=================================  ========  ====================================
sites                              clusters  where
=================================  ========  ====================================
lookup lane 0, key register ring   6         round (950.7, 975.1) um
lookup lane 1, key register ring   6         round (1626.7, 977.5) um
lookup lane 1, probe flop          2         (1705.4, 423.2), (1785.4, 423.2) um
channel mouths                     5         x 829.8 and 1816.6 um at the bank
                                             channels, (1309.6, 191.3) um
                                             between the bitmaps
north edge band                    17        y 1584.3 um, 150 um apart
300 um grid                        15        the rest of the core
=================================  ========  ====================================

Lane 0's probe flop lies inside its key ring, so its two probe sites fell
within 60 um of ring sites and were not added. The two bitmap channels share
one mouth.

=========================  =====  =========
cell                       count  area um2
=========================  =====  =========
``sg13g2_nand2_1``         102    740.3
``sg13g2_nor2_1``          102    740.3
``sg13g2_inv_1``           102    555.2
``sg13g2_a21oi_1``         51     462.7
``sg13g2_o21ai_1``         51     462.7
``sg13g2_mux2_1``          51     925.3
``sg13g2_xor2_1``          51     740.3
``sg13g2_buf_4``           51     740.3
``sg13g2_tielo``           102    740.3
``sg13g2_tiehi``           51     370.1
``sg13g2_sdfrbpq_1``       26     1,651.1
total                      740    8,128.5
=========================  =====  =========

The 26 spare flops sit in the eight scan chains with the other flops, which
hold 822 or 823 flops each (6,578 in all), and the ``core_clk`` tree takes
them as ordinary sinks. Their reset
is the synchronized core reset, found by query behind the synchronizer
(``_15421_``, 671 loads at global placement). Every spare is placed with
status FIRM from the detailed placement on, and its supply pins were joined
before it was marked do-not-touch: a check of the tree stage's database found
all 740 with VDD and VSS connected.

.. image:: spares.png

``make spares-image`` draws the picture above from the routed base: the
spares in blue over the cell density, the SRAMs in brown. Each cluster shows
as a short double row about its site.
