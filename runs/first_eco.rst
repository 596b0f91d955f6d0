First ECO on the routed block (failed)
======================================

``flow/eco.tcl`` was run by hand on the routed database of the first routed
run, on eight threads: extraction with the platform's rules, hold repair with
a 5 ps margin inside an incremental global route, legalization of the new
cells with every unchanged cell locked, removal of the wires of each net
that touches a new or moved cell, the end of the incremental global route,
and detailed routing.

Timing read from the extraction before the change equals the route stage's
report (core_clk setup -33.6 ps, hold -22.7 ps at FF, io_clk hold -31.6 ps,
fab_clk hold -30.9 ps). The hold repair itself converged::

   [INFO RSZ-0046] Found 466 endpoints with hold violations.
   0     | 0 |   0 | 0 | +0.0% | -31.619 | -4090.705 | u_core_reset_to_io/stage[0][0]$_DFF_P_/SI
   final | 0 | 840 | 0 | +0.2% |   5.014 |     0.000 | u_ingress/buffer[0][286]$_DFFE_PP_/D
   eco: 860 cells added, 1681 nets routed again

The detailed router then found the guides of the incremental global route
broken on many nets, including nets that the repair did not touch::

   Error: net5345 2 pin not visited #guides = 10
   Error: checkConnectivity break, net fanout_1_net
   Error: checkConnectivity break, net alloc_valid

and the stage ended without a database after 15 minutes. A first attempt
with setup repair after the hold repair had stopped earlier, inside the
incremental global route, on a net that the hold repair had split::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_free_map/_09818_/Y'
   and net 'u_free_map/_03467_' ...: found route to 1 pins, expected 10

The stage stays in the repository as ``make eco`` but is out of the chain to
the GDS, which reads the routed database directly. The likely cause is the
wire removal by the script: the router's own incremental bookkeeping should
decide which nets are routed again. That is the next change to judge, on this
database, before the stage joins the chain.

The same run found that the clock stage's balancing buffers and their nets
carry the same names, which stopped every check that reads the final netlist
in the first sign-off run. The fill stage now renames those ten nets.
