# Plecotus-DCS

Plecotus-DCS is the DPD capture sequencer of a 64-transmitter radio unit, built
on ASAP7 under the fab's approved cell list at 1.06 GHz. Eight partitions
(`dcs_part`) each capture 1,024 observation samples with four reference streams
and reduce them to a delay, four crosstalk coefficients and a residual energy.
The top (`dcs_top`) holds the capture scheduler, one shared Cholesky solver and
the register port. The specification is `doc/plan.rst`, the port and register
behavior `doc/interface.rst`.

![Routed top](runs/dcs_top_route.png)

The picture is the routed top of `runs/top-route-3.rst`, drawn from its GDS
(`make top-route-image`): the top's own wires on M2 (blue), M3 (green), M4
(orange), M5 (violet), M6 (cyan) and M7 (red, with the M7 straps), the eight
partitions as outlines. The routed partition after its ECO is in
`runs/dcs_part_route.png` (`runs/part-eco-3.rst`), the placed partition in
`runs/dcs_part_place.png` and the placed top in `runs/dcs_top_place.png`
(placement 5 of `runs/top-place-4.rst`).

## Status

The design is not signed off. The partition's figures come from its route
of commit 9f7947b's flow and the RTL of commit 3e1d5d0, repaired by the ECO
of commit 734418b and finished by the flow of commit cb12d82; the top's from
placement 7 and tree 2 (commit 734418b) routed by the flow of commit 2d1488e;
the bench figures from commit 24ee3df, unless a row names another commit.

The partition is routed to GDS with 0 router violations, and its ECO stage
(`make part-eco`), now in the chain, repairs the routed database and routes
every signal net again, with 0 violations (`runs/part-eco-3.rst`). Its full
sign-off on that database (`runs/part-signoff-4.rst`) passes 22 checks,
among them LVS, DRC, equivalence, rtl, gate-level runs, IR drop (0.31%),
clocks and electrical; three checks failed only on their stale rows in
`signoff/pending` (now removed), and size (80,585 cells against 75,000),
slack (-1.0 ps at SS on 2 endpoints) and record stay open.

The top is routed to GDS with 5,498 router violations, 4,852 of them in the
7 um west margin, where 2,576 hold buffers of the observation inputs stand
(`runs/top-route-3.rst`). Its repair on the guides' parasitics is a stage of
its own (`make top-grt`) and took the guides' setup from -5.2 ns to
-1.69 ns, but the routed setup reads -7.28 ns at SS. The top's full
sign-off on that route (`runs/top-signoff-2.rst`) ran every check but was
stopped inside DRC (306 of 593 windows) with its later checks, so it
has no verdict; each miss that it read stands in `signoff/pending`, and the
checks it did not read stand there as not read.

