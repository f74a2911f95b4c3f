# Routing

source $::env(DCS_ROOT)/flow/scripts/common.tcl

# Load the slow and fast corners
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

# global route with its overflow, from the tool's final congestion line
proc route_globally {args} {
  utl::teeStringBegin
  set failed [catch {global_route {*}$args} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 60 "global routing failed: $message"
  }
  set overflow ""
  regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> horizontal vertical overflow
  return $overflow
}

# Global route
set top_layer [expr {$::dcs_level eq "dcs_top" ? "M7" : "M6"}]
set_global_routing_layer_adjustment M2-$top_layer 0.25
set overflow [route_globally -congestion_iterations 30 -verbose \
  -congestion_report_file $report_dir/${stage}_congestion.rpt]
puts "route: global route overflow $overflow"
if {$overflow ne "0"} {
  utl::error FLW 61 "global route overflows ($overflow), see $report_dir/${stage}_congestion.rpt"
}
estimate_parasitics -global_routing
report_stage "global route"

# Repair on global-route parasitics
# Setup is repaired with scan_en held at 0, hold with it free, as after the
# tree. The cells that move are routed again incrementally.
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -max_passes 3 -repair_tns 50
unset_case_analysis [get_ports scan_en]
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
report_stage "repair at global route"
puts "route: $hold_buffers hold buffers at global route"

set wns_global [expr {1e12 * [sta::worst_slack_cmd max]}]
set tns_global [expr {1e12 * [sta::total_negative_slack_cmd max]}]
unset_case_analysis [get_ports scan_en]
set hold_global [expr {1e12 * [sta::worst_slack_cmd min]}]
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} \
  -digits 1 > $report_dir/${stage}_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/${stage}_grt_hold.rpt

# Repair antennas
# ASAP7 has no antenna rules, so this finds nothing there today.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# Detailed route, on the router's own thread count (common.tcl)
set_thread_count [dcs_route_threads]
detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1 -drc_report_iter_step 10
set_thread_count $::env(THREADS)

# Check the routing
# No antenna check follows the router. ASAP7 has no antenna rules, and the
# check took 46 minutes on the routed partition.
set violations 0
if {[file exists $report_dir/${stage}_drc.rpt]} {
  set fh [open $report_dir/${stage}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $fh]]
  close $fh
}
puts "route: $violations router violations"
if {$violations > 0} {
  utl::warn FLW 62 "detailed route left $violations violations, see $report_dir/${stage}_drc.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 63 "the design has unrouted nets"
}

set fh [open $report_dir/${stage}.rpt w]
puts $fh [format "global route overflow %s\nWNS at global route %.1f ps\nTNS at global route %.1f ps\nhold at global route %.1f ps" \
  $overflow $wns_global $tns_global $hold_global]
puts $fh "hold buffers at global route $hold_buffers\nrouter violations $violations"
puts $fh [format "utilization %.1f%%\ncells %d" [expr {100.0 * [dcs_cell_area] / [dcs_free_area]}] \
  [llength [$block getInsts]]]
close $fh

dcs_write $::env(DCS_OUT)
