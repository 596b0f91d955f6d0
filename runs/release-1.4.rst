Release 1.4
===========

Release 1.4 is a new RTL freeze (commit 76efd23) placed and routed through
the whole flow in the outline of releases 1.2 and 1.3. It changes the hold
banks' port order alone: a two-beat release read may go ahead of staged
ingress writes (Specification, Access budgets). It is signed off: ``make
signoff`` with ``--release`` on the build of the new freeze ended in SIGNOFF
PASS, and the project's own checks passed on the same database (Release
run, below).

Why a new freeze
----------------

With the buffer full and one packet in two of one beat, release 1.3
settled just under the Specification's 0.75 beat per core cycle, and five of
twenty ``+test=full_buffer`` runs over seeds 1 to 10 at 8 and 24 queues
missed the bench's bar of 0.7425 (runs/release-1.3.rst). There the figure
needs the descriptor macro in every cycle. The probe of that record found
the macro idle only when it had nothing to do, and the release unit's reads
held back at the hold bank port: about 720 staged writes a window fell on
read cycles, while 118 to 123 of the cycles that a two-beat read leaves free
carried no write.

The mend lets a two-beat read take the port ahead of the staged writes of
both banks when no read is in flight, the free bitmap offers no block, and
the queue manager holds a spare grant with the head of every queue that
holds a block in its cache. The staged writes take the next cycle, which
has no read, and no new write can arrive in it because ingress stores only
into an offered block. It adds ``read_first`` from the release unit to both
hold banks, ``grant_spare`` and a registered ``heads_cached`` from the queue
manager, and one flop in all. It changes the enable of the macros' write
and the select of their address, so it needs a new layout. An ECO on the
routed block of release 1.3 was not tried. The new logic sits on the paths
from the release unit into four macros of another region, and a run of the
whole flow places, clocks and repairs it from the start in about two
hours.

The outline, pins, macro places, power grid, clock trunk and scan plan are
those of release 1.3, placed by the same scripts. Placement, the leaves of
each tree and every wire are new.

Function
--------

``make check-rate-seeds`` runs ``+test=full_buffer`` with seeds 1 to 10 at
8 and 24 queues on the generated copies of ``scripts/bench_queues``. On the
new freeze all 20 runs pass, and ``make check-rate-seeds-selftest``, which
turns the mend off in a copy, fails at seeds 5 and 7 at 8 queues::

   FAIL test=full_buffer,seed=5: BENCH FAIL 16231.500 ns: full_rate: 0.742 beats per core cycle (0.927 per io_clk cycle) with the buffer full and one packet in 2 of one beat, below 0.7425 (0.75 and a 1% allowance)

.. list-table:: Settled release rate over seeds 1 to 10 (beats per core cycle)
   :header-rows: 1

   * - Queues, mix
     - Release 1.3
     - Release 1.4
   * - 8, one packet in eight of one beat
     - 0.798 to 0.800
     - 0.799 to 0.800
   * - 8, one packet in two
     - 0.742 to 0.748 (2 under the bar)
     - 0.748 to 0.758
   * - 24, one packet in eight
     - 0.798 to 0.800
     - 0.797 to 0.800
   * - 24, one packet in two
     - 0.739 to 0.746 (3 under the bar)
     - 0.755 to 0.761

Outside the stated mix, ``+test=full_rate`` at 8 queues over the same seeds
gives 0.793 to 0.797 with ``+short=4`` and 0.785 to 0.792 with ``+short=3``,
where 9 of the 10 runs miss the bar of 0.792. Its cause has not been
traced, and the Specification states these rates. Every run of the bench at
24 queues (``make check-bench-queues``) passed, and ``signoff run
signoff/ocb.toml --only lock,design,bench,coverage,mutants`` at bffcb44
passed with survivors 1, 25 and 30 of all modules and 104 of control logic,
each proved equivalent by ``make mutant-proofs`` (runs/mutant_proofs.rst).

Run
---

``make signoff NUM_CORES=12`` from a clean clone of 76efd23, with ``build/``
linked to an empty folder. It was stopped once the views were written, when
its sign-off run had started, because the committed views were still those
of release 1.3. The views were then committed (8c1a292) and the sign-off
runs below were made on the same build.

