# Plecotus-DCS top
include = "signoff/dcs_top.limits.toml"
design = "designs/dcs_top.json"

[files]
synth = "build/dcs_top/1_synth.v"
odb = "build/dcs_top/6_final.odb"
gds = "build/dcs_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/dcs_top_func.sdc"]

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

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift mode every synchronizer flop takes its scan input, so the reset pins reach no flop"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["req_toggle", "port_reset_n"]
reason = "request toggle and synchronized port reset, each into a dcs_sync on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["ack_toggle", "core_cut", "port_reset_echo_n"]
reason = "acknowledge toggle, core reset window and port reset echo, each into a dcs_sync on clk_reg"

[[crossing]]
scheme = "qualified"
from = ["hold_we", "hold_addr", "hold_wdata"]
reason = "held in clk_reg registers while the request toggle crosses, read only after the synchronized toggle has moved"

[[crossing]]
scheme = "qualified"
from = ["core_rdata"]
reason = "held in a clk_core register while the acknowledge toggle crosses, read only after the synchronized toggle has moved"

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
