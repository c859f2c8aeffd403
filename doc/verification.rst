Sorong-PCL verification
=======================

The testbench ``sorong_pcl_tb`` drives ``sorong_pcl`` through its ports only
and checks every output against a reference model that was written from the
plan and the interface document, not from the RTL. It runs in Verilator
(``--binary --timing``) with the kit's SRAM models and ``+define+FUNCTIONAL``.
``core_clk`` takes its period from ``+period_ns`` (8.695 ns) and ``qm_clk``
runs at 10.0 ns, started 3.37 ns late so that its edges drift against the core
edges. ``scan_en`` is held at 0, and ``test_mode`` is 0 except in one stretch of
the ``qm_reset`` run, in all but the ``scan_tie`` run (below).

Testbench
---------

The bench has three files:

=========================  =================================================
file                       contents
=========================  =================================================
``tb/pcl_frames.sv``       CRC-32, Q.922 and Cisco-HDLC frame builders, host
                           command words, table entries, and a per-port
                           byte stream that cuts frames into words with
                           flag lanes and ``in_fcs_next``
``tb/pcl_model.sv``        the reference model and the scoreboard
``tb/sorong_pcl_tb.sv``    clocks, resets, the traffic manager on
                           ``qm_clk``, host helpers and the runs
=========================  =================================================

Every core cycle the bench first compares the outputs with the model and then
presents the next word, which the model processes at once. A word presented
in cycle n must leave in cycle n + 13. The scoreboard matches output words in
order, so a word that leaves early or late is reported with its latency, and
each run prints that latency as ``FIGURE latency_cycles``. Stimulus is made in
code from a seeded generator of the bench's own, so no run reads a file.

The model keeps its own copy of the circuit table, written only by host
commands, and its own view of the congestion bitmap, written only by the
updates that the bench's traffic manager sees taken (``qm_cong_valid`` and
``qm_cong_ready`` both 1 at a ``qm_clk`` edge). From these it predicts:

* every output word, including octet 2 after marking, the corrected FCS, host
  responses, and lanes emptied after a core reset;
* ``out_port`` and ``out_valid``, and zeros on every ``out_`` port in an empty
  slot;
* each descriptor, with its channel, port, queue, class and miss bit, in the
  cycle of the word that completes the frame's header window;
* every counter, which is checked through host register reads;
* every output at 0 within 1 ns of ``core_rst_n`` falling, before the next
  edge, because the reset is asserted asynchronously.

A buffer manager at the output pairs each port's complete frames with that
port's descriptors in order, with the rule from the plan's core reset section.
It fails a run on a frame without its own descriptor.

Where the model allows either outcome
-------------------------------------

The plan leaves a few outcomes free, and the model accepts either value there
while still checking that the result is consistent.

* A lookup whose bitmap read (one cycle either side of stage 6) can meet a
  write to the same bitmap row may see the old or the new bit. The octet 2
  that leaves decides the mark, and the FCS must match that octet.
  ``MARKED_FRAMES`` is then checked against a range.
* The core side sees the bitmap-ready flag change within a few cycles, so a
  lookup presented from 4 cycles before to 9 cycles after a change of the flag
  may or may not be marked, with the same FCS rule.
* The table clear takes 512 cycles and ends at most 520 cycles after the
  first accepted cycle, so ``STATUS.TABLE_BUSY`` may read either value from
  480 cycles on. The bench polls it and sends no table command until it
  reads 0. In one place the ``core_reset`` run instead sends a table read in
  every cycle from 480 to 527 cycles after the first accepted cycle. Each may
  answer ``BUSY`` or ``OK``, but the answers must change once, from ``BUSY``
  to ``OK``, by cycle 520.

Counters are read only after 16 idle cycles, because their order against
events of the last 12 cycles is free. ``PORT_CFG`` defaults are changed only
when no header window completes nearby.

Runs
----

Each run is selected by ``+test=NAME``, with ``+seed=N`` for another random
draw. All twelve runs together take under 1 s once built, and the build
about a minute.

======================  ======================================================  =========
run                     what it checks                                          findings
======================  ======================================================  =========
``+test=workload``      one word every cycle for 2,400 cycles, interleaved      none
                        ports in both formats, hits and misses, congestion
                        changing every 40 cycles, words with two addresses;
                        prints ``gbps`` and ``peak_lookups`` and gives the
                        power activity
