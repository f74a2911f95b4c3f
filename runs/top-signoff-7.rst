Top sign-offs 7 and 8: the flat-timed ECO stage, flat timing passes
===================================================================

On the final database of ``runs/top-signoff-6.rst`` the project's flat
timing missed setup by 49.0 ps at SS, on scheduler and core-reset outputs
that cross ``u_part7`` into ``u_part3``'s input registers, and hold by
4.5 ps at FF, on top registers right behind ``u_part6``'s ``sol_wdata``
outputs. Sign-off passed both, because it times the partitions through
their Liberty views, which read these paths more optimistically than flat
timing does (``make view-accuracy``, ``runs/top-signoff-6.rst``). The top's
own repair stages time through the same views, so they saw nothing to mend.

Scan inputs in functional mode
------------------------------

Two of the eight setup misses started at scan inputs in functional mode
(``scan_in[13]`` at -39.0 ps, ``scan_in[0]`` at -2.4 ps), each into the
first flop of a partition chain. ``flow/sdc/dcs_top_func_scan.sdc`` now
times no path from ``scan_in`` in functional mode, as it already timed none
to ``scan_out``: each scan input reaches only the SI pin of a scan flop, and
in functional mode ``scan_en``, and with it every SE, is 0, so each flop
takes D. The Liberty's arcs on SI carry no condition on SE, which is why
the timer checked them. Shift mode still times the scan inputs at 100 MHz.

``scripts/flat_timing.tcl`` proves the premise on the final netlists in
functional mode: it traces every arc from each scan input to its endpoints
(``get_fanout -trace_arcs all``) and fails unless each is an SI pin whose
flop has SE at constant 0. On the final database of this run::

   flat_timing: 35 scan inputs reach 35 SI pins, each with SE at 0

The check fails on ``tests/cases/flat_scan_in``, a stub top whose scan
input also reaches a D pin, in CI::

   flat_timing: FAIL 1 endpoints of the scan inputs are not an SI pin under SE = 0, first: bad_reg/D (DFFHQNx1_ASAP7_75t_R pin D)

The exception raises sign-off's count from 15 to 16 exceptions.

Flat-timed ECO stage
--------------------

``flow/scripts/top_flat.tcl`` (``make top-flat``) runs between the slew
stage and the final stage. It times the top flat in sta, with the
partition's final netlist and SPEF under every instance and the
functional-mode constraints as sign-off reads them, one corner an sta run
(``flow/scripts/top_flat_find.tcl``), and edits top cells only:

1. Setup at SS, target +8 ps: for the worst path under the target, every
   top cell on it is tried at a faster threshold and at up to three larger
   drives of the same function, within the cell list; the trial that
   raises the endpoint most without lowering the design's worst slack is
   kept. Endpoints that no trial helps are left.
2. Hold at FF, with those edits in place, target +4 ps: a BUFx2 goes in
   front of each top register input under the target, a second or third
   one if needed.
3. Setup at SS again with every edit.
4. The edits go into the database. The new and resized cells are legalized
   alone, every other cell locked; their nets and the split nets lose
   their wires and are routed again by the slew stage's routing run
   (pin access, CUGR, detailed route on eight threads). The stage fails on
   any router violation, then extracts and times the result through the
   views at SS, TT and FF.
5. A second setup round at SS on the routed wires, threshold swaps alone,
   which change no outline and no wire.
6. Flat timing of the result at SS and FF.

Its first run, ``make THREADS=8 top-flat``, stopped in step 4
(``FLW-0152``): the database escapes the brackets in instance names, the
timer does not. With that fixed, steps 4 to 6 were run by hand from the
edits of steps 1 to 3, whose script had not changed; the flat timing after
step 4 then showed the miss that led to step 5, which was added to the
stage and run by hand on the routed database. The committed stage runs the
six steps in one go. Its first run in one piece, in the build from an
empty folder (``runs/clean-1.rst``), took 61 minutes and gave the same
edits and the same final netlist.

