Integration notes
=================

The chipset contains four ``ocb`` blocks, one for each root-port group. Each
block is a hard macro of 298.134 by 150.12 µm with three asynchronous clocks,
two resets, five transaction ports, the memory-fabric pass-through and 16 scan
chains. The ports and messages are given in the Interface document, and the
design in the Specification. The block routes its signals on M1 to M7, has
power straps on M8 and offers its supplies as M9 straps. The chip may route
over it on M9 only, between those straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Source
     - Entry
     - Ports clocked
   * - ``core_clk``
     - 1.0 GHz
     - Chipset PLL
     - North edge, x 149.05 µm, M5
     - ``ob_``, ``ck_``, ``rp_``, chains 0 to 9
   * - ``io_clk``
     - 800 MHz
     - Root complex, asynchronous
     - South edge, x 149.05 µm, M5
     - ``dv_``, ``ib_``, chains 10 to 13
   * - ``fab_clk``
     - 1.2 GHz
     - Memory fabric, asynchronous
     - West edge, y 75.18 µm, M4
     - ``fab_in``, ``fab_out``, chains 14 and 15

The three clocks are unrelated, and the block synchronizes the crossings
between core_clk and io_clk itself. The chip constraints declare them as
asynchronous groups at the block boundary. In scan shift all three clocks run
at 100 MHz.

The specification's limit on the insertion delay is 350 ps at every sink. The
chip's clock tree balances against the insertion delays below. They are
measured on the block of release 1.6 from the clock pin to the registers'
clock pins, with extracted parasitics and the constraints' 5% late derate, by
the trunk report (``make check-clock-report``). The Liberty views carry their
own minimum and maximum on each clock pin (``min_clock_tree_path`` and
``max_clock_tree_path``) without the derates, so these lie below the figures
here (core_clk 244.3 to 309.7 ps at SS for a rising edge).

.. list-table:: Insertion delay (ps)
   :header-rows: 1

   * - Clock
     - Minimum at SS
     - Maximum at SS
     - Minimum at FF
     - Maximum at FF
   * - ``core_clk``
     - 281.2
     - 342.4
     - 183.7
     - 230.7
   * - ``io_clk``
     - 254.5
     - 306.5
     - 170.1
     - 202.6
   * - ``fab_clk``
     - 279.9
     - 304.7
     - 188.1
     - 204.0

Resets
------

``core_rst_n`` and ``io_rst_n`` are asynchronous and active low. Each must be
held low for at least 20 ns with core_clk and io_clk both running. The
Specification derives that length in section Reset length.

The two resets need no order between them. Either may be asserted or released
before the other or with it, at power-up as well as later, and both together
take no longer than the longer of the two alone. A reset of either domain clears both ends of the two
asynchronous FIFOs, so the ports of the other domain stop as well until the
release has crossed into that domain and back. The Interface document gives,
in section Clocks and resets, the cycles in which each port stops and
restarts.

``core_rst_n`` is the reset of the link partners on core_clk as well. The
``ob_`` sender, the checkpoint controller and the ``rp_`` receiver take the same
net and clear their own state with it, the sender's credit count among it.
After a core reset the block returns no credit until the checkpoint controller
has sent a commit or a rollback, which loads the committed epoch. The chip's
reset sequence must therefore let the controller send a commit before it
expects outbound traffic to flow.

A reset of one domain alone is supported in mid-traffic, and its outcome is
given in the Interface document, section Reset of one domain. The fab_clk domain has no reset, and
``fab_out`` is unknown for the first two fab_clk cycles after power-up.

Epochs on the links
-------------------

The link partners and the checkpoint controller must keep the bounds that
8-bit serial epochs put on every packet and write (Interface, Epochs and
Requests):

* Every packet on ``ob_`` and every write on ``ib_`` reaches the block before
  the committed epoch passes its epoch by 128. On ``ib_`` this holds for the
  core end of the inbound FIFO, so a partner that keeps the FIFO full while
  ``rp_`` is stalled for 128 commits or more is outside the rules.
* A link's dropped set does not end at a packet of the re-execution. Each
  epoch of a rollback's range leaves the set at the first commit that puts the
  committed epoch 129 or more past it, on an idle link too.
* A packet or write that waits inside the block keeps the outcome that it was
  given when the block took it, however many commits pass while it waits.
* No packet or write of the rollback's first epoch *R*, or of a later epoch,
  may reach the block before the rollback is taken. Inbound writes of *R* and
  later epochs stay in the log for their commit, also when they reach it while
  the rollback is still cutting back the queues.
