Sorong-PCL design plan
======================

Sorong-PCL classifies every frame of the four OC-48c ports of the line chip on
the way from the HDLC deframers to the ingress buffer manager. It is a
fixed-latency pipeline: a word presented in cycle n leaves, rewritten in place,
in cycle n + 13, and every line-port frame that leaves complete gets exactly one
descriptor. The block is one level, ``sorong_pcl``, in IHP SG13G2 at 115 MHz,
with twelve SRAM macros. There is no hierarchy in the layout, so flat timing is
the only timing.

This document is the specification. The ports, registers, host commands and
the outcome of colliding requests are in the interface document.

Words and frames
----------------

A word is 16 bytes. Byte lane i is ``in_data[8i+7:8i]``, and lane 0 is the
first byte on the line. ``in_lane_valid[i]`` marks a lane that holds a frame
byte, ``in_sof[i]`` the first byte of a frame and ``in_eof[i]`` the last. The
deframer leaves an empty lane where each flag stood and drops frames under
eight bytes, so a word holds at most two frame starts and two frame ends, and
a frame's bytes are contiguous. ``in_port`` gives the port tag.

========  ===================================================================
tag       meaning
========  ===================================================================
0 to 3    line ports, one per OC-48c deframer
4         host (in-band configuration)
5 to 7    unused: the word is dropped (its output slot is empty), touches no
          context and is counted in ``DROPPED_WORDS``
========  ===================================================================

A line-port frame is an HDLC frame without flags, ending with its four FCS
bytes (CRC-32, the 32-bit FCS of ITU-T V.42 and RFC 1662, sent low byte
first). Each port has a mode bit in its ``PORT_CFG`` register that selects
frame relay (Q.922) or Cisco-HDLC for frames that start after the register is
written.

Frame relay
~~~~~~~~~~~

The Q.922 address is two, three or four octets. The EA bit (bit 0) is 0 in
every octet but the last. Octet 1 carries DLCI bits in its upper six bits, and
octet 2 carries FECN in bit 3 and BECN in bit 2 in every format.

=======  ==========================  ==========================================
octets   DLCI bits                   DLCI
=======  ==========================  ==========================================
2        o1[7:2], o2[7:4]            10 bits: {o1[7:2], o2[7:4]}
3        o1[7:2], o2[7:4], o3[7:2]   16 bits: {o1[7:2], o2[7:4], o3[7:2]}
4        o1[7:2], o2[7:4], o3[7:1],  23 bits: {o1[7:2], o2[7:4], o3[7:1],
         o4[7:2]                     o4[7:2]}
=======  ==========================  ==========================================

The address ends at the first octet with EA = 1. It must end no earlier than
octet 2 and no later than octet 4. An address with EA = 1 in octet 1, or with
EA = 0 in octets 1 to 4, is illegal. An illegal address is treated as a miss
in the lookup slot of octet 4, with the port's defaults. The frame is never
marked, and ``MISSES`` and ``HEADER_ERRORS`` count it.

After the address come the control octet (0x03 for UI), an optional pad (0x00),
the NLPID, and for NLPID 0x80 the SNAP header (three OUI bytes and two PID
bytes). A frame is recognized when its control is 0x03 and its NLPID is 0xCC
(IPv4), 0x8E (IPv6) or 0x80 with OUI 00-00-00 or 00-80-C2. Only the bytes
inside the header window are checked. A frame that is not recognized is still
looked up and forwarded, and ``HEADER_ERRORS`` counts it (once per frame, also
when the address is illegal).

Cisco-HDLC
~~~~~~~~~~

The address is the first byte (0x0F unicast or 0x8F multicast), then the
control byte (0x00) and the 16-bit protocol type, high byte first. The lookup
key uses the type. An address or control byte with another value is counted
in ``HEADER_ERRORS`` and the frame is still looked up. Cisco-HDLC frames are
never marked.

Header window
~~~~~~~~~~~~~

The header window is the first ``HEADER_BYTES`` bytes of a frame, or the whole
frame if it is shorter. ``HEADER_BYTES`` is a parameter of the RTL, 10 to 14,
set to 14 (see Sizes). The descriptor leaves with the word that holds the last
byte of the window. The window of a line-port frame completes in the word that
holds byte number ``HEADER_BYTES`` (counting from 1), or in its end word. The
per-port header context carries the window bytes seen so far and the parse
state across words.

