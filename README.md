# Plecotus-DCS

Plecotus-DCS is the DPD capture sequencer of a 64-transmitter radio unit, built
on ASAP7 under the fab's approved cell list at 1.06 GHz. Eight partitions
(`dcs_part`) each capture 1,024 observation samples with four reference streams
and reduce them to a delay, four crosstalk coefficients and a residual energy.
The top (`dcs_top`) holds the capture scheduler, one shared Cholesky solver and
the register port. The specification is `doc/plan.rst`, the port and register
behavior `doc/interface.rst`.

![Placed partition](runs/dcs_part_place.png)

The picture is the partition after placement (cell density in 2.16 um tiles,
macros grey, pins red), from the run recorded in `runs/part-place-3.rst`. The
placed top is in `runs/dcs_top_place.png` (`runs/top-place-3.rst`), the routed
partition in `runs/dcs_part_final.png` (`runs/part-route-2.rst`).

## Status

The design is not signed off. Both levels are synthesized at full size with
three MAC units a partition. The partition is routed to GDS with 0 router
violations and passes LVS and equivalence at sign-off, but misses setup by
5.5 ps, hold at FF by 19.8 ps on input ports and the slew limit by 8 ps
(`runs/part-route-2.rst`). The top is placed but misses by 376.9 ps and does not
route (see `runs/top-place-3.rst`).

| Target | Required | Measured | Source |
|---|---|---|---|
| branch cycles (workload, worst branch) | 29,000 | 28,622 | bench run `test=workload,mask=85`, commit 4bc12af |
| branch cycles, one receiver at 1 sample in 3 clocks | recorded | 28,622 | bench run `test=spacing`, commit 4bc12af |
| branch cycles, strobe rate changed after the triggers | 29,000 | 28,630 | bench run `test=rate`, commit 4bc12af |
| testbench | BENCH PASS, 12 runs at most | 12 of 12 pass at both levels, 26.5 s of simulation | `signoff run --only design,bench` |
| line and branch coverage | 90% | passes (3 of 3 items) | `signoff run --only coverage`, commit 3e1c42b |
| mutants caught | 26 of 30, 14 of 20 control | top 28 of 30 and 19 of 20, partition 27 of 30 and 14 of 20 | `signoff run --only mutants` |
| partition cells (synthesized) | 25,000 estimate, 75,000 bar | 84,131 | `make part-synth`, commit e8d27ef |
| top cells (synthesized) | 16,000 estimate, 48,000 bar | 36,054 | `make top-synth`, commit af89b5d |
| partition placed WNS at SS, no tree | -47 ps or better | -3.2 ps (TNS -15.8 ps, hold -7.6 ps, ideal clocks) | `runs/part-place-3.rst`, commit 1a114d0 |
| partition routed setup / hold at sign-off | 0 ps | -5.5 ps at SS (3 endpoints) / -19.8 ps at FF (30 input ports) | `runs/part-route-2.rst`, commit 7378309 |
| partition clock arrival at registers | 300 ps planned, skew 100 ps | 327.6 to 418.5 ps (spread 90.9 ps) at the tree stage | `runs/part-route-2.rst` |
| top placed WNS at SS | -47 ps or better | -376.9 ps, overflow 88,681 (misses) | `runs/top-place-3.rst`, commit af89b5d |
| partition outline at 53% | fixed at RTL freeze | 142.992 x 196.560 um | floorplan of commit e8d27ef |
| partition IR drop at SS, 2 mW a SRAM | 1% share | 1.48% (9.32 mV) on VDD | `signoff run`, commit 7378309 |
| scan shift through every chain | pass | partition: 4 chains of 2,305 and 2,306 flops shift (placed netlist); top: not run | `scripts/check_scan.sh` |
| no control output unknown after reset | pass | pass at both levels (RTL) | `scripts/check_reset_x.sh` |
| flat timing, insertion 600 ps, skew 100 ps | pass | not run: the top is not routed | `scripts/flat_timing.tcl` |
| SLVT share | 28% at most | 0.1% (57 of 100,393 cells) after the partition's clock tree | `runs/part-route-2.rst` |

`signoff run signoff/dcs_part.toml` with every check (commit 7378309 plus the
unread-input entry): 19 checks pass, among them LVS, DRC, equivalence,
routing, crossings, bench, coverage, mutants and power (78.2 mW). It fails
slack, clocks, electrical, IR drop (1.48% against 1%), gatesim (pre-reset
assertions from two of the four starts), rtl (random comparison of the final
netlist, not yet diagnosed) and record, and the synthesized size is over its
bar. Each stands in `signoff/pending` with its figure.

Open: an ECO stage for the partition's last setup, hold, slew and port-buffer
misses, the partition grid's IR drop, the top's timing (-376.9 ps placed) and
so its clock tree, routing and GDS, the sign-off of the top, flat timing, the
top's scan shift, and timing views from the routed partition that the top can
use (the Liberty written from the final database reads -1.7 ns of setup at SS
and is not yet trusted).

## Known weaknesses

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

## RTL freeze

The RTL is frozen at commit a9e5568. After it, an RTL change needs a reason
from a report, a review or a failing test, given in its commit and in runs/.
Since the freeze, commits 4bc12af and af89b5d registered the top's partition
interfaces, for the top placement's misses (`runs/top-place-1.rst`,
`runs/top-place-2.rst`).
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

    make part-synth part-place        # partition, into build/dcs_part
    make top-synth                    # top, into build/dcs_top
    make part-image                   # runs/dcs_part_place.png

Every stage reads the database of the one before and writes its own, and it
reruns only when the content of its inputs or its thread count changes. Keep
`THREADS` fixed (4) so that runs repeat exactly.
