# Top routing
#
# Reads the database that top_grt.tcl repaired on its guides, lays the
# guides afresh and routes.

source $::env(DCS_ROOT)/flow/scripts/common.tcl

# load the slow and fast corners
define_corners SS FF
foreach corner {SS FF} {
  foreach file [dcs_lib_files $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(DCS_IN)
set block [ord::get_db_block]
set report_dir [dcs_report_dir]
set stage [file rootname [file tail $::env(DCS_OUT)]]

dcs_dont_use
set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
dcs_timing func
dcs_routing_layers

proc report_stage {label} {
  set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
  set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  puts [format "route: %-24s WNS %8.1f ps  TNS %10.1f ps  hold %7.1f ps" $label $wns $tns $hold]
}

# global route
# CUGR lays the guides. FastRoute's layer assignment left M7 nearly empty
# over the partitions and put the north row's taps on their blocked M3 and
# M5. The guides may overflow locally in the north strip and the middle
# channel, and the detailed router is left to resolve that, so the figure is
# reported rather than enforced. M1 is named as the lowest signal layer for
# this route alone, as in top_grt.tcl, because this build's CUGR starts one
# level above the layer named and would leave M2 unused. M7 keeps its whole
# capacity: with a quarter held back, the gcells beside the M7 pairs were
# full, and 138 north-row taps of route 5 went round the partitions on M2
# and M3 (2 on the aligned grid with M7 left whole, runs/top-route-6.rst).
set_routing_layers -signal M1-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0
utl::teeStringBegin
set failed [catch {global_route -use_cugr -allow_congestion -verbose} message]
set route_log [utl::teeStringEnd]
dcs_routing_layers
if {$failed} {
  utl::error FLW 100 "global routing failed: $message"
}
set overflow ""
regexp -line {^Total wire overflow:\s+(\d+)} $route_log -> overflow
if {$overflow eq ""} {
  utl::error FLW 101 "no overflow figure in the global route log"
}
puts "route: global route overflow $overflow"

# count the north row's taps off M7
# A tap of a north-row partition must cross the south-row partition on M7.
# One whose guides hold no M7 goes round the partition in the channels.
set taps 0
set off_m7 {}
set north_y [[[$block findInst u_part4] getBBox] yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getBBox] yMin] < $north_y} continue
  foreach iterm [$inst getITerms] {
    if {![string match ref_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    incr taps
    set layers [lmap guide [[$iterm getNet] getGuides] {[$guide getLayer] getName}]
    if {"M7" ni $layers} {
      lappend off_m7 [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
puts "route: [llength $off_m7] of $taps north-row taps without an M7 guide [lrange $off_m7 0 9]"
estimate_parasitics -placement
report_stage "global route"
set wns_global [expr {1e12 * [sta::worst_slack_cmd max]}]
set tns_global [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set hold_global [expr {1e12 * [sta::worst_slack_cmd min]}]

# repair antennas
# ASAP7 has no antenna rules, so this finds nothing there today.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# detailed route
# The router runs on its own thread count (dcs_route_threads in common.tcl),
# and stops after six passes. A pass took about 50 minutes on four threads
# and 16 on eight at 23,000 violations, and 3 minutes at 4,000
# (runs/top-route-1.rst). A route that has not converged by then is written
# with its violations, which the stage reports.
set_thread_count [dcs_route_threads]
detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1 -drc_report_iter_step 1 \
  -droute_end_iter 5
set_thread_count $::env(THREADS)

# check the routing
set violations 0
if {[file exists $report_dir/${stage}_drc.rpt]} {
  set fh [open $report_dir/${stage}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $fh]]
  close $fh
}
puts "route: $violations router violations"
if {$violations > 0} {
  utl::warn FLW 102 "detailed route left $violations violations, see $report_dir/${stage}_drc.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 103 "the design has unrouted nets"
}

set fh [open $report_dir/${stage}.rpt w]
puts $fh [format "global route overflow %s\nWNS at global route %.1f ps\nTNS at global route %.1f ps\nhold at global route %.1f ps" \
  $overflow $wns_global $tns_global $hold_global]
puts $fh "north-row taps without an M7 guide [llength $off_m7] of $taps"
puts $fh "router violations $violations"
puts $fh [format "utilization %.1f%%\ncells %d" [expr {100.0 * [dcs_cell_area] / [dcs_free_area]}] \
  [llength [$block getInsts]]]
close $fh

dcs_write $::env(DCS_OUT)