The stage's lines (``build/dcs_top/reports/5_4_flat_*.log`` and the log of
the hand runs; each line that starts with ``#`` names the source of the
lines below it)::

   # 5_4_flat_setup_SS.log (step 1)
   top_flat: before: setup WNS -49.0 ps, TNS -178.2 ps, hold WNS 8.5 ps, TNS 0.0 ps
   top_flat: round 1: u_part3/nbr_q[7]$_DFF_P_/D -49.0 -> -26.1 ps, wire28169 BUFx16f_ASAP7_75t_R -> BUFx16f_ASAP7_75t_SL
   top_flat: round 2: u_part3/nbr_q[6]$_DFF_P_/D -48.0 -> 6.4 ps, place23575 BUFx3_ASAP7_75t_R -> BUFx6f_ASAP7_75t_SL
   ...
   top_flat: round 28: u_solver.s2_pp[2][39]$_DFFE_PP_/D 8.0 -> 16.4 ps, _59319_ AND3x1_ASAP7_75t_L -> AND3x4_ASAP7_75t_SL
   top_flat: after: setup WNS 8.3 ps, TNS 0.0 ps, hold WNS 8.5 ps, TNS 0.0 ps
   top_flat: wrote 28 edits to /work/main/build/dcs_top/5_4_flat_setup.edits
   # 5_4_flat_hold_FF.log (step 2)
   top_flat: applied 28 earlier edits
   top_flat: before: setup WNS 223.6 ps, TNS 0.0 ps, hold WNS -4.5 ps, TNS -14.3 ps
   ...
   top_flat: sol_wdata_q[426]$_DFF_P_/D: hold -4.5 -> 5.3 ps with 1 buffers
   ...
   top_flat: after: setup WNS 223.6 ps, TNS 0.0 ps, hold WNS 4.1 ps, TNS 0.0 ps
   top_flat: wrote 39 edits to /work/main/build/dcs_top/5_4_flat_hold.edits
   # step 4, run by hand
   top_flat: 67 edits
   top_flat: 50 cells legalized, 107 nets to route again
   top_drv: global route overflow 0
   [INFO DRT-0199]   Number of violations = 180.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   top_flat: 0 router violations
   top_drv: wrote /work/main/build/dcs_top/5_4_flat.spef
   top_drv: 5_4_flat SS setup -34.6 ps, hold 28.6 ps, slew pins 0, capacitance pins 0
   top_drv: 5_4_flat TT setup 29.0 ps, hold 15.7 ps, slew pins 0, capacitance pins 0
   top_drv: 5_4_flat FF setup 64.7 ps, hold 4.1 ps, slew pins 0, capacitance pins 0
   # 5_4_flat_verify_SS.log (flat timing of step 4's routed database)
   top_flat: before: setup WNS -13.9 ps, TNS -13.9 ps, hold WNS 10.5 ps, TNS 0.0 ps
   # 5_4_flat_2_setup_SS.log (step 5, run by hand)
   top_flat: before: setup WNS -13.9 ps, TNS -13.9 ps, hold WNS 10.5 ps, TNS 0.0 ps
   top_flat: round 1: u_part3/branch_q[2]$_DFF_P_/D -13.9 -> -5.5 ps, place23824 BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL
   top_flat: round 2: u_part3/branch_q[2]$_DFF_P_/D -5.5 -> 1.2 ps, wire27589 BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL
   top_flat: round 3: u_part3/branch_q[2]$_DFF_P_/D 1.2 -> 7.8 ps, place23826 BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
   top_flat: round 4: u_part3/branch_q[2]$_DFF_P_/D 7.8 -> 12.7 ps, rebuffer28821 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
   top_flat: after: setup WNS 8.3 ps, TNS 0.0 ps, hold WNS 10.5 ps, TNS 0.0 ps
   top_flat: wrote the worst setup and hold paths to /work/main/build/dcs_top/reports/5_4_flat_2_setup_SS.rpt
   top_flat: wrote 4 edits to /work/main/build/dcs_top/5_4_flat_swaps.edits
   # 5_4_flat_3_verify_SS.log and 5_4_flat_3_verify_FF.log (step 6)
   top_flat: after: setup WNS 8.3 ps, TNS 0.0 ps, hold WNS 10.5 ps, TNS 0.0 ps
   top_flat: after: setup WNS 223.4 ps, TNS 0.0 ps, hold WNS 4.1 ps, TNS 0.0 ps

Round 1 made 28 edits: 17 threshold swaps and 11 stronger sizes. Fourteen
of them lie on paths into ``u_part3`` (the six misses, and
``obs_data_q[16]`` at +8.0 ps); the other fourteen lift top-internal solver
and register-file paths that sat between +0.4 and +8.0 ps flat (sign-off 6
read the same +0.4 ps through the views). The 39 hold buffers sit in front of 24
``sol_wdata_q`` registers behind ``u_part6`` and 15 SI pins of top scan
flops, all under +4 ps at FF. The views' own timing at SS (-34.6 ps) reads
``dcs_top_func.sdc`` alone and so still times ``scan_out`` in functional
mode.

After the route, flat timing read ``u_sched.ctl_branch[2]`` into
``u_part3/branch_q[2]`` at -13.9 ps: the resized ``place23828`` (BUFx6f
to BUFx12f) was legalized beside its old spot, and the new wire from it to
``place23826`` took 118.1 ps against the estimate on the old wire. The
second round's four swaps on that path, with the wires kept, brought it to
+12.7 ps and the design to +8.3 ps. The diagnosis rests on the reported
path (``5_4_flat_3_verify_SS.rpt`` and the routed report before it); the
old and new wires were not drawn.

Final database
--------------

``make THREADS=8 top-finish`` wrote the GDS, netlist and SPEF from
``5_4_flat.odb``. ``make check-cells``: the top has 36,369 RVT, 14,768 LVT
and 74 SLVT cells (0.1% SLVT), within the cell list, and PASS.

