Sixth routed run, the ECO on the route stage's extraction
=========================================================

The fifth routed block missed setup by 0.9 ps and hold by 1.9 ps on one
endpoint each, and three clock pins had 75.2 ps of slew at TT
(runs/fifth_route.rst). This run changes only the ECO stage (3ed2c40). It
was made in the fifth run's clone: the clone was brought to 3ed2c40 and
``make signoff NUM_CORES=12`` reran the ECO stage and every stage after it,
since no input of an earlier stage changed. The stages up to the detailed
route are those of the fifth run, at e5d70d0, whose inputs are the same at
3ed2c40.

Cause
-----

The ECO stage's repair ran on the route stage's extraction, but the resizer
estimates from placement every net that it touches, the nets of a resized
cell among them, although their wires stay. A probe stage stopped the
fifth run's ECO after its repair and wrote the slack of every endpoint
under 60 ps of setup and 40 ps of hold, which was then set against the
fifth block's sign-off analysis:

.. list-table:: ECO estimate against the routed block, fifth run's ECO (ps)
   :header-rows: 1

   * - Endpoints
     - Estimate of the repair
     - Extraction read again after the repair
   * - Setup, 113 and 118 endpoints: worst, median error
     - -47.7, -15.4
     - -11.3, +3.3
   * - ``u_hold_bank0/staging_row[5]``, ECO view / routed
     - +46.8 / -0.9
     - +3.5 / -0.9
   * - Hold, 9,604 endpoints: worst, 1st percentile error
     - -18.2, -3.5
     - -17.4, -3.5

On the estimates the six ``u_hold_bank0/staging_row`` paths looked 47 ps
better than they were. Their worst stage is the bank 0 write enable,
driven by an AOI21x1, the largest of its kind, into 19 fF of wire at 200 ps
of slew, which no resizing mends. The hold outlier was the scan hop from
``u_replay_log/intake_data[51]``, whose leaf the ECO upsized for a slew
that came from the wire: the flop stood 24 µm from its leaf buffer. The
three io_clk pins over the slew limit stood 43 to 45 µm from theirs.

Fix
---

- After each repair the extraction is read again, and only the nets whose
  pins differ from the routed ones, with the nets of resized clock leaves,
  are estimated from placement. The repair runs three times.
- After the first repair, a driver on a path under the setup margin whose
  output slew at SS is above 120 ps gets a repeater a third of the way to
  its loads. One net qualified::

     eco: repeater 1 on hold_write\[0\], driver slew 199.7 ps

- A clock pin over the slew limit that lies more than 20 µm from its leaf
  buffer is moved behind a buffer placed beside it::

     eco: 3 far sinks of clkbuf_leaf_23_io_clk behind eco_leaf_1
     eco: 5 far sinks of clkbuf_leaf_9_crossing_log_branch behind eco_leaf_2

- The estimate of clock wires uses M4, as in the global route stage.

.. list-table:: Worst setup slack at SS in the three repair rounds (ps)
   :header-rows: 1

   * - Round
     - Start, on the extraction read again
     - End, on the resizer's estimates
   * - 1
     - -21.1
     - +16.5
   * - 2 (after the repeater)
     - -4.4
     - +16.3
   * - 3
     - +8.4
     - +15.3

After the third round the extraction read again gave +15.3 ps of setup and
+11.7 ps of hold.

Results
-------

.. list-table:: Flow extraction before and after the ECO (ps)
   :header-rows: 1

   * -
     - Routed block
     - ECO estimate, last round
     - After the ECO
   * - Setup WNS, core_clk, SS
     - -21.1 (13 endpoints)
     - +15.3
     - +15.3
   * - Hold WNS, core_clk, FF
     - -14.8 (6 endpoints)
     - +11.7
     - +6.2
   * - Hold WNS, io_clk / fab_clk, FF
     - +5.0 / -3.9
     - +12.0 / +12.1
     - +10.7 / +11.9
   * - Router markers
     - 0
     - 
     - 0

The ECO added 1,170 cells and resized 136, and its full detailed route
ended with no marker after four passes. The stage took 48 minutes on twelve
threads, against 36.5 in the fifth run, for the two more repair rounds and
the reads of the extraction between them.

