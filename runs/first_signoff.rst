First full sign-off run
=======================

``signoff run signoff/ocb.toml -j 10 --record`` on the routed block of the
first routed run (flow of commit c784905, RTL of commit fedc75f). Two runs
were made. The first read a final database whose clock stage had given ten
balancing nets the names of their buffers, so Yosys stopped on the final
netlist::

   ERROR: Cannot add cell `\balance_ungated_13839' because a signal with the
   same name was already created

and rtl, structure, crossings, equiv, gatesim, power and ir could not run,
while parasitics failed on the same ten nets. The fill stage now renames
them, and the second run judged every check.

Second run, as the tool printed it (items and figures in the run's
report.json and runs/signoff.csv):

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What failed
   * - lock, design, bench, coverage, mutants, size, placement, grid, macros,
       corners, parasitics, power, gatesim, equiv, crossings, routing, drc,
       lvs, sdc, constrained, exceptions, goals
     - pass
     -
   * - structure
     - fail
     - 13 constant outputs (``ck_rsp_data[26:16]``, ``ck_rsp_data[31:30]``) and 12
       unread inputs (``ck_req_data[27:16]``), fields that the Interface
       document leaves free. They are now listed under ``[[allow]]`` with
       their reasons, and ``--only structure`` then passes (7 of 7).
   * - electrical
     - fail
     - 28 pins over the 0.32 ns slew limit at SS (worst 0.41 ns), and
       ``scan_in[12]``, ``scan_in[13]`` without a port buffer
   * - slack
     - fail
     - setup -33.6 ps at SS (6 endpoints), hold -33.3 ps at FF (215
       endpoints, mostly ``scan_in`` ports and scan paths)
   * - clocks
     - fail
     - clock slew at TT over 60 ps on 6 of 17,143 clock pins (worst 107 ps,
       a leaf of the hold region)
   * - ir
     - fail
     - 27.5% on VDD and 26.5% on VSS, worst in the fabric band at x 108 µm
   * - rtl
     - fail
     - 8,969 of 15,421 registers reported to differ from the RTL in their
       next state, and 4 descriptor-macro data inputs

The project's own checks on the same database: scan shift through all 16
chains passes, no control output is unknown after reset (Icarus, final
netlist), 95.5% of core_clk flops are gated, 17.8% of cells are SLVT. The
trunk report fails: core_clk reaches 375.6 ps at SS and its regions spread
91.2 ps (81.3 ps at FF), fab_clk reaches 352.7 ps.

The drop is the largest miss. The plan's M8 straps over the band are meant
to feed the rails through via stacks to M5, and the worst instance sits in
the band, so the band's grid is the first thing to examine. The rtl figure
disagrees with the equivalence and the gate-level bench, which both pass,
and has not been explained yet. Not run: ``make signoff`` from a clean
checkout; the stages were run by hand and by make in one build folder.