| Target | Required | Measured | Source |
|---|---|---|---|
| branch cycles (workload, worst branch) | 29,000 | 28,622 | bench run `test=workload,mask=85` |
| branch cycles, one receiver at 1 sample in 3 clocks | recorded | 28,622 | bench run `test=spacing` |
| branch cycles, strobe rate changed after the triggers | 29,000 | 28,630 | bench run `test=rate` |
| testbench | BENCH PASS, 12 runs at most | passes at both levels | `runs/part-signoff-4.rst`, `runs/top-signoff-2.rst` |
| line and branch coverage | 90% | partition 99.5% and 99.5%, top passes | same runs |
| mutants caught | 26 of 30, 14 of 20 control | partition 27 of 30 and 14 of 20; top passes | same runs |
| partition cells (synthesized) | 25,000 estimate, 75,000 bar | 80,585 buffers and ties aside, misses | `runs/part-signoff-4.rst` |
| top cells (synthesized) | 16,000 estimate, 48,000 bar | 35,305 | `make top-synth` |
| partition placed WNS at SS, no tree | -47 ps or better | -5.4 ps | `runs/part-route-3.rst` |
| partition setup / hold at sign-off | 0 ps | -1.0 ps at SS (2 endpoints) / +7.3 ps at FF | `runs/part-signoff-4.rst` |
| partition clock skew at sign-off | 100 ps planned | 119.0 ps; port registers within 35.8 ps | `runs/part-signoff-4.rst` |
| partition static IR drop at SS, 2 mW a SRAM | 1% share | 0.31% (1.95 mV) | `runs/part-signoff-4.rst` |
| top placed WNS at SS | -47 ps or better | -171.5 ps (placement 7), misses | `runs/top-route-2.rst` |
| top router violations | 0 | 5,498 after six passes | `runs/top-route-3.rst` |
| top static IR drop at SS, fed every 50 um on M9 | 2% share | not read: the sign-off of route 3 stopped inside DRC, before ir | `runs/top-signoff-2.rst` |
| partition outline at 53% | fixed at RTL freeze | 142.992 x 196.560 um | floorplan of commit e8d27ef |
| scan shift through every chain | pass | partition: 4 chains shift their length (final netlist of the ECO); top: 35 chains shift their length (route 3's final netlists) | `make check-scan-part check-scan-top` |
| no control output unknown after reset | pass | pass at both levels (RTL of commit 3e1d5d0) | `scripts/check_reset_x.sh` |
| flat timing, insertion 600 ps, skew 100 ps | pass | fails: func SS setup -6,446.7 ps, hold -1,192.1 ps; clk_core insertion 565.4 to 1,480.9 ps, skew 915.6 ps (route 3) | `make flat-timing` |
| SLVT share and cell list, final netlists | 28% at most, listed cells | pass: partition 0.7% (667 of 98,045), top 0% | `scripts/check_cells.py` on both `6_final.v` (route 3, ECO 3) |

Open: the top's clock tree (its registers reach 751 to 982 ps, which makes
the hold buffers of the west margin), the top's router violations and the
timing of its routed wires, the east-west demand of the middle channel (the
partition's abstract leaves the top only M7, a north-south layer, over each
partition), the partition's last picosecond and its cell count, and the
top's rtl comparison (27 registers and the 8 fbrx_trig outputs rest on 27
flops that synthesis left unnamed).

## Known weaknesses

- The stages were run with `make -o` on earlier databases, so that a
  changed script or view did not rebuild what came before: the top's route 3
  read placement 7 and tree 2, made with the partition's route-3 views, and
  its final stage and sign-off read the partition after its ECO, whose LEF is
  the same. The ECO itself ran with `flow/scripts/eco.tcl` of commit 734418b;
  the committed script names its clock split nets apart from their buffers,
  which the final stage now also does for any net, so a clean `make signoff`
  rebuilds every stage and routes the partition's ECO again.
- The partition's rtl comparison passed in sign-off 4 but found 32 cycle-0
  differences in sign-off 3 on the same kind of netlist: the unreset
  registers `u_obs_port.ram_wdata[63:48]` only load zero, synthesis ties the
  macro inputs to 0, and the RTL holds a free starting value until the first
  request. A random draw may find it again; a reset or a 48-bit register
  would remove it and needs a partition rebuild.
- The rtl check pairs 80 partition registers that synthesis merged or dropped
  (listed under `[[retimed]]` in `signoff/dcs_part.toml`) only over its random
  runs, not by proof, although its help says merged registers are handled.
- Mutant survivors that no stimulus at the top ports can show, each repeated
  with the mutant on: at the top, a stray partition read on core register
  reads (answered and ignored before the next access can be served), an
  unreset delay-line slot (wiped by the next capture or pass) and the
  residual unit's unreset active flag (energies cleared at pass 3's start);
  in the partition, an inverted SRAM clock on a macro never accessed in two
  consecutive cycles, a pass-2 field set in pass 1, bit 11 of one Q bank
  (below the bits that passes 1 and 3 read, and the imaginary part of a
  diagonal term in pass 2), three lost resets that are cleared before use, a
  drain counter that still counts 11 cycles, a flag updated outside its read
  cycle, a guard whose extra lag arrives after tracking ends, and a clock
  gate's power-only enable.
