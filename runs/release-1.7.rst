Release 1.7
===========

Release 1.7 adds one test and changes no design file. ``scan_out`` is tied
low in the RTL, because the chains are stitched in the layout, and a
one-line change of that tie (``8'd0`` to ``8'd1``) passed every test in CI:
no run read ``scan_out``. The bench's new ``scan_tie`` run reads it at both
edges of both clocks and 1 ns after each ``core_clk`` edge, in operation,
with ``test_mode`` at 1 and in shift (doc/verification.rst, Runs), and
``make scan-tie-fault`` shows the run failing on ``scan_out[0]`` tied high.
rtl/, constraints/, flow/ and eco/ are those of release 1.6 (commit 23b51b0).

Where the run stands
--------------------

sign-off takes at most twelve runs of the design's bench, which are taken,
and it runs each listed run on the synthesized and the final netlists as
well, where ``scan_out`` carries each chain's last flop. So ``scan_tie``
stands in signoff/block.toml as an extra bench of the same top, with the
three bench files of tb/. sign-off runs an extra bench in its mutants and
coverage checks, where every run must pass with no mutant on. In run
release-1.7 below, no gate-level log of any level names ``scan_tie``, and
the mutants check of each level ran it and read ``BENCH PASS``:

.. code-block:: text

   sorong_pcl-base: scan tie: scan_out read at 13352 edges and samples in 2818 core cycles, 0 of them not 0
   sorong_pcl-eco:  scan tie: scan_out read at 13352 edges and samples in 2818 core cycles, 0 of them not 0
   sorong_pcl-fix:  scan tie: scan_out read at 13352 edges and samples in 2818 core cycles, 0 of them not 0
   sorong_pcl_125:  scan tie: scan_out read at 12960 edges and samples in 2818 core cycles, 0 of them not 0

The grade's run is at 8.0 ns, so ``qm_clk`` has fewer edges in it. The fix
and the grade run the base bench's ``scan_tie`` run on their own RTL,
because block.toml names tb/; its traffic passed their model checks.

The fault run
-------------

sign-off's ``[[fault]]`` was tried first, in a scratch clone, with
tb/faults/scan_out_tied_high.patch failing ``mutants`` and then
``coverage``. Both times the fault item failed (648 s and 617 s):

.. code-block:: text

   fail scan_out_tied_high: no item of mutants went from pass to fail (error run: with no mutant on,
   run test=scan_tie of sorong_pcl_tb does not pass on the RTL as Yosys reads it: BENCH FAIL (13442 errors),
   after: ERROR scan_tie cycle 0: scan_out = 00000001 at the core_clk rise (scan_en 0, test_mode 0), not tied low; ...

A failing run of an extra bench is an error run of those checks, not an
item that goes from pass to fail, so no ``[[fault]]`` entry was committed.
``make scan-tie-fault`` builds the bench with Verilator on a copy of rtl/
with the patch, as ``make fix-bench-fault`` builds its bench, and requires
the ``scan_tie`` run to fail with ``scan_out = 00000001 ... not tied low``:

.. code-block:: text

   ERROR scan_tie cycle 0: scan_out = 00000001 at the core_clk rise (scan_en 0, test_mode 0), not tied low
   BENCH FAIL (13442 errors)
   scan-tie-fault: the scan_tie run failed on scan_out[0] tied high, as it must

CI runs it. Built with optimization the bench took 22 to 25 minutes to
compile (one generated file of 24 MB), so it is built without, as the fix's
fault run is.

Run release-1.7
---------------

``release-1.7`` is ``make signoff`` in a clean clone of commit 4a5d3bb with
an empty build folder, started by ``scripts/release_run.sh release-1.7``:

.. code-block:: text

   run release-1.7
   commit 4a5d3bb0d78d330222709cccf32f0f4333623de9
   tracked files changed from the commit: 0
   start 2026-12-26T15:27:12Z
   end 2026-12-26T17:33:39Z
   exit 2

.. code-block:: text

   SIGNOFF PASS sorong_pcl-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sorong_pcl-fix: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sorong_pcl_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sorong_pcl-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The exit status came from the grade's own checks. In commit 4a5d3bb
``make scan-tie-fault`` was one of own-checks, which the grade runs with its
own RTL file list (build/g125/src/rtl/...). The target put its copy folder
in front of those paths, so the bench did not build there:

.. code-block:: text

   %Error: Cannot find file containing module: 'build/checks/g125/scan_tie/src/build/g125/src/rtl/sorong_pcl.sv'
   scan-tie-fault: FAIL, the bench did not build
   make[3]: *** [scripts/checks.mk:186: scan-tie-fault] Error 1
   make[2]: *** [scripts/grade.mk:89: g125-own-checks] Error 2

Every other own check of every level passed with its fault run failing as
it must (23 lines of ``as it must``, the base's ``scan-tie-fault`` among
them), and ``make g125-bench-115``, ``make dropin`` and ``make dropin-fault``
passed. Commit 754d1f1 takes ``scan-tie-fault`` out of own-checks, so that
it runs in CI alone, as ``fix-bench-fault`` does. In the same clone, at
754d1f1, ``make own-checks`` and ``make g125-own-checks`` were run again on
the run's databases (run release-1.7-own). Both exited 0, with every check
passing and each fault run failing as it must:

.. code-block:: text

   make own-checks:      scan-shift, sram-pin-reset, reset-sim, reset-sim-routed, utilization,
                         clock-report, clock-cells passed; 7 fault runs "as it must"; exit 0
   make g125-own-checks: the same checks on build/g125 (utilization 50.71%) and its
                         area breakdown; 7 fault runs "as it must"; exit 0

The figures
-----------

The flow is deterministic, and no input of a database changed: runs/signoff.csv,
rewritten by the run's ``--record``, came out byte for byte as release
1.6b's, and ``make routed-image`` and ``make g125-image`` of the run's
databases gave runs/routed.png and runs/grade-125.png byte for byte.

==============================  ========  ========  ========  ==============
figure                          base      eco       fix       sorong_pcl_125
==============================  ========  ========  ========  ==============
setup WNS, ns                   +0.120    +0.157    +0.157    +0.087
hold WNS, ns                    +0.012    +0.016    +0.016    +0.019
power, mW                       65.19     65.31     65.34     72.12
clock pin slew at typical, ps   117.7     119.1     119.1     120.6
static IR drop                  0.070%    0.070%    0.070%    0.103%
mutants, all and control        30 of 30, 19 of 20 in each level
lines, branches                 100%, 99.56% in each level
==============================  ========  ========  ========  ==============

Branch coverage is 225 of 226 with the ``scan_tie`` run as with the twelve
runs alone: its traffic is legal, so it does not reach the one arm that no
legal input reaches (doc/verification.rst).

The available memory, sampled by ``free`` every 30 s, fell to 1,734 MB
(46,593 MB used) at 17:00:18 UTC, with the four sign-off runs side by side.
A CI preflight ran beside the run from 15:27 to 16:05 UTC and the fault
trials from 16:05 to 16:27 UTC.

CI preflight
------------

``.ci/run`` with an empty HOME on a clean clone of 4a5d3bb passed
(``ci: 10 passed, 0 failed``) in 2,302 s, beside run release-1.7, and on a
clean clone of f780a7b (754d1f1 with these records) in 2,379 s, alone on
the machine.
