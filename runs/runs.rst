Runs
====

One row for each run that decided something. Figures are at SS with 5% OCV
and 28 ps setup uncertainty, from the flow's own reports. Before the clock
tree the clocks are ideal, and the WNS is read after a global route of the
placement. Area is standard-cell area, macros left out.

=====================  ========  ===========  =========  ==========  ========  ========  ==========  ========================
Run                    Level     Stage        WNS (ps)   TNS (ps)    Hold      Overflow  DRC count   Area (um2)
                                 reached                             WNS (ps)
=====================  ========  ===========  =========  ==========  ========  ========  ==========  ========================
part-synth-mac         dcs_part  synthesis    not timed  not timed   n/a       n/a       n/a         7,201 / 9,019 / 10,879
                                                                                                     (2 / 3 / 4 units)
part-place-1           dcs_part  placement    -382.6     -552,113    not read  0         not routed  9,770 (scan netlist)
part-synth-abc         dcs_part  synthesis    +131.9     0           n/a       n/a       n/a         10,241.5
                                              (netlist)
part-place-2           dcs_part  placement    +37.7      0           -7.9      0         not routed  11,147.7
part-place-3           dcs_part  placement    -3.2       -15.8       -7.6      0         not routed  11,159.4
part-route-2           dcs_part  GDS          -5.5       -7.0        -19.8 FF  0         0 (router)  12,225
part-route-3           dcs_part  GDS          -12.2      -56.5       +2.3 FF   0         0 (router)  not read
top-place-1            dcs_top   placement    -771.4     -355,548    +19.6     104,301   not routed  not read
top-place-2            dcs_top   placement    -537.5     -100,412    -220.6    96,557    not routed  6,368.0
top-place-3            dcs_top   placement    -376.9     -172,505    -220.7    88,681    not routed  6,450.1
top-place-4            dcs_top   placement    -168.9     -7,370      +17.2     41,404    not routed  not read
top-place-5            dcs_top   placement    -215.2     -7,517      +14.4     37,003    not routed  6,157.6
top-cts-1              dcs_top   clock tree   -302.4     -29,008     -27.4     n/a       not routed  not read
top-place-6            dcs_top   placement    -141.4     -4,016      +15.1     45,688    not routed  not read
top-route-1            dcs_top   GDS          -3,924.6   -444,100    -736 FF   60,055    1,538       not read
                                              (final)                                    (router)
top-place-7            dcs_top   placement    -171.5     -4,097      +16.0     41,177    not routed  not read
top-cts-2              dcs_top   clock tree   -280.9     -42,726     -17.1     n/a       not routed  not read
top-route-2            dcs_top   detailed     -280.9     -43,766     -18.3     61,711    34,187      not read
                                 route,       (global                                    (pass 1,
                                 stopped      route)                                     stopped)
part-eco-3             dcs_part  GDS          -1.0       -1.2        +7.3 FF   0         0 (router)  12,252.5
top-route-3            dcs_top   GDS          -1,692.8   -255,632    -945.2    67,568    5,498       not read
                                              (guides)                                   (router)
part-signoff-5         dcs_part  GDS          -1.0       -1.2        +7.3 FF   0         0 (router)  12,252 (rebuilt,
                                              (final)                                                8 threads)
top-cts-3              dcs_top   clock tree   -174.7     -7,952      +9.2      n/a       not routed  not read
top-route-4            dcs_top   GDS          -2,420.1   -141,100    -33.8 FF  47,340    65          5,995.8
                                              (final)                                    (router)