Lookup
------

Key
~~~

The key is 27 bits: ``{port[1:0], format[1:0], id[22:0]}``.

======  ==================  ===============================================
format  frames              id
======  ==================  ===============================================
0       Q.922, 2 octets     DLCI in id[9:0], upper bits 0
1       Q.922, 3 octets     DLCI in id[15:0], upper bits 0
2       Q.922, 4 octets     DLCI in id[22:0]
3       Cisco-HDLC          protocol type in id[15:0], upper bits 0
======  ==================  ===============================================

A frame's lookup starts in the byte slot of its last address octet for
Q.922, of octet 4 when the address is illegal, or of byte 4 for Cisco-HDLC.
The first lookup that starts in a word goes to lookup lane 0 and the second
to lookup lane 1. Every lookup slot is at byte 2 to 4 of its frame, frames
are at least eight bytes long and a flag lane separates them, so at most two
lookups start in one word.

Hashes
~~~~~~

Each lookup lane hashes the key four ways into a 9-bit row, one for each of
its four banks. With ``k0 = key[8:0]``, ``k1 = key[17:9]``, ``k2 = key[26:18]``
and ``rotl(x, r)`` a left rotation of a 9-bit value by r places::

    row(w) = rotl(k0, a(w)) ^ rotl(k1, b(w)) ^ rotl(k2, c(w)) ^ d(w)

===  ====  ====  ====  =======
w    a     b     c     d
===  ====  ====  ====  =======
0    0     1     2     0x000
1    3     5     7     0x0F3
2    6     2     8     0x12D
3    8     4     1     0x1B6
===  ====  ====  ====  =======

Table entry
~~~~~~~~~~~

Each of the eight banks is a 512 x 64 single-port SRAM. Bank w of both lookup
lanes holds way w of the 2,048-entry circuit table, so each lane has its own
copy. An entry is 64 bits.

=========  =====================================================
bits       field
=========  =====================================================
63         valid
62:36      key (27 bits)
35:24      forward queue
23:12      reverse queue
11         FECN enable
10         BECN enable
9:7        class
6:1        unused, written as 0 by convention
0          parity: the XOR of all 64 bits is 0
=========  =====================================================

A way hits when its entry is valid, its key equals the frame's key and its
parity is good. A lookup in which one or more ways hold its key with bad
parity, valid or not, counts once in ``PARITY_ERRORS``, and those ways do not
hit. When several ways hit (the host wrote one key twice), the lowest way
wins. A frame with no hit, a frame with an illegal address, and every lookup
during the table clear is a miss.

The host writes whole entries, parity bit included, so it can plant a parity
error on purpose.

Result
~~~~~~

===========  ================================  ==========================
field        hit                               miss
===========  ================================  ==========================
queue        forward queue                     port's default queue
class        class                             port's default class
miss         0                                 1
===========  ================================  ==========================

The port's defaults come from ``PORT_CFG``.

In the ``fix`` revision only, link management never hits. A Q.922 frame with
a two-octet address (format 0) whose DLCI is 0 or 1023 is a miss even when the
table holds its key, is never marked, and counts in ``FRAMES`` and
``MISSES``. Each lookup lane detects it by ``key[24:23]`` equal to 0 and
``key[9:0]`` all zeros or all ones, and clears its probe flag at the stage 4
register while the banks are read as usual. Three- and four-octet addresses,
Cisco-HDLC frames and host table commands are unchanged, and the ``base`` and
``eco`` revisions look these frames up as before.

Congestion marking
~~~~~~~~~~~~~~~~~~

The congestion bitmap holds one bit for each of the 4,096 queues. Queue q is
bit ``q[3:0]`` of row ``q[11:4]`` of a 256 x 16 two-port SRAM. Each lookup lane
has a forward copy and a reverse copy, so there are four identical copies,
written together on ``qm_clk`` through port A and read on ``core_clk`` through
port B.

A Q.922 frame with a legal address that hits is marked while the bitmap-ready
flag is set in the core domain:

* FECN is set when the entry's FECN enable is 1 and the forward queue is
  congested.
* BECN is set when the entry's BECN enable is 1 and the reverse queue is
  congested.

Marking ORs the bit into octet 2. A bit that is already set stays set, and the
frame then counts as marked but its FCS does not change. ``MARKED_FRAMES``
counts frames with FECN or BECN set by this block.

