# Top placement

source $::env(DCS_ROOT)/flow/scripts/common.tcl

dcs_load_db SS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
dcs_dont_use

# remove the tie buffers of the scan outputs
# As in place.tcl, the buffers that tie scan_out[32] to [34] low go before
# the timer is built. The stitch hands the ports to the chains' last flops.
set removed 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set tie_net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  incr removed
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}
puts "place: $removed scan output tie buffers removed"

# Hold scan_en at 0, as place.tcl does for the partition. Shift mode times
# it at 10 ns.
set ::env(SIGNOFF_MODE) 1
dcs_read_sdc_strict [dcs_sdc func]
dcs_timing func
dcs_routing_layers
set report_dir [dcs_report_dir]
set stage [file rootname [file tail $::env(DCS_OUT)]]

proc report_stage {label} {
  set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
  set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
  puts [format "place: %-22s WNS %8.1f ps  TNS %10.1f ps" $label $wns $tns]
}

# global placement
# The top's own cells fill about 8% of the free area, most of which is the
# channels between partitions. At the partition's density (utilization +
# 0.12) the solver and the register file spread over the whole die, and at
# 0.45 they still filled the 24 um north strip end to end, so the top places
# at a fixed density that keeps each unit together. At 0.65 the cluster in
# the 48 um strip overflowed M3 and M4 and the detailed route left 23,000
# violations after two passes.
set utilization [expr {[dcs_cell_area] / ([dcs_free_area])}]
set density 0.5
puts [format "place: utilization %.1f%%, target density %.2f" [expr {100 * $utilization}] $density]
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

# Move the observation registers beside their pins
# Each register has one port and one partition pin, so the placer leaves it
# anywhere on the line between them. The 470 ps input budget holds only with
# the register at the west edge, and the partition side has a whole cycle.
# Timing-driven placement may already have buffered the port, and those
# buffers move with the register.
proc cells_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[string match BUF* $master] && [$iterm isInputSignal]} {
      lappend found $inst {*}[cells_behind [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set core_x [[$block getCoreArea] xMin]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match obs_* [$bterm getName]]} continue
  set cells [cells_behind [$bterm getNet]]
  set registers [lsearch -all -inline -glob [lmap cell $cells {[$cell getMaster] getName}] SDFH*]
  if {[llength $registers] != 1} {
    utl::error FLW 80 "[$bterm getName] reaches [llength $registers] registers, expected one"
  }
  set box [$bterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach cell $cells {
    $cell setLocation [expr {$core_x + int(2.0 * $dbu)}] $y
  }
  incr moved
}
puts "place: $moved observation registers moved beside the west edge"

# Move the tap drivers to the south margin
# Timing-driven placement buffers the taps of the north row but leaves the
# buffer in the middle channel, and buffer_ports skips a port that already
# drives one buffer. The first buffer of each tap moves under its pin.
set core_y [[$block getCoreArea] yMin]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match ref_* [$bterm getName]]} continue
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} continue
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set box [$bterm getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {$core_y + int(1.0 * $dbu)}]
  incr moved
}
puts "place: $moved tap buffers moved to the south margin"
estimate_parasitics -placement
report_stage "global placement"

# scan chains
source $::env(DCS_ROOT)/flow/scripts/scan_stitch.tcl

# Give each constant input its own tie cell. Synthesis left one TIELO for
# the constant inputs of all eight partitions, a net across the whole die.
foreach cell {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L} port {L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}
estimate_parasitics -placement

# electrical repair
# scan_en is held constant in both modes, so repair_design would leave its
# 2,700 loads on one unbuffered net (1.3 us of slew). The case analysis is
# lifted for the electrical repair only.
unset_case_analysis [get_ports scan_en]

# Buffer every port at its pin. The north row's taps cross a south-row
# partition, where no repeater can stand, so their drivers must be in the
# south margin.
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_stage "repair_design"

# timing repair
repair_timing -setup -skip_pin_swap -max_passes 5
estimate_parasitics -placement
report_stage "repair_timing"

# legalization
detailed_placement
check_placement -verbose
optimize_mirroring
estimate_parasitics -placement
report_stage "detailed placement"

# reports
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} \
  -digits 1 > $report_dir/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_drv.rpt

# routing estimate
# A global route that may overflow gives the congestion of the placement.
# CUGR is used, because FastRoute's layer assignment leaves M7 nearly empty
# and lays the north-row taps on the partitions' blocked M3 and M5, which
# counts about 160 mm of false overflow.
set_global_routing_layer_adjustment M2-M7 0.25
utl::teeStringBegin
catch {global_route -use_cugr -allow_congestion -verbose}
set route_log [utl::teeStringEnd]
set overflow "unknown"
set overflow_nets "unknown"
regexp -line {^Total wire overflow:\s+(\d+)} $route_log -> overflow
regexp -line {^Nets with overflow:\s+(\d+)} [lindex [regexp -all -inline -line {^Nets with overflow:.*$} $route_log] end] -> overflow_nets
if {$overflow eq "unknown"} {
  utl::error FLW 81 "no overflow figure in the global route log"
}

# Timing stays on placement parasitics. The overflowing route's detours
# would read several ns worse and judge the route, not the placement.
estimate_parasitics -placement
set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
set final_utilization [expr {100.0 * [dcs_cell_area] / [dcs_free_area]}]
set fh [open $report_dir/${stage}.rpt w]
puts $fh [format "WNS %.1f ps\nTNS %.1f ps\nhold WNS %.1f ps\nutilization %.1f%%\nstandard-cell area %.1f um2\noverflow %s\nnets with overflow %s\ncells %d" \
  $wns $tns $hold $final_utilization [dcs_cell_area] $overflow $overflow_nets [llength [$block getInsts]]]
close $fh
puts [format "place: WNS %.1f ps, TNS %.1f ps, hold %.1f ps, utilization %.1f%%, overflow %s (%s nets)" \
  $wns $tns $hold $final_utilization $overflow $overflow_nets]

dcs_write $::env(DCS_OUT)