top-floorplan-5        dcs_top   placement    -325.4     -10,971     -191.1    1,047     not routed  6,433.1
top-place-8            dcs_top   placement    -306.3     -5,070      -190.1    0         not routed  6,296.6
part-synth-mac2        dcs_part  synthesis    not timed  not timed   n/a       n/a       n/a         8,220.3 (2 units)
part-place-4           dcs_part  placement    +40.9      0           -7.9      0         not routed  not read
part-cts-2             dcs_part  clock tree   -3.9       -40.3       -8.6 FF   n/a       not routed  not read
part-route-4           dcs_part  GDS          +11.0      0           +9.1 FF   0         0 (router)  not read
part-signoff-6         dcs_part  GDS          +11.0      0           +9.1 FF   0         0 (router)  9,466.7
top-cts-4              dcs_top   clock tree   -299.6     not read    +7.8      n/a       not routed  not read
top-eco-1              dcs_top   ECO          not read   not read    +10.0 FF  n/a       stopped     not read
top-cts-5              dcs_top   clock tree   -65.0      -1,852      +9.2      n/a       not routed  not read
part-signoff-7         dcs_part  GDS          +11.0      0           +9.1 FF   0         0 (router)  9,466.7
top-cts-6              dcs_top   clock tree   -62.5      -2,634      +9.2      n/a       not routed  not read
top-route-5            dcs_top   GDS          -86.0      -1,213      -4.5 FF   0         0 (router)  not read
top-eco-2              dcs_top   ECO          -80.3      -534        +9.8 FF   n/a       2,433       not read
                                                                                         (router)
top-route-6            dcs_top   route        -34.8      -652        -2.9 FF   0         0 (router)  not read
top-eco-3              dcs_top   ECO          -61.9      -236        -0.3 FF   0         0 (router)  not read
top-signoff-5          dcs_top   GDS          -35.1      -55.7       +0.1 FF   0         0 (router)  not read
top-signoff-6          dcs_top   GDS          -35.1      -55.7       +0.1 FF   0         0 (router)  not read
part-release-1         dcs_part  GDS          +11.0      0           +9.1 FF   0         0 (router)  9,466.7
top-signoff-7          dcs_top   GDS          -35.1      -55.7       +4.1 FF   0         0 (router)  6,302.6
clean-1                both      GDS          -35.1      -55.7       +4.1 FF   0         0 (router)  not read
closure-1              both      sign-off     +8.3       0           +4.1 FF   0         0 (router)  6,302.6 (top)
release-1              both      sign-off     +8.3       0           +4.1 FF   0         0 (router)  6,302.6 (top)
flow-speed-1           both      sign-off,    -34.6      not read    +4.1 FF   0         0 (router)  not read
                                 stopped
capture-fix-1, grown   dcs_part  sign-off     +9.9       0           +7.8 FF   0         0 (router)  9,557.5
capture-fix-1, grown   dcs_top   floorplan,   not timed  not timed   n/a       n/a       not routed  n/a
                                 stopped
capture-fix-1, frozen  dcs_part  sign-off     +1.1       0           +6.9 FF   0         0 (router)  9,620.0
closure-2              dcs_top   flat-timed   -96.1      -401.0      -3.2 SS   0         0 (router)  not read
                                 ECO,
                                 stopped
closure-3              dcs_top   GDS,         -0.2       -0.2        +4.0 FF   0         0 (router)  not read
                                 clock pins
                                 open
closure-4              dcs_top   sign-off,    +0.1       0           +4.0 FF   0         0 (router)  not read
                                 over the
                                 insertion
                                 cap
closure-5              dcs_top   sign-off     +1.1       0           +4.1 FF   0         0 (router)  not read
=====================  ========  ===========  =========  ==========  ========  ========  ==========  ========================

