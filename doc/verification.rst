Sorong-PCL verification
=======================

The testbench ``sorong_pcl_tb`` drives ``sorong_pcl`` through its ports only
and checks every output against a reference model that was written from the
plan and the interface document, not from the RTL. It runs in Verilator
(``--binary --timing``) with the kit's SRAM models and ``+define+FUNCTIONAL``.
``core_clk`` takes its period from ``+period_ns`` (8.695 ns) and ``qm_clk``
runs at 10.0 ns, started 3.37 ns late so that its edges drift against the core
edges. ``scan_en`` and ``test_mode`` are held at 0.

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
* every counter, which is checked through host register reads.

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
  reads 0.

Counters are read only after 16 idle cycles, because their order against
events of the last 12 cycles is free. ``PORT_CFG`` defaults are changed only
when no header window completes nearby.

Runs
----

Each run is selected by ``+test=NAME``, with ``+seed=N`` for another random
draw. All twelve runs together take about 1 s once built.

======================  ======================================================  =========
run                     what it checks                                          findings
======================  ======================================================  =========
``+test=workload``      one word every cycle for 2,400 cycles, interleaved      none
                        ports in both formats, hits and misses, congestion
                        changing every 40 cycles, words with two addresses;
                        prints ``gbps`` and ``peak_lookups`` and gives the
                        power activity
``+test=formats``       every start and end byte lane on one port back to       5, 6, 16
                        back; 2-, 3- and 4-octet addresses, NLPID, SNAP and
                        Cisco-HDLC; two starts and two windows in one word;
                        illegal EA; unrecognized headers; window one word
                        after the address at spacings 1 to 8; tags 5 to 7 and
                        host words in traffic
``+test=fcs``           marked frames ending in every lane, back to back and    2, 3, 14
                        spaced, with good and bad FCS; FCS across two words
                        with the last word 10, 11, 60 and 200 cycles later;
                        bits already set; ``in_fcs_next`` that disagrees with
                        the end mark
``+test=split``         4-octet address from lane 13, 3- and 4-octet from       1
                        lane 14, next word 1, 2, 3 cycles (marked) and 4, 5,
                        9, 20 cycles later (``LATE_MARKS``); addresses that
                        fit one word
``+test=host``          table and register writes and reads, ``ERROR`` for      4, 6
                        malformed words, bad opcodes and addresses, a
                        three-word host frame, planted parity error, duplicate
                        key, table write between two lookups, tags 5 to 7,
                        mode change with a frame in flight, counter wrap
``+test=core_reset``    core reset with frames open on all ports, words         7, 13
                        dropped until each port's next start, host word in
                        cycle c + 2, table clear then hits again, a second
                        reset with a line start in cycle c + 2
``+test=qm_reset``      qm reset in traffic, ``qm_cong_ready`` low for the      8
                        256-cycle clear, no marks, resend taken in the first
                        cycle after ready rises, marking resumes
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
======================  ======================================================  =========

The findings are numbered as in the design review. Each run prints a
``REVIEW`` line for every finding it covers. Findings 10 to 12 concern the
floorplan and the ECO, and finding 15 the structure of the SRAM pin flops, so
they are covered by the flow's runs and the RTL, not by the testbench.

Not checked
-----------

Scan shift and the scan chains are left to the scan simulation. A table entry
with bad parity and its valid bit clear, two bad entries matching one key,
``in_fcs_next`` of 0 on a word whose frame then ends in lanes 0 to 2, and a
marked frame whose ``in_fcs_next`` disagrees with its end mark are not
driven, because the interface leaves their result open.
