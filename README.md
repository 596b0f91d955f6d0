# mieres-ocb

`ocb` is the I/O output-commit buffer of a checkpointing fault-tolerant server
chipset, one copy per root-port group. It holds every posted write and doorbell
bound for a device until the checkpoint epoch that produced it has committed,
and it logs the root complex's inbound DMA writes so that they can be replayed
to the memory fabric after a rollback. It is one flat block in ASAP7 with three
asynchronous clocks (core_clk 1.0 GHz, io_clk 800 MHz, fab_clk 1.2 GHz), four
regional clock gates on core_clk and eight SRAM macros. The design is described
in the Specification and the Interface documents under `doc/`.

![routed block, second routed run](runs/route.png)

**Status: not signed off.** The full design (8 queues, 98,792 cells after
synthesis, 125,787 cells routed) has been built by `make signoff` from a clean
checkout of commit 4134987 (runs/third_route.rst, picture from the run of
95e0995 in runs/second_route.rst). Routing, DRC, LVS, equivalence, the
gate-level bench, the static drop (2.68%) and the insertion limit (344.5 ps)
pass. Setup misses by 4.3 ps at SS and hold by 19.6 ps at FF, core_clk skew
is 102.2 ps, one router marker and one scan chain ending on a synchronizer
stage remain, and the ECO stage that would repair the last misses does not
yet route to a clean block. Every open item stands in `signoff/pending`.

RTL freeze: commit fedc75f. The outline is fixed there: die 298.134 by
150.120 µm, core 295.974 by 147.96 µm (43,792 µm²). The run of 95e0995 still
derived the outline from the synthesized area (die 299.97 by 151.2 µm, within
the frozen area goal); later commits use the frozen size. An RTL change after
freeze needs a reason from a report, a review or a failing test.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Accepted beats per core cycle (workload) | 100% | 100% | bench `+test=workload`, sign-off bench of 95e0995 |
| Released beats per io_clk cycle (workload) | 100% | 100% | bench `+test=workload`, sign-off bench of 95e0995 |
| Commit to first released beat | 7 core cycles | 6 | bench `+test=workload` |
| Setup slack at SS, routed, both modes | 0 | func: core_clk -4.3 ps (4 endpoints), io_clk +173.1 ps, fab_clk +10.6 ps (open) | signoff slack, 4134987 |
| Hold slack, routed, both modes | 0 | -19.6 ps at FF, 85 endpoints, most at macro inputs (open) | signoff slack, 4134987 |
| Insertion delay, each clock, at SS | 350 ps | core_clk 344.5 ps (366.5 ps in 95e0995), fab_clk 301.9 ps, io_clk 240.2 ps (95e0995) | `make check-clock-report` |
| Skew per clock across regions | 80 ps | core_clk 102.2 ps at SS, 80.6 ps at FF (open, 4134987); fab_clk 23.2 ps, io_clk 49.7 ps (95e0995) | `make check-clock-report` |
| Regional gates near the root | about 20 µm | 2.1 to 4.8 µm | `make check-clock-report`, 95e0995 |
| core_clk flops behind a regional gate | 90% | 95.5% (11,382 of 11,916) | `make check-gated-share`, 95e0995 |
| SLVT share of cells | 28% | 18.3% | `make check-slvt-share`, 4134987 |
| Static IR drop per rail | 3% | 2.68% (estimate: SRAM power from the specification's figures); 3.15% in 95e0995 | signoff ir, 4134987 |
| DRC, LVS | none | signoff drc and lvs pass; 1 router marker in 4134987, 0 in 95e0995 (LVS traces metal to the cells' pins; ASAP7 has no LVS deck) | signoff, 95e0995 |
| Scan shift, all 16 chains, final netlist | every chain | passes | `make check-scan-shift`, 95e0995 |
| Control outputs known after reset (Icarus, final netlist) | every cycle | passes | `make check-four-state`, 95e0995 |
| Timing models against the block's STA | 1% or 0.5 ps | 23 of 7,198 arcs a corner over, up to 8.98 ps (open) | `make check-model`, 95e0995 |
| Mutants and coverage | the specification's | pass | signoff mutants and coverage, 95e0995 |

Figures that rest on the SRAMs' typical-only timing views are estimates.
The hand-off views (`make views`) are built but not yet committed, since the
block is not signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the sources, bench, coverage and mutants, placement through global placement, the early sign-off of constraints and taps, and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/ocb/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | clock trunk, global route, the last repair on the routed block, fill and GDS |
| `make views` | hand-off views in `build/ocb/views/`: GDS, LEF abstract, netlist, SS and FF Liberty models and SPEF, SDC of both modes |
| `make signoff` | the whole flow, then `signoff run signoff/ocb.toml` and the project's own checks (`make own-checks`); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make own-checks` | scan shift through every chain, four-state reset simulation, trunk report, gated-flop and SLVT shares; `make own-checks-selftest` runs each on a broken input |
| `make ir-estimate` | static drop of a placed database from a power estimate, with drop maps; `make ir-estimate-selftest` feeds it a grid fed through the band alone |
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
