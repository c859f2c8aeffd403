Sorong-PCL design review
========================

The plan was reviewed before the RTL was written by readers who had only the
requirements and the plan. Each row is a fault that they showed with a
concrete case, the fix taken into the plan and interface documents, and the
testbench run or flow run that covers it. Test names are the bench's plusargs
(see the verification document).

First review
------------

===  ========  ==============================  ==================================  ==========================
#    severity  failing case                    fix                                 covered by
===  ========  ==============================  ==================================  ==========================
1    high      A 4-octet address from byte     The split cases are a 4-octet       ``test=split``: next word
               lane 13 has its last octet in   address from lane 13 and a 3- or    at 3 cycles (marked) and
               the port's next word, which     4-octet one from lane 14. Octet 2   4 cycles (unmarked,
               comes about 6 cycles later at   is marked only when that word       ``LATE_MARKS``)
               line rate. Octet 2 leaves       comes within 3 cycles. Otherwise
               before its mark is known.       the frame leaves unmarked with a
                                               correct descriptor and is counted.
2    high      The first FCS bytes of a        The deframer gives ``in_fcs_next``  ``test=fcs``: straddling
               marked frame whose FCS          with each word whose last frame     FCS with the last word 60
               straddles two words can be      stays open, so the correction is    cycles later
               corrected only if the end word  formed in the word that holds the
               comes within about 10 cycles,   first FCS byte. No time window
               and a SONET overhead gap is 53  remains.
               cycles.
3    medium    Advancing the CRC difference    The correction uses the difference  ``test=fcs``: marked
               through the word that holds     before the first FCS byte's word,   frames ending in every
               the FCS gives x^240 where       advanced by a matrix chosen by the  lane, back to back and
               x^224 is needed, for 3 of 16    number of frame bytes ahead of the  spaced
               end lanes.                      FCS in that word.
4    medium    Two packed 11-byte host writes  A host frame starts in lane 0 and   ``test=host``: misaligned
               in one word both need bank 2    carries one 16-byte command a       host frame and two
               of both copies in one slot.     word. Other words answer ``ERROR``  commands in one word
                                               and touch nothing.
5    medium    The header context is read by   A per-port result register is       ``test=formats``: window
               the next word at stage 1,       written at stage 7 with a bypass    one word after the address
               before the lookup result of     into descriptor assembly. The       at spacings 1 to 8
               stage 7 exists.                 context holds a pending flag only.
6    medium    A host frame's descriptor       Only tags 0 to 3 get descriptors.   ``test=host``: host and
               would name port 0, and tag 5    Tags 5 to 7 are dropped, touch no   tag 5 to 7 words in
               could write port 1's context.   context and are counted.            traffic, counts per port
7    medium    A core reset discards the word  A frame cut by the reset leaves     ``test=core_reset``
               that completes a frame's        without end mark or descriptor.
               header window, and the missing  Words are dropped until each
               descriptor pairs every later    port's next start. The buffer
               frame with the wrong one.       manager discards a start followed
                                               by another start.
8    medium    A queue set congested before    The traffic manager resends every   ``test=qm_reset``
               ``qm_rst_n`` is cleared by the  congested queue after
               sweep and never resent.         ``qm_cong_ready`` rises.
9    medium    A read and a write of one       The write completes and the read    ``test=collision``: reads and
               bitmap row meet with no rule.   is undefined for that decision.     writes on one row in the
                                               The FCS follows the mark written.   same cycles
                                               Listed as an integration risk.
10   medium    The die had no room for the     The outline is fixed at RTL freeze  freeze floorplan run
               tree, repair and ECO growth     from the synthesized area and the   (not yet run)
               (about 52 to 55% after          growth of the first full pass.
               routing).
11   medium    The centre of the north edge    The word controls, reset and        ``make ci-flow``
               falls inside byte lane 9's      ``core_clk`` sit between two        floorplan check (pin
               input byte.                     whole byte lanes, with the pitch    sides and order)
                                               set so that ``core_clk`` is at the
                                               centre.