- The `uneven` run's guard that both capture origins occur was not itself
  seen to fail.
- `scripts/flat_timing.tcl` holds SE at 1 on the scan flops in shift mode
  instead of at the port, and disables the clock-gate enable checks there,
  because OpenSTA passes no clock edge through an ICG whose SE is held at 1.
- The partition's floorplan stage does not rerun on a change of
  `flow/scripts/pins.tcl`; the top's does.
- The partition's register clock arrivals spread over 130 ps, more than the
  flat skew limit of 100 ps before the top adds its own.
- The top's static IR drop is read with the supply fed at one point of each
  rail on a 50 um array on the M9 straps (`signoff/dcs_top.sources.toml`,
  generated by `scripts/ir_sources.tcl`, `make ir-sources`); the chip's
  real bumps are not known here.
- A second CUGR global route in one openroad run failed (GRT-0076), so the top's
  repair on the guides saves its database and the routing stage lays the
  guides again in a new openroad run.
- `make signoff` has not yet been run from a clean checkout in one go. The
  partition was rebuilt that way through finish (`runs/part-route-3.rst`),
  and the top's stages were run one at a time.

## RTL freeze

The RTL is frozen at commit a9e5568. After it, an RTL change needs a reason
from a report, a review or a failing test, given in its commit and in runs/.
Since the freeze, commits 4bc12af and af89b5d registered the top's partition
interfaces, for the top placement's misses (`runs/top-place-1.rst`,
`runs/top-place-2.rst`), commit 3e1d5d0 replaced two index muxes at the top
by one-hot selects (`runs/top-place-4.rst`) and held every assertion until
its reset has been seen (`runs/part-gatesim-1.rst`).
The frozen floorplan uses these outlines:

| Level | Outline (um) | Derivation |
|---|---|---|
| dcs_part | 142.992 x 196.560 | the plan's 110 x 151 um grown at its aspect ratio until the scan netlist (27,976 um2 needed) starts at 53% of the free area |
| dcs_top | 621.984 x 465.120 | 7.008 + 4 x 142.992 + 3 x 12 + 7.008 wide, 12 + 196.560 + 12 + 196.560 + 48 high, 12 um channels; the north strip was 24 um at the freeze and grew to 48 um after the third top placement (`runs/top-place-4.rst`) |

Coverage at the freeze, from all testbench runs: 98.5% of lines and 97.9% of
branches at the top, 99.5% and 99.4% in the partition (bars 90%).

## Tools

The project needs the installed OpenROAD, OpenROAD-flow-scripts, Yosys with
`read_slang`, Verilator, KLayout, Python 3 with numpy and pytest, and the
machine's `signoff` command, which is the project's sign-off. Only SIGNOFF PASS
counts as signed off.

## Test command

    bash scripts/ci_test.sh

It runs the model checks, the cycle budget, the cell-list script, the cell
check on a deliberately bad netlist (which must fail), the lock comparison and
the validation of the locked limits, the testbench on the RTL at both levels
(`signoff run --only lock,design,bench`), the partition flow through global
placement with its floorplan rules (`make ci-flow`), the top's synthesis, and
`signoff run --early` on both levels. It takes about 25 minutes on 4 threads.

## Building

    make part-finish part-abstract    # partition to GDS (through its ECO), LEF and Liberty views, into build/dcs_part
    make top-finish                   # top to GDS (through top-grt and top-route), into build/dcs_top
    make ir-sources                   # the top's IR feed points from its grid, signoff/dcs_top.sources.toml
    make signoff                      # both levels, sign-off and the project's own checks
    make part-image top-image         # runs/dcs_part_place.png, runs/dcs_top_place.png
    make part-route-image top-route-image  # runs/dcs_part_route.png, runs/dcs_top_route.png (KLayout's Python)

Every stage reads the database of the one before and writes its own, and it
reruns only when the content of its inputs or its thread count changes. Keep
`THREADS` fixed (4) so that runs repeat exactly. The top's detailed route
always runs on eight threads.