``+test=formats``       every start and end byte lane on one port back to       5, 6, 16,
                        back; 2-, 3- and 4-octet addresses, NLPID, SNAP and     25
                        Cisco-HDLC; two starts and two windows in one word;
                        illegal EA, also in the second window of a word, and
                        an illegal address from byte lane 15 behind two
                        addresses; unrecognized headers; window one word
                        after the address at spacings 1 to 8; a mode change
                        between two frames that meet in one word, so that a
                        Cisco-HDLC octet 2 and a marked Q.922 lookup share
                        it; tags 5 to 7 and host words in traffic
``+test=fcs``           marked frames ending in every lane, back to back and    2, 3, 14
                        spaced, with good and bad FCS; FCS across two words
                        with the last word 10, 11, 60 and 200 cycles later;
                        bits already set; ``in_fcs_next`` that disagrees with
                        the end mark, on every port
``+test=split``         4-octet address from lane 13, 3- and 4-octet from       1
                        lane 14, next word 1, 2, 3 cycles (marked) and 4, 5,
                        9, 20 cycles later (``LATE_MARKS``); addresses that
                        fit one word
``+test=host``          table and register writes and reads, ``ERROR`` for      4, 6
                        malformed words, bad opcodes and addresses, a
                        three-word host frame, planted parity error, duplicate
                        key, table write between two lookups, tags 5 to 7,
                        mode change with a frame in flight, writes to every
                        kind of counter, counter wrap
``+test=core_reset``    core reset with frames open on all ports, words         7, 13
                        dropped until each port's next start, host word in
                        cycle c + 2, table clear then hits again, a second
                        reset with a line start in cycle c + 2 and table
                        reads across the end of the clear, a third reset
                        while a word and both descriptors leave, and a table
                        write in the first cycle that answers ``OK``,
                        looked up at once
``+test=qm_reset``      qm reset in traffic, ``qm_cong_ready`` low for the      8, 24
                        256-cycle clear, no marks, resend taken in the first
                        cycle after ready rises, marking resumes; a reset
                        asserted just after a ``qm_clk`` edge with an update
                        offered; ``qm_clk`` stopped with the reset low, from
                        power-up and after ready; then traffic and a second
                        qm reset with ``test_mode`` at 1 and ``scan_en`` at
                        0, where both resets bypass their synchronizers
``+test=collision``     bitmap reads and writes on one row in the same          9
                        cycles, either mark accepted, FCS checked against the
                        mark written
``+test=linerate``      ports at about 6 cycles per word with 53-cycle gaps,    1, 2, 14
                        so split addresses and FCS arrive late at random
``+test=linerate``      as above, another draw
``+seed=2``
``+test=formats``       as above, another draw
``+seed=3``
``+test=fcs +seed=4``   as above, another draw
``+test=scan_tie``      ``scan_out`` reads 0 at every edge of both clocks and   none
                        1 ns after each ``core_clk`` edge, with ``scan_in``
                        random: 400 words of traffic, 200 with ``test_mode``
                        at 1, then 900 cycles of shift (``scan_en`` at 1)
                        and 20 one-cycle captures; RTL only (below)
======================  ======================================================  =========

The ``scan_tie`` run is the thirteenth. sign-off allows a bench twelve runs,
which the design's bench list takes, and runs every listed run on the
netlists too, where the chains are stitched and ``scan_out`` carries each
chain's last flop, so the run stands in signoff/block.toml as an extra
bench of the same top. sign-off runs an extra bench in its mutants and
coverage checks, where every run must pass with no mutant on, and not in
its bench or gate-level checks; it does not count at a release. Until the
shift starts, the traffic of the run is checked against the model as in
the other runs; in shift only ``scan_out`` is judged, because ``scan_en``
turns every clock gate on and disables the SRAMs. The run reads
``scan_out`` at least four times a cycle and fails if it read fewer.

``make scan-tie-fault``, in CI, builds the bench with Verilator on a copy of
the RTL with tb/faults/scan_out_tied_high.patch, which ties ``scan_out[0]``
high, and the ``scan_tie`` run must fail there with ``scan_out = 00000001``.
sign-off's own fault check cannot hold this fault: with the patch as a
``[[fault]]`` failing ``mutants`` and then ``coverage``, it reported the
failing run of the extra bench as an error run of that check, not as an
item that went from pass to fail, so the fault item failed both times.

The findings are numbered as in the design review. Each run prints a
``REVIEW`` line for every finding it covers. Findings 10 to 12 concern the
floorplan and the ECO, and finding 15 the structure of the SRAM pin flops, so
they are covered by the flow's runs and the RTL, not by the testbench.

Mutants and coverage
--------------------