Split address
~~~~~~~~~~~~~

A 4-octet address that starts in byte lane 13, or a 3- or 4-octet address that
starts in byte lane 14, has octet 2 in one word (W) and its last octet in the
port's next word (X). The lookup result of X is ready only some cycles after X
arrives, and octet 2 must be rewritten before W leaves. Octet 2 is marked when
X is presented no more than ``SPLIT_WINDOW`` = 3 cycles after W (W in cycle w,
X in cycle w + 1, w + 2 or w + 3). If X comes later, the frame leaves unmarked
with its normal descriptor, and ``LATE_MARKS`` counts it when the frame would
have been marked. The deframers should send X within the window.

FCS correction
--------------

The FCS is linear in the frame's bits, so when octet 2 changes by a difference
byte D, the FCS changes by the CRC of a message that holds D at octet 2's
position and zeros everywhere else, computed with no initial value and no
final XOR. We carry that CRC difference forward with the frame and never store
the frame.

Each port has a 32-bit difference register, cleared at each frame start. In
the word that holds octet 2, it is loaded with D run through the bytes that
follow octet 2 in that word. Each later word of the frame that holds 16 frame
bytes and no FCS byte advances it by 16 zero bytes, one fixed 32 x 32 matrix,
so the one-cycle loop is short.

The correction is formed in the word that holds the first FCS byte: the
difference as it stood before that word, advanced by the frame bytes in that
word ahead of the first FCS byte (a fixed matrix chosen by that count), XORed
with D's own contribution when octet 2 is in the same word. FCS byte j (j = 0
to 3, in line order) is XORed with bits ``8j+7:8j`` of the correction. A frame
that arrives with a bad FCS keeps exactly the same error.

When the FCS straddles two words, the deframer states it in advance:
``in_fcs_next`` gives the number of FCS bytes (0 to 3) that the port's next word
holds for the frame that is still open at the end of this word. The first
FCS bytes are then corrected in this word, and the same correction is stored
for the port and applied to the remaining FCS bytes in lanes 0 to
``in_fcs_next - 1`` of the port's next word, however late it comes. When
``in_fcs_next`` is 1 to 3 and that word's end mark is not in lane
``in_fcs_next - 1``, ``FCS_NEXT_ERRORS`` counts it. A value of 0 is not
checked. A marked frame whose FCS does not fall where ``in_fcs_next`` said
leaves with a bad FCS.

Host commands
-------------

Host frames (tag 4) start in byte lane 0 and carry exactly one 16-byte command
in each word. Every host word has all 16 lanes valid, a start mark in lane 0 of
the first word only, and an end mark in lane 15 of the last word only. The
response is written into the same word and leaves with the fixed latency. A
host word that breaks this format, or has an unknown opcode or a bad address,
gets the status ``ERROR`` and touches nothing. A table command with a good
address during the table clear gets ``BUSY`` and touches nothing. Every host
word's marks open and close the host frame, also in a word answered
``ERROR``. An end mark closes it, and otherwise a start mark opens it. Host
frames get no descriptor. The command format and status codes are in the
interface document.

A table write goes to the same bank and row of both copies in the host word's
own slot. A host word carries no line-port frame, so it never takes a read
away from a lookup. Lookups in words presented after the host word see the new
entry, and those presented before it see the old one.

Pipeline
--------

A word presented in cycle n is captured at the end of cycle n (stage 0). Stage
k works in cycle n + k and the output registers (stage 12) drive the pins in
cycle n + 13.

=====  ==================================================================
stage  work
=====  ==================================================================
0      input registers at the pins
1      byte-lane decode, frame segments, port context read
2      header carry and extraction, address parse, lookup key
           (per-port header context, one-cycle loop)
3      four hashes onto the bank address pins
4      table read into read registers at the bank pins
5      key compare, parity, way select, bitmap address onto the bitmap pins
6      bitmap read, captured at the bitmap pins
7      bit select, FECN and BECN decision, descriptor fields, per-port
       result register
8-11   transport to the edge, octet-2 rewrite, CRC difference (per-port
       one-cycle loop), FCS correction, host response merge
12     output registers at the pins
=====  ==================================================================

The descriptor of a frame whose window completes after its address word reads
the per-port result register, written at stage 7, with a bypass into
descriptor assembly in the same cycle. The header context only carries a
pending flag.