12   medium    About 1,200 hold-critical       Hold is repaired with a margin at   each base route's record
               endpoints against 4% of the     those endpoints, and each base      (no base route yet)
               instances for the ECO.          route records endpoints under 20
                                               ps of hold slack and nets over
                                               1.0 ns of transition.
===  ========  ==============================  ==================================  ==========================

Second review
-------------

A second reading of the plan against the requirements found four more cases.

===  ========  ==============================  ==================================  ==========================
#    severity  failing case                    fix                                 covered by
===  ========  ==============================  ==================================  ==========================
13   high      Frame A's descriptor left with  The buffer manager also discards    ``test=core_reset``: A
               its first word before a core    that port's descriptors received    starting in lane 0 and in
               reset. After release, B takes   in cycles before the new start's    lane 10
               A's descriptor and every later  word. The rule also serves when
               frame on the port is shifted.   no descriptor was sent.
14   high      Octet stuffing spreads a        Same fix as finding 2:              ``test=fcs``
               frame's words, so the end word  ``in_fcs_next`` removes the time
               of a marked frame can come      window.
               11.5 cycles after the word
               with its first FCS bytes.
15   medium    An asynchronous core reset      The flops that drive SRAM address,  RTL structure (no reset
               near a clock edge can move the  enable and data pins have no        on those flops); not
               bitmap read address inside the  asynchronous reset, and their       shown by simulation
               SRAM's setup and hold window    enables are cleared synchronously.
               and disturb stored bits that
               are never restored.
16   medium    A Q.922 address with EA = 0 in  The address ends at octet 2 to 4.   ``test=formats``: EA = 1
               all four octets starts no       An illegal address is a miss,       in octet 1, EA = 0 in all
               lookup, so the descriptor has   unmarked and counted. Its lookup    four octets
               no defined result.              slot is set by finding 25.
===  ========  ==============================  ==================================  ==========================

Release 1.4 review
------------------

A reading of the spare-cell plan and the metal-only fix against the
requirements found four faults. That reading numbered them 13 to 16, which
the second review above had already used; here they are 17 to 20, so that
each number in this file names one finding. The patched testbench, which
is locked, still prints its ``REVIEW`` line as "release 1.4 finding 15":
that is finding 19 here. The plan was changed for each.

===  ========  ==============================  ==================================  ==========================
#    severity  failing case                    fix                                 covered by
===  ========  ==============================  ==================================  ==========================
17   medium    The ECO's incremental stage     The fix starts from the finished    sign-off of ``fix``:
               takes the fillers out and puts  production database with its        frozen ``base_layers``,
               them back. Run again for the    fillers, and its stage never        cells added, removed,
               fix, it fails ``base_layers``,  removes or places a filler.         moved and resized all 0
               or leaves gaps.
18   medium    A spare scan flop with a tied   The spare flop takes D from its     CI flow checks on trial
               D pin has no clocked arrival    own Q and its reset from the        exp14a with tied D pins
               at D and can show as an         synchronized core reset.            (none reported) and on
               unconstrained endpoint.                                             the base; the routed
                                                                                   reset simulation
19   medium    The changed revision misses     ``eco`` stays the delivered         sign-off of ``base``,
               and leaves unmarked a frame     production stepping, proved equal   ``eco`` and ``fix``; the
               that ``eco`` hits and marks,    to the base. ``fix`` is a further   patched bench's directed
               so it cannot be called the      metal-only revision, proved equal   cases
               production stepping.            to the patched RTL.
20   medium    The change is about 21 gates    The cluster grid follows the reach  sign-off timing and slew
               a lane, and at a 230 um pitch   of a size-1 spare (300 um), with    of ``fix``; runs/fix.rst
               a size-1 spare drives 84 fF at  clusters round each lane's stage    (each new net's length,
               1.08 ns, over the 1.0 ns        3 logic and spare buffers for       load and edge, and the
               limit. The change also loads    longer nets. The bank address and   bank pins before and
               the bank address and enable     enable pins are timed again at      after)
               nets.                           both corners.
