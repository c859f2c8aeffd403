Sorong-PCL interface
====================

All ports are synchronous to ``core_clk`` except the ``qm_`` ports, which are
synchronous to ``qm_clk``, and the resets, which are asserted asynchronously.
Inputs are sampled at the rising edge. The block drives every output from a
register.

Ports
-----

Word input
~~~~~~~~~~

=====================  =====  ==============================================
port                   width  meaning
=====================  =====  ==============================================
``in_valid``           1      a word is presented
``in_port``            3      port tag (0 to 3 line, 4 host, 5 to 7 dropped)
``in_data``            128    byte lane i in bits 8i+7:8i, lane 0 first
``in_lane_valid``      16     lane holds a frame byte
``in_sof``             16     lane holds a frame's first byte
``in_eof``             16     lane holds a frame's last byte
``in_fcs_next``        2      FCS bytes that the port's next word holds for
                              the frame still open at the end of this word
=====================  =====  ==============================================

Marks and data are read only where ``in_lane_valid`` is 1. ``in_fcs_next`` is
read only when a line-port word ends with its last frame still open.

Word output
~~~~~~~~~~~

=====================  =====  ==============================================
port                   width  meaning
=====================  =====  ==============================================
``out_valid``          1      a word leaves, 13 cycles after it was presented
``out_port``           3      its port tag
``out_data``           128    the word, with octet 2, FCS and host responses
                              rewritten
``out_lane_valid``     16     as presented, less lanes emptied after a core
                              reset
``out_sof``            16     as presented in valid lanes, 0 in the others,
                              less lanes emptied after a core reset
``out_eof``            16     as presented in valid lanes, 0 in the others,
                              less lanes emptied after a core reset
=====================  =====  ==============================================

When ``out_valid`` is 0, every other ``out_`` port is 0. A word with tag 5 to 7,
a dropped word and every cycle during a core reset leave an empty slot.

Descriptors
~~~~~~~~~~~

======================  =====  =============================================
port                    width  meaning
======================  =====  =============================================
``descN_valid``         1      a descriptor leaves
``descN_port``          2      the frame's port
``descN_queue``         12     forward queue, or the port's default on a miss
``descN_class``         3      class, or the port's default on a miss
``descN_miss``          1      no entry hit
======================  =====  =============================================

N is 0 or 1. A descriptor leaves in the same cycle as the word in which its
frame's header window completes. Channel 0 carries the frame whose window
completes first in that word (lowest byte lane), channel 1 the second.
Channel 1 is never valid without channel 0. Each port's descriptors come in
frame order. When ``descN_valid`` is 0 the channel's other outputs are 0.

Link management in the fix revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Link management runs on DLCI 0 (ITU-T Q.933 Annex A and ANSI T1.617 Annex D)
and on DLCI 1023 (the consortium LMI), and its frames must reach the port's
default queue even when the table holds an entry with their key by mistake.
In the ``fix`` revision, a Q.922 frame with a two-octet address whose DLCI is
0 or 1023 therefore never hits. It leaves with ``descN_miss`` at 1 and the
port's default queue and class, is never marked, so its octet 2 and FCS leave
as they came, and counts in ``FRAMES`` and ``MISSES`` like any other miss. A
matching entry with bad parity does not count in ``PARITY_ERRORS`` either,
because the frame leaves the lookup before the compare.

=====================================  ====================  ==================
frame                                  ``fix``               ``base``, ``eco``
=====================================  ====================  ==================
Q.922, two octets, DLCI 0 or 1023      miss, never marked    looked up
Q.922, two octets, any other DLCI      looked up             looked up
Q.922, three or four octets            looked up             looked up
Cisco-HDLC, any type                   looked up             looked up
=====================================  ====================  ==================

Host table commands are the same in every revision, so an entry with such a
key can still be written and read. The ``base`` and ``eco`` revisions, the
first and the production stepping, look these frames up like any other and
can hit and mark them.

Congestion updates
~~~~~~~~~~~~~~~~~~

======================  =====  =============================================
port                    width  meaning
======================  =====  =============================================
``qm_cong_valid``       1      an update is offered
``qm_cong_ready``       1      output: an update is taken when both are 1
``qm_cong_queue``       12     queue number
``qm_cong_set``         1      1 marks the queue congested, 0 clears it
======================  =====  =============================================

An update is written to all four bitmap copies. A lookup that reads the queue
in a ``core_clk`` cycle starting at least two ``qm_clk`` cycles after the
update was taken sees it.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================  ==========================================================
port              meaning
================  ==========================================================
``core_clk``      115 MHz (8.695 ns) in the revisions base, eco and fix;
                  125 MHz (8.0 ns) in the speed grade ``sorong_pcl_125``
``core_rst_n``    core reset, active low
``qm_clk``        100 MHz, asynchronous to ``core_clk``
``qm_rst_n``      congestion-side reset, active low
``scan_en``       scan shift enable, 0 in operation
``test_mode``     test mode, 0 in operation
``scan_in``       eight scan chain inputs
``scan_out``      eight scan chain outputs
================  ==========================================================

The chains are stitched in the layout. In the RTL every bit of ``scan_out``
is tied low and reads 0 at all times, whatever the other inputs, in
operation, in reset, with ``test_mode`` at 1 and with ``scan_en`` at 1. In
the layout's netlist chain i starts at ``scan_in[i]`` and ends at
``scan_out[i]``.

Throughput
~~~~~~~~~~