.. list-table:: Stage run times (12 threads)
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis, scan replacement
     - 2.2
   * - Floorplan, power grid
     - 1.1
   * - Placement, scan stitching
     - 3.7
   * - Clock tree
     - 6.7
   * - Global route with hold repair and leaf balancing
     - 36.9
   * - Detailed route and extraction
     - 25.8
   * - ECO, with its detailed route, extraction and reports
     - 38.4
   * - Fill, GDS
     - 2.7
   * - Views at SS and FF
     - 11.2

.. list-table:: Timing by stage (func, flow's analysis)
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other
   * - Synthesis
     - not timed
     - not timed
     - 101,594 cells, 21,960 µm² with macros
   * - Placement, after repair
     - +0.8 (flow estimate)
     - not repaired
     - starting utilization 53.5% in the frozen outline
   * - Clock tree, after repair
     - +3.1
     - -11.7 (220 endpoints), 14,875 hold buffers
     -
   * - Global route, end of stage
     - +4.4
     - +2.9
     - overflow 0
   * - Detailed route, extracted
     - -5.9 (2 endpoints, ingress's store decision into a hold bank's
       staging register)
     - -4.0 (8 endpoints)
     - 0 markers
   * - ECO stage, extracted after its route
     - +23.0
     - +6.0 (io_clk +10.1, fab_clk +12.2)
     - 913 cells added, 102 resized, 135,975 nets routed again, 0 markers,
       no slew or capacitance over its limit

The worst routed path before the ECO ran from ``u_checkpoint/committed_epoch``
through ingress's store decision to ``u_hold_bank1/staging_data[22]``. After
the ECO the three worst core_clk paths of the stage's report end at
``u_checkpoint/error_count[0]`` (from ``ck_rsp_ready``, +23.0 ps),
``u_hold_bank1/staging_data[20]`` and ``u_replay_log/intake_data[1]``, none
of them through the new ``read_first`` logic.

Sign-off
--------

``signoff run -j 12 --record signoff/ocb.toml`` on that build, its clone
brought to f2d1b08 (the committed views, bench, checks and documents; no
stage's inputs changed, and ``make final views`` found every stage up to
date), with ``make own-checks NUM_CORES=3`` beside it. The run took 54
minutes. The lock check's line, not applicable because the clone has no lock
folder beside it, is left out; the lock was compared in the working
checkout (``signoff lock``: LOCK PASS).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  bench        17 of 17 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  crossings    6 of 6 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 130 s
   PASS  lvs          7 of 7 items passed, 304 s
   PASS  electrical   13 of 13 items passed, 381 s
   PASS  parasitics   3 of 3 items passed, 387 s
   PASS  slack        36 of 36 items passed, 388 s
   PASS  corners      11 of 11 items passed, 388 s
   PASS  macros       15 of 15 items passed, 390 s
   PASS  power        5 of 5 items passed, 511 s
   PASS  gatesim      24 of 24 items passed, 516 s
   PASS  rtl          7 of 7 items passed, 568 s
   PASS  mutants      2 of 2 items passed, 741 s
   PASS  drc          3 of 3 items passed, 744 s
   PASS  ir           2 of 2 items passed, 760 s
   PASS  routing      5 of 5 items passed, 944 s
   PASS  exceptions   3 of 3 items passed, 1575 s
   PASS  clocks       22 of 22 items passed, 1575 s
   PASS  constrained  19 of 19 items passed, 1576 s
   PASS  sdc          22 of 22 items passed, 1577 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 1660 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ocb: 29 passed; not applicable: lock, frozen, antenna, levels, record

Setup and hold by mode and corner (signoff slack):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +23.6 (``u_checkpoint/committed_epoch[2]`` to
       ``u_hold_bank1/staging_data[20]``)
     - +29.3 (``ob_addr[5]`` to ``u_ingress/captured[262]``)
   * - func TT
     - +142.3
     - +16.3
   * - func FF
     - +200.1
     - +6.0 (``u_hold_bank1/staging_data[53]`` to its macro's
       ``wd_in[53]``)
   * - shift SS
     - +339.2
     - +29.3
   * - shift TT
     - +506.0
     - +16.3
   * - shift FF
     - +596.8
     - +6.0

TNS is 0 everywhere. Against release 1.3, setup at SS gained 5.7 ps and hold
at FF lost 4.0 ps. Static drop was VDD 1.69% and VSS 1.97% at 137.8 mW, an
estimate since the SRAMs' power is the specification's figure. Clock slew
at TT was 52.5 ps at worst (limit 60), and no pin is over the slew or
capacitance limit. The cell area is 17,101.6 µm² in a die of 44,756 µm².
``+test=full_buffer`` in the sign-off bench printed::

   pause_fill: 252 blocks on dv_ 765 cycles after the first write was offered
   full_rate: one packet in 8 of one beat, random queues: 2398 beats, 0.999 per io_clk cycle, 0.799 per core cycle
   full_rate: one packet in 2 of one beat, random queues: 2252 beats, 0.938 per io_clk cycle, 0.751 per core cycle

The project's own checks passed on the same database (``0 of 8 failed``,
22.6 minutes):

