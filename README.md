# Plecotus-DCS

Plecotus-DCS is the DPD capture sequencer of a 64-transmitter radio unit, built
on ASAP7 under the fab's approved cell list at 1.06 GHz. Eight partitions
(`dcs_part`) each capture 1,024 observation samples with four reference streams
and reduce them to a delay, four crosstalk coefficients and a residual energy.
The top (`dcs_top`) holds the capture scheduler, one shared Cholesky solver and
the register port. The specification is `doc/plan.rst`, the port and register
behavior `doc/interface.rst`.

![Routed top](runs/dcs_top_route.png)

The picture is the final top of `runs/top-signoff-7.rst` (route 6, its
ECO, the threshold swaps, six slew repeaters and the flat-timed ECO), drawn
from its GDS, built with the scripts of commit c562fc8
(`flow/scripts/gds_image.py`): the top's own wires on M2
(blue), M3 (green), M4 (orange), M5 (violet), M6 (cyan) and M7 (red, with
the M7 straps), the eight partitions as outlines. The north-row
partitions' reference taps cross the south row on M7. The routed partition
is in `runs/dcs_part_route.png` (`runs/part-route-4.rst`).

## Status

The RTL corrects a fault of release 1.0 that its layout still carries:
after a reset the partition's observation counter started one pin cycle
before its reference counter, so with both strobes in one cycle the delay
word read one sample high until the next reset. Both counters now count
from the same pin cycle (`rtl/dcs_capture.sv`, `doc/plan.rst`, "Inputs and
registers"), and the bench run `test=reset_strobe` fails on the earlier
capture unit and passes on this one. The layout has been brought up to it
in the partition: rebuilt from an empty build at commit a487e1f in its
frozen outline, where it starts at 54.3% utilization against the planned
53%, it reads SIGNOFF PASS dcs_part with 29 checks and the locked limits
compared, at setup +1.1 ps (SS) and hold +6.9 ps (FF), at a487e1f and again
at 95e46aa, and its own checks pass (`check-reset-x`, `check-scan-part`,
`part-check`, `check-cells-part`; `runs/capture-fix-1.rst`,
`runs/closure-2.rst`).

The top on that partition has been finished (the flow of commit f2efbb6;
`runs/closure-5.rst`). The placer's buffers had reached some
partition pins by detours and long runs on M2 (`runs/closure-3.rst`), and
the flat-timed ECO drives such pins by repeater chains from the
source of the signal, routes again the clock nets of the flops that it
resizes, and fails on a loaded net without parasitics. On the top of
`runs/closure-4.rst` the latest flops, inside `u_part6`, were clocked
611.7 ps after the `clk_core` pin at SS, over the specification's 600 ps.
A clock insertion ECO after the flat-timed ECO (`flow/scripts/top_clock.tcl`)
now gives the trunk's roots, H nodes and taps `BUFx12f` and `BUFx16f` in
place of `BUFx24`: the same first stage with a smaller output stage
switches sooner on their 7 to 26 fF, and every partition pin and register
group is reached 20.8 to 22.8 ps earlier at SS (16.7 to 18.7 ps at FF),
with the same edges. Flat timing passes every path and the insertion:
509.4 to 589.4 ps at SS, setup +1.1 ps at SS (inside `u_part1`, as in the
partition's own timing) and hold +4.1 ps at FF.
The top's sign-off on that database, with the narrowed unread-input
waivers and the locked limits compared, reads SIGNOFF PASS dcs_top with
30 checks (setup +1.7 ps and hold +5.9 ps through the views), so with
the partition's SIGNOFF PASS (29 checks, commit 34bc6a9) both levels pass
sign-off; `check-scan-top`, `top-check` and `check-cells-top` pass.
The partition's tree is still over its 320 ps budget, so the insertion is
19.4 ps over the plan's 570 ps design budget for the two trees, inside
the 30 ps that the plan leaves for routing and ECO
(`signoff/pending`, `flat_insertion`). The layout
was brought up to the correction by new runs of the committed flow;
no ECO script or metal change of release 1.0 is left outside the build.
Every other layout and sign-off figure below is that of the build before
the correction (release 1.0) unless it says otherwise.

Both levels of that build pass sign-off, but the design is not signed off against
every closure target, because three of them stay open in
`signoff/pending`: the partition views' accuracy against flat timing, the
flat clock insertion (0.7 ps over 570 ps) and the partition's tree budget.

The build from an empty folder ends in SIGNOFF PASS dcs_part (28 checks)
and SIGNOFF PASS dcs_top (29 checks), and every project check passes on it,
flat timing included (`runs/closure-1.rst`, `make signoff` at commit
7510a3a). Its stages were built by two earlier make runs in the same
folder, so no single `make signoff` has gone from an empty folder to the
verdicts. One `make signoff` from an empty build at e05af83 rebuilt every
database to the same content, gave SIGNOFF PASS dcs_part (29 checks, lock
compared) and passed every project check, but was stopped in the top's
sign-off with 26 checks passed and the routing check unfinished
(`runs/flow-speed-1.rst`). The recorded sign-offs of the stage-by-stage build give the same
figures (`runs/part-signoff-7.rst`, and sign-off 8 in
`runs/top-signoff-7.rst`). Release 1.0 (`v1.0`) was made from this build,
and both levels pass under the release bars (`runs/release-1.rst`).

The partition was synthesized at two units (68,298 cells), placed in its
frozen 132.192 x 181.440 um outline with its pins in one planned order,
given a designed clock tree and routed with no violation. It ends at
+11.0 ps at SS and +9.1 ps of hold at FF (`runs/part-route-4.rst`).

The top merges the partitions' solver and results words through 2:1 trees
along the north strip and keeps every register's name through synthesis
(`runs/top-rtl-buses.rst`). Its floorplan is sized from a count of the
nets that cross each region (`runs/top-floorplan-5.rst`,
`runs/top-place-8.rst`): 597.696 x 459.240 um with a 72.36 um north strip
and a 25.92 um west margin. Its H-tree brings the eight partition pins to
240.2 to 244.9 ps at SS (`runs/top-cts-6.rst`). Route 6 draws every M7
strap pair on one 9.012 um lattice, so that the north-row reference taps
keep to M7 (`runs/top-route-6.rst`). Its ECO (ECO 3) repairs on the
routed wires and routes the whole design again with 0 violations.

Four stages follow the ECO. The threshold swaps (`flow/scripts/top_vt.tcl`)
take the last setup paths, eleven slew pins and one hold path with 44 cells
swapped to a twin of another threshold, which changes no wire
(`runs/top-signoff-5.rst`). The slew stage (`flow/scripts/top_drv.tcl`)
puts a repeater halfway along each of the six long wires still over the
slew limit and routes only those nets again, with 0 violations
(`runs/top-signoff-6.rst`). The flat-timed ECO (`flow/scripts/top_flat.tcl`)
times the top flat with the partitions' netlists and SPEF, since the views
read the boundary paths too optimistically, and mends what misses there
with threshold swaps, stronger sizes and hold buffers on top cells only;
it took flat setup at SS from -49.0 to +8.3 ps and hold at FF from -4.5 to
+4.1 ps, routing 107 nets again with 0 violations
(`runs/top-signoff-7.rst`). Since commit d157851 it also puts a repeater
on each pin that the slew stage left over the slew limit, and since
commit 34bc6a9 it drives each partition pin whose path misses, flat or
through the views, by a chain of repeaters from the source of the signal
along a route clear of the partitions (`runs/closure-3.rst`). The second
threshold-swap pass (stage `5_5_vt`, commit d94174e) runs `top_vt.tcl`
again on the flat-timed ECO's routed database, for endpoints where many
paths of nearly one slack meet. The functional mode times no path to the scan
outputs and none from the scan inputs, which carry data only in shift mode
(`flow/sdc/dcs_top_func_scan.sdc`, `doc/interface.rst`); flat timing
checks on the final netlists that every scan input reaches only SI pins
with SE at 0.

What keeps the design open:

- Sign-off times the partitions through their Liberty views, which read
  the inputs up to 72.3 ps optimistic for setup and the outputs up to
  47.0 ps optimistic for hold against flat timing (`make view-accuracy`
  on the database before the flat-timed ECO, limit 5 ps,
  `runs/top-signoff-6.rst`). The boundary passes only because the top's
  last stage times it flat. Views with slew tables and early
  clock-to-output arcs (`make part-view-tables`) bring every input but one
  within 0.8 ps, and leave outputs behind a long wire inside the partition
  up to 32.0 ps off (`runs/views-accuracy-2.rst`); the top does not use
  them yet.
- Flat clock insertion is 515.8 to 570.7 ps at SS: within the
  specification's 600 ps, but 0.7 ps over the closure target of 570 ps.
  The latest sinks are inside `u_part5`, on the partition's own tree,
  which misses its 320 ps budget by 26.7 ps at the flops, and five SRAMs
  are clocked after their input flops (`runs/part-cts-2.rst`). Three top
  trees and three partition trees were built for these targets.
- The build from an empty folder took three make runs
  (`runs/clean-1.rst`, `runs/closure-1.rst`).

| Target | Required | Measured | Source |
|---|---|---|---|
| branch cycles (workload, worst branch) | 43,500 at two units | 42,766 | bench run `test=workload,mask=85`, `runs/bench-mac2.rst` |
| branch cycles, one receiver at 1 sample in 3 clocks | recorded | 42,765 | bench run `test=spacing`, same record |
| branch cycles, strobe rate changed after the triggers | 43,500 | 42,774 | bench run `test=rate`, same record |
| testbench | BENCH PASS, 12 runs at most | passes at both levels, 12 runs with `test=reset_strobe` (commit a13f5c6) | `runs/bench-mac2.rst`, `runs/capture-fix-1.rst`, CI |
| line and branch coverage | 90% | partition 99.5% and 99.5%, top 98.6% and 98.0% | `signoff run --only coverage`, CI |
| mutants caught | 26 of 30, 14 of 20 control | partition 27 of 30 and 15 of 20; top 28 of 30 and 19 of 20 | `runs/bench-mac2.rst`, CI |
| partition cells (synthesized) | 65,000 planned, 130,000 bar | 68,298 at the freeze; 69,644 with the counter fix | `runs/part-synth-mac2.rst`, `runs/capture-fix-1.rst` |
| top cells (synthesized) | 36,000 planned, 72,000 bar | 35,831 | `runs/top-rtl-buses.rst` |
| partition outline at 53%, die area | 28,107 um2 at most | 132.192 x 181.440 um (23,985 um2) | `runs/part-synth-mac2.rst` |
| partition placed WNS at SS, no tree | -47 ps or better | +40.9 ps after global route | `runs/part-place-4.rst` |
| partition tree, pin to every sink at SS | 320 ps at most, flops within 50 ps, SRAMs 0 to 20 ps ahead of their flops | flops 313.5 to 346.7 ps (33.2 ps), SRAMs -7.6 to +12.7 ps against their flops, misses; with the counter fix, flops 327.3 to 375.9 ps (48.6 ps), three SRAMs 2.4 to 8.0 ps after their flops, misses | `runs/part-cts-2.rst`, `runs/capture-fix-1.rst` |
| partition setup / hold, final database | 0 ps | +11.0 ps at SS / +9.1 ps at FF; with the counter fix, +1.1 ps / +6.9 ps (commit a487e1f) | `runs/part-route-4.rst`, `runs/capture-fix-1.rst` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (commit bfe9a0e); from the empty build, SIGNOFF PASS, 28 checks, lock not applicable there (commit 7510a3a); in one `make signoff` from an empty build, SIGNOFF PASS, 29 checks with the lock compared (commit e05af83); with the counter fix at the frozen outline, from an empty build, SIGNOFF PASS, 29 checks with the lock compared (commit a487e1f, and again at 95e46aa and at 34bc6a9 with the narrowed unread-input waivers) | `runs/part-signoff-7.rst`, `runs/closure-1.rst`, `runs/flow-speed-1.rst`, `runs/capture-fix-1.rst`, `runs/closure-2.rst`, `runs/closure-3.rst` |
| top die | 300,000 um2, aspect 1.3 to 1.5, channels 12 um | 597.696 x 459.240 um (274,486 um2, 1.301), channels 12 um | `runs/top-place-8.rst` |
| top placement, global-route overflow | 0 | 0 (placement-stage abstract) | `runs/top-place-8.rst` |
| top placed WNS at SS | -47 ps or better | -306.3 ps with ideal clocks (scan inputs), misses | `runs/top-place-8.rst` |
| top tree, clock pin to partition pins | 250 ps, within 15 ps | 240.2 to 244.9 ps at SS, spread 4.7 ps (16.8 ps at FF), placement estimate on the routed two-unit views; on the partition with the counter fix, routed, 242.4 to 256.1 ps at SS, spread 13.7 ps, and after the clock insertion ECO 220.9 to 233.8 ps, spread 12.9 ps (14.6 ps at FF) | `runs/top-cts-6.rst`, `runs/closure-5.rst` |
| top static IR drop at SS, fed every 50 um on M9 | 2% share | 1.03% (6.50 mV), sign-off 8 on the final database | `runs/top-signoff-7.rst` |
| top route | 0 overflow, 0 violations | 0 and 0 (route 6, commit 124e34e); the ECO's full route of its repaired placement 0 and 0 (commit f19136c); the slew stage's route 0 and 0 (commit 60facd1); the flat-timed ECO's route 0 and 0 (commit c562fc8); on the partition with the counter fix, the flat-timed ECO's route of its repeater chains 0 and 0, with 16 clock pins left open (commit 01c9b92); again with their clock nets routed, 0 and 0 (commit 3b9d0fd); the clock insertion ECO's route of the 15 trunk nets, 0 and 0 (commit f2efbb6) | `runs/top-route-6.rst`, `runs/top-signoff-6.rst`, `runs/top-signoff-7.rst`, `runs/closure-3.rst`, `runs/closure-4.rst`, `runs/closure-5.rst` |
| top setup / hold, routed | 0 ps | final database, sign-off 8: setup +8.3 ps at SS and hold +4.1 ps at FF through the partition views, passing in both modes at SS, TT and FF, 0 slew pins (commit b606bbb) | `runs/top-signoff-7.rst` |
| top sign-off | SIGNOFF PASS | run 8 on the final database: SIGNOFF PASS, 29 checks (commit b606bbb); run 7 failed only in crossings, before the scan inputs' static entry; from the empty build, SIGNOFF PASS, 29 checks, the same figures (commit 7510a3a); on the partition with the counter fix, stopped before its last nine checks: lvs and parasitics fail on four open clock nets, slack passes (commit d94174e); with those nets routed and the narrowed unread-input waivers, SIGNOFF PASS, 30 checks with the lock compared (commit 3b9d0fd); after the clock insertion ECO, SIGNOFF PASS, 30 checks with the lock compared, setup +1.7 ps and hold +5.9 ps (commit f2efbb6) | `runs/top-signoff-7.rst`, `runs/closure-1.rst`, `runs/closure-3.rst`, `runs/closure-4.rst`, `runs/closure-5.rst` |
| flat timing, insertion 570 ps, skew 85 ps | pass | final database: setup +8.3 ps at SS and hold +4.1 ps at FF in functional mode, +176.0 ps and +4.1 ps in shift mode, PASS; insertion 515.8 to 570.7 ps (0.7 ps over 570, within the specification's 600), skew 54.9 ps at SS; on the partition with the counter fix, FAIL before any path is timed (4 clock leaf nets without parasitics, 16 clock pins open; commit d94174e), where the flat-timed ECO's own flat timing read setup -0.2 ps at SS and hold +4.0 ps at FF; with those nets routed, setup +0.1 ps at SS and hold +4.0 ps at FF in functional mode, +163.5 ps and +4.0 ps in shift mode, but insertion 530.3 to 611.7 ps at SS, over the specification's 600, skew 81.5 ps: FAIL (commit 3b9d0fd); after the clock insertion ECO, setup +1.1 ps at SS and hold +4.1 ps at FF in functional mode, +163.5 ps and +4.1 ps in shift mode, insertion 509.4 to 589.4 ps at SS (within the specification's 600, 19.4 ps over 570), skew 80.0 ps: PASS (commit f2efbb6) | `runs/top-signoff-7.rst`, `runs/closure-3.rst`, `runs/closure-4.rst`, `runs/closure-5.rst` |
| partition views against flat timing | 5 ps | database before the flat-timed ECO (same views), u_part4: inputs up to 72.3 ps optimistic for setup, outputs up to 47.0 ps optimistic for hold and 100.7 ps pessimistic for setup; fails. Views with slew tables, not used by the top: inputs within 0.8 ps but for `scan_in[0]`, outputs up to 32.0 ps optimistic for setup and 17.2 ps pessimistic for hold; fails | `runs/top-signoff-6.rst`, `runs/views-accuracy-2.rst` |
| scan shift through every chain | pass | partition: 4 chains shift their length (route 4's final netlist); top: 35 chains shift their length (final database, Icarus); on the partition with the counter fix, both pass again, and the top's again after the clock insertion ECO | `make check-scan-part`, `make check-scan-top`, `runs/top-signoff-7.rst`, `runs/closure-3.rst`, `runs/closure-4.rst`, `runs/closure-5.rst` |
| SLVT share and cell list, final netlists | 28% at most, listed cells | partition pass, SLVT 1.5% (1,102 of 73,921); top pass, SLVT 0.1% (74 of 51,211, final database); on the partition with the counter fix, partition pass, SLVT 1.9% (1,418 of 75,916), top pass, SLVT 0.9% (464 of 50,505), the same after the clock insertion ECO | `make check-cells`, `runs/top-signoff-7.rst`, `runs/closure-3.rst`, `runs/closure-4.rst`, `runs/closure-5.rst` |
| no control output unknown after reset | pass | pass at both levels (CI) | `scripts/check_reset_x.sh` |

Open (`signoff/pending`): the partition views' accuracy against flat
timing, the flat clock insertion against the plan's design budget
(589.4 ps at SS after the clock insertion ECO: within the specification's
600 ps, 19.4 ps over 570 ps; release 1.0 was 0.7 ps over it), the
partition's insertion with SRAMs clocked after their input flops (with
the counter fix, flops at 327.3 to 375.9 ps against 320 ps, and three
SRAMs after their flops), and, for the partition with the counter fix,
its start at 54.3% utilization in the frozen outline against 53%.

## Known weaknesses

- Release 1.0 carries the capture counter fault described under Status;
  its delay word can read one sample high after a reset.
- The twelve bench runs took 43 to 55 s together on a loaded machine with
  `test=reset_strobe` (24.1 to 31.2 s before it, `runs/bench-mac2.rst`),
  over the 40 s that the sign-off tool asks for, so its gate-level and
  mutant runs take longer.
- The partition with the counter fix starts at 54.3% of its free area in
  the frozen outline, and its tree reached its flops at 327.3 to 375.9 ps
  at SS on placement parasitics, against 313.5 to 346.7 ps for the release
  (`runs/capture-fix-1.rst`). On the top built on it, the tree stage
  estimated the partitions' flat range at 513.1 to 581.7 ps at SS
  (`runs/closure-2.rst`); flat timing of the finished top read 611.7 ps,
  over the specification's 600 ps, because the view's clock tree arcs
  carry no derate and the top's routed tree reaches the north row up to
  10 ps later than that estimate (`runs/closure-4.rst`). The clock
  insertion ECO brought it to 589.4 ps (`runs/closure-5.rst`).
- The top's tree stage (`top_trunk.tcl`) still builds the roots, H nodes
  and taps of `BUFx24` and balances the north row against the south row
  with them; the clock insertion ECO sizes them down after the flat-timed
  ECO by a fixed list, chosen from the timer's figures on one database
  (`flow/scripts/top_clock_whatif.tcl`, `runs/closure-5.rst`). On a
  rebuild the list is applied as it stands, and nothing but the ECO's own
  timing runs, flat timing and sign-off judges it again. The flat-timed ECO
  ran before the sizes changed, so its repairs were made against arrivals
  about 21 ps later than the final ones; flat timing of the final
  database passes every path.
- The partition's trunk (`part_trunk.tcl`) also stands on `BUFx24` (its
  root, its last stage, its end buffers and its taps). Whether smaller
  output stages there would bring the partition's tree within its 320 ps
  budget has not been tried; it would need the partition built again.
- The top's tree reaches the south row's partition pins over an
  unbuffered wire of about 193 um from the taps to a driver beside each
  pin. Without that driver the edge at the pin is 120 to 132 ps, which
  costs the partition about 23 ps inside, and the partition views,
  characterized with a sharp clock edge, do not show it
  (`runs/closure-4.rst`).
- Some of the partition's inputs from the top pass five or six hold
  buffers inside it (`u_part3`'s `branch_q` and `nbr_q`, `u_part7`'s
  `obs_data_q`). At FF the input registers are clocked after the
  reference register that the input budgets count from (`branch_q[1]`
  35.6 ps after it), and the buffers leave 26.7 ps of hold to spare there
  (`runs/closure-2.rst`). The top now reaches those pins by repeater
  chains (`runs/closure-3.rst`).
- The routing runs' own checks (0 router violations, `design_is_routed`)
  passed a layout whose clock wires missed 16 moved clock pins; only the
  parasitics check of `make flat-timing`, and since commit 44e2d1d that
  of the flat-timed ECO's last flat runs, see such an open
  (`runs/closure-3.rst`).
- The flat-timed ECO's repeater chains are planned without a layer: the
  router lays them as it lays any net, on M2 where it chooses. Their
  70 um step was taken from the wire delays of one database. Only pins
  whose paths miss get a chain; the placer's other buffer trees across the
  channels stay, with legs of up to 258 um on M2 (`runs/closure-3.rst`).
- `u_solver.s2_pp[2][41]` in the top passes by a few picoseconds only
  after 16 of the solver's scan flops were sized up and about a dozen
  cells swapped: paths from many `s1_x` and `s1_y` flops of nearly one
  slack meet there, and those flops are clocked on another register
  group's tree about 86 ps after it (`runs/closure-3.rst`); it reads
  +0.1 ps flat on the final database of `runs/closure-4.rst`.
- The second threshold-swap pass (`top_vt.tcl` on the flat-timed ECO's
  database) reads `dcs_top_func.sdc` alone, so it also tries to swap
  cells on the scan-output paths, which sign-off does not time in
  functional mode.
- The flat-timed ECO's setup run tries swaps in each of its 60 rounds and
  took 45 min in `runs/closure-3.rst`, against 22 min in `runs/closure-2.rst`.
- The top's tree stage aims the top's registers at the middle of the
  partition view's flop insertion, not at the arrival of the partition's
  boundary registers (`runs/closure-2.rst`).
- The partition's ECO stage lets its incremental global route end
  congested, because that route cannot move the untouched nets' guides;
  the detailed route that follows must end with no violation
  (`runs/capture-fix-1.rst`).
- The partition's tree misses its 320 ps budget by 26.7 ps at the flops,
  and five SRAMs are clocked 3.2 to 12.7 ps after their input flops
  against a budget of 0 to 20 ps before them (`runs/part-cts-2.rst`).
- The clock trunks keep single width with double spacing, not the double
  width of the plan, because a double-width wire breaks the RECTONLY rule
  at its vias (`runs/part-cts-2.rst`).
- The top was placed and its tree judged on the partition's placement-stage
  abstract (`runs/top-place-8.rst`, `runs/top-cts-4.rst`). That abstract has
  no clock tree, so the tree figures of the new floorplan were taken with
  route 4's views.
- The top's placement leaves the north-row tap nets out of repair, so that
  repair buffers do not pull them into the middle channel; at the
  placement estimate they show 265 slew misses (`runs/top-place-8.rst`).
- The scan ports' functional-mode false paths sit in
  `flow/sdc/dcs_top_func_scan.sdc`, which sign-off, flat timing, the
  flat-timed ECO and the hand-off read and the earlier flow stages do not,
  so those stages still repair the scan links at the port budget.
- The partition's Liberty views differ from flat timing: each output arc
  holds the late table only, and the setup and hold arcs have no slew
  table and no derate (`runs/views-accuracy-1.rst`). The earlier reading
  that the output arcs are derated twice was wrong: `write_timing_model`
  writes no derate, and the top derates them once
  (`runs/views-accuracy-2.rst`). The top's
  boundary must be judged flat until they agree; the flat-timed ECO and
  `make flat-timing` do so (`runs/top-signoff-7.rst`).
- The top ECO stage now routes the whole design again (about 55 minutes),
  after its incremental routes stalled (`runs/top-eco-1.rst`,
  `runs/top-eco-2.rst`). The full route moves long nets off the wires that
  its repair timed, so ECO 3 read -61.9 ps at SS against -18.0 ps on the
  estimate (`runs/top-route-6.rst`).
- The hold margin of 30 ps behind the partitions' outputs stands in for a
  fast view with early clock-to-output tables; it is sized from one path
  of route 5 and costs about 2,300 hold buffers at the top. On the final
  top the views read the outputs up to 47.0 ps optimistic for hold, and
  flat timing missed hold by 4.5 ps behind `u_part6`
  (`runs/top-signoff-6.rst`) until the flat-timed ECO put 24 more buffers
  there (`runs/top-signoff-7.rst`).
- The threshold-swap and slew stages after the top's ECO time the design
  through the partition's views, not flat, and the slew stage mends only
  pins at the end of a two-pin wire, with one repeater each. The
  flat-timed ECO after them edits top cells only, times functional mode
  alone (shift mode is judged by `make flat-timing`), and keeps 8 ps of
  setup and 4 ps of hold as its targets; its result in
  `runs/top-signoff-7.rst` came from its steps run by hand; the stage as
  committed, run in one piece from an empty build, gave the same final
  netlist (`runs/clean-1.rst`).
- The flat-timed ECO put 15 hold buffers on SI pins of top scan flops that
  were under 4 ps at FF in functional mode; in functional mode those paths
  carry no data, and in shift mode they had passed.
- The partition's timing views carry no input slew limit and no slew table
  on their setup and hold arcs, so on route 5 the top's sign-off read the
  long reference taps at -86.0 ps where flat timing read -264.3 ps, and the
  views passed hold paths that missed by up to 16.0 ps flat
  (`runs/top-route-5.rst`).
- The rtl check pairs 80 partition registers that synthesis merged or
  dropped (`[[retimed]]` in `signoff/dcs_part.toml`) only over its random
  runs, not by proof.
- Mutant survivors that no stimulus at the top ports can show are listed
  in `runs/bench-mac2.rst`; at two units the pipeline clock gate's enable
  survives as a power-only enable.
- `scripts/flat_timing.tcl` holds SE at 1 on the scan flops in shift mode
  instead of at the port, and disables the clock-gate enable checks there,
  because OpenSTA passes no clock edge through an ICG whose SE is held at 1.
- The top's static IR drop is read with the supply fed at one point of each
  rail on a 50 um array on the M9 straps (`signoff/dcs_top.sources.toml`,
  `make ir-sources`); the chip's real bumps are not known here.
- A second CUGR global route in one openroad run failed (GRT-0076), so the
  top's repair on the guides saves its database and the routing stage lays
  the guides again in a new openroad run. CUGR starts one layer above the
  lowest layer named, so the top's global routes name M1.
- No single `make signoff` has gone from an empty folder to the verdicts.
  The empty build was made by `make signoff` at 171a82c (stopped in the
  top's final stage), `make top-finish` at b606bbb and `make signoff` at
  7510a3a, which ran only the sign-offs and checks (`runs/clean-1.rst`,
  `runs/closure-1.rst`). The run at e05af83 reached the top's sign-off
  after 3 h 37 min and was stopped in it after 75 min, at the end of its
  window (`runs/flow-speed-1.rst`); a whole run should now take about
  5 hours. The run at 39d5b07 with the counter fix stopped in the
  partition's ECO stage and, continued at a13f5c6, in the top's floorplan
  (`runs/capture-fix-1.rst`). The build of the partition at the frozen
  outline took three make runs, at a487e1f and 95e46aa, and was stopped in
  the top's flat-timed ECO (`runs/capture-fix-1.rst`,
  `runs/closure-2.rst`); it was finished in the same folder by `make
  signoff` at 34bc6a9 (the partition's sign-off and checks), `make
  top-finish` at 01c9b92 and d94174e and the top's sign-off and checks at
  d94174e (`runs/closure-3.rst`).
- Flat timing was seen to lose the coupling capacitance that the
  partition's SPEF puts on a port node (4.3 fF at `res_rdata[7]`,
  `runs/views-accuracy-2.rst`). The partition's SS SPEF has such coupling
  on 135 of its 517 port nodes, over 0.5 fF at nine outputs, whose flat
  setup slack at SS is +347.4 ps or more; the cause was not traced.
- On the views with slew tables, the top's sign-off timing reads hold
  -1.1 ps at FF on 33 reference taps into `u_part0`, with setup unchanged
  (`runs/views-accuracy-2.rst`). Flat timing passes these taps, because
  its port budgets count from a mean clock arrival 10.2 ps later, so the
  released top passes them in sign-off only through the scalar views.
- The sign-off's DRC deck runs on a sample of the top's windows (552 of
  2,760 in `runs/closure-1.rst`), as the tool chooses.

## RTL freeze

The RTL is frozen again with `MAC_UNITS = 2`, at commit 5e4146f for the
partition and 6bd300e for the top. After the first freeze (commit a9e5568)
the top's interfaces were registered (4bc12af, af89b5d), two index muxes
became one-hot selects and the assertions wait for reset (3e1d5d0). This
round set `MAC_UNITS` to 2 and registered only the used bits of the
observation write data (5e4146f, the cycle-0 differences of the rtl check
in `runs/top-signoff-3.rst`), kept every top register's name through
synthesis and merged the solver and results buses through 2:1 trees
(35497ce to 6bd300e, `runs/top-rtl-buses.rst`). The frozen outlines:

| Level | Outline (um) | Derivation |
|---|---|---|
| dcs_part | 132.192 x 181.440 | the plan's 110 x 151 um grown at its aspect ratio until the two-unit scan netlist (23,909 um2 needed) starts at 53% of the free area |
| dcs_top | 597.696 x 459.240 | 25.920 + 4 x 132.192 + 3 x 12 + 7.008 wide, 12 + 181.440 + 12 + 181.440 + 72.360 high, sized from the crossing count (`runs/top-place-8.rst`) |

Coverage at the freeze, from all testbench runs: 98.6% of lines and 98.0% of
branches at the top, 99.5% and 99.5% in the partition (bars 90%).

## Tools

The project needs the installed OpenROAD, OpenROAD-flow-scripts, Yosys with
`read_slang`, Verilator, KLayout, Python 3 with numpy and pytest, and the
machine's `signoff` command, which is the project's sign-off. Only SIGNOFF PASS
counts as signed off.

## Getting started

On a machine with the tools above, install the few packages that the tests
add (as root), clone the repository and run the test command:

    apt-get install -y make tcl git python3-numpy python3-pytest
    git clone REPOSITORY plecotus-dcs
    cd plecotus-dcs
    bash scripts/ci_test.sh

The test command synthesizes the partition into `build/dcs_part`. A
stage's target builds that stage and every stage before it that is out of
date, for example the partition's floorplan (about 10 seconds):

    make part-floorplan

The build of both levels needs about 25 GB of disk, and `make signoff`
took up to 35 GB of memory with the top's sign-off beside its checks. Make `build` a link to a folder on a large disk
before the first `make` if the checkout's disk is small.

## Test command

    bash scripts/ci_test.sh

It runs the quick checks first (the model and its cycle budget, the
cell-list script, the lock and the limits, and each project check on a
deliberately bad input, which must fail), then the long ones in parallel
with their logs in `build/ci/logs/`: the benches, coverage and mutants of
both levels, the partition flow through global placement with its
floorplan rules and early sign-off, and the top's synthesis with its early
sign-off. It took 15 minutes on 15 cores on a fresh clone with an empty
HOME (commit 82bcc4d, 25 checks passed, with a sign-off run beside it).

## Building

    make part-finish part-abstract    # partition to GDS (through its ECO), LEF and Liberty views, into build/dcs_part
    make top-finish                   # top to GDS (through top-route, top-eco, top-vt, top-drv, top-flat, top-vt2 and top-clock), into build/dcs_top
    make ir-sources                   # the top's IR feed points from its grid, signoff/dcs_top.sources.toml
    make signoff                      # both levels, their sign-offs and the project's own checks (see below)
    make handoff                      # hand-off views of both routed levels into build/handoff, with MANIFEST
    make view-accuracy                # the partition's views against flat timing at u_part4's pins
    make part-view-tables             # partition views with slew tables into build/dcs_part/tables (not handed off)
    make part-image top-image         # runs/dcs_part_place.png, runs/dcs_top_place.png
    make part-route-image top-route-image  # runs/dcs_part_route.png, runs/dcs_top_route.png (KLayout's Python)

`flow/scripts/top_clock_trial.tcl`, the clock insertion trial of
`runs/closure-4.rst` that took one buffer out of every branch below the
taps, is not used and stays outside the build and CI; it runs at commit
55235fa (`make top-clock-trial` there).

Every stage reads the database of the one before and writes its own, and it
reruns only when the content of its inputs or its thread count changes. Keep
`THREADS` fixed so that runs repeat exactly: every recorded figure comes
from `THREADS=8`, the default, except those of the trial clock insertion
ECO, which ran on four (`runs/closure-4.rst`). The detailed router runs on
`ROUTE_THREADS` (14 by default), which changes only its speed: on two top
databases it wrote the same routes on 8 and on 14 threads, and the
partition's routing stage wrote the same database on 6 and on 8 threads
(`runs/flow-speed-1.rst`).

`make signoff` runs the partition's sign-off (`SIGNOFF_PART_JOBS`, 7
cores) and then the partition's checks beside the top's stages. Once the
top is finished, it runs the top's sign-off (`SIGNOFF_TOP_JOBS`, 10 cores),
the top's scan check (one core) and the other top checks (flat timing on
four threads) side by side. Every step runs whether or not another failed,
and the target fails if any did. `make handoff` rebuilds nothing and fails on a view that is
missing, empty or older than its database.

## Release

Release 1.0 is tagged `v1.0` (commit b252b15). Its figures come from `make signoff` at
commit 7510a3a on the build from an empty folder (`runs/closure-1.rst`),
which gave SIGNOFF PASS dcs_part and SIGNOFF PASS dcs_top. Under the
release bars, on the same databases and with the locked limits compared,
the partition reads SIGNOFF PASS dcs_part with 29 checks and the top
SIGNOFF PASS dcs_top with 30 checks (`runs/release-1.rst`, commit
742ae1d). From 7510a3a to the tag only documents, records,
`signoff/pending` and the new `make part-view-tables` target changed. No
stage of `make signoff` uses the new target, and sign-off consults the
pending list only for a check that fails.

Release 1.0 carries the capture counter fault that the RTL now corrects
(see Status); no release has been made since.

The design is released but not signed off against every closure target.
Three targets of the release stay open in `signoff/pending` with their best figures and
causes: the partition views' accuracy against flat timing, the flat clock
insertion (570.7 ps against 570 ps) and the partition's tree budget. The
hand-off carries the scalar partition views that the top was built and
signed off with, and `doc/integration.rst` gives their error against flat
timing.