===  ========  ==============================  ==================================  ==========================

A metal-only change cannot add antenna diodes either, so the fix closes
antennas on its new wires by routing. Sign-off's antenna check and DRC of
``fix`` cover it.

Release 1.5 review
------------------

A reading of the 125 MHz speed grade's plan and proposed limits against the
requirements found one fault of medium severity and two of low severity.
The plan and the limits were changed for each.

===  ========  ==============================  ==================================  ============================
#    severity  failing case                    fix                                 covered by
===  ========  ==============================  ==================================  ============================
21   medium    The grade's outline was held    The grade's limits fix the die at   the grade's sign-off goals
               to a range of area and aspect,  release 1.4's 2,646.72 x 1,659.42   ``die_width_um`` and
               and its pins and SRAMs not at   um; ``make dropin`` holds the       ``die_height_um``; ``make
               all: a grade at 2,620 x 1,640   grade's final database against the  dropin`` and ``make
               um passes both, yet             base's on outline, core, pins       dropin-fault``, which fails
               ``core_clk`` moves 20 um and    (name, layer, shape, place), pin    on a pin moved ten sites and
               the east edge 40 um.            order on each edge, SRAM places     on an SRAM moved one site
                                               and orientations, and the grid.
22   low       The bank read budget was taken  The SRAM clock lead is set from     the grade's sign-off timing;
               at an ideal clock: A_CLK to     Liberty's access time at the bank   the bank read and address
               A_DOUT is 6.50 ns at the bank   pins' clock edge and load, and      paths at slow in
               pins' clock edge and load, not  paid for from the slack of the      runs/grade-125.rst (``make
               6.42 ns, and the pins'          paths into the bank address and     g125-sram-lead``)
               negative setup does not pay     enable pins (doc/plan.rst, "The
               for a lead.                     125 MHz speed grade").
23   low       The grade's cell-area ceiling   The ceiling is computed once from   ``make g125-utilization``
               came from an estimated core     release 1.4's measured core: 0.51   (49 to 51%) on the routed
               (742,000 um2 against about      x 4,261,935 - 1,430,901 = 742,686   grade
               761,000 um2 at 51%).            um2.
===  ========  ==============================  ==================================  ============================

Two faults in the RTL of every revision were found after the reviews, the
first by the grade's bench at 8.0 ns. Both are mended in the RTL that every
revision is built from.

===  ========  ==============================  ==================================  ============================
#    severity  failing case                    fix                                 covered by
===  ========  ==============================  ==================================  ============================
24   medium    ``qm_cong_ready`` was a         ``cong_update`` clears the flag as  ``test=qm_reset``: a reset
               register that the synchronized  the synchronized reset asserts, in  asserted just after a
               qm reset cleared only at the    every revision. Every register      ``qm_clk`` edge with an
               next ``qm_clk`` edge, so it     keeps its value at every            update offered, and
               read 1 for up to one cycle      ``qm_clk`` edge.                    ``qm_clk`` stopped with the
               with ``qm_rst_n`` low, and an                                       reset low
               update offered at that edge
               was lost. With ``qm_clk``
               stopped it kept its value. At
               8.0 ns the ``qm_reset`` run,
               which asserts the reset 0.63
               ns after an edge, failed.
25   medium    An illegal address (EA = 1 in   An illegal address takes its        ``test=formats``: an illegal
               octet 1) that starts in byte    lookup in octet 4's slot, so no     address from byte lane 15
               lane 15 behind two other        word starts more than two lookups.  behind two addresses
               addresses completed a third     It stays a miss with the port's
               address in one word. Its        defaults, unmarked and counted.
               lookup was lost, and its
               descriptor took another
               frame's result.
===  ========  ==============================  ==================================  ============================
