View accuracy 2: partition views with slew tables
=================================================

The top times its eight ``dcs_part`` instances through the partition's
Liberty views, and ``scripts/view_accuracy.tcl`` compares those views with
flat timing at every pin of ``u_part4``. This run first repeated that check
on the current views, then wrote new views with slew tables
(``flow/scripts/view_tables.tcl``, ``make part-view-tables``) and compared
them on the same databases. The databases are the final ones of the main
build: ``dcs_part/6_final.odb``, ``6_final.v`` and its SS, TT and FF SPEF,
and ``dcs_top/6_final.v`` with its SS and FF SPEF. They were linked into
``build/ref`` of the worktree and read from there. Nothing was rebuilt.

Current views
-------------

The four steps were run one at a time, in sta with one thread, for
example::

   DCS_VIEW_STEP=flat_SS DCS_VIEW_BUILD=build/ref DCS_VIEW_DIR=build/checks/view_accuracy \
     DCS_VIEW_INSTANCES=u_part4 sta -no_init -no_splash -threads 1 -exit scripts/view_accuracy.tcl

The comparison failed as in ``runs/top-signoff-6.rst``::

   view_accuracy compare: largest difference -100.7 ps at u_part4/ctl_busy, SS, limit 5.0 ps
   view_accuracy compare: FAIL the view is 100.7 ps more pessimistic than flat timing at u_part4/ctl_busy (SS), limit 5.0 ps

The figures per group are in the table under Results. The top database
is the one after the flat-timed ECO of ``runs/top-signoff-7.rst``, so the
port alignment read +6.8 ps at SS and +10.2 ps at FF, against +5.7 ps and
+10.5 ps in the excerpt of sign-off 6, and a few group worsts differ from
that record by up to 1.7 ps. The largest differences are the same, except
at the scan outputs (+6.3 and +19.6 ps against +7.5 and +19.8 ps).

Causes
------

Three causes were checked on the partition before the views were changed.

The setup and hold arcs are single values at the slew of the BUFx4 that
the view SDC puts on every data input, about 14 ps (13.9 ps at
``ref_data[0]``). The top delivers far slower edges. In flat timing the
top's BUFx2 that drives the 28 fF net into ``u_part4/ctl_nbr[2]`` switches
in 235 ps. This confirms the first known cause.

``write_timing_model`` writes no derates at all. Three models written in
one openroad run, with the SDC's 0.95 and 1.05, after
``unset_timing_derate``, and with 0.5 and 2.0, were byte for byte the same,
and the same as the current ``dcs_part_slow.lib``. OpenSTA sets the SDC's
derates aside while it builds the model. The clock-to-output arcs are
therefore derated once, by the top, and not twice as the earlier records
assumed. The setup and hold arcs carry no derate, although the top derates
no timing check, so they lack the 5% that flat timing applies inside.

The view holds one clock-to-output table, the late one, as the model
builder reads only the late arrival at each output. A larger error sat in
the table itself. At ``ctl_busy`` the current view reads 536.4 ps at
0.72 fF, while the same model written with the data inputs undriven reads
437.8 ps, and the path timed in the partition with that load reads 437.8 ps
as well. The extra 98.6 ps comes with the driving cells on the data
inputs. How they enter a clock-to-output arc inside ``write_timing_model``
was not traced. By hand, flat timing takes 504 ps from the partition's
clock pin to ``ctl_busy`` at its 7 fF load without derates, and the
current view 602 ps.

Views with slew tables
----------------------

``view_tables.tcl`` loads the final database and its corner's SPEF as
``abstract.tcl`` does and reads the functional SDC with
``set_driving_cell`` made a no-op, since OpenSTA has no command to remove
a driving cell and a driving cell overrides ``set_input_transition``. It
keeps the scalar model for its ports, pin capacitances, load axes and
clock tree arcs. Every input is then launched at the clock edge with no
budget and no uncertainty, so a setup margin is the period less the
port's slack and a hold margin is the negative slack. The port's own
slack is exact here, because no path from a port has a common clock path.
It agreed with a path search from each port to within 0.0003 ps on all
1,392 checks of one sweep point, and it takes about 1 s a point where the
path search took 121 s.

The sweep covers these points.

==========================  ======================================  ==========================================
Axis                        Points (ps)                             Reason
==========================  ======================================  ==========================================
Data transition             5, 10, 20, 40, 80, 160, 320             the kit's own axis, up to the 320 ps
                                                                    ``default_max_transition`` of the kit,
                                                                    which ``top_place.tcl`` also sets. The
                                                                    top SDC sets no slew limit of its own.
Clock transition            5, 10, 20, 40                           flat timing shows 10.6 ps at the
                                                                    top's last clock buffer before
                                                                    ``u_part4`` at SS