.. code-block:: text

   PASS scan_shift: all 16 chains shift their pattern through the listed number of flops
   PASS four_state: every control output is 0 or 1 in every cycle after reset
   core_clk slow func  latest sink 333.8 ps (hold, limit 350), skew across regions 50.3 ps (limit 80), worst leaf slew 56.5 ps: PASS
   io_clk   slow func  latest sink 237.7 ps (ungated, limit 350), skew across regions 30.9 ps (limit 80), worst leaf slew 38.5 ps: PASS
   fab_clk  slow func  latest sink 305.4 ps (ungated, limit 350), skew across regions 8.9 ps (limit 80), worst leaf slew 23.8 ps: PASS
   core_clk fast func  latest sink 227.5 ps (hold, limit 350), skew across regions 40.3 ps (limit 80), worst leaf slew 51.6 ps: PASS
   io_clk   fast func  latest sink 157.6 ps (ungated, limit 350), skew across regions 20.7 ps (limit 80), worst leaf slew 30.1 ps: PASS
   fab_clk  fast func  latest sink 203.9 ps (ungated, limit 350), skew across regions 11.6 ps (limit 80), worst leaf slew 17.5 ps: PASS
   PASS 11417 of 11951 core_clk flops gated, 95.5%, limit 90%
   PASS SLVT share 17.3%, limit 28%
   72 clusters, 1368 spares, 0 in use, 133816 other placed cells
   compared 7198 arcs of 2425 ports at 5 fF (largest difference 1.21 ps at SS, 1.05 ps at FF)
   33 rule nets, 50 net and layer pairs, 0 places closer than the rule

The shift mode's clock reports give the same figures as func. The
regional gates lie 2.12 to 4.81 µm from the core_clk pin.

Release run
-----------