``signoff run signoff/sorong_pcl.toml --only mutants,coverage`` judges the
twelve runs and the ``scan_tie`` run on the RTL. Both checks need only the
sources and run in CI. The figures below are run release-1.7's (commit
4a5d3bb, whose RTL is that of bc23d12), equal to run release-1.6b's, which
had no ``scan_tie`` run.

===========================  ==========  ========  ==================================
figure                       bar         result    counted
===========================  ==========  ========  ==================================
mutants, all modules         26 of 30    30 of 30  3 proved equivalent, 2 set aside
                                                   by rule, all replaced by new draws
mutants, control logic       14 of 20    19 of 20  survivor 91, equivalent (below)
line coverage                90%         100%      768 of 768
branch coverage              90%         99.6%     225 of 226, one unreachable arm
===========================  ==========  ========  ==================================

The first draw left five survivors in all modules and one in control logic.
We answered each with stimulus or a check, never with an RTL change.

=================================================  ======================  ==================================
mutant                                             run that now fails      what was added
=================================================  ======================  ==================================
``rewrite``: ``mark_source[0] == MARK_LANE1``      ``formats +seed=3``     a mode change between two frames
with bit 1 stuck at 0, so ``MARK_NONE`` reads as                           that meet in one word of port 2,
``MARK_LANE1``                                                             so octet 2 of a Cisco-HDLC frame
                                                                           shares a word with a marked
                                                                           Q.922 lookup in lane 1
``sorong_pcl``: one port's compare in              ``fcs +seed=4``         ``in_fcs_next`` that disagrees
``fcs_next_error_events`` stuck at 0                                       with the end mark on every port,
                                                                           not only port 1
``reset_sync`` of ``qm_clk``: ``rst_in_n``         ``qm_reset``            traffic and a qm reset with
stuck at 0 behind ``test_mode``                                            ``test_mode`` at 1
``descriptor_out``: ``desc0_class`` never reset    ``core_reset``          every output checked 1 ns after
                                                                           ``core_rst_n`` falls, and a reset
                                                                           while both descriptors leave
``header_extract`` (second extractor): EA of       ``formats +seed=3``     illegal 2- and 4-octet addresses
octet 4 stuck at 1 in ``window_legal``                                     in the second header window of a
                                                                           word
=================================================  ======================  ==================================

Each new check was seen to fail on its mutant (for example ``outputs not
cleared at once when core_rst_n fell`` and ``register 35 reads 7, expected 8
to 8``). The probe across the end of the table clear was seen to fail on an
RTL copy in which ``TABLE_BUSY`` rose again for one cycle after the clear
(``table read in cycle 514 after the first accepted cycle answered 82``). In
the runs the first table command that answers ``OK`` is presented 511 cycles
after the first accepted cycle.

Survivor 91 is ``~clear_last`` stuck at 1 in ``host_config``, which makes
``clear_write`` stay high for one cycle after the clear. That extra write puts
zeros into row 0 of every bank, which the clear has just zeroed, in the first
cycle in which ``TABLE_BUSY`` is 0. A host table command accepted in that
cycle reaches the banks one cycle later, so it is not lost, and the lookup
that the write blocks would have missed in the empty table anyway. No output
changes, but the proof runs out of time on the table contents, so it stays a
survivor. The ``core_reset`` run writes an entry in exactly that first cycle
and looks it up, which passes with and without the mutant. signoff has no
setting that lists a single mutant as equivalent (``[[mutants.keep]]`` takes
a whole module out of the draw), so it is recorded here.

The one branch arm that is never taken is the ``b_lookup_slot`` arm of
``side.desc_source[0]`` in ``header_context`` when the continuing frame's
window does not complete in the word. A continuing frame whose address
completes in a word either ends in that word or fills all 16 lanes, so its
window always completes there too. It can be excluded with a written reason
in ``[[coverage.exclude]]``, which gives 100% of branches.

Fix revision
------------

