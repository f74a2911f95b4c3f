# Scan input case, functional-mode scan constraints: no path from the scan
# input is timed, on the premise that the check disproves here.
set_false_path -from [get_ports {scan_in[*]}]