Flat timing
-----------

``make THREADS=2 flat-timing`` with one mode and corner to a run, two runs
at a time, on the final netlists and SPEF of both levels::

   func SS:  setup WNS 8.3 ps, TNS 0.0 ps, hold WNS 10.5 ps, PASS
             clk_core: 63187 sinks, insertion 515.8 to 570.7 ps, skew 54.9 ps
   func FF:  setup WNS 223.4 ps, hold WNS 4.1 ps, PASS
             clk_core: 63187 sinks, insertion 335.2 to 392.4 ps, skew 57.2 ps
   shift SS: setup WNS 176.0 ps, hold WNS 10.5 ps, PASS
   shift FF: setup WNS 570.2 ps, hold WNS 4.1 ps, PASS

Flat timing passes in both modes at SS and FF for the first time. The
worst boundary paths are ``u_part3/branch_q[2]`` at +12.7 ps (setup, SS)
and ``sol_wdata_q[397]`` behind ``u_part6`` at +4.4 ps (hold, FF).
Insertion and skew are those of sign-off 6, since the stage touches no
clock cell: 570.7 ps against the specification's 600 ps, but 0.7 ps over
the closure target of 570 ps. The latest sinks lie inside ``u_part5``
(``u_macarray/g_unit[0].hx2[4]``), on the partition's own tree, which
misses its 320 ps budget by 26.7 ps (``runs/part-cts-2.rst``); the top's
branches reach the eight partition pins within 4.7 ps of each other. That
miss is not mended here.

Sign-off 7
----------

``signoff run signoff/dcs_top.toml --out build/signoff/dcs_top_7 -j 7
--record`` on the final database, with the working tree of commit
c562fc8 (the pending row ``flat_timing`` removed) and the partition of
``runs/part-signoff-7.rst``, beside a clean build on eight cores
(``runs/clean-1.rst``). It took 1 h 39 min and failed in one check::

   FAIL  crossings    7 of 8 items passed, 1498 s
           fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to u_part7.scan_in[3] (clk_core). Mend the design, or list them (drafts in /var/cache/plecotus-build/signoff/dcs_top_7/crossings/unlisted.toml)
   SIGNOFF FAIL dcs_top (not signed off): 28 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, faults, record

The check takes an input with a false path as asynchronous, so the new
false path from ``scan_in`` made the 32 scan inputs into the partitions
asynchronous inputs with no scheme. ``signoff/dcs_top.toml`` now lists them
as ``static`` in functional mode alone, with the reason above; the check
prints a static entry as taken on its reason and not verified, and the
flat-timing proof stands in for it (commit b606bbb). Every other check
passed. Its figures, from ``report.json``, were written to
``runs/signoff.csv`` by ``--record`` although the run failed; that file was
put back to sign-off 6's rows, and sign-off 8 wrote it again.

=================================  =======================================
Figure (sign-off 7)                Value
=================================  =======================================
setup slack, func, SS / TT / FF    +8.3 / +185.9 / +247.6 ps
hold slack, func, SS / TT / FF     +28.6 / +15.7 / +4.1 ps
setup slack, shift, SS             +176.0 ps
clock latency / skew               507.5 ps / 47.9 ps (through the views)
static IR drop                     1.03% (6.50 mV), against 2%
power at SS                        617.0 mW (602.0 mW in the partitions)
exceptions                         16, covering 986 endpoints
wire length                        868,104 um, 274,516 um of it on M7
placed cells                       51,211
=================================  =======================================

Sign-off 8
----------

``signoff run signoff/dcs_top.toml --out build/signoff/dcs_top_8 -j 7
--record`` at commit b606bbb, on the same database, took 1 h 24 min::

   PASS  crossings    9 of 9 items passed, 255 s
   PASS  electrical   13 of 13 items passed, 1710 s
   PASS  slack        30 of 30 items passed, 1710 s
   PASS  ir           2 of 2 items passed, 3736 s
   PASS  drc          3 of 3 items passed, 4713 s
   PASS  routing      6 of 6 items passed, 5140 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS dcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed as well: lock, size, design, equiv, structure,
bench, coverage, gatesim, rtl, mutants, power, placement, parasitics,
corners, lvs, grid, exceptions, clocks, constrained, sdc and macros. The
figures equal sign-off 7's in the table above (setup +8.3 ps at SS, hold
+4.1 ps at FF, IR 1.03%, 16 exceptions covering 986 endpoints), and
``runs/signoff.csv`` now holds this run's rows for the top. The crossings
check prints the scan inputs' static entry as taken on its reason.

The sign-off lines are kept in ``runs/excerpts/top-signoff-7.log``.

Not run on this database
------------------------

``make view-accuracy`` was not run again: the partition's views are
unchanged, and the figures of ``runs/top-signoff-6.rst`` (views up to
72.3 ps optimistic for setup on inputs, 47.0 ps for hold on outputs) stand
for them; the top's boundary nets changed where the stage edited them. No
``--release`` run was made.