The flops that drive SRAM address, enable and data pins have no asynchronous
reset. Their enables are cleared synchronously, so an asynchronous
``core_rst_n`` never changes these pins inside the SRAM's setup and hold
window.

Clocks, resets and test
-----------------------

``core_clk`` runs at 115 MHz (8.695 ns) and ``qm_clk`` at 100 MHz. They are
asynchronous. Only one signal crosses between them in logic: the ``qm_clk``
side's bitmap-ready flag, through a two-flop synchronizer into ``core_clk``.
The bitmap macros are the other meeting point (see Bitmap collisions).

Resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain.

Clock tree
~~~~~~~~~~

The ``core_clk`` tree is built from the placement so that every register
sits behind the same stages below a trunk entry: a clock gate (a size-4
buffer for the free registers), a branch buffer and a leaf buffer that
drives at most eight registers. A gated branch is cut into local parts of at
most 64 registers within a 500 um box, and each further part gets its own
copy of the clock gate, with the same enable, test enable and clock. The
trunk is a quadtree over the entries, driven from a size-16 buffer at the
north pin. Each node sits at the centre of its box and drives the centres of
its four quarters, so sibling wires have one length. The remaining spread is
trimmed by the size of the leaves, branch buffers and taps (4, 8 or 16),
first on placed and again on routed parasitics. No delay cell and no
buffer under size 4 is used in the tree. The SRAM clock pins are entered
through two buffers, which puts them one leaf stage ahead of the registers,
because their reads bind and their address paths have slack. ``qm_clk``,
with one branch of 44 registers and four bitmap ports, takes the tree
builder of the flow.

==========================================  ==========================
clock target (``core_clk``)                 bound
==========================================  ==========================
cells on the clock nets (buffers only)      at most 1,500, fanout 8
register skew, slow and fast                at most 0.30 ns
mean register insertion delay, slow         at most 2.5 ns
clock network power on the workload         at most 16 mW
block power on the workload                 at most 69 mW
==========================================  ==========================

Core reset alone
~~~~~~~~~~~~~~~~

While ``core_rst_n`` is low and for two cycles after it rises, words are not
accepted, the pipeline is emptied and nothing leaves (``out_valid`` and both
``descN_valid`` are 0). Taking cycle c as the cycle in which ``core_rst_n``
rises, the word presented in cycle c + 2 is the first one accepted.

A frame whose start left before the reset leaves without its end mark, and
without its descriptor if its window had not completed. After the release each
line port's words are dropped until that port's next start mark. In the word
with that start, the lanes ahead of the start are emptied. The host port takes
words again at once, with no host frame open.

After the release the core side clears both table copies (512 cycles). During
the clear every lookup misses, no frame is marked, and host table commands
answer ``BUSY``. The clear ends at most 520 cycles after the first accepted
cycle, and ``STATUS.TABLE_BUSY`` shows it. The counters and port registers are
reset to 0. The ``qm_clk`` side runs on and the bitmaps are kept.

A frame A whose window completed in its first word has its descriptor out
before the reset. The buffer manager sees A's start and later a new start B
on the same port with no end between. It must discard A and also every
descriptor of that port received in cycles before B's word. B's own
descriptor leaves in B's start word or later, so it is kept. The same rule
serves when A's window had not completed and no descriptor was sent.

Congestion reset alone
~~~~~~~~~~~~~~~~~~~~~~

While ``qm_rst_n`` is low, updates are not accepted (``qm_cong_ready`` is 0)
and the bitmap-ready flag is cleared. Both fall as the reset asserts, without
waiting for a ``qm_clk`` edge. ``qm_clk`` may be stopped while ``qm_rst_n`` is
low. The flag is then 0 and no frame is marked. After the release the
``qm_clk`` side clears all four bitmaps (256 cycles) and then raises
``qm_cong_ready`` and the flag, at most 260 ``qm_clk`` cycles after the
release. The core side stops marking within three ``core_clk`` cycles of the
flag falling and starts again after it rises. The update bus carries only
changes, so the traffic manager must resend every congested queue once
``qm_cong_ready`` rises after a reset.

Bitmap collisions
~~~~~~~~~~~~~~~~~