* ``QUEUE_PAUSE`` holds a queue only while no packet waits for a free block.
  While the packet at the head of the receive buffer waits, paused queues
  release their committed blocks, so a pause can never hold the buffer full.

Ports and budgets
-----------------

Each budget is the delay outside the block, counted from the mean clock arrival
at the port's registers, for inputs and outputs alike. The minimum delay is
taken as zero. The ports are registered next to their pins. The budgets below
are those of ``constraints/ocb_func.sdc``.

.. list-table:: Budgets in the func mode
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget
     - Registers inside
   * - ``ob_``
     - North, over the west half
     - core_clk
     - 400 ps
     - Ungated capture register and ``ob_credit`` register
   * - ``ck_``
     - North, west of centre
     - core_clk
     - 550 ps
     - Ungated request and response registers of the checkpoint unit
   * - ``rp_``
     - North, over the east half
     - core_clk
     - 400 ps
     - Output register of the replay log
   * - ``dv_``
     - South, west half
     - io_clk
     - 560 ps
     - Device port registers
   * - ``ib_``
     - South, east half
     - io_clk
     - 560 ps
     - Inbound port registers, ``ib_ready`` registered
   * - ``fab_in``
     - West, in the band
     - fab_clk
     - 415 ps
     - First stage, fenced at the west edge
   * - ``fab_out``
     - East, in the band
     - fab_clk
     - 415 ps
     - Second stage, fenced at the east edge

``dv_valid`` is decoded from device port registers and the io reset, and the
other outputs are register outputs. The ports are timed with a
``BUFx4_ASAP7_75t_L`` driver and a 5 fF load in both modes.

Hold at the input ports has little margin beyond the 10 ps hold
uncertainty. In release 1.6 at FF the worst input hold slack is +11.0 ps
on core_clk (``scan_in[0]``, and ``ob_addr[11]`` among the ``ob_`` inputs),
then +16.0 ps on io_clk (``ib_data[31]``) and +32.1 ps on fab_clk
(``fab_in[288]``), the same in both modes, each against a minimum delay of
zero counted as above. The
data of each input at the top must therefore change no earlier than that
clock arrival, or the top must add its own hold delay ahead of the pin.

.. list-table:: Other ports
   :header-rows: 1

   * - Ports
     - func mode
     - shift mode
   * - Transaction and fabric ports
     - As above
     - 2,000 ps against the 10 ns clocks
   * - ``scan_in``, ``scan_out`` of chains 0 to 9, 10 to 13, 14 and 15
     - 400 ps against core_clk, io_clk and fab_clk
     - 2,000 ps against the same clocks at 10 ns
   * - ``scan_en``
     - Held low, not timed
     - Held high, not timed
   * - ``core_rst_n``, ``io_rst_n``
     - At most 1,000 ps from the pin to the first synchronizer stage, with no
       hold check
     - As in func

The resets are asynchronous. The block bounds the path from each reset pin to
the first stage of its synchronizer, and the chip needs no timing relation
between a reset and any clock. ``scan_en`` must change only while the three
clocks are stopped, because neither mode times it.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Placement
   * - North
     - 706
     - M5, M7
     - ``ob_`` west, then ``ck_``, ``core_rst_n``, ``scan_en`` and chains 0 to
       9, ``core_clk`` at the centre, ``rp_`` east
   * - South
     - 624
     - M5, M7
     - ``dv_`` west, then ``io_rst_n`` and chains 10 to 13, ``io_clk`` at the
       centre, ``ib_`` east
   * - West
     - 547
     - M4, M6
     - ``fab_in``, ``fab_clk`` in the middle and chain 14, within the band
   * - East
     - 546
     - M4, M6
     - ``fab_out`` and chain 15, within the band

