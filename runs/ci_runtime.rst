Test command run time
=====================

The test command's run on the landing of release 1.6 was stopped at its
limit of 10,800 s, in global placement, before its last two steps. The
landing before it had passed in 10,394 s. The command's steps run one after another, so the time was looked for
step by step in ``make ci NUM_CORES=15`` on a clean clone with an empty HOME.

Cause
-----

Six of the steps build a generated copy of the bench with
``scripts/bench_queues``: the bench at 24 queues, the rates over seeds at 8
and 24 queues, and three damaged copies in the rates' self-test. Each build
spent most of its time in one compiler process:

.. code-block:: text

   root 30851 99.9 1.5 824860 756372 ? R 01:58 9:59 /usr/lib/gcc/x86_64-linux-gnu/12/cc1plus ... Vocb_tb___024root__0.cpp ... -O1
   -rw-r--r-- 1 root root 14315837 Dec 31 01:58 .../rate_seeds/8/obj/Vocb_tb___024root__0.cpp

The bench's initial block becomes one coroutine of about 14 MB of C++, which
Verilator cannot split, and the script compiled it at ``-O1`` with the rest.
The sign-off command builds the same bench in about a minute, because it
moves that function into a file of its own that is compiled unoptimized.

The floorplan check of the placement step then ran for about 25 minutes on
one core. For every scan flip-flop it traced the source of the SE pin's net
back to its port, and on the CI's global placement that net is one net of
19,638 pins behind the ``scan_en`` port buffer, so every flop walked all of
its pins again.

Fix
---

``scripts/bench_queues`` builds the generated copy unoptimized
(``OPT_FAST=-O0``), which builds the 8-queue copy and runs ``io_rate`` and
``full_buffer`` on seeds 1 and 2 in 85 s, each run taking 12 to 18 s. The
floorplan check keeps the source of each net that it has traced, and takes
3 min 43 s on the same placed database with the same lines. A copy of that
database with one flop's SE pin moved to a new net fails the check as it
must (``every SE pin on scan_en (1 not)``).

.. list-table:: ``make ci NUM_CORES=15``, clean clone, empty HOME (s)
   :header-rows: 1

   * - Step
     - Before, 826af7f
     - Bench unoptimized, 75c1469
     - Both fixes, bc5f474
   * - Sources and testbench (sign-off)
     - 292
     - 346
     - 283
   * - Testbench at 24 queues
     - 1,070
     - 81
     - 73
   * - Rates over seeds
     - stopped while building
     - 186
     - 175
   * - Rates over seeds, self-test
     - not reached
     - 206
     - 223
   * - Replay log at a commit's edge, and self-test
     - not reached
     - 21
     - 31
   * - Placement and floorplan targets
     - not reached
     - 2,372
     - 1,249
   * - Early sign-off
     - not reached
     - 157
     - 190
   * - Whole command
     - not measured
     - 3,370, 8 passed
     - 2,225, 8 passed

The run before the fixes was stopped by hand after about 38 minutes, in the first
build of the rates over seeds. Of the 1,249 s of the placement step with
both fixes, synthesis takes about 350 s, the floorplan and power grid about
150 s, global placement about 480 s and the floorplan check about 270 s. The
command stays above the 20 minutes at which CI aims.
