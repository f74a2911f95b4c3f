# Plecotus-DCS

Plecotus-DCS is the DPD capture sequencer of a 64-transmitter radio unit, built
on ASAP7 under the fab's approved cell list at 1.06 GHz. Eight partitions
(`dcs_part`) each capture 1,024 observation samples with four reference streams
and reduce them to a delay, four crosstalk coefficients and a residual energy.
The top (`dcs_top`) holds the capture scheduler, one shared Cholesky solver and
the register port. The specification is `doc/plan.rst`, the port and register
behavior `doc/interface.rst`.

No layout picture exists yet: neither level has been synthesized or placed.

## Status

The design is not signed off. This checkout holds the specification, the
review table, the fixed-point model with its test cases, the cell-list script
and its check, and the full-size RTL of both levels. The partition RTL matched
the model bit-exactly on all ten cases in a partition-level run, which is not
committed. The top-level testbench, synthesis and `signoff run --only
lock,design,bench` have not been run at either level.

| Target | Required | Measured | Source |
|---|---|---|---|
| branch cycles at 3 MAC units | 29,000 | 28,990 planned (model budget, not RTL) | `model/cycles.py`, commit of this README |
| partition cells | about 25,000 | about 49,600 (rough Yosys count, not the flow's) | commit 0b23d96 |
| top cells | about 16,000 | about 21,100 (rough Yosys count) | commit 0b23d96 |
| placed WNS at SS | -47 ps or better | not placed | |
| SLVT share | 28% | not measured | |

Open: full RTL, testbench runs, synthesis and cell count at MAC_UNITS 2 to 4,
floorplan, power grid, scan, placement, early sign-off, mutants.

## Tools

The project needs the installed OpenROAD, OpenROAD-flow-scripts, Yosys,
Verilator, Python 3 with numpy and pytest, and the machine's `signoff` command,
which is the project's sign-off. Only SIGNOFF PASS counts as signed off.

## Test command

    bash scripts/ci_test.sh

It runs the model checks, the cycle budget, the cell-list script, the cell check
on a deliberately bad netlist (which must fail), the lock comparison and the
validation of the locked limits. It does not yet run the bench, the flow or
the early sign-off yet.
