# ECO on the routed top

source $::env(DCS_ROOT)/flow/scripts/common.tcl

set out_dir [file dirname $::env(DCS_OUT)]
set stage [file rootname [file tail $::env(DCS_OUT)]]
set report_dir [dcs_report_dir]
set corners {SS TT FF}

# Extract one database in a run of its own
# extract_parasitics drops the router's patches from the database in
# memory, so it never runs in the session that writes the database. The
# cut layers take the platform's via resistances first, which the LEF
# leaves at zero.
if {[info exists ::env(DCS_EXTRACT_SPEF)]} {
  read_db $::env(DCS_IN)
  set fh [open $::dcs_platform/setRC.tcl]
  set rc [read $fh]
  close $fh
  foreach {line via kohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rc] {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {1000.0 * $kohms}]
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::dcs_platform/rcx_patterns.rules
  write_spef $::env(DCS_EXTRACT_SPEF)
  puts "top_eco: wrote $::env(DCS_EXTRACT_SPEF)"
  exit
}

# Route the ECO's placement in a run of its own
# The routed database keeps the detailed router's pin access points of the
# old cells only. CUGR then found no access to a new cell's pins and laid no
# guide for its net (GRT-0076 on _00693_, whose hold buffer the ECO had
# added), so the access points of every cell are computed first.
if {[info exists ::env(DCS_ECO_ROUTE)]} {
  read_db $::env(DCS_IN)
  set block [ord::get_db_block]
  pin_access

  # route globally, with the routing stage's settings (top_route.tcl)
  set_routing_layers -signal M1-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M6 0.25
  set_global_routing_layer_adjustment M7 0
  utl::teeStringBegin
  set failed [catch {global_route -use_cugr -allow_congestion -verbose} message]
  set route_log [utl::teeStringEnd]
  dcs_routing_layers
  if {$failed} {
    utl::error FLW 112 "global routing failed: $message"
  }
  set overflow ""
  regexp -line {^Total wire overflow:\s+(\d+)} $route_log -> overflow
  if {$overflow eq ""} {
    utl::error FLW 116 "no overflow figure in the global route log"
  }
  puts "top_eco: global route overflow $overflow"

  # route in detail, as the routing stage does
  set drc_file $report_dir/${stage}_drc.rpt
  file delete $drc_file
  set_thread_count [dcs_route_threads]
  detailed_route -output_drc $drc_file -verbose 1 -drc_report_iter_step 1 -droute_end_iter 5
  if {![design_is_routed]} {
    utl::error FLW 117 "the design has unrouted nets"
  }
  set fh [open $report_dir/${stage}_overflow.rpt w]
  puts $fh $overflow
  close $fh
  dcs_write $::env(DCS_OUT)
  exit
}

# Name the reference taps of u_part4
# Route 4 took these round the die to their pins in the middle channel's
# west end, so their setup is reported apart to compare with it.
proc detour_pins {} {
  return [get_pins -quiet {u_part4/ref_data[*] u_part4/ref_valid}]
}