North and south pins alternate between M5 and M7, west and east pins between
M4 and M6. Each pin is a rectangle of the layer's width reaching 0.4 µm into
the block from its edge. The table below is printed by
``scripts/pin_table.tcl`` from the LEF abstract of release 1.6, and
gives for each port the span of its pin centres along the edge, as x on the
north and south edges and as y on the west and east edges. The floorplan
places the pins, and no later stage moves them. Within a bus, bit 0 lies at
the start of the span and the bits follow in ascending order. The LEF abstract
gives each pin's exact position.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Direction
     - Pins
     - Layers
     - From (µm)
     - To (µm)
   * - North
     - ``ob_addr``
     - input
     - 41
     - M5, M7
     - 26.60
     - 39.66
   * - North
     - ``ob_credit``
     - output
     - 1
     - M7
     - 39.95
     - 39.95
   * - North
     - ``ob_data``
     - input
     - 256
     - M5, M7
     - 40.28
     - 123.34
   * - North
     - ``ob_epoch``
     - input
     - 8
     - M5, M7
     - 123.71
     - 125.97
   * - North
     - ``ob_kind``
     - input
     - 2
     - M5, M7
     - 126.30
     - 126.61
   * - North
     - ``ob_last``
     - input
     - 1
     - M5
     - 126.97
     - 126.97
   * - North
     - ``ob_queue``
     - input
     - 5
     - M5, M7
     - 127.25
     - 128.59
   * - North
     - ``ob_valid``
     - input
     - 1
     - M5
     - 128.89
     - 128.89
   * - North
     - ``ck_req_data``
     - input
     - 32
     - M5, M7
     - 129.18
     - 135.89
   * - North
     - ``ck_req_ready``
     - output
     - 1
     - M5
     - 136.09
     - 136.09
   * - North
     - ``ck_req_valid``
     - input
     - 1
     - M7
     - 136.34
     - 136.34
   * - North
     - ``ck_rsp_data``
     - output
     - 32
     - M5, M7
     - 136.52
     - 143.25
   * - North
     - ``ck_rsp_ready``
     - input
     - 1
     - M5
     - 143.48
     - 143.48
   * - North
     - ``ck_rsp_valid``
     - output
     - 1
     - M7
     - 143.70
     - 143.70
   * - North
     - ``core_rst_n``
     - input
     - 1
     - M5
     - 143.92
     - 143.92
   * - North
     - ``scan_en``
     - input
     - 1
     - M7
     - 144.14
     - 144.14
   * - North
     - ``scan_in``
     - input
     - 10
     - M5
     - 144.35
     - 148.24
   * - North
     - ``scan_out``
     - output
     - 10
     - M7
     - 144.53
     - 148.43
   * - North
     - ``core_clk``
     - input
     - 1
     - M5
     - 149.05
     - 149.05
   * - North
     - ``rp_addr``
     - output
     - 41
     - M5, M7
     - 151.26
     - 165.95
   * - North
     - ``rp_data``
     - output
     - 256
     - M5, M7
     - 166.29
     - 259.88
   * - North
     - ``rp_last``
     - output
     - 1
     - M7
     - 260.24
     - 260.24
   * - North
     - ``rp_ready``
     - input
     - 1
     - M5
     - 260.60
     - 260.60
   * - North
     - ``rp_valid``
     - output
     - 1
     - M7
     - 260.94
     - 260.94
   * - South
     - ``dv_addr``
     - output
     - 41
     - M5, M7
     - 26.60
     - 40.04
   * - South
     - ``dv_data``
     - output
     - 256
     - M5, M7
     - 40.40
     - 125.87
   * - South
     - ``dv_doorbell``
     - output
     - 1
     - M7
     - 126.22
     - 126.22
   * - South
     - ``dv_last``
     - output
     - 1
     - M5
     - 126.54
     - 126.54
   * - South
     - ``dv_queue``
     - output
     - 5
     - M5, M7
     - 126.86
     - 128.21
   * - South
     - ``dv_ready``
     - input
     - 1
     - M5
     - 128.56
     - 128.56
   * - South
     - ``dv_valid``
     - output
     - 1
     - M7
     - 128.91
     - 128.91
   * - South
     - ``io_rst_n``
     - input
     - 1
     - M5
     - 139.60
     - 139.60
   * - South
     - ``scan_in``
     - input
     - 4
     - M7
     - 140.62
     - 146.96
   * - South
     - ``scan_out``
     - output
     - 4
     - M5
     - 141.71
     - 148.04
   * - South
     - ``io_clk``
     - input
     - 1
     - M5
     - 149.05
     - 149.05
   * - South
     - ``ib_addr``
     - input
     - 41
     - M5, M7
     - 151.26
     - 165.56
   * - South
     - ``ib_data``
     - input
     - 256
     - M5, M7
     - 165.90
     - 257.05
   * - South
     - ``ib_epoch``
     - input
     - 8
     - M5, M7
     - 257.42
     - 259.88
   * - South
     - ``ib_last``
     - input
     - 1
     - M7
     - 260.24
     - 260.24
   * - South
     - ``ib_ready``
     - output
     - 1
     - M5
     - 260.60
     - 260.60
   * - South
     - ``ib_valid``
     - input
     - 1
     - M7
     - 261.01
     - 261.01
   * - West
     - ``scan_in``
     - input
     - 1
     - M4
     - 41.92
     - 41.92
   * - West
     - ``scan_out``
     - output
     - 1
     - M6
     - 42.06
     - 42.06
   * - West
     - ``fab_in``
     - input
     - 544
     - M4, M6
     - 42.16
     - 108.20
   * - West
     - ``fab_clk``
     - input
     - 1
     - M4
     - 75.18
     - 75.18
   * - East
     - ``scan_in``
     - input
     - 1
     - M4
     - 41.92
     - 41.92
   * - East
     - ``scan_out``
     - output
     - 1
     - M6
     - 42.06
     - 42.06
   * - East
     - ``fab_out``
     - output
     - 544
     - M4, M6
     - 42.16
     - 108.24