Sign-off
--------

``signoff run signoff/ocb.toml`` inside ``make signoff``::

   SIGNOFF FAIL ocb (not signed off): 27 passed; failed: slack, clocks,
   rebuilt, faults; not applicable: frozen, antenna, levels

   fail pending/*: nothing fails under the pending row ocb:slack: remove the row
   fail pending/*: nothing fails under the pending row ocb:clocks: remove the row

Slack and clocks failed only because their pending rows had nothing left
to hold. Every timing item passed:

.. list-table:: Worst slack, sign-off command (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func SS
     - +15.3
     - +31.0
   * - func TT
     - +149.2
     - +18.2
   * - func FF
     - +206.7
     - +6.2
   * - shift SS
     - +334.3
     - +31.0
   * - shift TT
     - +518.6
     - +18.2
   * - shift FF
     - +618.0
     - +6.2

The worst clock pin slew at TT is 44.0 ps (none over 60 ps). The worst
setup path at SS runs from ``u_checkpoint/committed_epoch[7]`` to
``u_hold_bank1/staging_data[26]``, and the worst hold at FF is
``u_replay_log/staging_data[251]`` into the log macro's ``wd_in[123]``.

``rebuilt`` failed because the committed views were still the fifth
block's (2,467 and 1,949 Liberty entries differ). ``faults`` failed on the
model check's fault, whose command failed without the fault: with the
damaged model held old by ``make -o``, make kept the model reference that
the fifth block had left in the build folder, so the check compared the new
models with the old block. The fault's command now removes the reference
first. In a build folder that starts empty the reference does not exist
when sign-off runs.

The static drop is 2.60% on VDD and 2.85% on VSS at 137.6 mW (estimate,
from the SRAM figures), DRC and LVS pass, and 129,947 cells are placed,
24,415 of them SLVT (18.8%).

The project's checks
--------------------

The scan shift, four-state, trunk report, gated share and SLVT share
checks passed. The trunk report (slow corner, func mode; the shift mode
gives the same figures)::

   clock     region     sinks      min      max    skew    slew
   core_clk  ingress     4403    304.7    340.0    35.2    49.0
   core_clk  hold        1048    277.3    342.8    65.5    41.0
   core_clk  release     4162    296.6    337.7    41.1    35.7
   core_clk  log         1777    304.1    336.6    32.5    37.3
   core_clk  ungated      534    307.2    333.7    26.5    25.5
   core_clk  all        11924    277.3    342.8    65.5    49.0
   io_clk    all         4136    212.5    256.1    43.6    36.4
   fab_clk   all         1088    300.8    324.5    23.7    23.0

At the fast corner core_clk spans 187.9 to 235.7 ps (47.8 ps), io_clk 141.3
to 170.2 ps (29.0 ps) and fab_clk 193.6 to 224.2 ps (30.6 ps). io_clk's
latest sinks moved from 241.5 to 256.1 ps, behind the new buffer beside the
core reset's synchronizer. The gates stand 2.1 to 4.8 µm from the core_clk
pin, with their clock at 17.6 to 17.7 ps at SS. The gated share is 95.5%
(11,382 of 11,916 core_clk flops).

Release run
-----------

With the views of this block committed, the two pending rows removed and
the fault's command mended, ``signoff run signoff/ocb.toml --release`` at
0a737bc ended in ``SIGNOFF PASS ocb: 31 passed`` (runs/release-1.1.rst).

CI
--

``.ci/run`` on clean clones with an empty HOME, pinned to three cores while
the flow ran, passed at 3ed2c40 in 29 minutes and at 0a737bc in 28 minutes:
"3 passed, 0 failed".

Open and unchecked
------------------

The ECO's estimate and the routed block agree on setup (+15.3 ps both) but
hold lost 5.5 ps in the full detailed route, within its 12 ps margin. The
run was not repeated, and the routes of two runs were not compared, before
the release. The clean rebuild of release 1.1 later ran every stage again
and gave the same ECO and final databases (runs/clean_rebuild.rst).