A ``core_clk`` read can meet a ``qm_clk`` write to the same row. We take the
write as completing, because the macro's ports are independent, and the read
as undefined for that one decision. The mark that is written into octet 2
decides the FCS correction, so the frame stays consistent whichever value the
read returns. The macro's datasheet gives no conflict rule, so this stays an
open integration risk.

Test
~~~~

Full scan on eight balanced chains, with the kit's scan flops, clock gates
whose test enable is ``scan_en``, and reset synchronizers bypassed while
``test_mode`` is 1. In shift mode both clocks come from the tester at 40 ns in
phase, so a chain that changes domain has a lockup latch. The SRAMs are
disabled while ``scan_en`` is 1. ``scan_out`` is tied low in the RTL and the
chains are stitched in the layout.

Units
-----

=================  ========================================================
unit               work
=================  ========================================================
header_context     per-port header bytes and parse state, one-cycle loop
header_extract     two copies: alignment, Q.922 or Cisco-HDLC parse, key
lookup_lane        two copies: hashes, four table banks, compare, way
                   select, forward and reverse bitmap reads, mark decision
rewrite            octet-2 marking, CRC difference, FCS correction, host
                   response merge
host_config        host command decode, table writes and reads, port
                   registers, counters, table clear
cong_update        ``qm_clk`` domain: update handshake, bitmap clear, writes
delay_line         13-stage word delay with side bands, gated per stage
descriptor_out     descriptor channels 0 and 1
table_bank         SRAM wrapper, RM_IHPSG13_1P_512x64_c2_bm_bist
bitmap_ram         SRAM wrapper, RM_IHPSG13_2P_256x16_c2_bm_bist
clock_gate         sg13g2_slgcp_1 wrapper
sync_2ff           two-flop synchronizer
reset_sync         reset synchronizer with test bypass
=================  ========================================================

Sizes
-----

The macros take 8 x 784.48 x 191.34 plus 4 x 419.95 x 136.97 um2, or
1.431 mm2. The architecture estimated 0.65 mm2 of cells at synthesis and 15
to 20% of growth from the tree, repair and scan. At 50% utilization the core
is then near 4.4 mm2, and with the 1.6 to 1 aspect ratio the die is near
2,660 x 1,660 um. The outline is fixed at RTL freeze from the measured
synthesized area and the growth seen in the first full pass (see RTL freeze).

A window of 12 bytes holds a 4-octet address, control, pad, NLPID and the
SNAP header, and the plan set ``HEADER_BYTES`` to 12 with 10 to 14 allowed once
synthesis gave the size. The first synthesis (flow/synth.tcl, slow corner,
before scan) gave 24,003 logic cells (26,360 with buffers and ties) at 12 and
24,221 (26,580) at 14. ``HEADER_BYTES`` moves the count by under 1%, so we set
it to 14, the value nearest the planned 30,000 cells. The design still comes
about 10% under the planned size, and the planned size is corrected to about
27,000 cells at ``HEADER_BYTES`` = 14 (24,200 logic cells with the buffers and
ties of synthesis) rather than padded. The specification's ``cells`` limit of
60,000 is a ceiling on the synthesized count, twice the estimate, because
synthesis settings alone move the count by half.

Floorplan
~~~~~~~~~

Each lookup lane's four table banks stand in a column on its flank of the
die, lane 0 on the west and lane 1 mirrored on the east, with the lane logic
between the columns. The banks pair up face to face (banks 3 and 2, banks 1
and 0), because all SRAM pins are on one long edge, so each pair shares one
channel. The two bitmaps of each lane pair up the same way at the south end of
the centre, next to the ``qm_clk`` logic and the east pins of the congestion
bus.

A bank channel carries the nets of two banks out to the lane logic, up to
about 400 of them. A 200 um channel gives about 600 horizontal tracks on
Metal3 and Metal5 at the routing adjustments of the flow, where the first
120 um gave about 370 and global routing overflowed at the channel mouths. A
soft placement blockage over each channel keeps global placement from filling
it with logic, while repair may still place buffers there.

About 400 north pins on the 2.69 mm edge give a pitch near 6.6 um. The word
controls, ``core_rst_n`` and ``core_clk`` sit between byte lanes 8 and 9, and
the pitch on either side is set so that ``core_clk`` is at the centre.

The static IR drop budget is 3% of 1.2 V per rail (36 mV), all of it for this
level because it has no hierarchy below it.

RTL freeze
----------

