# mieres-ocb

`ocb` is the I/O output-commit buffer of a checkpointing fault-tolerant server
chipset, one copy per root-port group. It holds every posted write and doorbell
bound for a device until the checkpoint epoch that produced it has committed,
and it logs the root complex's inbound DMA writes so that they can be replayed
to the memory fabric after a rollback. It is one flat block in ASAP7 with three
asynchronous clocks (core_clk 1.0 GHz, io_clk 800 MHz, fab_clk 1.2 GHz), four
regional clock gates on core_clk and eight SRAM macros. The design is described
in the Specification and the Interface documents under `doc/`.

![floorplan of release 1.6: SRAMs by use, fabric band, the four core_clk regions by their registers, trunk and gates](runs/floorplan.png)

The routed wires are in `runs/route.png` and the clock trees by region in
`runs/clock.png`, all three drawn from the block of release 1.6
(`scripts/layout_picture.py` and `scripts/block_picture.py`).

**Release 1.6 is signed off.** Its release run, `make signoff NUM_CORES=12
SIGNOFF_FLAGS=--release` from an empty build in a clean checkout of
c656022, rebuilt the whole flow and ended in SIGNOFF PASS (31 passed,
record 25 of 25), and the own checks of the same `make signoff` in 0 of 8
failed (runs/release-1.6.rst).
One listed miss of the project's own floorplan check stands in
`signoff/pending`, the starting utilization of 57.8% in the frozen outline.

The RTL freeze of release 1.6 is commit 6e6682c, in the outline fixed at
the first freeze (fedc75f): die 298.134 by 150.120 µm, core 295.974 by
147.96 µm (43,792 µm²). An RTL change after freeze needs a reason from a
report, a review or a failing test. The outbound FIFO has 16 entries, so
the io_clk rate holds with the buffer full for packets of one beat up to one
in three, and while the buffer fills at one in eight (Design review, G1).
The arbiter marks a queue that it passes over while the queue waits for its
head (G2), and the ten core scan chains hold 1,441 flip-flops each (G3).
The trunk is routed at the minimum width with double spacing on M4 to M7
(Specification, Trunk routing rule), but for the ingress and hold branches
(open items).

## Targets