The block takes and returns one 128-bit word in every ``core_clk`` cycle
and makes up to two lookups a cycle, with a fixed latency of 13 cycles at
either clock. That is 14.72 Gb/s at 115 MHz and 16.0 Gb/s at 125 MHz,
against the four OC-48c ports' 9.6 Gb/s of payload, with room for the host
words. The
testbench's workload run measures 14.721 Gb/s at 8.695 ns and 16.0 Gb/s at
8.0 ns over its words; the specification's bounds are 14.7 and 15.97 Gb/s,
which leave the bench's first and last cycles. The speed grade has the same
ports, pins, function and timing budgets in nanoseconds, with a faster
``core_clk``.

Host commands
-------------

Each host word holds one command. Byte b is lane b.

========  =================================================================
bytes     field
========  =================================================================
0         opcode
1         status, sent as 0 and written by the block
2, 3      address, low byte first
4 to 11   data, low byte first (64 bits for the table, 32 in bytes 4 to 7
          for registers, with bytes 8 to 11 returned as 0 on a register
          read)
12 to 15  sent as 0, returned unchanged
========  =================================================================

Bytes sent as 0 are not checked.

======  ===============  =================================================
opcode  command          address
======  ===============  =================================================
0x00    no operation     none
0x01    table write      way in bits 10:9, row in bits 8:0
0x02    table read       way in bits 10:9, row in bits 8:0
0x03    register write   register in bits 7:0
0x04    register read    register in bits 7:0
======  ===============  =================================================

Address bits above those listed must be 0, or the command is an error.

======  ========  ==========================================================
status  name      meaning
======  ========  ==========================================================
0x80    OK        done; a read returns its data in bytes 4 to 11
0x81    ERROR     bad word format, unknown opcode or address; nothing done
0x82    BUSY      table command with a good address during the table
                  clear; nothing done
======  ========  ==========================================================

A read returns lookup lane 0's copy. Only the status and, for reads, the data
bytes change. Every other byte leaves as it came.

Registers
---------

Registers are 32 bits. Counters are 16 bits in bits 15:0, wrap at 0xFFFF,
and take the value written. Register bits outside the listed fields read as 0
and are ignored when written. p is the port, 0 to 3.

==========  ===================  ======  ===================================
address     name                 access  contents
==========  ===================  ======  ===================================
0x10p + 0   ``PORT_CFG``         RW      bit 0 mode (0 Q.922, 1 Cisco-HDLC),
                                         bits 6:4 default class, bits 27:16
                                         default queue
0x10p + 1   ``FRAMES``           RW      descriptors sent
0x10p + 2   ``MISSES``           RW      descriptors with miss set
0x10p + 3   ``MARKED_FRAMES``    RW      frames marked with FECN or BECN
0x10p + 4   ``LATE_MARKS``       RW      marks lost to the split-address
                                         window
0x10p + 5   ``HEADER_ERRORS``    RW      illegal address or header not
                                         recognized
0x10p + 6   ``FCS_NEXT_ERRORS``  RW      end mark not in lane
                                         ``in_fcs_next - 1`` of the port's
                                         next word, for 1 to 3
0x40        ``DROPPED_WORDS``    RW      words with tag 5 to 7
0x41        ``PARITY_ERRORS``    RW      lookups that met a matching entry
                                         with bad parity
0x42        ``HOST_ERRORS``      RW      host words answered ``ERROR``
0x43        ``STATUS``           RO      bit 0 ``TABLE_BUSY``, bit 1 bitmap
                                         ready as seen in the core domain
==========  ===================  ======  ===================================

(0x10p + 0 means 0x00, 0x10, 0x20 and 0x30 for ports 0 to 3.) A write to
``STATUS`` or to an unlisted address answers ``ERROR``.

Where requests meet
-------------------

==================================  =========================================
case                                outcome
==================================  =========================================
host table write and a lookup of    the lookup sees the entry as it stands
the same entry                      for its word's order: words presented
                                    after the host word see the new entry
host write and lookup in            no interaction: rows are independent
neighbouring rows
two host commands in one word       impossible by format: such a word is an
                                    ``ERROR`` and does nothing
table command during the clear      ``BUSY`` with a good address and
                                    ``ERROR`` with a bad one, nothing done
bitmap read meets a write to the    the write completes, the read may return
same row                            either value for that one decision, and
                                    the FCS follows the mark written
duplicate key in two ways           the lowest way hits
counter read while it counts        the order is free for events of words
                                    presented up to 12 cycles before the
                                    host word. Earlier ones are included
                                    and later ones are not
counter write while it counts       the order is free in the same 12-cycle
                                    range
``PORT_CFG`` mode change with a     frames that start in words presented
frame in flight                     after the host word use the new mode,
                                    earlier ones the old
``PORT_CFG`` default change         the order is free for frames whose
                                    window completes within 12 cycles of the
                                    host word
update during the bitmap clear      not taken: ``qm_cong_ready`` is 0
==================================  =========================================

Integration notes
-----------------

* The deframers should present a split address's next word within three
  cycles (see the plan's split-address rule). Otherwise the frame leaves
  unmarked and ``LATE_MARKS`` counts it.
* The deframers must give ``in_fcs_next`` with every word whose last frame
  stays open. Overhead gaps need not be smoothed for the FCS.
* After a core reset the buffer manager discards a frame whose start is
  followed by another start on the same port, and every descriptor of that
  port received in cycles before the new start's word.
* The traffic manager resends every congested queue once ``qm_cong_ready``
  rises after a ``qm_rst_n`` reset.
