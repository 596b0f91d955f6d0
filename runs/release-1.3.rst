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

Sign-off
--------

``signoff run signoff/ocb_epochs.toml -j 10`` on this block and the project's
own checks (``make epochs-own-checks``) were started at the end of the
session; their results are not in this record.

Views
-----

``views/`` holds the text views of this block, written by
``make epochs-views`` and copied by ``make epochs-views-release``. Each
interface's port budgets count from a register of its own unit (Integration
notes, Constraints). They are the views of a block that is not signed off.
