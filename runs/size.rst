First synthesis and HEADER_BYTES
================================

Run on 2026-12-22 with flow/synth.tcl (Yosys 0.69, slow corner library,
ABC area script, before scan), on the RTL of commit b59e40b with only
``HEADER_BYTES`` changed.

==============  ============  =================  =====  ============
HEADER_BYTES    logic cells   all cells          flops  area (um2)
==============  ============  =================  =====  ============
12              24,003        26,360             6,449  1,932,621
14              24,221        26,580             6,481  1,934,421
==============  ============  =================  =====  ============

Logic cells leave out buffers and ties. The area includes the 12 macros
(1.431 mm2), so standard cells take about 0.50 mm2, against the plan's
estimate of 0.65 mm2.

The header length moves the size by under 1%, because the per-port header
context is a small part of the design and most flops sit in the delay line,
the host response path and the counters. We set ``HEADER_BYTES`` to 14, the
value nearest the planned 30,000 cells. The block is still about 20% under
that plan, so the planned size is corrected, and nothing is padded or cut.