Fabric band
~~~~~~~~~~~

The 544-bit fabric bus crosses the block on M6 in a band from y 41.85 µm to
108.27 µm (66.42 µm, 246 rows), centred on the block's height. Over the
macros only M6 runs east to west. Its pitch of 0.064 µm gives 1,037 tracks in
the band and 778 after the router's adjustment of 0.25, of which the bus takes
544. ``fab_in`` enters on the west edge and ``fab_out`` leaves on the east edge
within the band, so the fabric's neighbours must bring the bus to the same
height.

The bus passes through exactly two fab_clk register stages, one fenced at each
edge, and nothing else in the block reads ``fab_in``, drives ``fab_out`` or
connects to the wires between the stages. The stages have no reset and no
enable, and ``fab_out`` is ``fab_in`` two fab_clk cycles later.

Scan
----

The block has 16 scan chains of 19,633 flip-flops in all. A chain holds the
flip-flops of one clock alone, so it needs no lockup latch, and the
chains are numbered by domain: core_clk first, then io_clk, then fab_clk.
Within a domain the flip-flops are stitched by location after placement, and
the lengths below are those of the chain file of release 1.6.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Pins
     - Edge
     - Flip-flops each
   * - 0 to 8
     - core_clk
     - ``scan_in[0]`` to ``scan_in[8]``, ``scan_out[0]`` to ``scan_out[8]``
     - North
     - 1,441
   * - 9
     - core_clk
     - ``scan_in[9]``, ``scan_out[9]``
     - North
     - 1,435
   * - 10 to 12
     - io_clk
     - ``scan_in[10]`` to ``scan_in[12]``, ``scan_out[10]`` to ``scan_out[12]``
     - South
     - 1,036
   * - 13
     - io_clk
     - ``scan_in[13]``, ``scan_out[13]``
     - South
     - 1,033
   * - 14
     - fab_clk
     - ``scan_in[14]``, ``scan_out[14]``
     - West
     - 544, the first fabric stage
   * - 15
     - fab_clk
     - ``scan_in[15]``, ``scan_out[15]``
     - East
     - 544, the second fabric stage

Shift is entered by driving ``scan_en`` high while the three clocks are
stopped. ``scan_en`` selects the scan input of every flip-flop and drives the
test-enable pin of each of the four regional clock gates, which then pass
every core_clk edge whatever their functional enables. All three clocks may
then run at up to 100 MHz, and the chains shift together, each in its own
domain. ``scan_en`` is returned low with the clocks stopped again. A chain has
as many shift cycles as flip-flops.

The scan flip-flops have only an inverted output, so a value is inverted at
each stage of a chain. The scan step writes the order of the flip-flops in
each chain, from ``scan_in`` to ``scan_out``, to a chain file, which is handed
over with the netlist.

Power
-----