Output load                 each output's own driver axis           as in the scalar model
==========================  ======================================  ==========================================

The checks are timed with the partition's derates, which flat timing also
applies inside the partition. The clock-to-output arrivals are timed
without derates, because the top derates the view's arcs by 0.95 and 1.05
itself, except that the SRAMs keep the ratio of their own derate to the
top's (0.90/0.95 and 1.10/1.05). Each output is loaded in turn with the
points of its load axis, and its late and early arrival and transition at
the port give the tables. ``view_merge.py`` then writes the checks as
constraint tables over the clock and the data transition, and two
clock-to-output arcs on each output, the late one and the early one, over
the clock transition and the load.

OpenSTA's Liberty reader was checked on a small test cell before this was
relied on. With two plain ``rising_edge`` arcs between the same pins it
times only the first, for setup and for hold alike (100.0 and 99.9 ps,
and 70.0 and 69.9 ps with the arcs swapped). With ``when : "d"`` and
``when : "!d"`` on the two arcs it keeps both and reads 100.0 ps for setup
and 69.9 ps for hold. The views therefore carry ``when : "clk_core"`` on
the late arc and ``when : "!clk_core"`` on the early one, since the clock
is never held constant. The same test showed that constraint tables over
``constrained_pin_transition`` and ``related_pin_transition`` are read,
and that the data axis is extrapolated linearly past 320 ps. At the top the fast view's
early arc is the one used for hold: ``u_part4/sol_wdata[63]`` reads
242.4 ps at FF, which is 0.95 of the early table's 255 ps at its load,
where the late table holds 264 ps.

Each view was read by openroad after the corner's kit files, as the top's
stages read it, and by sta alone, and the rule fails on any warning. Both
read 348 setup, 348 hold and 274 clock-to-output arcs and one clock tree
arc of each kind. ``make part-view-tables`` writes all three corners into
``tables/`` beside the scalar views, so the top's flow still reads the
scalar views. ``VIEW_PART`` names the partition build, here::

   make THREADS=2 VIEW_PART=$PWD/build/ref/dcs_part part-view-tables

A second run of that command from the committed scripts wrote the SS and
FF views byte for byte the same as the first.

Results
-------

The new views were compared on the flat tables of the first run, with
only the view steps and the comparison run again::

   DCS_VIEW_STEP=view_SS DCS_PART_LIB_SS=build/ref/dcs_part/tables/dcs_part_slow.lib \
     DCS_VIEW_BUILD=build/ref DCS_VIEW_DIR=build/checks/final DCS_VIEW_INSTANCES=u_part4 \
     sta -no_init -no_splash -threads 1 -exit scripts/view_accuracy.tcl

and the same with ``view_FF`` and ``DCS_PART_LIB_FF`` naming
``dcs_part_fast.lib``, then ``DCS_VIEW_STEP=compare``. The comparison
reads::

   view_accuracy compare: largest difference +32.0 ps at u_part4/scan_out[2], SS, limit 5.0 ps
   view_accuracy compare: FAIL the view is 32.0 ps more optimistic than flat timing at u_part4/scan_out[2] (SS), limit 5.0 ps

Differences are view minus flat in ps, the one of largest size in each
group, so a positive figure is a view that reads better than flat timing.
The pin counts over the 5 ps limit are in parentheses.

=======================  ====  ===============  ===============  ===============  ===============
Group (u_part4)          Pins  Setup at SS,     Setup at SS,     Hold at FF,      Hold at FF,
                               before           after            before           after
=======================  ====  ===============  ===============  ===============  ===============
ref_data, ref_valid      257   +65.3 (257)      +0.8 (0)         -16.1 (109)      +0.5 (0)
obs_data, obs_valid      25    +71.3 (25)       +0.7 (0)         +12.3 (3)        +0.3 (0)
rst_n                    1     +28.3 (1)        +0.8 (0)         +10.4 (1)        +0.1 (0)
ctl_* inputs             13    +72.3 (13)       +0.7 (0)         -15.7 (8)        +0.6 (0)
sol_* inputs             67    +29.6 (36)       +0.7 (0)         +13.8 (36)       +0.5 (0)
res_* inputs             11    +26.2 (11)       +0.7 (0)         +13.4 (11)       +0.4 (0)
scan_* inputs            5     +38.2 (4)        -6.1 (1)         +11.8 (4)        +1.3 (0)
ctl_*, clock to output   2     -100.7 (2)       +9.1 (1)         +47.0 (2)        -11.1 (1)
sol_*, clock to output   66    -90.5 (66)       -2.9 (0)         +44.3 (66)       +1.3 (0)
res_*, clock to output   65    -69.5 (65)       -27.5 (6)        +31.9 (65)       +9.7 (3)
scan_*, clock to output  4     +6.3 (2)         +32.0 (4)        +19.6 (4)        -17.2 (2)
=======================  ====  ===============  ===============  ===============  ===============