The RTL is frozen at commit 190373f. The first full pass to GDS (run
signoff-base) gives these figures.

=====================================  =====================================
figure                                 value
=====================================  =====================================
standard cells at synthesis            509,290 um2 (27,068 cells)
standard cells in the routed base      768,799 um2 (37,622 placed cells)
growth from synthesis to routing       51%
SRAMs                                  1,430,901 um2
core at 50% utilization, 1.6 to 1      2,653 x 1,658 um (4.40 mm2)
die around that core                   2,684 x 1,689 um
die and core of the routed base        2,660.16 x 1,659.42 um, 2,629.44 x 1,629.18 um
utilization of the routed base         51.3%
=====================================  =====================================

The growth is mostly scan (6,536 scan flops replace plain ones), the clock
trees (about 1,900 size-16 buffers, because the kit's fanout limit of 8 holds
on clock nets), 662 hold delay cells, 1,529 antenna diodes (1,384 of them
beside SRAM pins) and 1,206 shared tie cells.

At freeze the specification's limits took the outline: a die area of 4.44 to
4.62 mm2 (49% to 51% utilization at the frozen cell area) and a width to
height ratio of 1.57 to 1.63. flow/floorplan.tcl derives the die from these
figures rather than from coordinates. The core holds 768,799 um2 of cells and
the SRAMs' area, read from the database, at 50%, which is 4,399,499 um2. The
die is solved for a ratio of 1.6 with the 15 um margins, then rounded up to
whole rows and sites, which gives a core of 2,657.28 x 1,655.64 um and a die
of 2,688.00 x 1,685.88 um (4.532 mm2, ratio 1.594). The SRAM positions count
from the core's corners and the channel widths, so they follow the new core,
and the north pin pitch follows the die width.

After freeze an RTL change needs a reason from a report, a review or a failing
test, written in its commit.

Outline of release 1.3
----------------------

Release 1.2's clock tree took about 60,000 um2 of cells out, and its routed
base held 718,372 um2 of cells in the outline above, 48.85% against 49 to 51%.
The specification's limits now carry a die area of 4.25 to 4.50 mm2 (ratio
1.57 to 1.63 as before), and the outline follows the cells that the block
keeps, after the area that timing does not need is taken out
(runs/area.rst). flow/floorplan.tcl derives it the same way as before, from
a cell area and the SRAMs' area at 50%:

=====================================  =====================================
figure                                 value
=====================================  =====================================
cells of trial expH at global route    695,881 um2 (release 1.2 outline)
clock cells that the release keeps     1,228 um2 (expH's clock cells, tree
                                       buffers and gate copies, against
                                       release 1.2's at global route; its
                                       recovery sized tree buffers down, and
                                       the release holds the tree)
growth from global route to routing    2,749 um2 (release-1.2 base, from
                                       715,623 to 718,372 um2)
cell area of the outline               699,858 um2
SRAMs                                  1,430,901 um2
core at 50%                            4,261,518 um2
core after rounding to rows and sites  2,616.00 x 1,629.18 um (431 rows)
die                                    2,646.72 x 1,659.42 um, 4.392 mm2,
                                       ratio 1.595
=====================================  =====================================

The pin sides and the spine order, the SRAM arrangement (bank columns on the
flanks, bitmaps south of the centre, the 200 um bank channels and the 80 um
bitmap channel), the TopMetal1 grid and the clock structure are those of
release 1.2. Their positions count from the core's corners and the channel
widths, so they follow the new core: the die is 41.28 um narrower and
26.46 um lower, and the north pin pitch follows the die width
(doc/integration.rst has the tables of release 1.3).


Spare cells of release 1.4
--------------------------

The base carries clusters of spare cells from release 1.4 on, so that a logic
change after tapeout can be made in metal and vias alone. flow/spares.tcl
creates them after global placement, places them by query on the placed
logic, and joins the spare flops to the scan chains with the other flops.
Detailed placement then legalizes them and fixes them in place, before the
clock tree is built. No later stage, repair or ECO moves or resizes them.

Each cluster holds the cells below. Every second cluster also holds a scan
flop.

