# mieres-ocb

`ocb` is the I/O output-commit buffer of a checkpointing fault-tolerant server
chipset, one copy per root-port group. It holds every posted write and doorbell
bound for a device until the checkpoint epoch that produced it has committed,
and it logs the root complex's inbound DMA writes so that they can be replayed
to the memory fabric after a rollback. It is one flat block in ASAP7 with three
asynchronous clocks (core_clk 1.0 GHz, io_clk 800 MHz, fab_clk 1.2 GHz), four
regional clock gates on core_clk and eight SRAM macros. The design is described
in the Specification and the Interface documents under `doc/`.

![routed block, first routed run](runs/route.png)

**Status: not signed off.** The full design (8 queues, 97,929 cells after
synthesis, 124,416 cells routed) has been taken through placement, the clock
trunk, routing without DRC markers and GDS, and a full sign-off run. Placed
setup slack is positive on every clock. The routed block misses setup and
hold by a few tens of picoseconds, its core_clk tree misses the insertion and
skew limits after extraction, and the power grid drops far more than 3% in
the fabric band. The ECO stage is written but not yet in the flow. Every open
item stands in `signoff/pending`.

RTL freeze: commit fedc75f. The outline is fixed there: die 298.134 by
150.120 µm (44,756 µm²), core 295.97 by 147.96 µm (43,792 µm²). An RTL change
after it needs a reason from a report, a review or a failing test.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Accepted beats per core cycle (workload) | 100% | 100% | bench `+test=workload`, commit fedc75f |
| Released beats per io_clk cycle (workload) | 100% | 100% | bench `+test=workload`, commit fedc75f |
| Single-queue release rate | one beat a cycle | 100% on every queue | bench `+test=single_queue`, commit fedc75f |
| Commit to first released beat | 7 core cycles | 6 | bench `+test=workload` |
| Setup slack at SS, func, at placement | within 5% of each period | core_clk +6.3 ps, io_clk +200.4 ps, fab_clk +47.2 ps | runs/place_timing_closed.rst |
| Setup slack at SS, routed | 0 | core_clk -33.6 ps (6 endpoints), io_clk +174.8 ps, fab_clk +29.7 ps (open) | runs/first_route.rst, signoff slack |
| Hold slack at FF, routed | 0 | -33.3 ps, 215 endpoints, most on scan paths (open) | signoff slack, first routed run |
| Insertion delay, each clock, at SS | 350 ps | core_clk 375.6 ps, fab_clk 352.7 ps, io_clk 231.3 ps (open) | `make check-clock-report`, first routed run |
| Skew per clock across regions | 80 ps | core_clk 91.2 ps at SS, 81.3 ps at FF (open); fab_clk 63.4 ps, io_clk 50.4 ps | `make check-clock-report`, first routed run |
| Regional gates near the root | about 20 µm | 2.1 to 4.8 µm | runs/clock_tree.rst |
| core_clk flops behind a regional gate | 90% | 95.5% (11,382 of 11,919) | `make check-gated-share` on the first routed run |
| SLVT share of cells | 28% | 17.8% | `make check-slvt-share` on the first routed run |
| Static IR drop per rail | 3% | VDD 27.5%, VSS 26.5%, worst in the fabric band (open, estimate: SRAM power from the specification's figures) | signoff ir, first routed run |
| DRC, LVS | none | signoff drc and lvs pass, router markers 0 (LVS traces metal to the cells' pins; ASAP7 has no LVS deck) | signoff, first routed run |
| Scan shift, all 16 chains, final netlist | every chain | passes | `make check-scan-shift`, first routed run |
| Control outputs known after reset (Icarus, final netlist) | every cycle | passes | `make check-four-state`, first routed run |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 16 of 20 | signoff mutants, commit fedc75f |
| Lines and branches covered | 90% | 99.9%, 99.6% | signoff coverage, commit fedc75f |

The first routed run is the flow of commit c784905 on the RTL of commit
fedc75f (runs/first_route.rst). Figures that rest on the SRAMs' typical-only
timing views are estimates.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the sources, bench, coverage and mutants, placement through global placement, the early sign-off of constraints and taps, and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/ocb/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | clock trunk, global route, detailed route, the last repair on the routed block, fill and GDS |
| `make views` | hand-off views in `build/ocb/views/`: GDS, LEF abstract, netlist, SS and FF Liberty models and SPEF, SDC of both modes |
| `make signoff` | the whole flow, then `signoff run signoff/ocb.toml` and the project's own checks (`make own-checks`) |
| `make own-checks` | scan shift through every chain, four-state reset simulation, trunk report, gated-flop and SLVT shares; `make own-checks-selftest` runs each on a broken input |
| `make model` | the two Murphi models of the protocol (outside CI, about four minutes) |

`build/` may be a link to a folder outside the checkout. Every stage is redone
when the content of its inputs changes.

## Tools

The flow needs the machine's installed tools: OpenROAD-flow-scripts with its
asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, `jq`, rumur (Debian package, for `make model` only) and
`signoff`, the project's sign-off command. `.ci/run` installs the Debian
packages it uses.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog of the block, one module per file |
| `macros/` | behavioural models of the three SRAM macros |
| `model/`, `tb/` | the reference model and the self-checking testbench |
| `formal/` | Murphi models of the message protocol and the queue-manager pipeline |
| `constraints/` | SDC for the modes func and shift, and the flow's SDC |
| `flow/` | synthesis settings and the Tcl stages of the flow |
| `scripts/` | the floorplan and scan check that CI runs, and the project's own sign-off checks |
| `signoff/` | the sign-off configuration and its locked limits |
| `doc/` | specification, interface, design review, integration notes, protocol models |
| `runs/` | the run table, run records and the layout picture |
| `tests/cases/` | test inputs written for the project |
