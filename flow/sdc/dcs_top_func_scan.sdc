# dcs_top functional mode: scan ports
# Read after dcs_top_func.sdc by sign-off, flat timing, the flat-timed ECO
# stage (flow/scripts/top_flat.tcl) and the hand-off. The flow's other
# stages read dcs_top_func.sdc alone, so they keep these paths timed at the
# port budget and still repair them.

# No path to scan_out is timed in functional mode. The ports carry data only
# in shift mode, where dcs_top_shift.sdc times them at 100 MHz. In
# functional mode scan_en is 0, the RTL drives every scan_out low, and
# doc/interface.rst ("Test ports") defines no value on them, so that no
# receiver may sample them; inside the block they drive nothing. The output
# delays of dcs_top_func.sdc stay, so that every port keeps a budget.
set_false_path -to [get_ports {scan_out[*]}]

# No path from scan_in is timed in functional mode. Each scan input reaches
# only the SI pin of the first scan flop of its chain, and in functional
# mode scan_en, and with it every scan flop's SE, is 0, so that each flop
# takes D and no register takes a scan input. The Liberty's setup and hold
# arcs on SI carry no condition on SE, so the timer checks them anyway.
# scripts/flat_timing.tcl proves the premise on the final netlists in
# functional mode: every endpoint that a scan input reaches is an SI pin
# whose flop has SE at constant 0, and it fails otherwise. Shift mode
# (dcs_top_shift.sdc) times the scan inputs at 100 MHz. The input delays of
# dcs_top_func.sdc stay, so that every port keeps a budget.
set_false_path -from [get_ports {scan_in[*]}]