=============================  =====  ===================================
cell                           count  use in a change
=============================  =====  ===================================
``sg13g2_nand2_1``             2      NAND, or AND with an inverter
``sg13g2_nor2_1``              2      NOR, or OR with an inverter
``sg13g2_inv_1``               2      inversion, a short delay
``sg13g2_a21oi_1``             1      AOI21, or a NAND2 with B1 low
``sg13g2_o21ai_1``             1      OAI21, or a NOR2 with B1 high
``sg13g2_mux2_1``              1      select, or an AND2 with A0 low
``sg13g2_xor2_1``              1      compare
``sg13g2_buf_4``               1      drives a net longer than a gate's
                                      reach
``sg13g2_tielo``               2      inputs of the NAND, NOR, AOI21,
                                      OAI21 and inverters
``sg13g2_tiehi``               1      inputs of the mux, XOR and buffer
``sg13g2_sdfrbpq_1``           1 in   a register
                               two
=============================  =====  ===================================

Every gate input is tied and every output is left open. The kit's Liberty
gives every pin a fanout limit of 8, and the 22 gate inputs of a cluster
need three tie cells, two low and one high, with eight loads at most each.
The spare flop takes its D pin from its own Q, its clock from the
``core_clk`` root, so that the tree takes it as an ordinary sink, and its
asynchronous reset from the synchronized core reset. It is then timed like
any register and starts known. With a tied D pin it would have no clocked
arrival at D. The placed trial exp14a found no such endpoint reported by the
CI flow checks either way, and the flops keep their own state all the same.

Reach
~~~~~