Of the 31 ``sol_rdata`` inputs that load nothing and ``scan_en``, held at
0, none was timed on either side, as before. Pins over the limit fell from
482 to 12 for setup and from 309 to 6 for hold. The check still fails.

Remaining differences
---------------------

The remaining pins are those whose net inside the partition, between the
port and its first or last cell, is large. Over the 137 outputs:

========================  ====  =================  =================
Net inside the partition  Pins  Largest, setup SS  Largest, hold FF
========================  ====  =================  =================
under 1 fF                52    2.9                1.3
1 to 3 fF                 15    2.4                0.8
3 to 6 fF                 40    14.4               5.3
6 to 9 fF                 23    27.5               9.7
9 fF and more             7     32.0               17.2
========================  ====  =================  =================

The paths through ``ctl_busy`` (0.1 fF inside) agree: the view reaches the
pin at 779.4 ps and flat timing reaches the partition's last inverter at
778.3 ps, and the slacks are 395.5 and 396.0 ps. At ``scan_out[2]``
(11.2 fF inside, 6.85 fF of top net) the view reaches the pin at 727.8 ps
and flat timing reaches the last buffer inside (``wire6455``) at 722.3 ps,
but the top's BUFx2 behind the pin then takes 54.9 ps in the view and
99.2 ps flat. From the two path reports, with the side added in front::

   view   1   18.5   22.6  478.4  727.8 v u_part4/scan_out[2] (dcs_part)
   view   1    5.2   34.4   54.9  782.7 v output27531/Y (BUFx2_ASAP7_75t_R)
   flat   1   18.5   18.5   48.9  722.3 v u_part4/wire6455/Y (BUFx16f_ASAP7_75t_R)
   flat   1    5.2   36.6   99.2  821.5 v output27531/Y (BUFx2_ASAP7_75t_R)

A view models the boundary net as a lumped load on a black-box arc, with
the inside part as the pin's capacitance and inside the arc, while flat
timing drives both parts of the net from the cell inside. ``report_dcalc``
on the drivers inside shows both kinds of difference. The pi models below
are in fF and kohm, from sta on the partition alone and from the flat
run:

=====================  =====================  ==========================  ==========================
Output (driver)        Net inside, SPEF       Partition alone             Flat
=====================  =====================  ==========================  ==========================
ctl_busy (_4861_)      0.1 fF                 C2 0.02, R 0.06, C1 0.08    C2 1.03, R 1.10, C1 5.96
ctl_done (place2266)   11.0 fF                C2 1.67, R 1.34, C1 9.30    C2 1.67, R 1.35, C1 10.36
scan_out[2]            11.2 fF                C2 1.59, R 1.24, C1 9.59    C2 2.71, R 1.94, C1 15.74
(wire6455)
res_rdata[7]           6.8 fF, 4.3 fF of it   C2 1.01, R 0.81, C1 5.77    C2 0.94, R 0.72, C1 2.71
(place5952)            coupling on the port
=====================  =====================  ==========================  ==========================

At ``ctl_busy``, ``ctl_done`` and ``scan_out[2]`` flat timing joins the
two parts at the pin, and the flat load is the partition's net plus the
top's. The view times the inside part into a lumped load at the port and
the top part from the port, which splits the wire delay differently, and
most so behind a long wire inside (``scan_out[2]``, +32.0 ps). At
``res_rdata[7]`` the flat load of 3.65 fF is the partition's net without
the 4.3 fF of coupling that its SPEF puts on the port node, with the top's
0.65 fF and the load pin added. Flat timing thus loses the coupling on the
partition's port nodes, while the partition's own timing and the view keep
it. That extra load in the view is the likely cause of its -27.5 ps there.
At the inputs the split shows at ``scan_in[0]``, whose first cell inside
sits behind a long wire: the top's driver takes 83.6 ps in the view and
75.5 ps flat, into the same 22.3 fF. Every other input agrees within 0.8
ps.

The top also adds the view's output pin capacitance, which
``write_timing_model`` sets to the net inside, to the load of the arc.
``ctl_done`` reads 12.0 fF at the top, of which 0.62 fF is the top's wire
and 10.97 fF the net inside. Because the new tables already contain that
net, a variant with the output pin capacitance set to 0 was tried. It
brought ``ctl_done`` to +3.9 ps and -1.8 ps but took the ``sol_*`` and
``res_*`` outputs to +16.2 and -20.0 ps, with 60 pin checks over the limit
against 18. The pin capacitance was therefore left as the model writes it.
Neither setting can match flat timing everywhere while flat timing drops
the coupling on the port nodes. A port buffer at each pin would keep the
nets inside short, where the views agree, and a model that keeps the
boundary nets' parasitics would not need the split.

