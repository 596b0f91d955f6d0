include = "signoff/ocb.limits.toml"
design = "design.json"

[files]
synth = "build/ocb/synth.v"
odb = "build/ocb/final.odb"
gds = "build/ocb/final.gds"

# memories
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["macros/fakeram7_128x64.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/ocb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ocb_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are replaced by scan flops at the floorplan and the chains are stitched after global placement"

# fields that the Interface document leaves free
[[allow]]
what = "constant_output"
names = ["ck_rsp_data[16]", "ck_rsp_data[17]", "ck_rsp_data[18]", "ck_rsp_data[19]", "ck_rsp_data[20]", "ck_rsp_data[21]", "ck_rsp_data[22]", "ck_rsp_data[23]", "ck_rsp_data[24]", "ck_rsp_data[25]", "ck_rsp_data[26]"]
reason = "bits 26:16 of every ck_ response carry no field and are sent as zero"

[[allow]]
what = "constant_output"
names = ["ck_rsp_data[30]", "ck_rsp_data[31]"]
reason = "the response types are 1 to 3, so the two upper bits of the type field are always zero"

[[allow]]
what = "unread_input"
names = ["ck_req_data[16]", "ck_req_data[17]", "ck_req_data[18]", "ck_req_data[19]", "ck_req_data[20]", "ck_req_data[21]", "ck_req_data[22]", "ck_req_data[23]", "ck_req_data[24]", "ck_req_data[25]", "ck_req_data[26]", "ck_req_data[27]"]
reason = "bits 27:16 of a ck_ request carry no field and are ignored"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["*fifo.wr_gray", "*fifo.rd_gray", "*outbound_fifo.wr_binary[4]", "*outbound_fifo.rd_binary[4]", "*inbound_fifo.wr_binary[3]", "*inbound_fifo.rd_binary[3]"]
stages = 3
reason = "Gray pointers of the outbound and inbound asynchronous FIFOs, each into a three-stage ocb_sync. The top Gray bit equals the top bit of the binary pointer (bit 4 in the 16-entry outbound FIFO, bit 3 in the 8-entry inbound one), and synthesis keeps one register for both."

[[crossing]]
scheme = "qualified"
from = ["*fifo.storage"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows full"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "io_rst_n"]
modes = ["func"]
stages = 3
reason = "outside reset pins, each into the three-stage ocb_reset_sync of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage", "u_io_reset.stage", "u_core_reset_to_io.stage", "u_io_reset_to_core.stage"]
stages = 3
reason = "synchronized core_rst and io_rst, each carried into the other domain and back by three-stage ocb_sync chains"

# static drop
# The supplies are fed over every M9 strap of the block, which stands for the
# chip grid above it. The drop of the chip grid itself is not counted.
[power]
workload = "test=workload"

# hand-off views of release 1.3, committed by make views-release
[[rebuilt]]
committed = "views/ocb.lef"
built = "build/ocb/views/ocb.lef"

[[rebuilt]]
committed = "views/ocb_slow.lib"
built = "build/ocb/views/ocb_slow.lib"

[[rebuilt]]
committed = "views/ocb_fast.lib"
built = "build/ocb/views/ocb_fast.lib"

[[rebuilt]]
committed = "views/ocb_func_slow.sdc"
built = "build/ocb/views/ocb_func_slow.sdc"

[[rebuilt]]
committed = "views/ocb_func_fast.sdc"
built = "build/ocb/views/ocb_func_fast.sdc"

[[rebuilt]]
committed = "views/ocb_shift_slow.sdc"
built = "build/ocb/views/ocb_shift_slow.sdc"

[[rebuilt]]
committed = "views/ocb_shift_fast.sdc"
built = "build/ocb/views/ocb_shift_fast.sdc"

# faults of the project's own checks
# Each build damages the copy's database in place. The commands run make
# with -o on that database, so that the copy's make does not remake it from
# the flow's stages.
[[fault]]
name = "clock_gate_far"
build = "CHECK_DB=build/ocb/final.odb OUTPUT_DB=build/ocb/final.odb openroad -exit -no_init -threads 1 tests/faults/clock_gate_far.tcl"
command = "make -o build/ocb/final.odb NUM_CORES=1 check-clock-report-slow-func"
says = "from the core_clk pin, above 20 um"
needs = ["build/ocb/views/ocb_slow.spef"]

[[fault]]
name = "hold_region_ungated"
build = "CHECK_DB=build/ocb/final.odb OUTPUT_DB=build/ocb/final.odb openroad -exit -no_init -threads 1 tests/faults/hold_region_ungated.tcl"
command = "make -o build/ocb/final.odb NUM_CORES=1 check-gated-share"
says = "below 90%"

[[fault]]
name = "slvt_queue_manager"
build = "CHECK_DB=build/ocb/final.odb OUTPUT_DB=build/ocb/final.odb openroad -exit -no_init -threads 1 tests/faults/slvt_queue_manager.tcl"
command = "make -o build/ocb/final.odb NUM_CORES=1 check-slvt-share"
says = "FAIL SLVT share"

[[fault]]
name = "scan_chain_cut"
build = "CHECK_DB=build/ocb/final.odb OUTPUT_DB=build/ocb/final.odb openroad -exit -no_init -threads 1 tests/faults/scan_chain_cut.tcl"
command = "make -o build/ocb/final.odb NUM_CORES=1 check-scan-shift"
says = "FAIL chain 11: the pattern driven into scan_in[11] never appears at scan_out[11]"

[[fault]]
name = "rp_valid_unknown"
build = "CHECK_DB=build/ocb/final.odb OUTPUT_DB=build/ocb/final.odb openroad -exit -no_init -threads 1 tests/faults/rp_valid_unknown.tcl"
command = "make -o build/ocb/final.odb NUM_CORES=1 check-four-state"
says = "FAIL four_state: a control output is unknown in 300 cycles after reset"

[[fault]]
name = "log_macro_turned"
build = "CHECK_DB=build/ocb/place.odb OUTPUT_DB=build/ocb/place.odb openroad -exit -no_init -threads 1 tests/faults/log_macro_turned.tcl"
command = "make -o build/ocb/place.odb NUM_CORES=1 check-floorplan"
says = "FAIL  u_replay_log/u_data_low/u_macro and u_replay_log/u_data_high/u_macro face their channel"
needs = ["build/ocb/place.odb", "build/ocb/floorplan.odb"]

# The reference is removed first: with the damaged model held old by -o,
# make would otherwise keep a reference that an earlier block left behind.
[[fault]]
name = "model_setup_shifted"
build = "tclsh tests/cases/model_damage.tcl build/ocb/views/ocb_slow.lib build/ocb/views/ocb_slow.lib shift"
command = "rm -f build/ocb/checks/model/reference_slow.txt && make -o build/ocb/views/ocb_slow.lib NUM_CORES=1 check-model-slow"
says = "FAIL setup ob_valid core_clk rise"
needs = ["build/ocb/views/ocb_slow.lib", "build/ocb/views/ocb_slow.spef", "build/ocb/final.odb"]

# The base-layer check compares the block's GDS with its copy among the
# views, in which the hold gate has been moved by one site.
[[fault]]
name = "base_cell_moved"
build = "${PYTHON_EXE:-python3} tests/faults/base_cell_moved.py build/ocb/views/ocb.gds build/ocb/views/ocb.gds"
command = "make -o build/ocb/final.gds -o build/ocb/views/ocb.gds check-base-layers BASE_LAYERS_REFERENCE=build/ocb/final.gds BASE_LAYERS_GDS=build/ocb/views/ocb.gds"
says = "FAIL base layers: well 1/0"
needs = ["build/ocb/final.gds", "build/ocb/views/ocb.gds"]