A spare gate joins logic that may be some distance away, and the production
stepping holds every edge to 1.0 ns at the slow corner. The weakest spare
output of size 1, the OAI21's rise, reaches 1.0 ns at 63 fF with a 0.64 ns
input edge (NOR2 75 fF, AOI21 74 fF, NAND2 105 fF, inverter 154 fF, from the
slow corner's Liberty). The flow's signal wire has 0.194 fF per um at slow
(0.173 fF per um and the corner's 1.12), so with two gate inputs of about
3 fF a size-1 spare drives about 300 um of route. A cluster grid of 300 um
pitch leaves every point within 300 um of a cluster along the routing
directions, and a longer net goes through the cluster's size-4 buffer, which
reaches 1.0 ns at 630 fF.

Sites
~~~~~

The sites follow the logic that a change is likely to touch, in this order.
A site inside an SRAM's 20 um halo or a channel blockage is dropped.

* Six sites in a ring of 60 by 45 um and 100 um around the centre of each
  lookup lane's stage 3 key register (``s2_key``), and two 40 um either side
  of its ``probe_s4`` flop. A change of about 21 gates in one lane finds
  eighteen NAND-type and eighteen NOR-type gates within about 100 um of the key bits.
* One site at the mouth of each bank and bitmap channel, on the side that
  faces the middle of the core, where the channel nets meet the lane logic.
* A row along the north edge band, 60 um inside the core, at half the grid
  pitch, where the word path from the ``in_`` pins is densest.
* A 300 um grid over the rest of the core, without a site within 150 um of
  one placed above.

Each cluster is laid in two short rows about its site and legalized with the
rest of the block. The count, area and placement picture of the built base
are in runs/spares.rst.

The 125 MHz speed grade of release 1.5
--------------------------------------

The speed grade ``sorong_pcl_125`` is a second implementation of the block
for the chip's faster grade, which runs ``core_clk`` at 125 MHz (8.0 ns). It
takes the fix revision's function and fits the same slot: the outline,
pins, pin order, SRAM places and orientations and the supply grid are
release 1.4's (``make dropin``). The grade leaves the 115 MHz revisions as
they are.

Sources
~~~~~~~

The grade is built from the fix revision's sources: rtl/ and tb/ with
eco/fix_rtl.patch and eco/fix_tb.patch, applied by make to copies, and one
more patch, eco/g125_rtl.patch, applied to the grade's copy alone. It is
there for timing. The header error events are registered ahead of their
count and port select, which now follow the registers on the way to the
counters. The counters see the same events in the same cycle, so the
function is the same cycle for cycle. The patch was taken after the first
implementation attempt, whose reports named the path from the port select
of the header context through the window checks into
``header_error_events`` as the one family that repair could not close.
The grade's sign-off runs the patched bench on the grade's RTL at 8.0 ns,
and ``make g125-bench-115`` runs it at 8.695 ns as well. Synthesis maps for
delay with the flow's speed script against the 8.0 ns period.

Limits and budgets
~~~~~~~~~~~~~~~~~~

The grade is a new tapeout and takes the production margins from the
start: 60 ps of hold uncertainty at slow and fast, 260 ps of setup
uncertainty, a 1.0 ns maximum transition and 5% on-chip variation.
``qm_clk`` stays at 100 MHz and scan shift at 25 MHz on the same eight
chains. The port budgets stay in nanoseconds: the 3.9 ns input delay leaves
4.1 ns inside the block, the 4.35 ns output delay leaves 3.65 ns, and the
congestion bus keeps 4.0 ns against ``qm_clk``. The crossing and reset
bounds stay 8.0 ns, one ``core_clk`` period.

Throughput is one 128-bit word a cycle, 16.0 Gb/s at 125 MHz with two
lookups a cycle; the specification's bound is 15.97 Gb/s, which leaves the
bench's first and last cycles as 14.7 Gb/s does at 115 MHz.

Bank reads and the SRAM clock lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 512 x 64 SRAM's Liberty view at the slow corner gives A_CLK to A_DOUT
as a table of the clock pin's edge and the output's load. The tree drives
each bank clock pin from a size-8 buffer beside it, with an edge of about
0.04 ns, and each bank output drives one buffer beside its pin, about 5 fF:
the table gives 6.44 ns there (6.46 ns at a 0.1 ns edge, 6.50 ns at 0.2 ns
and 10 fF). With the 5% derate that is 6.76 ns, so at 8.0 ns and with the
0.26 ns setup uncertainty 0.98 ns are left, and the read register's setup
(about 0.35 ns for the scan flop at slow) leaves about 0.63 ns for the
output buffer, the wire to the register and the clock offset between the
bank and its register.

The read data of the release 1.4 base took 0.79 to 1.44 ns from A_DOUT to
its register, behind output buffers that the area recovery had sized down
to size 1, with leads of 0.06 to 0.28 ns (``make sram-lead``, which reads
the paths with both clocks expanded, so the derates are in the lead). The
lead that a read needs is its delay after A_DOUT less the 0.63 ns, and
0.1 ns of margin. The lead is paid for by the paths into the bank address,
data and enable pins, which capture on the bank's clock: in release 1.4
they had 1.3 to 3.0 ns of slack at 115 MHz, and so 0.6 to 2.3 ns at
125 MHz before any lead. The SRAM pins' negative setup time gives little
back at the edges that those nets have.

The bitmaps read in about 5.4 ns and had 2.3 to 2.6 ns of read slack in
release 1.4, so they need no lead; the paths into their enable pins from
the compare had 0.27 to 0.84 ns and are the ones that a bitmap lead costs.

The grade therefore drives each bank clock pin through one size-8 buffer
from its trunk tap, where the base has two, which moves the bank one
buffer stage (about 0.1 ns) further ahead of its read registers than the
base's structure, and keeps the bitmaps' two (flow/g125_settings.tcl). With
the read data's buffers sized for 8.0 ns the data takes 0.5 to 0.7 ns after
A_DOUT, so the lead needed is at most about 0.2 ns with the margin; the
routed grade gives 0.26 to 0.41 ns, and its address paths keep more than
1.2 ns (runs/grade-125.rst, "SRAM clock lead").

Power, clock and area targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock. Release 1.4's base took 65.4 mW, of
which 14.1 mW in the clock network, at 115 MHz; at 125 MHz that is about
71.1 and 15.4 mW before any upsizing. The grade's targets are release 1.2's
scaled by 125/115: under 75 mW for the block (69 mW x 125/115) and at most
17.4 mW for the clock network (16 mW x 125/115). The other clock targets are
unchanged: at most 1,500 clock buffers, no delay cell and none under size 4
on a clock net, fanout 8 at most, a ``core_clk`` register skew of at most
0.30 ns at slow and at fast, and a mean register insertion delay of at most
2.5 ns at slow.

The grade carries the base's spare plan (1 to 2% of the cell area) and its
utilization stays within 49 to 51% of the same core. On release 1.4's
measured core of 4,261,935 um2 with 1,430,901 um2 of SRAMs, the standard
cells may take up to 0.51 x 4,261,935 - 1,430,901 = 742,686 um2 with the
spares. The static IR drop was 0.046% at 115 MHz and scales with the
current, to about 0.05%, so the grid stays.
