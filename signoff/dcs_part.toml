# Plecotus-DCS partition
include = "signoff/dcs_part.limits.toml"
design = "designs/dcs_part.json"

[files]
synth = "build/dcs_part/1_synth.v"
odb = "build/dcs_part/6_final.odb"
gds = "build/dcs_part/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/dcs_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/dcs_part_shift.sdc"]

# SRAMs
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

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# Registers that synthesis merged or dropped
# The rtl check paired none of these by name. They are merged, not retimed,
# and are listed so that what they feed is compared over the random runs.
[[retimed]]
registers = ["ctl_done", "delay[26]", "delay[27]", "delay[28]", "delay[29]", "delay[30]", "delay[31]",
             "rs_mag_i[23]", "rs_mag_i[24]", "rs_mag_q[23]", "rs_mag_q[24]",
             "u_macarray.g_unit[*].u_cmac.add_i[34]", "u_macarray.g_unit[*].u_cmac.add_i[35]",
             "u_macarray.g_unit[*].u_cmac.add_i[36]", "u_macarray.g_unit[*].u_cmac.add_i[37]",
             "u_macarray.g_unit[*].u_cmac.add_i[38]", "u_macarray.g_unit[*].u_cmac.add_i[39]",
             "u_macarray.g_unit[*].u_cmac.add_q[34]", "u_macarray.g_unit[*].u_cmac.add_q[35]",
             "u_macarray.g_unit[*].u_cmac.add_q[36]", "u_macarray.g_unit[*].u_cmac.add_q[37]",
             "u_macarray.g_unit[*].u_cmac.add_q[38]", "u_macarray.g_unit[*].u_cmac.add_q[39]",
             "u_macarray.g_unit[*].u_cmac.rr_hi[24]", "u_macarray.g_unit[*].u_cmac.ir_hi[24]",
             "g_ref[2].u_port.adv_t", "g_ref[3].u_port.adv_t",
             "g_ref[0].u_port.ram_we", "g_ref[1].u_port.ram_we", "g_ref[2].u_port.ram_we",
             "u_passctl.word_index[0]", "u_passctl.word_index_early[0]",
             "u_macarray.dl[4][0]", "u_macarray.dl[5][0]", "u_macarray.dl[5][1]",
             "u_residual.wait_unit"]
reason = "synthesis merges registers with the same clock, reset and next state (ctl_done with u_results.flip, ram_we and adv_t across the reference streams, the sign copies in delay, rs_mag, add_i, add_q, rr_hi and ir_hi), drops descriptor and word-index bits whose readers it simplifies, and names the wait_unit chain by flat bit position, so the check finds no partner for these by name"

# Port budgets, functional mode
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.490]

[[timing.port]]
name = ["obs_*", "rst_n", "ctl_trig", "ctl_branch", "ctl_nbr", "sol_gnt", "sol_rdata", "sol_rvalid",
        "sol_err", "res_rd", "res_addr", "scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["ctl_busy", "ctl_done", "sol_req", "sol_wdata", "sol_wvalid", "res_rdata", "res_rvalid", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.470]

# Port budgets, shift mode
[[timing.port]]
name = ["ref_*", "obs_*", "rst_n", "ctl_trig", "ctl_branch", "ctl_nbr", "sol_gnt", "sol_rdata",
        "sol_rvalid", "sol_err", "res_rd", "res_addr", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ctl_busy", "ctl_done", "sol_req", "sol_wdata", "sol_wvalid", "res_rdata", "res_rvalid", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# Structure
[[allow]]
what = "unread_input"
names = ["sol_rdata[33]", "sol_rdata[34]", "sol_rdata[35]", "sol_rdata[36]", "sol_rdata[37]", "sol_rdata[38]", "sol_rdata[39]",
         "sol_rdata[40]", "sol_rdata[41]", "sol_rdata[42]", "sol_rdata[43]", "sol_rdata[44]", "sol_rdata[45]", "sol_rdata[46]",
         "sol_rdata[47]", "sol_rdata[48]", "sol_rdata[49]", "sol_rdata[50]", "sol_rdata[51]", "sol_rdata[52]", "sol_rdata[53]",
         "sol_rdata[54]", "sol_rdata[55]", "sol_rdata[56]", "sol_rdata[57]", "sol_rdata[58]", "sol_rdata[59]", "sol_rdata[60]",
         "sol_rdata[61]", "sol_rdata[62]", "sol_rdata[63]"]
reason = "a solver word carries one coefficient (16-bit I and Q) in bits 31 to 0 and its saturation flag in bit 32; the upper bits of the 64-bit bus are zero and unread"
