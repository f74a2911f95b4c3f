# Plecotus-DCS top
include = ["signoff/dcs_top.limits.toml", "signoff/dcs_top.sources.toml"]
design = "designs/dcs_top.json"
# The flat top holds eight partitions of 84,000 cells each, and its DRC deck
# runs over 593 windows of it, so every tool's time-out is tripled.
patience = 3

[files]
synth = "build/dcs_top/1_synth.v"
odb = "build/dcs_top/6_final.odb"
gds = "build/dcs_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/dcs_top_func.sdc", "flow/sdc/dcs_top_func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/dcs_top_shift.sdc"]

# Hardened partition, with one timing view a corner
[[macro]]
name = "dcs_part"
lef = "build/dcs_part/dcs_part.lef"
gds = "build/dcs_part/6_final.gds"
lib = { slow = "build/dcs_part/dcs_part_slow.lib", typical = "build/dcs_part/dcs_part_typical.lib", fast = "build/dcs_part/dcs_part_fast.lib" }

# SRAMs inside the partition
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["models/fakeram7_128x64.sv"]

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset pin feeds only the D input of a two-flop synchronizer in its own domain"

# Scan inputs in functional mode
# dcs_top_func_scan.sdc times no path from scan_in there, which makes them
# asynchronous inputs to this check. They carry data only in shift mode.
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs, timed in shift mode only: in functional mode scan_en holds every SE at 0, so no flop takes a scan input; scripts/flat_timing.tcl checks on the final netlists that each scan input reaches only SI pins with SE at 0"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.req_toggle"]
reason = "request toggle, into a dcs_sync on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.ack_toggle", "u_regfile.core_cut"]
reason = "acknowledge toggle and core reset window, each into a dcs_sync on clk_reg"

[[crossing]]
scheme = "reset"
from = ["u_regport.u_reset_sync.q", "u_regfile.u_port_reset_sync.q"]
reason = "the synchronized port reset, into a dcs_sync on clk_core, and its echo back into a dcs_sync on clk_reg"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_we", "u_regport.hold_addr", "u_regport.hold_wdata"]
reason = "held in clk_reg registers while the request toggle crosses, read only after the synchronized toggle has moved"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.core_rdata"]
to = ["u_regport.reg_rdata"]
reason = "held in a clk_core register while the acknowledge toggle crosses, read only after the synchronized toggle has moved"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
         "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
         "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every writable field lies in bits 15 to 0 (doc/interface.rst), so the upper half of a write word is ignored"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# Scan port budgets, functional mode
[[timing.port]]
name = ["scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.470]

# Port budgets, shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ref_*", "obs_*", "reg_req", "reg_we", "reg_addr", "reg_wdata", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata", "fbrx_*", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 5.0]
