Release 1.3 (not signed off)
============================

Release 1.3 is the functional ECO of runs/functional_eco.rst on the block of
release 1.2. Its RTL, bench and model change passes the function checks of
the sign-off command, and the changed block is placed, routed and filled,
but setup at SS misses, so it is not signed off and no release run was made.
The figures below come from the development build of the second repair
round (``build/epochs/layout/final.odb``), whose base is the clean build of
release 1.2 (runs/clean_rebuild_1.2.rst). ``make signoff`` from a clean
checkout of a 1.3 commit has not been run.

Changes to the block
--------------------

Counted on the final database against that of release 1.2 (fill, decap and
tap cells left out).

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Cells added
     - 10,057: ingress 4,676, replay log 4,566, checkpoint unit 111, free map
       11, top-level drivers and splits 33, others 3, repair buffers and
       fanout trees 657
   * - Cells added by kind
     - AO21 1,332, BUF 1,792, OA21 872, NAND2 779, MAJ 578, AND2 525,
       INV 473, OA211 444, OR3 428, AOI21 427, AO32 391, AND3 303, NOR2 305,
       AO22 277, XNOR2 204, OR2 180, XOR2 114, and 22 other kinds with fewer
       than 100 each; flip-flops SDFH 40
   * - Released cells removed
     - 6,252 (fill and decap cells not counted)
   * - Released cells moved or given another master
     - 0
   * - Spare cells used
     - 0 of 1,440 (name, master and place of every spare unchanged). The new
       logic needs thousands of cells in two units, far beyond the spares of
       a cluster, and the spares stay for metal-only changes.
   * - Nets routed again
     - every signal net, in each of the two routes (132,298 and 132,702 nets
       routed), because the new nets did not route around the released wires
   * - Clock nets
     - 4,379 kept their wires in the first route, and the router changed the
       path of 18 near new cells (nine leaf nets, nine between balance
       buffers), found by decoding each wire; the trunk nets kept every
       segment and via. In the second route 4,405 kept their wires, and the
       route stage's own comparison (length of the wire encoding and number
       of shapes) found 4 changed.
   * - Flip-flops added
     - 40, each on the scan chain of a flip-flop of its unit and on the
       nearest clock leaf of its region

Timing
------

The flow's own timing of the final database (``flow/epochs_timing.tcl``, one
mode and corner a session, the flow's extraction).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - func, SS
     - -74.5 ps (151 endpoints)
     - -2.94 ns
     - +24.1 ps
   * - func, FF
     - +205.3 ps
     - 0
     - -6.3 ps (one endpoint, ``u_hold_bank0/u_low/u_macro/wd_in[62]``)
   * - shift, SS
     - +698.3 ps
     - 0
     - +35.3 ps
   * - shift, FF
     - +802.0 ps
     - 0
     - +11.2 ps

The failing setup endpoints are the hold banks' staging registers behind the
new store decision of ingress and the registers of both dropped sets. Release
1.2 held +29.8 ps at SS and +0.009 ps of hold at FF on the same paths' base.

Clocks
------

From ``make epochs-own-checks`` (trunk report, func mode, the views'
extraction): late rise arrival at the sinks in ps.

.. list-table::
   :header-rows: 1

   * - Clock, region
     - Sinks
     - SS min / max / skew
     - FF min / max / skew
   * - core_clk, ingress
     - 4,421
     - 306.4 / 335.6 / 29.2
     - 196.8 / 222.2 / 25.3
   * - core_clk, hold
     - 1,048
     - 279.7 / 336.3 / 56.6
     - 192.1 / 235.1 / 43.0
   * - core_clk, release
     - 4,162
     - 297.2 / 329.0 / 31.8
     - 188.3 / 220.3 / 32.1
   * - core_clk, log
     - 1,783
     - 301.1 / 333.8 / 32.7
     - 194.3 / 221.1 / 26.8
   * - core_clk, ungated
     - 534
     - 308.2 / 331.8 / 23.6
     - 198.2 / 217.3 / 19.2
   * - core_clk, all regions
     - 11,948
     - 279.7 / 336.3 / 56.6
     - 188.3 / 235.1 / 46.8
   * - io_clk
     - 4,136
     - 213.4 / 257.7 / 44.3
     - 141.6 / 171.4 / 29.8
   * - fab_clk
     - 1,088
     - 296.2 / 310.6 / 14.4
     - 190.8 / 209.0 / 18.3

The regional gates stand 2.1 to 4.8 µm from the core_clk pin, as released.
The same checks gave: scan shift through all 16 chains passes, four-state
reset simulation passes, 11,406 of 11,940 core_clk flops gated (95.5%), SLVT
share 18.4%.

Sign-off
--------

``signoff run signoff/ocb_epochs.toml -j 10`` on this block, started before
``signoff/pending`` existed. Its check lines:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 114 s
   PASS  design       14 of 14 items passed, 205 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  coverage     3 of 3 items passed, 233 s
   FAIL  electrical   9 of 13 items passed, 412 s
   FAIL  slack        33 of 36 items passed, 419 s
   PASS  frozen       7 of 7 items passed, 457 s
   PASS  lvs          7 of 7 items passed, 515 s
   PASS  ir           2 of 2 items passed, 809 s
   PASS  mutants      2 of 2 items passed, 1073 s
   PASS  drc          3 of 3 items passed, 1088 s
   FAIL  routing      4 of 5 items passed, 1301 s
   PASS  clocks       22 of 22 items passed, 1595 s
   PASS  faults       8 of 8 items passed, 1809 s
   SIGNOFF FAIL ocb_epochs (not signed off): 27 passed; failed: routing, slack, electrical, rebuilt, record; not applicable: antenna, levels

The misses, each now a row of ``signoff/pending``:

.. code-block:: text

   fail setup/func/SS: -0.07449 ns (at least 0), u_checkpoint/rollback_committed[2]$_DFFE_PP_/QN to u_replay_log/dropped_set[244]$_SDFF_PP0_/D; 151 of 35304 endpoints miss, by 2.943 ns in all
   fail hold/func/FF: -0.006308 ns (at least 0), u_hold_bank0/staging_data[62]$_DFFE_PP_/QN to u_hold_bank0/u_low/u_macro/wd_in[62]; 1 of 35282 endpoints miss
   fail hold/shift/FF: the same path
   fail slew/func/SS: 18 pins over; worst u_ingress/previous_committed[7]$_SDFF_PP0_/SI 0.4508 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst u_ingress/previous_committed[7]$_SDFF_PP0_/SI 0.322 ns (at most 0.32)
   fail rules/Metal_Spacing/M6: 1 in routing/violations.txt: crossing_log_trunk and u_fabric_pipe/net3729 at 150.674 43.304 um

``rebuilt`` and ``record`` could not run: the run started before the views
of this block were copied into ``views/`` ("there is no file
views/ocb.lef"), and ``runs/signoff.csv`` has no row for ``ocb_epochs``,
which only a run with ``--record`` adds. The frozen exceptions' copy equalled
the built one. The shift mode's slew items fail on the same pins. Static drop: VDD 1.73%,
VSS 2.00% at 139 mW (an estimate, since the SRAMs' power is the
specification's figure). ``[frozen]`` passed with the exceptions that the
edit generates (6,252 placement changes, 56 clock tree changes for the
flip-flops added and removed). The project's own checks
(``make epochs-own-checks``) passed on the same database: "0 of 8 failed".
Views
-----

``views/`` holds the text views of this block, written by
``make epochs-views`` and copied by ``make epochs-views-release``. Each
interface's port budgets count from a register of its own unit (Integration
notes, Constraints). They are the views of a block that is not signed off.
