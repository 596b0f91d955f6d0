Release 1.3 as an ECO on release 1.2 (not signed off)
=====================================================

Release 1.3 is the functional ECO of runs/functional_eco.rst on the block of
release 1.2. Its RTL, bench and model change passes the function checks of
the sign-off command, and the changed block is placed, routed and filled,
but setup at SS misses by 2.6 ps at four endpoints, so it is not signed off
and no release run was made. The figures below come from the development
build after the last repair on the route's extraction
(``build/epochs/layout/final.odb``), whose base is the clean build of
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
     - 10,147: ingress 4,677, replay log 4,581, checkpoint unit 111, free map
       11, top-level drivers and splits 35, queue manager 2, others 3, repair
       buffers, repeaters and fanout trees 727
   * - Cells added by kind
     - BUF 1,882, AO21 1,332, OA21 872, NAND2 779, MAJ 578, AND2 525,
       INV 473, OA211 444, OR3 428, AOI21 427, AO32 391, NOR2 305, AND3 303,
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
     - every signal net, in each of the three routes (132,298, 132,702 and
       132,791 nets routed), because the new nets did not route around the
       released wires
   * - Clock nets
     - 4,379 kept their wires in the first route, and the router changed the
       path of 18 near new cells (nine leaf nets, nine between balance
       buffers), found by decoding each wire; the trunk nets kept every
       segment and via. In the second and third routes 4,405 and 4,406 kept
       their wires, and the route stage's own comparison (length of the wire
       encoding and number of shapes) found 4 and 7 changed (in the third:
       three leaf nets, three balance nets and ``clknet_0_log_north_clk``,
       the root net of one of the log region's trees); no trunk net moved.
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
     - -2.6 ps (4 endpoints)
     - -7.1 ps
     - +23.7 ps
   * - func, FF
     - +204.8 ps
     - 0
     - +5.2 ps
   * - shift, SS
     - +679.3 ps
     - 0
     - +35.6 ps
   * - shift, FF
     - +783.4 ps
     - 0
     - +10.8 ps

The failing endpoints are the queue manager's grant registers
``grant_row[0]``, ``grant_row[1]`` and ``grant_addr[8]`` (-2.6 to -1.2 ps),
behind the released reset path from ``u_io_reset_to_core`` through a
buffer that the last repair added, and the replay log's
``dropped_set[240]`` (-0.8 ps). Before the last repair the block missed by
74.5 ps at 151 endpoints, and hold at FF by 6.3 ps at a hold-bank macro
pin.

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
     - 306.2 / 336.9 / 30.7
     - 196.7 / 222.4 / 25.7
   * - core_clk, hold
     - 1,048
     - 276.4 / 340.5 / 64.1
     - 189.5 / 238.7 / 49.2
   * - core_clk, release
     - 4,162
     - 298.1 / 328.3 / 30.3
     - 189.0 / 218.9 / 29.9
   * - core_clk, log
     - 1,783
     - 300.7 / 335.2 / 34.5
     - 195.1 / 223.6 / 28.5
   * - core_clk, ungated
     - 534
     - 310.5 / 334.4 / 23.9
     - 200.7 / 219.2 / 18.5
   * - core_clk, all regions
     - 11,948
     - 276.4 / 340.5 / 64.1
     - 189.0 / 238.7 / 49.7
   * - io_clk
     - 4,136
     - 214.4 / 258.4 / 44.0
     - 142.1 / 171.8 / 29.7
   * - fab_clk
     - 1,088
     - 296.0 / 307.5 / 11.4
     - 190.7 / 206.9 / 16.3

The regional gates stand 2.1 to 4.8 µm from the core_clk pin, as released.
The clock nets kept their wires but seven, yet the latest hold-region sink
moved from 336.3 to 340.5 ps at SS against the second round's block. The
rerouted signal wires beside the clock wires change their coupling, which
would explain it; it was not traced further. The
same checks gave: scan shift through all 16 chains passes, four-state reset
simulation passes, 11,406 of 11,940 core_clk flops gated (95.5%), SLVT
share 18.4%.

Sign-off
--------

``signoff run signoff/ocb_epochs.toml -j 12 --record`` on this block. Its
check lines:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 3 s
   PASS  bench        17 of 17 items passed, 153 s
   PASS  design       14 of 14 items passed, 191 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  coverage     3 of 3 items passed, 280 s
   PASS  crossings    6 of 6 items passed, 420 s
   FAIL  electrical   11 of 15 items passed, 490 s
   OPEN  slack        35 of 36 items passed, 500 s
   PASS  mutants      2 of 2 items passed, 546 s
   PASS  frozen       7 of 7 items passed, 571 s
   PASS  lvs          7 of 7 items passed, 632 s
   PASS  ir           2 of 2 items passed, 996 s
   PASS  drc          3 of 3 items passed, 1091 s
   FAIL  routing      5 of 6 items passed, 1238 s
   PASS  clocks       22 of 22 items passed, 2048 s
   PASS  sdc          22 of 22 items passed, 2050 s
   PASS  faults       8 of 8 items passed, 2033 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ocb_epochs (not signed off): 28 passed; failed: routing, electrical; open: slack; not applicable: antenna, levels, record

The misses:

.. code-block:: text

   fail setup/func/SS: -0.002607 ns (at least 0), u_io_reset_to_core/stage[2]$_DFF_P_/QN to u_queue_mgr/grant_row[0]$_DFFE_PP_/D; 4 of 35304 endpoints miss, by 0.007114 ns in all
   fail slew/func/SS: 7 pins over; worst u_replay_log/eco_c7091/A1 0.3656 ns (at most 0.32), u_replay_log/_10260_/Y 0.3656 ns (at most 0.32)
   fail slew/shift/SS: the same pins
   fail pending/slew/func/TT: nothing fails under the pending row ocb_epochs:electrical:slew/func/TT: remove the row
   fail pending/slew/shift/TT: the same for shift
   fail pending/rules/Metal_Spacing/M6: nothing fails under the pending row ocb_epochs:routing:rules/Metal_Spacing/M6: remove the row

Hold passes in both modes at every corner (+5.2 ps at FF), the M6 spacing
place and the slew at TT are gone, and the three pending rows that named
them were removed after the run. The setup and slew rows carry this
block's figures. Static drop was VDD 1.73% and VSS 2.02% at 138.8 mW, an
estimate since the SRAMs' power is the specification's figure. The run
took 68 minutes on 12 jobs, beside the own checks. With the rows as they
now stand, ``signoff run signoff/ocb_epochs.toml --only electrical,slack``
ended "SIGNOFF PARTIAL ocb_epochs (not signed off): 0 passed; open: slack,
electrical". The routing check's only failed
item was the removed row. The project's own checks
(``make epochs-own-checks``) passed on the same database: "0 of 8 failed".

Views
-----

``views/`` held the text views of this block at commit 0ad7f26, written by
``make epochs-views`` and copied by ``make epochs-views-release``. Each
interface's port budgets count from a register of its own unit (Integration
notes, Constraints). They are the views of a block that is not signed off.