Port coupling in flat timing
----------------------------

A count over the partition's SS SPEF finds coupling capacitance on 135 of
its 517 port nodes. It is over 0.5 fF at nine of them, all outputs:
``res_rdata[7]`` (4.3 fF), ``res_rdata[40]`` (3.8 fF), ``res_rdata[5]``
(2.6 fF), ``res_rdata[63]`` (1.8 fF), ``scan_out[0]`` (1.5 fF) and
``res_rdata[32]``, ``[58]``, ``[34]`` and ``[20]`` (0.8 to 0.9 fF). Each
coupling line appears in both nets' sections, and the count halves the sum.

To bound what the lost coupling can cost, the flat top was loaded at SS in
functional mode as ``scripts/flat_timing.tcl`` loads it (the script's
reading steps, followed by ``find_timing_paths -through`` each of these
pins on all eight partitions, in one sta run of 9 minutes). The worst
setup slack through the 64 ``res_rdata`` pins is +347.4 ps
(``u_part2/res_rdata[32]``), and the worst hold slack at SS +42.1 ps.
``scan_out[0]`` is not timed in functional mode. A few femtofarads more on
these outputs can only delay them, which helps hold, and cannot take
347 ps of setup, so the loss does not change a verdict on this database.
Why the reader drops the coupling was not traced.

Top sign-off on the new views
-----------------------------

To see what a switch to these views would ask of the top, the top's
sign-off timing was run on them alone, on the databases of the build from
an empty folder (``runs/closure-1.rst``). ``make part-view-tables`` was
run there first (``THREADS=8``), and its three views are byte for byte
those of the two-thread run above. In a scratch copy of
``signoff/dcs_top.toml`` that named the new views, and was not committed::

   signoff run signoff/dcs_top.toml --only slack --out build/signoff/dcs_top_tables -j 7 -v

The check fails on hold at FF in both modes, after 963 s::

   FAIL  slack        28 of 30 items passed, 963 s
           fail hold/func/FF: -0.001069 ns (at least 0), ref_data[212] to u_part0/ref_data[212]; 33 of 10974 endpoints miss, by 0.01339 ns in all

Setup is unchanged at +8.3 ps at SS, and hold reads +11.4 ps at SS and
+9.5 ps at TT. The misses are reference taps from the top's ports into
``u_part0``, with the new view's hold time of 147.0 ps at the pin. Flat
timing passes them, because its port budgets count from a mean clock
arrival that includes the partitions' own registers, 10.2 ps later at FF on this database
than the mean over the top's registers that the views leave. The scalar
views passed them with a hold time of 125.1 ps (rise) and 132.5 ps (fall)
at ``ref_data[212]``, taken at a sharp edge. A switch to the new views
therefore needs hold repair on about 33 tap nets at the top, which the
flat-timed ECO does not make, since flat timing does not see the miss.

Run times
---------

All runs used two threads for openroad and one for sta. They ran one at
a time while a sign-off shared the machine, and at most two at a time
after it.

==========================================  ===========  ===========
Step                                        Time         Peak memory
==========================================  ===========  ===========
three scalar models, derate test            1 min 48 s   1.4 GB
view_accuracy flat_SS                       19 min 22 s  8.0 GB
view_accuracy flat_FF                       17 min 57 s  8.2 GB
view_accuracy view_SS, current view         1 min 28 s   0.9 GB
view_accuracy view_FF, current view         1 min 4 s    0.9 GB
view_tables.tcl and checks, SS              2 min 5 s    1.4 GB
view_tables.tcl and checks, FF              2 min 13 s   1.4 GB
make part-view-tables, three corners        7 min 32 s   1.4 GB
same, from the committed scripts            7 min 0 s    1.4 GB
view_accuracy view_SS, new view             1 min 19 s   0.9 GB
view_accuracy view_FF, new view             0 min 53 s   0.9 GB
flat path reports, SS, four pins            8 min 22 s   8.1 GB
flat report_dcalc, SS, four drivers         6 min 57 s   8.1 GB
==========================================  ===========  ===========

Not done
--------

Only ``u_part4`` and the functional mode were compared, setup at SS and
hold at FF. Setup at FF, hold at SS, the TT view and the shift mode were
not compared with flat timing, although the TT view was written and read
back. The flat side was traced at SS only. Why flat timing drops the
coupling on the partition's port nodes was not traced in the SPEF reader,
and how much it moves the flat results elsewhere was not measured. The new views are not used by
the top's flow or sign-off, and the top was not timed or repaired on
them. The clock tree arcs are still the scalar model's, taken at an
undriven clock. The clock slew axis rests on the 10.6 ps seen at one
partition, and the other seven were not checked.
