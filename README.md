# mieres-ocb

`ocb` is the I/O output-commit buffer of a checkpointing fault-tolerant server
chipset, one copy per root-port group. It holds every posted write and doorbell
bound for a device until the checkpoint epoch that produced it has committed,
and it logs the root complex's inbound DMA writes so that they can be replayed
to the memory fabric after a rollback. It is one flat block in ASAP7 with three
asynchronous clocks (core_clk 1.0 GHz, io_clk 800 MHz, fab_clk 1.2 GHz), four
regional clock gates on core_clk and eight SRAM macros. The design is described
in the Specification and the Interface documents under `doc/`.

![routed block, fifth routed run, wires on M2 to M9](runs/route.png)

**Status: not signed off.** The full design (8 queues, 98,792 cells after
synthesis, 129,945 cells placed in a 59.7% utilized core) was built from a
clean clone with an empty build folder by `make signoff` (runs/fifth_route.rst).
The flow stages up to the detailed route ran at e5d70d0, and the ECO stage
and everything after it at 4a60c4c, whose ECO adds an insertion ceiling.
The stages before the ECO have the same inputs at both commits. Sign-off of
that block is open on three small misses, which stand in `signoff/pending`:
setup by 0.9 ps at SS on one endpoint, hold by 1.9 ps at FF on one scan hop,
and the clock slew at TT on three pins of the core reset's synchronizer into
io_clk (75.2 ps against 60 ps). Slack has been missed by three different
ECO attempts by a few ps each, and stays listed with its best figure. Every
other check of the command passes, among them clock insertion and skew,
signal slew, crossings, routing, DRC, LVS, equivalence, the gate-level bench
and the static drop. In the run itself `rebuilt` still compared the fourth
block's views, and the model check's fault kept make from building its
reference. Both were mended after it, and `signoff run signoff/ocb.toml
--only rebuilt,faults` on the same block passes (5 of 5 views, 7 of 7
faults). The project's six own checks pass.

Release 1.0 hands over this block, with its release run at commit 3169d7e
(runs/release-1.0.rst). It is not signed off, and the release run fails on
the items above.

RTL freeze: commit fedc75f. The outline is fixed there: die 298.134 by
150.120 µm, core 295.974 by 147.96 µm (43,792 µm²). An RTL change after
freeze needs a reason from a report, a review or a failing test.

## Targets

Figures are from the fifth routed run (`make signoff
SIGNOFF_FLAGS=--record` on the clean clone).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Accepted beats per core cycle (workload) | 100% | 100% | sign-off bench, `+test=workload` |
| Released beats per io_clk cycle (workload) | 100% | 100% | sign-off bench, `+test=workload` |
| Commit to first released beat | 7 core cycles | 6 | sign-off bench, `+test=workload` |
| Setup slack at SS, routed, both modes | 0 | func: core_clk -0.9 ps on 1 endpoint (open), io_clk and fab_clk met; shift +328.9 ps | signoff slack |
| Hold slack, routed, both modes | 0 | -1.9 ps at FF on 1 endpoint in each mode (open); +9.2 ps at SS, +1.9 ps at TT | signoff slack |
| Insertion delay, each clock, at SS | 350 ps | core_clk 342.1 ps, fab_clk 324.3 ps, io_clk 241.5 ps | `make check-clock-report` |
| Skew per clock across regions, SS / FF | 80 ps | core_clk 65.0 / 47.0 ps, io_clk 29.7 / 27.7 ps, fab_clk 23.6 / 29.3 ps | `make check-clock-report` |
| Regional gates near the root | about 20 µm | 2.1 to 4.8 µm | `make check-clock-report` |
| core_clk flops behind a regional gate | 90% | 95.5% (11,382 of 11,916) | `make check-gated-share` |
| SLVT share of cells | 28% | 18.8% (24,438 of 129,945) | `make check-slvt-share` |
| Clock slew at TT | 60 ps | 75.2 ps on 3 of 17,140 clock pins (open) | signoff clocks |
| Static IR drop per rail | 3% | VDD 2.60%, VSS 2.67% at 137.6 mW (estimate: SRAM power from the specification's figures); maps in `runs/drop_vdd.png`, `runs/drop_vss.png` | signoff ir |
| DRC, LVS | none | pass, 0 router markers (ASAP7 has no LVS deck: metal is traced to the cells' pins) | signoff drc, lvs |
| Scan shift, all 16 chains, final netlist | every chain | passes | `make check-scan-shift` |
| Control outputs known after reset (Icarus, final netlist) | every cycle | passes | `make check-four-state` |
| Timing models against the block's STA | 1% or 0.5 ps | pass: 7,198 arcs at SS and at FF, largest difference 0.87 ps at SS and 0.83 ps at FF | `make check-model` |
| Mutants and coverage | the specification's | pass: 93.3% of mutants, 80% in control logic, 99.9% of lines | signoff mutants, coverage |

Figures that rest on the SRAMs' typical-only timing views are estimates.
The hand-off text views of the fifth block (LEF, Liberty at SS and FF, SDC
of both modes) are committed in `views/` by `make views-release`, and
sign-off compares them with those just built (`[[rebuilt]]`). Of the
mutants that survived the bench, the one in the queue manager's refill
request is now caught by `+test=single_queue`. Six survive (listed by
`signoff run`): four are argued to be equivalent at the ports or to need
traffic that the Interface document excludes (`ocb_ingress` pending mask,
`ocb_replay_log` clear set, and two in `ocb_queue_mgr`), one is a reset
value of `ocb_hold_bank` that every row is written over before it is read,
and one removes the reset of `ocb_checkpoint`'s watermark flags, which
their normal path clears within every reset. These are arguments from
reading, not proofs, and no test stands for them.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the sources, bench, coverage and mutants, placement through global placement, the early sign-off of constraints and taps, and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/ocb/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | clock trunk, global route with leaf balancing, detailed route, the last repair on the routed block (leaf balancing, slew, setup and hold, a full reroute), fill and GDS |
| `make views` | hand-off views in `build/ocb/views/`: GDS, LEF abstract, netlist, SS and FF Liberty models and SPEF, SDC of both modes; `make views-release` copies the text views into `views/`; `make picture` draws `build/ocb/route.png` |
| `make signoff` | the whole flow, then `signoff run signoff/ocb.toml` and the project's own checks (`make own-checks`); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make own-checks` | scan shift through every chain, four-state reset simulation, trunk report, gated-flop and SLVT shares; `make own-checks-selftest` runs each on a broken input |
| `make ir-estimate` | static drop of a placed database from a power estimate, with drop maps; `make ir-estimate-selftest` feeds it a grid fed through the band alone |
| `make drop-maps` | drop maps of the routed block from the sign-off command's static analysis, in `build/ocb/` |
| `make check-model` | the Liberty models against the block's own extracted analysis, port by port; `make check-model-selftest` damages a model |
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