With the views and ``runs/signoff.csv`` committed, the clone was brought to
c2f0e42 (the renewed record and the pictures; no stage's inputs changed)
and ran::

   make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release

``make`` found every stage up to date and ran ``signoff run -j 12 --release
signoff/ocb.toml``, then the project's own checks. The sign-off run ended as
below, with the lock check's line left out as above.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 45 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  bench        17 of 17 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  crossings    6 of 6 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 126 s
   PASS  lvs          7 of 7 items passed, 295 s
   PASS  parasitics   3 of 3 items passed, 387 s
   PASS  electrical   13 of 13 items passed, 388 s
   PASS  slack        36 of 36 items passed, 389 s
   PASS  corners      11 of 11 items passed, 389 s
   PASS  macros       15 of 15 items passed, 452 s
   PASS  power        5 of 5 items passed, 499 s
   PASS  gatesim      24 of 24 items passed, 593 s
   PASS  mutants      2 of 2 items passed, 708 s
   PASS  rtl          7 of 7 items passed, 721 s
   PASS  drc          3 of 3 items passed, 722 s
   PASS  ir           2 of 2 items passed, 763 s
   PASS  routing      5 of 5 items passed, 989 s
   PASS  clocks       22 of 22 items passed, 1492 s
   PASS  exceptions   3 of 3 items passed, 1492 s
   PASS  constrained  19 of 19 items passed, 1492 s
   PASS  sdc          22 of 22 items passed, 1493 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 1442 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS ocb: 30 passed; not applicable: lock, frozen, antenna, levels

Of the 125 figures in the two runs' reports all but the bench's simulation
time are equal, so the 25 recorded ones match ``runs/signoff.csv``.
``rebuilt`` found the committed views equal to the built ones. The rows of
``signoff/pending`` for ``ocb_epochs`` and ``ocb_trial`` name other
configurations, and the floorplan row names the project's own check, so none
of them is open here.

The project's own checks of the same ``make signoff`` passed on the same
database with the figures of the run beside the ``--record`` run (``0 of 8
failed``). The scan shift and four-state simulations, the gated and SLVT
shares, the spares and the trunk spacing ran again; the clock reports and
the model references were taken from that run, as ``make`` found their
inputs unchanged. ``make signoff`` exited 0 after 58 minutes 36 seconds.

Views
-----

``make views`` wrote these from the final database. The text views are
committed in ``views/`` and equal the built ones (``rebuilt``). The LEF is
byte for byte that of release 1.3.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - MD5
   * - ``ocb.gds``
     - 190,318,404
     - ``601660438ef0cf229808e1f70f5835c8``
   * - ``ocb.v``
     - 22,703,161
     - ``f9fd66e5d88aef02b57f3dbe45081329``
   * - ``ocb_slow.spef``
     - 229,555,442
     - ``dccdf2a00ca084e00c2b94b494fcb70d``
   * - ``ocb_fast.spef``
     - 229,555,442
     - ``4b2697c35d0ffcc61fecb856a5207a06``
   * - ``ocb.lef``
     - 368,735
     - ``98250bb2c20c96d37e7b127f3f4670d4``
   * - ``ocb_slow.lib``
     - 1,991,358
     - ``f03fa777ee901ac6e28e45663be1c630``
   * - ``ocb_fast.lib``
     - 1,986,081
     - ``24156f794bfc6ee8c0c81df007d06a09``
   * - ``ocb_func_slow.sdc``
     - 1,038,861
     - ``c7621a65f3aae00ee29712287c4284d6``
   * - ``ocb_func_fast.sdc``
     - 1,038,536
     - ``bbe5e9211eac040e538a39ef67a9d7e4``
   * - ``ocb_shift_slow.sdc``
     - 1,037,318
     - ``33310387d63547a66de2cb062c3ee93a``
   * - ``ocb_shift_fast.sdc``
     - 1,037,012
     - ``b9631082954dbea7a7538c6f288759f0``

Clocks
------

From the views' trunk reports (``make views``), extracted parasitics, func
mode, without the constraints' derates, which the own check's latest sink
includes (333.8 ps for core_clk at SS).

.. list-table::
   :header-rows: 1

   * - Clock, region
     - Sinks
     - SS min / max / skew (ps)
     - FF min / max / skew (ps)
   * - core_clk, all
     - 11,959
     - 261.4 / 311.8 / 50.4
     - 176.0 / 216.4 / 40.4
   * - core_clk, ingress
     - 4,423
     - 282.1 / 308.5 / 26.4
     - 190.4 / 209.2 / 18.8
   * - core_clk, hold
     - 1,048
     - 279.3 / 311.8 / 32.4
     - 188.2 / 216.4 / 28.2
   * - core_clk, release
     - 4,163
     - 273.4 / 310.4 / 37.0
     - 177.5 / 210.0 / 32.5
   * - core_clk, log
     - 1,791
     - 276.0 / 309.5 / 33.5
     - 183.2 / 211.0 / 27.8
   * - core_clk, ungated
     - 534
     - 261.4 / 309.7 / 48.4
     - 176.0 / 206.6 / 30.7
   * - io_clk
     - 4,136
     - 192.1 / 223.0 / 30.9
     - 130.4 / 151.1 / 20.7
   * - fab_clk
     - 1,088
     - 288.7 / 297.8 / 9.1
     - 188.3 / 200.2 / 11.9

Not run
-------

No clean rebuild of release 1.4 was made. ``make ci NUM_CORES=3`` with an
empty ``HOME`` on a clean clone of c2b3cad passed (``8 passed, 0 failed``)
in 56 minutes 48 seconds, beside the flow's last stages.