Records: ``part-synth-mac.rst``, ``part-place-1.rst``, ``part-synth-abc.rst``,
``part-place-2.rst``, ``part-place-3.rst``, ``top-place-1.rst``,
``top-place-2.rst``, ``top-place-3.rst``, ``top-place-4.rst`` (placements 4 to 6), ``top-cts-1.rst``, ``top-route-1.rst``, ``top-signoff-1.rst``, ``part-route-3.rst``, ``part-signoff-3.rst``, ``part-eco-1.rst``, ``part-gatesim-1.rst``, ``part-route-1.rst``, ``part-route-2.rst``, ``top-route-2.rst`` (placement 7, its tree and the stopped route), ``part-eco-2.rst``, ``part-eco-3.rst``, ``part-signoff-4.rst``, ``top-route-3.rst`` (repair on the guides and the route), ``top-signoff-2.rst``, ``part-signoff-5.rst`` (both levels rebuilt from synthesis), ``top-cts-3.rst`` (the trunk), ``top-route-4.rst``, ``top-signoff-3.rst``, ``top-floorplan-5.rst`` (regions sized from the crossing count, placements A to G on the placement-stage abstract), ``top-place-8.rst`` (placements A to D on the merged buses), ``part-synth-mac2.rst``, ``part-place-4.rst``, ``part-cts-2.rst`` (the designed tree), ``part-route-4.rst``, ``bench-mac2.rst``, ``top-rtl-buses.rst``, ``top-ir-1.rst``, ``top-cts-4.rst`` (the H-tree, judged on route 4's placement and on placement 8's floorplan), ``top-eco-1.rst`` (stopped in its detailed route), ``views-accuracy-1.rst``, ``top-cts-5.rst`` (the H-tree on the routed two-unit partition), ``part-signoff-6.rst``, ``part-signoff-7.rst`` (SIGNOFF PASS), ``top-cts-6.rst`` (one branch a buffer), ``top-route-5.rst`` (route, flat timing and sign-off 4 on the two-unit partition), ``top-eco-2.rst`` (stalled detailed route), ``top-route-6.rst`` (the M7 lattice, route 6 and ECO 3), ``top-signoff-5.rst`` (the top's threshold-swap stage and the scan outputs' false path; the WNS of this row and the next is the flow's, which still times ``scan_out`` in functional mode), ``top-signoff-6.rst`` (the slew stage, sign-off 6 and flat timing), ``part-release-1.rst`` (the partition under the release bars), ``top-signoff-7.rst`` (the flat-timed ECO stage, flat timing passing, sign-offs 7 and 8; the WNS of its row is the flow's own, which still times ``scan_out`` in functional mode, while flat timing reads +8.3 ps), ``clean-1.rst`` (both levels rebuilt from an empty build to the same final netlists; sign-offs not yet run), ``views-accuracy-2.rst`` (partition views with slew tables, not yet used by the top), ``closure-1.rst`` (the empty build's sign-offs and checks: SIGNOFF PASS at both levels; the WNS of its row is the top's sign-off figure), ``release-1.rst`` (both levels under the release bars with the lock compared: SIGNOFF PASS), ``flow-speed-1.rst`` (where the wall time of ``make signoff`` goes; the router's thread count, the flat-timed ECO rerun to the same database, the new layout of ``make signoff`` and its runs from an empty build; the WNS of its row is the flow's own), ``capture-fix-1.rst`` (the sample counters' fix and its bench run; the partition rebuilt with it, first on an outline that the floorplan grew, which stopped the top's floorplan on its aspect ratio, then at the frozen outline; the top not rebuilt), ``closure-2.rst`` (the
partition signed off again and the top built on it through the slew
stage; a repeater for a wire across a partition; stopped in the flat-timed
ECO, whose flat timing misses setup at the partition inputs; the WNS, TNS
and hold of its row are flat timing's at SS after the ECO's swaps,
before its edits were made), ``closure-3.rst`` (repeater chains to the
partition pins, scan flops sized up and a second threshold-swap pass; the
top finished with 16 clock pins open, so flat timing fails; the WNS, TNS
and hold of its row are the flat-timed ECO's own flat timing of its routed
database), ``closure-4.rst`` (the top finished with the resized flops'
clock nets routed and signed off; every path passes flat, but the latest
flops are clocked 611.7 ps after the clock pin, over the specification's
600 ps; a trial clock insertion ECO, not used; the WNS, TNS and hold of
its row are flat timing's of the final database), ``closure-5.rst`` (the
trunk's roots, H nodes and taps sized down by a clock insertion ECO after
the flat-timed ECO; every path and the insertion pass flat, 589.4 ps at
SS, and the top signs off; the WNS, TNS and hold of its row are flat
timing's of the final database).
