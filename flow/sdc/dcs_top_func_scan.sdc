# dcs_top functional mode: scan outputs
# Read after dcs_top_func.sdc by sign-off, flat timing and the hand-off.
# The flow's stages read dcs_top_func.sdc alone, so they keep these paths
# timed at the port budget and still repair them.

# No path to scan_out is timed in functional mode. The ports carry data only
# in shift mode, where dcs_top_shift.sdc times them at 100 MHz. In
# functional mode scan_en is 0, the RTL drives every scan_out low, and
# doc/interface.rst ("Test ports") defines no value on them, so that no
# receiver may sample them; inside the block they drive nothing. The output
# delays of dcs_top_func.sdc stay, so that every port keeps a budget.
set_false_path -to [get_ports {scan_out[*]}]
