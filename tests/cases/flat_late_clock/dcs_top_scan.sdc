# Functional-mode scan outputs of the stub top: it has none, so no exception
# is read (flow/sdc/dcs_top_func_scan.sdc names ports that the stub lacks).