The supplies are ``VDD`` and ``VSS``, one domain. The block's supply pins are
vertical M9 straps that run over the full height of the core, from y 1.07 µm
to 149.05 µm, and the chip grid joins them from above. The straps come in
pairs, VSS to the west of VDD.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Layer, direction
     - M9, vertical
   * - Width
     - 1.6 µm
   * - Pitch of each net
     - 21.6 µm
   * - Gap between the VSS and VDD strap of a pair
     - 1.6 µm
   * - First VSS strap, centre
     - x 9.08 µm (8.0 µm from the core's west edge)
   * - First VDD strap, centre
     - x 12.28 µm
   * - Straps
     - 14 VDD, 14 VSS
   * - Static drop inside the block, release 1.6
     - VDD 1.90%, VSS 2.21% of 0.7 V, at 148.5 mW (estimate)

Sign-off takes the block's drop at its power in the workload run at TT,
148.5 mW in release 1.6: 43 mW of the specification's SRAM figures
(estimates), 21.5 mW of the SRAMs' Liberty power and 84.0 mW of logic. The
Specification gives the breakdown in section IR
budget. The drop inside the block and the drop of the chip grid to its M9
straps add up, so the chip's budget is shared between the two.

Hand-off views
--------------

``make views`` builds the hand-off views from the routed block into
``build/ocb/views``, and ``make views-release`` copies the text views among them
into ``views/``, each headed by a comment that names the make target.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``ocb.gds``
     - Full layout, merged with the cell layouts
   * - LEF abstract
     - ``ocb.lef``
     - Outline, signal pins, the M9 supply straps as ``VDD`` (``USE POWER``)
       and ``VSS`` (``USE GROUND``), and an obstruction over the whole block
       on M1 to M8 and the threshold-voltage layers
   * - Liberty, SS and FF
     - ``ocb_slow.lib``, ``ocb_fast.lib``
     - Timing model of the func mode at each corner
   * - Netlist
     - ``ocb.v``
     - Final Verilog netlist with scan, without fill, decap and tap cells
   * - SPEF, SS and FF
     - ``ocb_slow.spef``, ``ocb_fast.spef``
     - Extracted parasitics of the routed block
   * - SDC, SS and FF
     - ``ocb_func_slow.sdc``, ``ocb_func_fast.sdc``, ``ocb_shift_slow.sdc``,
       ``ocb_shift_fast.sdc``
     - Constraints of the two modes at each corner, as signed off

The LEF abstract leaves M9 free apart from the supply straps, so that the chip
grid can land on them. The netlist, GDS and SPEF stay in the build folder and
are not committed.

Constraints
~~~~~~~~~~~

The constraints in ``constraints/`` place each port budget against the mean
clock arrival of the block's own registers, through procedures of the sign-off
installation that need the routed clock tree. The SDC views are therefore
written by ``write_sdc`` in a session that has read the final database, the
extracted parasitics of one corner and the mode's constraints. Each view holds
the clocks with their uncertainties and propagated latency, the case analysis
of ``scan_en``, the drivers and loads of the ports, the derates, the bounds
between clocks and on the resets, and every port budget as a number against
its clock. The budget's reference is the clock pin of the register whose
arrival is nearest the mean of its clock at that corner, named by
``-reference_pin``, so a view is read together with ``ocb.v`` or the layout
and needs no other file. The register nearest the mean at one corner is not
the nearest at the other, so each corner has its own view.

Each interface's budgets in the views count from a register of the unit behind
that interface instead, chosen from the netlist alone, so that a rebuild of
the same RTL or an ECO that keeps the register keeps the reference. The
register is the first by name of the unit's registers that the interface's
anchor input reaches through logic. A scan chain counts from the register
whose scan input its ``scan_in`` port drives, for both of its ports. Only
registers that a clock reaches in the view's mode count. In the shift mode
OpenSTA passes no edge through a regional gate whose test enable is held, so
an interface whose unit lies wholly behind a gate (``rp_`` and some chains)
keeps the register nearest the mean there.

.. list-table::
   :header-rows: 1

   * - Ports
     - Unit
     - Anchor input
   * - ``ob_``
     - ``u_ingress``
     - ``ob_valid``
   * - ``ck_``
     - ``u_checkpoint``
     - ``ck_req_valid``
   * - ``rp_``
     - ``u_replay_log``
     - ``rp_ready``
   * - ``dv_``
     - ``u_device_port``
     - ``dv_ready``
   * - ``ib_``
     - ``u_inbound_port``
     - ``ib_valid``
   * - ``fab_in``, ``fab_out``
     - ``u_fabric_pipe``
     - ``fab_in[0]``
   * - ``scan_in[n]``, ``scan_out[n]``
     - that of the chain's first register
     - ``scan_in[n]``

Each budget in such a view is the constraint's budget moved by the difference
between the arrival of the mean register and that of the interface's register
at the view's corner: the late arrivals for a maximum delay, the early ones for
a minimum delay, with the sign reversed on outputs. The view therefore times
every port as the constraints do, and its numbers differ from the
specification's budgets by a few picoseconds (tens on a scan output). Read on
the block of release 1.2, the rewritten views of func at SS and FF and of
shift at FF gave every port the same setup and hold slack as the constraints,
within 0.0002 ps. That comparison was made before registers without a clock
were left out, and it has not been repeated on a later release.
``flow/sdc_view.tcl``
writes them, and lists the registers chosen and the moves beside each view.

Read on the block of an earlier release with ``ocb.v``, the Liberty files of
its corner and the SPEF, each view gave the same worst setup and hold slack, per
clock and on the port paths, as the constraints in ``constraints/`` on the
final database. In the shift mode OpenSTA leaves the scan inputs of the
registers behind the four regional gates unconstrained, with the paths that
these registers start, because an ICG cell whose SE pin is held at 1 passes no
clock edge in OpenSTA. That was 14,111 endpoints with either file on that
release, and 16,599 with the SS shift view of release 1.6 (``check_setup
-unconstrained_endpoints``). The sign-off command times those registers by its
own
means, and a chip tool must do the same to time the shift mode from these
views.

Timing models
~~~~~~~~~~~~~

Each Liberty view is written by ``write_timing_model`` in a session that holds
its corner alone, so that the fast view carries the fast clock-to-output. The
session reads the extracted parasitics of its corner and
``constraints/ocb_func.sdc`` with its ``set_driving_cell`` line taken out,
because the tool otherwise counts the clock port's driving cell into every
arc. The extraction rules of the kit have one corner, so the SS and FF
parasitics are the same. A model holds:

* setup and hold arcs from each input to the clock of its registers, for a
  rising and a falling input,
* clock-to-output arcs from each clock to its outputs, as tables against the
  load on the output,
* the capacitance of every pin, and each clock pin marked as a clock, with its
  minimum and maximum insertion delay.

The capacitance of an output pin is that of the block's own net to the pin
(up to 3.7 fF, on the scan output of chain 14, in release 1.6), and a
clock-to-output
table is indexed by the total load of that net, the pin's capacitance
included. OpenSTA adds the pin's capacitance to the load outside, and a chip
tool must do the same. The table follows the output driver alone, and leaves
out the resistance of the block's wire between the driver and the pin. Every
port buffer therefore stands beside its pin (at most 4.0 µm away in
release 1.6), so that this wire is short.

The arcs are those of the func mode. ``scan_en`` and the unused ``ck_`` bits
have no arc, and the reset pins have a setup arc and no hold arc. The inputs
are timed with an ideal transition, because the model has no driving cell.

The model's arcs are nominal: ``write_timing_model`` leaves out the derates of
the SDC, the 5% on-chip variation and the 10% on the SRAMs. A chip analysis
that derates the model's cell arcs derates its clock-to-output arcs with the
block's own clock tree and output path. It does not derate the setup and hold
arcs, which are check arcs, so these lack the block's variation on its clock
tree and input paths, about 5% of the insertion delay and the input path
together. The chip's analysis must allow that margin at the block's inputs.

``make check-model`` compares every arc of the two models with the block's own
extracted analysis at the same corner, from the same constraints without
derates, drivers and port delays, and fails on a difference above 1% or
0.5 ps, whichever is larger. The clock-to-output arcs are compared at the
5 fF load of the constraints. On the block of release 1.6 all 7,198 arcs
of each model passed, with the largest difference 1.02 ps at SS and 0.95 ps
at FF, both on ``fab_out[356]``.

SRAM timing
~~~~~~~~~~~

The SRAMs have a typical timing view only, which stands for both corners. The
block's analysis therefore derates them by 10% early and late, twice the 5% of
the cells. The port paths start and end at registers next to the pins, so no
SRAM lies on an arc of the models, but figures of the block that rest on the
SRAMs' timing are estimates.

Not checked
-----------

The following was not run or is not covered by the hand-off views:

* The models were not compared with a flat analysis of the chip, and the
  block's variation on its setup and hold arcs is left to the chip (see Timing
  models).
* The models cover the func mode only. The shift mode has no model, and its
  timing at the chip rests on the 2,000 ps budgets of the shift views.
* The clock-to-output arcs were compared at 5 fF alone, and the setup and hold
  arcs at an ideal input transition.
* The LEF abstract has no antenna figures for the signal pins.
* The chip's share of the static drop is not yet set, and the drop was
  analysed with the chip grid taken as ideal at the M9 straps.