The ``fix`` revision adds one rule to the function, link management on
two-octet DLCI 0 and 1023 (interface document, "Link management in the fix
revision"). Its RTL and testbench are the frozen ones with the patches of eco/
applied to copies in build/fix/src (``make fix-sources``), and
``make ci-fix`` runs the bench, coverage and mutants on those copies through
eco/fix_design.json. The patched model never lets such a frame hit, so the
random traffic of every run is also predicted with the rule.

The directed cases are part of the ``formats`` run, after the mode changes,
so they run with seeds 1 and 3 and the bench keeps its twelve runs. They
cover finding 19 of the design review (the release 1.4 reading's finding
15, as the locked bench's ``REVIEW`` line still names it), and the run
prints that line. Every circuit below has a table entry whose forward and
reverse queues are congested, with both marking enables set.

=====================================  =====================================
case                                   expected
=====================================  =====================================
two-octet DLCI 0 and 1023, ports 0     miss with the port's default queue
and 3                                  and class, octet 2 and FCS unchanged
the same with FECN, BECN or both       the bits leave as they came, FCS
already set, and with the address      unchanged
split over two words
two-octet DLCI 1 and 1022, and every   hit and marked
DLCI one bit away from 0 or 1023
three- and four-octet DLCI 0 and       hit and marked
1023, ports 0, 1 and 3
Cisco-HDLC types 0x0000, 0x03FF,       hit, never marked
0x0800 and 0xFFFF, port 2
two-octet DLCI 1023 on port 1 whose    miss, no ``PARITY_ERRORS`` count
only entry has bad parity
table write and read of the port 0     ``OK``, data as written
DLCI 0 entry
=====================================  =====================================

Every ordered pair of a port's circuits is sent as two short frames that
start in one word, so each circuit is looked up on lookup lane 0 and on lookup
lane 1. Each neighbour of 0 and 1023 shares a word with DLCI 0 or 1023, once
on each lane. Besides the model's check of every word and descriptor, the run
reads ``FRAMES``, ``MISSES`` and ``MARKED_FRAMES`` of every port before and
after the cases and checks each increase against its own count (205, 73 and
132 on ports 0 and 3).

``make fix-bench-fault`` builds the patched testbench against the frozen RTL,
in which link-management frames still hit, and expects ``formats`` to fail.
It fails with 903 errors (CI preflight of commit bc23d12), the first
descriptor error being
``desc0 port 0 queue 2d2 class 2 miss 0, expected frame 245: 0 f00 1 1``.

``signoff run signoff/sorong_pcl.toml -D variant=fix --only
design,bench,mutants,coverage`` gives these results on the patched copies.

===========================  ==========  ==================================
figure                       bar         result
===========================  ==========  ==================================
bench                        12 runs     12 pass
mutants, all modules         26 of 30    30 of 30 (3 proved equivalent, 2
                                         set aside by rule)
mutants, control logic       14 of 20    19 of 20, survivor 91 as above
line coverage                90%         100%, 765 of 765
branch coverage              90%         99.6%, 223 of 224
===========================  ==========  ==================================

The detection is one continuous assignment, so line coverage does not count
it, and the draw of mutants did not fall on it. We therefore edited a copy of
it by hand in twelve ways and ran ``formats`` with both seeds against each:
each of its three constants changed (the format value in two ways), either
format bit ignored, a format bit taken from the port field, a DLCI bit ignored
in either compare or taken from key bit 10, the OR made an AND, and the result
inverted. Every edit failed both seeds. A DLCI bit ignored in a compare is
caught only by the neighbours of 0 and 1023, with 16 to 18 errors. The
gate-level runs of the fix's netlists belong to its whole sign-off and are not
part of these results.

The 125 MHz speed grade
-----------------------

The grade runs the fix revision's patched bench, unchanged, with
``core_clk`` at 8.0 ns (``+period_ns=8.0``, which sign-off adds from
eco/g125_design.json), on the grade's RTL. That is the fix's RTL with one
patch of its own, eco/g125_rtl.patch, which registers the header error
events ahead of their count and port select. ``make g125-bench-115`` runs
the same bench on the grade's RTL at 8.695 ns as well, with sign-off's
design, bench, mutants and coverage checks, so that both benches are seen
to pass unchanged on it.

In run release-1.7 (commit 4a5d3bb, the RTL of bc23d12) all twelve runs passed on the grade's
RTL at 8.0 ns, with 16.0 Gb/s, two lookups a cycle and a latency of 13
cycles in every run, and sign-off's mutants (30 of 30, 19 of 20, survivor
91 as above) and coverage (lines 100%, branches 99.56%) were judged at
8.0 ns. ``make g125-bench-115`` passed at 8.695 ns. No formal sequential
equivalence between the fix's RTL and the grade's was run.

Not checked
-----------

Scan shift and the scan chains are left to the scan simulation, and
``scan_en`` stays 0 in every run but ``scan_tie``, which judges only
``scan_out`` while it is 1. These cases, whose outcome the plan gives,
are not driven:

* a table entry with bad parity and its valid bit clear, and two entries
  with bad parity that match one key;
* ``in_fcs_next`` of 0 on a word whose frame then ends in lanes 0 to 2;
* a marked frame whose ``in_fcs_next`` disagrees with its end mark.