Figures are from the block of release 1.6, built and judged by its release
run (runs/release-1.6.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Accepted beats per core cycle (workload) | 100% | 100% | sign-off bench, `+test=workload` |
| Released beats per io_clk cycle (workload) | 100% | 100% | sign-off bench, `+test=workload` |
| Released beats per io_clk cycle, buffer full, one packet in eight of one beat | 100% | 100% | sign-off bench, `+test=full_buffer` |
| Commit to first released beat | 7 core cycles | 6 | sign-off bench, `+test=workload` |
| Setup slack, routed, both modes | 0 | func: +2.4 ps at SS (`committed_epoch[5]` to the replay log's intake register), +162.2 ps at TT, +216.7 ps at FF; shift: +223.2 ps at SS; TNS 0 | signoff slack |
| Hold slack, routed, both modes | 0 | +6.1 ps at FF (a hold bank's staging register to its macro's write data), +13.7 ps at TT, +16.0 ps at SS, the same in each mode; TNS 0 | signoff slack |
| Insertion delay, each clock, at SS | 350 ps | core_clk 342.4 ps, io_clk 306.5 ps, fab_clk 304.7 ps | `make check-clock-report` |
| Skew per clock across regions, SS / FF | 80 ps | core_clk 61.2 / 47.0 ps, io_clk 52.0 / 32.5 ps, fab_clk 24.8 / 16.0 ps | `make check-clock-report` |
| Regional gates near the root | about 20 µm | 2.1 to 4.8 µm | `make check-clock-report` |
| core_clk flops behind a regional gate | 90% | 96.3% (13,867 of 14,404) | `make check-gated-share` |
| SLVT share of cells | 28% | 20.5% (31,025 of 151,617) | `make check-slvt-share` |
| Clock slew at TT | 60 ps | 53.4 ps worst clock pin | signoff clocks |
| Static IR drop per rail | 3% | VDD 1.90%, VSS 2.21% at 148.5 mW (estimate: SRAM power from the specification's figures) | signoff ir |
| Starting utilization in the frozen outline | 52% | 57.8%, open (`signoff/pending`) | `make check-floorplan` |
| DRC, LVS | none | pass, 0 router markers (ASAP7 has no LVS deck: metal is traced to the cells' pins); the kit's M4 to M7 width rules on the whole die: 0 markers | signoff drc, lvs; the flow's deck by hand |
| Trunk rule spacing | the rule's, on M4 to M7 | 0 places closer, 29 nets; the ingress and hold branches carry no rule (open items) | `make check-trunk-spacing` |
| Spare cells within reach | about 30 µm to each kind | 1,368 spares in 72 clusters, every placed cell within 29.2 µm of each kind | `make check-spares` |
| Scan shift, all 16 chains, final netlist | every chain | passes | `make check-scan-shift` |
| Control outputs known after reset (Icarus, final netlist) | every cycle | passes | `make check-four-state` |
| Timing models against the block's STA | 1% or 0.5 ps | pass: 7,198 arcs at SS and at FF, largest difference 1.02 ps of 384.1 ps at SS and 0.95 ps of 239.2 ps at FF (`fab_out[356]`) | `make check-model` |
| Mutants and coverage | the specification's | pass; seven survivors, five of them proved equivalent (`make mutant-proofs`), 91 and 110 open | signoff mutants, coverage |

Figures that rest on the SRAMs' typical-only timing views are estimates.
Sign-off's drc check runs the kit's deck on a sample of 10 µm windows of
this die. The kit's width rules of M4 to M7 (W.1, W.2, W.3 and W.5), taken
from the flow's deck at run time, were also run by hand on the whole GDS of
release 1.6 and found no marker. The kit's other rules were not run on the
whole die.

The hand-off text views of release 1.6 (LEF, Liberty at SS and FF, SDC of
both modes at each corner) are committed in `views/` by `make
views-release`, and sign-off compares them with those just built
(`[[rebuilt]]`). Each interface's port budgets count from a register of its
own unit (Integration notes). In the mutant check of the release run
seven mutants survive (1, 25, 30, 91, 104, 105 and 110). `make mutant-proofs` proves five of them equivalent at
their unit's ports (runs/mutant_proofs.rst): the reset value of
`ocb_hold_bank`'s staging flag, its local reset copy, the missing reset of
`ocb_checkpoint`'s watermark flags, the chained refill pick and the queue
manager's active flag. Mutants 91 and 110 are open (below). The bench also runs at
`NUM_QUEUES` 24 (`make check-bench-queues`) and over seeds 1 to 10 at 8 and
24 (`make check-rate-seeds`), both in CI.

## Open items

- Mutants 91 (`u_ingress.candidate_absent` stuck at 1) and 110
  (`u_queue_mgr.heads_cached` inverted), and a copy without the two-beat
  read priority, survive every test since the outbound FIFO has 16 entries:
  the rates hold without those rules (runs/release-1.5.rst).
- The ten core scan chains hold 1,441 flip-flops each, against the plan's
  about 1,000, because the scan ports fix their number (Design review, G3).
  A full load takes 14.4 µs at 100 MHz.
- Writes waiting inside the inbound FIFO are decided only at its core end
  (Design review, E6). If the log stays full while `rp_` stalls for 128
  commits or more, such a write can be decided too late.
- `+test=epochs` still sends one packet 128 epochs from the committed epoch,
  which the Interface excludes. It is kept because it covers the mutant of
  R42.
- The starting utilization is 57.8% in the outline frozen at the first
  freeze, against 52% within a point (`signoff/pending`). For 52% this
  netlist needs 48,642 µm² of core against the frozen 43,792. The block
  meets timing and routes in that outline.
- Hold at FF has 6.1 ps of margin on the worst path, from a hold bank's
  staging register to its macro, after the 10 ps hold uncertainty, and
  setup at SS has 2.4 ps, from the committed epoch to the replay log's
  intake register.
- Hold at the top rests on the integrator's port drivers, since the input
  ports' minimum delay is zero (Integration notes).
- The trunk's coupling is not analysed, since the flow has no crosstalk
  analysis. `make check-trunk-spacing` shows that the rule's spacing holds.
- The trunk rule misses the ingress and hold branches of release 1.6. The
  clock stage placed the balance buffers in front of those two gates inside
  the gates' hierarchy (`u_gate_ingress/balance_34139`,
  `u_gate_hold/balance_44140`), and the stage's walk from the clock pin
  matches trunk cells by a pattern that takes only top-level names, so it
  stopped there. `ingress_clk` (85.0 µm) and `hold_clk` (125.2 µm, 67.5 µm
  of it on M7) are routed under the default rule. The mend is in the
  pattern: the clock stage run by hand on release 1.6's placed database
  with `(\w+/)?balance_\d+` in place of `balance_\d+` marked 33 nets,
  these four among them. It needs a new layout from the clock stage on.
- Both band crossings of core_clk run on M5 (64.8 and 65.6 µm routed),
  although the flow's settings name M7 for them (Design review, R25). M5 is
  legal there, and both carry the trunk rule.
- The kit's rules other than the M4 to M7 width rules have been run only on
  sign-off's windows of the die, not on the whole die.
- The metal-only ECO stage (`make metal-eco`) has not been run on release
  1.6. It was tried with one spare inverter on the block of release 1.2
  (runs/metal_eco_trial.rst). A spare flip-flop, whose clock pin must move
  onto a leaf, and a net that needs a wider route window are untried.
- The crossing checks of `signoff/ocb_epochs.toml` and
  `signoff/ocb_trial.toml` were not run on their layouts, which build at
  commit 0ad7f26 (rows in `signoff/pending`).

## Earlier releases

| Release | Signed off by `make signoff` or `signoff run --release` at | Record | Text views |
|---|---|---|---|
| 1.5 | 448b2cf | runs/release-1.5.rst | `views/release-1.5/` |
| 1.4 | c2f0e42 | runs/release-1.4.rst | `views/release-1.4/` |
| 1.3 | aed2f22 | runs/release-1.3.rst | `views/release-1.3/` |
| 1.2 | f32c47e | runs/release-1.2.rst, runs/clean_rebuild_1.2.rst | `views/release-1.2/` |
| 1.1 | 0a737bc | runs/release-1.1.rst, runs/clean_rebuild.rst | |

The GDS of releases 1.2 to 1.5 and of the ECO that builds at 0ad7f26 have
the trunk at double width on M6 and M7, which breaks the kit's rules M6.W.3
and M7.W.3, so only release 1.6's layout is for use. Release 1.3 was first
tried as an ECO on the database of release 1.2 (runs/functional_eco.rst,
runs/release-1.3-eco.rst). That ECO's stages (`flow/epochs*.mk`,
`flow/epochs_*.tcl`, `scripts/eco_cones.py`, `eco/epochs*`,
`eco/design.json`, `signoff/ocb_epochs.toml`) and the metal-only trial's
change and configuration (`eco/trial_invert.tcl`, `signoff/ocb_trial.toml`)
stay in the tree outside the build and CI. They run at commit 0ad7f26, where
`rtl/` is release 1.2 and `make signoff` builds and signs off that ECO.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the sources, bench, coverage and mutants, the bench at `NUM_QUEUES` 24, the release and inbound rates over seeds and their self-test, the replay log at a commit's edge and its self-test, placement through global placement, the early sign-off of constraints and taps, and the floorplan check; 37 minutes on 15 cores (runs/ci_runtime.rst) |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/ocb/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | clock trunk, global route with leaf balancing, detailed route, the last repair on the routed block (leaf balancing, slew, setup and hold, a full reroute), fill and GDS |
| `make views` | hand-off views in `build/ocb/views/`: GDS, LEF abstract, netlist, SS and FF Liberty models and SPEF, SDC of both modes at SS and FF, written by the timer from the final database with each interface's budgets counted from a register of its own unit; `make views-release` copies the text views into `views/`; `make picture` draws `build/ocb/route.png` |
| `make floorplan-picture`, `make clock-picture` | `build/ocb/floorplan.png` (macros by use, fabric band, port groups, the four core_clk regions by their registers, trunk and gates) and `build/ocb/clock.png` (routed clock wires by region, io_clk and fab_clk), both drawn from the final database; copies are in `runs/` |
| `make signoff` | the whole flow, then `signoff run signoff/ocb.toml` and the project's own checks (`make own-checks`); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make own-checks` | scan shift through every chain, four-state reset simulation, trunk report, gated-flop and SLVT shares, spare cells by region and kind with their reach, timing models, the trunk rule's spacing; `make own-checks-selftest` runs each on a broken input |
| `make mutant-proofs` | equivalence proofs of five mutants that survived sign-off's mutant check, four of them since release 1.1, each followed by a check on a copy that is not equivalent (about five minutes) |
| `make ir-estimate` | static drop of a placed database from a power estimate, with drop maps; `make ir-estimate-selftest` feeds it a grid fed through the band alone |
| `make drop-maps` | drop maps of the routed block from the sign-off command's static analysis, in `build/ocb/` |
| `make check-trunk-spacing` | every shape near a trunk net on M4 to M7 against the trunk rule's spacing, from the final DEF; `make check-trunk-spacing-selftest` tightens the rule in a copy |
| `make check-model` | the Liberty models against the block's own extracted analysis, port by port; `make check-model-selftest` damages a model |
| `make check-bench-queues` | every bench run of `design.json`, built by Verilator with sign-off's options but unoptimized, on a generated copy of the RTL, model and bench in `build/ocb/` with `NUM_QUEUES` set to `BENCH_QUEUES` (24 unless given, 8 for the default); `make check-bench-queues-selftest` runs it on a copy that drops bit 4 of `dv_queue` |
| `make check-rate-seeds` | `+test=full_buffer`, `+test=io_rate` and `+test=inbound_rate` with `+seed=1` to `+seed=10` (`RATE_SEEDS`) at `NUM_QUEUES` 8 and 24, on the generated copies of `scripts/bench_queues`: the pause with the buffer full, the settled release rates at one packet in eight and in two of one beat within 1% of the Specification's figures, the round-robin order among backlogged queues, the io_clk rate at one packet in three with the buffer full and at one in eight in 16 windows while it fills, and `ib_` at the io_clk rate; `make check-rate-seeds-selftest` runs it on three damaged copies (an outbound FIFO of 8 entries, an inbound port whose ready waits for an empty port, an arbiter without the pass-over mask at 24 queues) and passes when each fails |
| `make check-log-commit-edge` | a bench of the replay log alone at its ports (`tb/ocb_replay_log_tb.sv`, Verilator): an inbound write handed over from three cycles before to three after the edge that takes its epoch out of the dropped set, by a commit and by a rollback, is replayed before the edge and logged from it on; `make check-log-commit-edge-selftest` runs it on a copy whose intake reads the set as it stood before the commit, and passes when the bench fails |
| `make model` | the Murphi models of the protocol: messages, queue-manager pipeline, and serial epochs on each link with a run of the replaced rule that must fail (outside CI, about seven minutes) |
| `make metal-eco ECO_CHANGE=eco/NAME.tcl` | a metal-only change on the routed block: the change file connects spare cells, only the changed nets are routed, and `build/metal_eco/` gets the database, DEF, GDS, SPEF and a timing report; `signoff/ocb_trial.toml` signs off the trial change |
| `make check-base-layers` | the layers below the first routing metal of two GDS files (`BASE_LAYERS_REFERENCE`, `BASE_LAYERS_GDS`) are equal shape for shape; `make metal-eco` runs it on the release and the change |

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
| `formal/` | Murphi models of the message protocol, the queue-manager pipeline and serial epochs, and the mutant proofs |
| `constraints/` | SDC for the modes func and shift, and the flow's SDC |
| `flow/` | synthesis settings and the Tcl stages of the flow |
| `scripts/` | the floorplan and scan check that CI runs, and the project's own sign-off checks |
| `signoff/` | the sign-off configuration and its locked limits |
| `doc/` | specification, interface, design review, integration notes, protocol models |
| `runs/` | the run table, run records, and the layout, floorplan and clock pictures |
| `eco/` | the ECO of release 1.3 on release 1.2 (patch, design file, netlist lists) and the metal-only trial change; the ECO runs at commit 0ad7f26 |
| `tests/cases/` | test inputs written for the project |
