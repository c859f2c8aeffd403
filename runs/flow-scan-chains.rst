Scan chain order across the two clocks
======================================

The chains are stitched by location after global placement. In the first
version each chain ended with the registers of its second clock, behind one
lockup latch. On a netlist with the final port list and all 12 SRAMs, two of
the eight chains then ended on a ``qm_clk`` register, and their scan_out
ports, which are budgeted against ``core_clk``, gave the worst path of the
design::

    Startpoint: u_cong.bitmap_row[5]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by qm_clk)
    Endpoint: scan_out[5] (output port clocked by core_clk)
    -5.399   slack (VIOLATED)

A chain now starts and ends with registers of its main clock, and the
registers of the other clock sit in the middle between two lockup latches
(sg13g2_dllrq_1, RESET_B tied high, gated by the launching clock). The
latches pass scan data only, but the scan flops' setup check on SCD has no
condition on SCE, so in the functional mode these two paths join unrelated
clocks. func.sdc bounds them with ``set_max_delay 8.0 -ignore_clock_latency``
through the latch outputs and drops their hold check, like the synchronized
crossing.

=====================  ==========================  ============
chain order            worst path                  slack (ns)
=====================  ==========================  ============
second clock at end    qm_clk register, scan_out   -5.399
second clock between   SRAM read, compare          -2.407
=====================  ==========================  ============

The chain's last register is also kept off a synchronizer's first stage
(one whose D comes from a tie cell or from the other clock). On the real RTL
the eight chains hold 810 or 811 scan flops each, with 6 lockup latches. No
shift simulation has been run through them yet.

Synchronizer first stages before a lockup latch
-----------------------------------------------

Placing the other clock's registers where the main run passes nearest to
them (the south centre, where the ``qm_clk`` logic lies) shortened the
chains, but a trial sign-off run of the crossings check on the placed
database then failed::

    fail reset/core_rst_n: core_rst_n to u_core_reset.meta_q: stage 1 of 2 (u_core_reset.meta_q) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_4_0, u_core_reset.sync_q

A lockup latch's D is no scan mux input, so case analysis does not remove it,
as it does the next flop's SCD. Every group of registers in a chain now ends
on a register that is no first stage, whether a lockup latch or scan_out
follows it. The same run then passed crossings, structure, equiv, placement,
grid and macros.
