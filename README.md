# Plecotus-DCS

Plecotus-DCS is the DPD capture sequencer of a 64-transmitter radio unit, built
on ASAP7 under the fab's approved cell list at 1.06 GHz. Eight partitions
(`dcs_part`) each capture 1,024 observation samples with four reference streams
and reduce them to a delay, four crosstalk coefficients and a residual energy.
The top (`dcs_top`) holds the capture scheduler, one shared Cholesky solver and
the register port. The specification is `doc/plan.rst`, the port and register
behavior `doc/interface.rst`.

![Routed partition](runs/dcs_part_final.png)

The picture is the routed partition (cell density in 2.16 um tiles, macros
grey, pins red), from the run recorded in `runs/part-route-3.rst`. The placed
partition is in `runs/dcs_part_place.png`, the placed top in
`runs/dcs_top_place.png` (placement 5 of `runs/top-place-4.rst`).

## Status

The design is not signed off. The partition's figures come from its rebuild
with the flow of commit 9f7947b and the RTL of commit 3e1d5d0, the top's from
the flow of commit 8d8fa60 on the same partition, and the bench figures from
commit 24ee3df, unless a row names another commit.

The partition is rebuilt from the committed flow and routed to GDS with 0
router violations (`runs/part-route-3.rst`); a second rebuild from synthesis
on a new machine (Makefile of commit e2e0a45) gave the same figures to the
tenth of a picosecond. Its full sign-off, run again on the
rebuild, FAILS: 22 checks pass, among them LVS, DRC, equivalence, gate-level
runs from every start, IR drop (0.31%) and mutants; the rtl comparison,
which passed on the first run of the same netlist, now finds 32 cycle-0
differences on unused write-data bits of the observation macros (not yet
diagnosed), and five stay open in `signoff/pending` (size, slack at
-12.2 ps, clocks, electrical, record), see `runs/part-signoff-3.rst`. The
ECO stage now routes the whole partition again and passed the first router
pass without DRT-1231, but has not completed (`runs/part-eco-2.rst`).

The top is placed, its clock tree built and routed to GDS, but dirty: the
router stopped after its four passes with 1,538 violations, and the routed
clock and data wires around the partitions read up to 3.9 ns of setup miss
(`runs/top-route-1.rst`). Its full sign-off ran once, see
`runs/top-signoff-1.rst`, and every miss stands in `signoff/pending`; that
run was cut off inside its DRC check, whose result was never read and
stands in `signoff/pending` as a miss. A second route with the observation
pins spread over 100 um of the west edge (commit 734418b) was stopped in its
second router pass, and the global route's overflow was traced to the top
logic that placement pulls into the middle channel and to the solver's
cluster in the north strip (`runs/top-route-2.rst`). Its
gate-level runs failed there on a race of the testbench's register port
host, which is fixed, and pass on both netlists from every start with the
fixed host.

| Target | Required | Measured | Source |
|---|---|---|---|
| branch cycles (workload, worst branch) | 29,000 | 28,622 | bench run `test=workload,mask=85` |
| branch cycles, one receiver at 1 sample in 3 clocks | recorded | 28,622 | bench run `test=spacing` |
| branch cycles, strobe rate changed after the triggers | 29,000 | 28,630 | bench run `test=rate` |
| testbench | BENCH PASS, 12 runs at most | 12 of 12 pass at both levels | `signoff run --only design,bench` |
| line and branch coverage | 90% | partition 99.5% and 99.5%, top passes | `signoff run` of both levels |
| mutants caught | 26 of 30, 14 of 20 control | top 28 of 30 and 19 of 20, partition 27 of 30 and 14 of 20 | `signoff run --only mutants` |
| partition cells (synthesized) | 25,000 estimate, 75,000 bar | 80,585 buffers and ties aside (84,071 in all) | `runs/part-route-3.rst` |
| top cells (synthesized) | 16,000 estimate, 48,000 bar | 35,305 | `make top-synth` |
| partition placed WNS at SS, no tree | -47 ps or better | -5.4 ps | `runs/part-route-3.rst` |
| partition setup / hold at sign-off | 0 ps | -12.2 ps at SS (11 endpoints) / +2.3 ps at FF | `runs/part-signoff-3.rst` |
| partition clock arrival at registers | 300 ps planned, skew 100 ps | 300.1 to 429.8 ps at the tree; sign-off skew 125 ps | `runs/part-route-3.rst` |
| partition static IR drop at SS, 2 mW a SRAM | 1% share | 0.31% (1.95 mV) | `runs/part-signoff-3.rst` |
| top placed WNS at SS | -47 ps or better | -141.4 ps (placement 6), misses | `runs/top-place-4.rst` |
| top router violations | 0 | 1,538 after four passes | `runs/top-route-1.rst` |
| partition outline at 53% | fixed at RTL freeze | 142.992 x 196.560 um | floorplan of commit e8d27ef |
| scan shift through every chain | pass | partition: 4 chains shift (placed netlist); top: 35 chains shift their length (tree 1 with the routed partition's netlist) | `scripts/check_scan.sh` |
| no control output unknown after reset | pass | pass at both levels (RTL of commit 3e1d5d0) | `scripts/check_reset_x.sh` |
| flat timing, insertion 600 ps, skew 100 ps | pass | fails: func SS setup -3,938.7 ps, hold -1,507.0 ps | `scripts/flat_timing.tcl` on the routed top |
| SLVT share | 28% at most | partition 0.2% (187 of 99,310 cells), top 0% | tree stage reports |

Open: the top's clock tree (its registers reach 733.7 to 1000.8 ps and the
partition pins 328 to 517 ps, against the plan's 250 ps to the pins and 600 ps
in all), timing repair at the top after routing, the last router violations
at the top, the partition's setup, port-register skew, one clock pin's slew,
one capacitance pin and five bare ports (the ECO stage `make part-eco` repairs
them but its detailed route stops on DRT-1231, `runs/part-eco-1.rst`), and
the top's rtl comparison (two scheduler registers differ, not yet
diagnosed).

## Known weaknesses

- The top's stages were run with `make -o` on the partition's and the earlier
  top stages' files, so that an unrelated stamp change (a common script, an
  assertion-only RTL edit) did not rebuild them. Placement 6 and its tree read
  the views of the rebuilt partition; the top's floorplan and grid were made
  with the views of route 2, whose LEF is the same. A clean `make signoff`
  rebuilds every stage.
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
- The top's static IR drop (1.47%) is read with the supply fed over its whole
  M9 straps, which are its supply pins, and not at points every 50 um on
  each rail as the plan assumes for the chip's bumps.
- The top has not been rebuilt to GDS with the flow of commit 734418b: its
  routed figures and its sign-off come from route 1 (flow of commit
  8d8fa60), whose build folder is gone.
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

    make part-finish part-abstract    # partition to GDS, LEF and Liberty views, into build/dcs_part
    make top-finish                   # top to GDS, into build/dcs_top, from the partition's views
    make part-eco                     # ECO on the routed partition (not in the chain yet)
    make signoff                      # both levels, sign-off and the project's own checks
    make part-image top-image         # runs/dcs_part_place.png, runs/dcs_top_place.png

Every stage reads the database of the one before and writes its own, and it
reruns only when the content of its inputs or its thread count changes. Keep
`THREADS` fixed (4) so that runs repeat exactly. The top's detailed route
always runs on eight threads.
