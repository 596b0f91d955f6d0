include = "signoff/ocb.limits.toml"
design = "design.json"

# The trial change of the metal-only ECO stage (eco/trial_invert.tcl) on
# the released block. It inverts dv_data[0] and has no RTL patch, so the
# bench, equivalence and the netlist freeze are expected to fail on it.
[files]
synth = "build/ocb/synth.v"
odb = "build/metal_eco/ocb.odb"
gds = "build/metal_eco/ocb.gds"

# Every cell, fill included, stays where the released block has it.
[frozen]
start = "build/ocb/final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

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
from = ["*fifo.wr_gray", "*fifo.rd_gray", "*fifo.wr_binary[3]", "*fifo.rd_binary[3]"]
stages = 3
reason = "Gray pointers of the outbound and inbound asynchronous FIFOs, each into a three-stage ocb_sync. The top Gray bit equals bit 3 of the binary pointer, and synthesis keeps one register for both."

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