# Time one mode at one corner, as sign-off does
if {[info exists ::env(DCS_REPORT_MODE)]} {
  set mode $::env(DCS_REPORT_MODE)
  set corner $::env(DCS_REPORT_CORNER)
  dcs_read_libs $corner
  read_db $::env(DCS_IN)
  read_spef $::env(DCS_SPEF)
  set ::env(SIGNOFF_MODE) 1
  set ::clock_tree_built 1
  read_sdc [dcs_sdc $mode]
  read_spef $::env(DCS_SPEF)

  set rpt $report_dir/$::env(DCS_REPORT_TAG)_${mode}_$corner
  report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} \
    -digits 1 > ${rpt}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > ${rpt}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${rpt}_drv.rpt

  set detour {}
  foreach pin [detour_pins] {
    dict set detour [get_full_name $pin] 1
  }
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      utl::error FLW 110 "no $side path in $mode at $corner"
    }
    set worst($side) ""
    set misses($side) 0
    set other($side) ""
    set other_misses($side) 0
    foreach end $ends {
      set slack [get_property $end slack]
      set far [dict exists $detour [get_full_name [get_property $end endpoint]]]
      if {$worst($side) eq "" || $slack < $worst($side)} {
        set worst($side) $slack
      }
      if {$slack < 0} {
        incr misses($side)
      }
      if {$far} continue
      if {$other($side) eq "" || $slack < $other($side)} {
        set other($side) $slack
      }
      if {$slack < 0} {
        incr other_misses($side)
      }
    }
  }
  set fh [open $rpt.rpt w]
  puts $fh [format "%s %s setup WNS %.1f ps (%d endpoints below 0), without u_part4's taps %.1f ps (%d), TNS %.1f ps" \
    $mode $corner $worst(max) $misses(max) $other(max) $other_misses(max) \
    [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  puts $fh [format "%s %s hold WNS %.1f ps (%d endpoints below 0)" $mode $corner $worst(min) $misses(min)]
  puts $fh [format "%s %s max slew %d, max capacitance %d, max fanout %d" $mode $corner \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  close $fh
  exit
}

set start [clock seconds]
proc elapsed {} {
  set seconds [expr {[clock seconds] - $::start}]
  return [format "%d:%02d" [expr {$seconds / 60}] [expr {$seconds % 60}]]
}

# Time a database in every mode and corner
# Each mode and corner is timed in an openroad run of its own, with only
# that corner's views loaded, and the runs share the stage's threads.
proc judge {tag odb spef modes} {
  global report_dir corners
  set runs {}
  foreach mode $modes {
    foreach corner $corners {
      file delete $report_dir/${tag}_${mode}_$corner.rpt
      lappend runs [list $mode $corner]
    }
  }
  set batch $::env(THREADS)
  for {set first 0} {$first < [llength $runs]} {incr first $batch} {
    set commands {}
    foreach run [lrange $runs $first [expr {$first + $batch - 1}]] {
      lassign $run mode corner
      lappend commands "env DCS_REPORT_MODE=$mode DCS_REPORT_CORNER=$corner DCS_REPORT_TAG=$tag DCS_SPEF=$spef DCS_IN=$odb THREADS=1 openroad -exit -no_init -no_splash -threads 1 [info script] > $report_dir/${tag}_${mode}_$corner.log 2>&1"
    }
    exec bash -c "[join $commands { & }] & wait"
  }
  set lines {}
  foreach run $runs {
    lassign $run mode corner
    set file $report_dir/${tag}_${mode}_$corner.rpt
    if {![file exists $file]} {
      utl::error FLW 111 "timing of $tag in $mode at $corner failed, see $report_dir/${tag}_${mode}_$corner.log"
    }
    set fh [open $file]
    lappend lines {*}[split [string trim [read $fh]] \n]
    close $fh
  }
  foreach line $lines {
    puts "top_eco: $tag: $line"
  }
  return $lines
}

proc extract {odb spef} {
  exec env DCS_EXTRACT_SPEF=$spef DCS_IN=$odb openroad -exit -no_init -no_splash \
    -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr
}

# Extract and time the routed wires
set input_spef $out_dir/${stage}_input.spef
extract $::env(DCS_IN) $input_spef
puts "top_eco: [elapsed] routed wires extracted"
set before [judge ${stage}_input $::env(DCS_IN) $input_spef func]
puts "top_eco: [elapsed] routed database timed"

# Load every corner
# Slew and setup are repaired at SS and hold at FF and TT in this session.
# The top has no generated clock, so its corners do not mix. The SPEF is
# read on both sides of the SDC, whose loads would otherwise be timed
# without it.
define_corners {*}$corners
foreach corner $corners {
  foreach file [dcs_lib_files $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(DCS_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_parasitics {file} {
  foreach corner $::corners {
    read_spef -corner $corner $file
  }
}

dcs_dont_use
set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
read_parasitics $input_spef
dcs_timing func
dcs_routing_layers
read_parasitics $input_spef


proc corner_slack {side corner} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Report every corner's worst slack
# The fanout count is left to the timing runs, because it crashes in
# OpenSTA with several corners loaded.
proc report_stage {label} {
  set line [format "top_eco: %-24s" $label]
  foreach corner $::corners {
    append line [format "  %s setup %7.1f hold %6.1f" $corner [corner_slack max $corner] [corner_slack min $corner]]
  }
  append line [format "  slew %d cap %d (%s)" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [elapsed]]
  puts $line
}

report_stage "routed"

# Record the placement and connections
# The cells and nets that the ECO changes are counted against this record.
proc inst_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set insts_before {}
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [inst_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
puts "top_eco: [dict size $insts_before] cells and [dict size $nets_before] nets recorded"

# Repair in rounds
# Hold buffers can break slew and setup, and sizing for either can break
# hold, so the three repairs run again, three rounds at most, until hold
# and the electrical limits pass at every corner. The limits are read with 3% in hand and
# hold with 10 ps, because the ECO nets are timed on estimates until the
# wires are extracted again. scan_en is let free for hold, so that the
# shift paths into SI are repaired too. The registers behind the
# partitions' outputs keep a wider hold margin (top_margins.tcl).
estimate_parasitics -placement
read_parasitics $input_spef
set cells_before [llength [$block getInsts]]
source $::env(DCS_ROOT)/flow/scripts/top_margins.tcl
set margin_pins [dcs_widen_partition_hold]
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  repair_design -slew_margin 3 -cap_margin 3
  report_stage "round $round repair_design"

  repair_timing -setup -skip_pin_swap -skip_buffer_removal -max_passes 3 -repair_tns 100 -setup_margin 3
  report_stage "round $round setup"

  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 10
  set_case_analysis 0 [get_ports scan_en]
  report_stage "round $round hold"

  set clean [expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
  foreach corner $corners {
    if {[corner_slack min $corner] < 0} {
      set clean 0
    }
  }
  if {$clean} break
}
set added [expr {[llength [$block getInsts]] - $cells_before}]
unset_clock_uncertainty -hold $margin_pins
puts "top_eco: $added cells added in [expr {min($round, $rounds)}] rounds"

# Legalize the new and resized cells
# Every other cell is locked, so that only the ECO's own cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq [inst_state $inst] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_stage "legalized"

# Find the changed nets
set changed_insts 0
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq [inst_state $inst]} continue
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
puts "top_eco: $changed_insts cells new, resized or moved; [dict size $changed] nets changed"

# Remove every signal wire
# The incremental route of ECO 2 left 2,433 violations on the changed nets
# around locked wires (runs/top-eco-2.rst), so the whole design is routed
# again from the ECO's placement, as the routing stage does.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  $net clearGuides
}
puts "top_eco: wires of $cleared nets removed"

# Connect new cells to the supplies
global_connect
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  utl::error FLW 113 "$loose supply pins unconnected after the ECO"
}

# Route the placement
set placed $out_dir/${stage}_placed.odb
dcs_write $placed
exec env DCS_ECO_ROUTE=1 DCS_IN=$placed DCS_OUT=$::env(DCS_OUT) openroad -exit -no_init -no_splash \
  -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr
set fh [open $report_dir/${stage}_overflow.rpt]
set overflow [string trim [read $fh]]
close $fh
set drc_file $report_dir/${stage}_drc.rpt
puts "top_eco: [elapsed] routed"

# Count the violations, and those on the changed nets
# The router writes its report even when it is empty, so a missing one
# means that the route did not finish.
proc count_violations {drc_file nets} {
  set violations 0
  set touched 0
  if {![file exists $drc_file]} {
    error "$drc_file was not written"
  }
  set fh [open $drc_file]
  set text [read $fh]
  close $fh
  foreach {marker sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    incr violations
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source] && [dict exists $nets [string range $source 4 end]]} {
        incr touched
        break
      }
    }
  }
  if {$violations != [regexp -all -line {^\s*violation type:} $text]} {
    error "$drc_file has violations without sources"
  }
  return [list $violations $touched]
}

lassign [count_violations $drc_file $changed] violations touched
puts "top_eco: $violations router violations, $touched of them on nets that the ECO changed"

# Time both modes on the new wires
set spef $out_dir/$stage.spef
extract $::env(DCS_OUT) $spef
puts "top_eco: [elapsed] new wires extracted"
set after [judge $stage $::env(DCS_OUT) $spef {func shift}]

set fh [open $report_dir/$stage.rpt w]
puts $fh "before, on $::env(DCS_IN)"
puts $fh [join $before \n]
puts $fh "after, on $::env(DCS_OUT)"
puts $fh [join $after \n]
puts $fh "cells added $added\ncells new, resized or moved $changed_insts\nnets changed [dict size $changed]\nglobal route overflow $overflow"
puts $fh "router violations $violations\nrouter violations on changed nets $touched\nruntime [elapsed]"
close $fh
puts "top_eco: [elapsed] done"

# Fail on any violation left
# The database and reports are written first, so that the violations can
# be read, but the flow stops here until the route is clean.
if {$violations > 0} {
  utl::error FLW 118 "detailed route left $violations violations ($touched on changed nets), see $drc_file"
}
