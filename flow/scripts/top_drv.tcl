# Slew repair on the routed top, after the threshold swaps
# A pin over the slew limit at the end of a long two-pin wire gets one
# repeater halfway along that wire. Only the new cells are legalized, and
# only the split nets lose their wires and are routed again; every other
# wire stays. The stage fails on any router violation or unrouted net.

source $::env(DCS_ROOT)/flow/scripts/common.tcl

set out_dir [file dirname $::env(DCS_OUT)]
set stage [file rootname [file tail $::env(DCS_OUT)]]
set report_dir [dcs_report_dir]
set corners {SS TT FF}
set repeater BUFx6f_ASAP7_75t_L

# Extract one database in a run of its own
# As in top_eco.tcl: extract_parasitics drops the router's patches from the
# database in memory, so it never runs in the session that writes the
# database, and the cut layers take the platform's via resistances first.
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
  puts "top_drv: wrote $::env(DCS_EXTRACT_SPEF)"
  exit
}

# Route the split nets in a run of its own
# The access points of the new cells are computed first, since CUGR lays no
# guide to a pin without one (top_eco.tcl). The detailed router keeps the
# wires that are in the database and routes the nets that have none.
if {[info exists ::env(DCS_DRV_ROUTE)]} {
  read_db $::env(DCS_IN)
  pin_access
  set_routing_layers -signal M1-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M6 0.25
  set_global_routing_layer_adjustment M7 0
  utl::teeStringBegin
  set failed [catch {global_route -use_cugr -allow_congestion -verbose} message]
  set route_log [utl::teeStringEnd]
  dcs_routing_layers
  if {$failed} {
    utl::error FLW 140 "global routing failed: $message"
  }
  set overflow ""
  regexp -line {^Total wire overflow:\s+(\d+)} $route_log -> overflow
  if {$overflow eq ""} {
    utl::error FLW 141 "no overflow figure in the global route log"
  }
  puts "top_drv: global route overflow $overflow"
  set drc_file $report_dir/${stage}_drc.rpt
  file delete $drc_file
  set_thread_count [dcs_route_threads]
  detailed_route -output_drc $drc_file -verbose 1 -drc_report_iter_step 1 -droute_end_iter 5
  if {![design_is_routed]} {
    utl::error FLW 142 "the design has unrouted nets"
  }
  dcs_write $::env(DCS_OUT)
  exit
}

# Time one corner of a database: slew pins, setup and hold
if {[info exists ::env(DCS_DRV_JUDGE)]} {
  set corner $::env(DCS_DRV_JUDGE)
  dcs_load_db $corner
  set ::env(SIGNOFF_MODE) 1
  set ::clock_tree_built 1
  read_spef $::env(DCS_SPEF)
  read_sdc [dcs_sdc func]
  read_spef $::env(DCS_SPEF)
  set tag $::env(DCS_DRV_TAG)
  report_check_types -max_slew -max_capacitance -violators > $report_dir/${tag}_${corner}_drv.rpt
  puts [format "top_drv: %s %s setup %.1f ps, hold %.1f ps, slew pins %d, capacitance pins %d" $tag $corner \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  exit
}

proc judge {tag odb spef} {
  foreach corner $::corners {
    exec env DCS_DRV_JUDGE=$corner DCS_DRV_TAG=$tag DCS_IN=$odb DCS_SPEF=$spef \
      openroad -exit -no_init -no_splash -threads 1 [info script] 2>@ stderr | grep "^top_drv:" >@ stdout
  }
}

# Find the pins over the slew limit at every corner
define_corners {*}$corners
foreach corner $corners {
  foreach file [dcs_lib_files $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(DCS_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner $corners {
  read_spef -corner $corner $::env(DCS_SPEF)
}
set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
read_sdc [dcs_sdc func]
foreach corner $corners {
  read_spef -corner $corner $::env(DCS_SPEF)
}

set pins {}
foreach corner $corners {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $corner -max_count 10000
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      incr count
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  puts "top_drv: $count pins over the slew limit at $corner"
}

# Macro outlines with a 2 um margin, in database units
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {2 * $dbu}]
    lappend macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                         [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
proc in_macro {x y} {
  foreach box $::macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place a repeater halfway between the driver and the pin
# Where the midpoint lies over a partition, the wire runs beside it in a
# channel, so the repeater goes to the driver's or the pin's x (or y) at
# the midpoint's other coordinate, whichever is clear.
set inserted {}
set split_nets {}
foreach pin $pins {
  lassign [split $pin /] iname mterm
  set inst [$block findInst $iname]
  if {$inst eq "NULL"} {
    puts "top_drv: $pin is not an instance pin, left as it is"
    continue
  }
  set iterm [$inst findITerm $mterm]
  set net [$iterm getNet]
  set driver ""
  set sinks 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    } else {
      incr sinks
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]] > 0 || [[[$driver getInst] getMaster] isBlock]} {
    puts "top_drv: $pin is driven by a port or a partition, left as it is"
    continue
  }
  if {[$net getName] in $split_nets} {
    continue
  }
  lassign [center [$driver getInst]] dx dy
  lassign [center $inst] lx ly
  set mx [expr {($dx + $lx) / 2}]
  set my [expr {($dy + $ly) / 2}]
  set spot ""
  foreach candidate [list [list $mx $my] [list $dx $my] [list $lx $my] [list $mx $dy] [list $mx $ly]] {
    if {![in_macro {*}$candidate]} {
      set spot $candidate
      break
    }
  }
  if {$spot eq ""} {
    puts "top_drv: no clear spot for a repeater on [$net getName], left as it is"
    continue
  }
  set name drv_rep[llength $inserted]_
  lassign $spot sx sy
  set location [list [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}]]
  insert_buffer -buffer_cell [lindex [get_lib_cells */$repeater] 0] -load_pins [get_pins $pin] \
    -location $location -buffer_name $name -net_name ${name}net
  # The resizer appends a number to the names that it is given.
  set cells [get_cells -quiet ${name}*]
  if {[llength $cells] != 1} {
    utl::error FLW 146 "the repeater $name was not found once: [llength $cells] cells"
  }
  set rep [$block findInst [get_full_name $cells]]
  set out_net ""
  foreach rep_iterm [$rep getITerms] {
    if {[$rep_iterm isOutputSignal]} {
      set out_net [[$rep_iterm getNet] getName]
    }
  }
  lappend inserted [$rep getName]
  lappend split_nets [$net getName] $out_net
  puts [format "top_drv: %s on %s (%d sinks), %s, driver at %.1f %.1f, pin at %.1f %.1f, repeater at %.1f %.1f" \
    $pin [$net getName] $sinks [$rep getName] [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] \
    [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}] {*}$location]
}
puts "top_drv: [llength $inserted] repeaters inserted"

if {[llength $inserted] > 0} {
  # Legalize the repeaters alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $inserted && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach name $inserted {
    lassign [[$block findInst $name] getLocation] x y
    puts [format "top_drv: %s legalized at %.1f %.1f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  # Remove the wires of the split nets and connect the supplies
  foreach name $split_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach net [$block getNets] {
    $net clearGuides
  }
  global_connect
  foreach name $inserted {
    foreach iterm [[$block findInst $name] getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        utl::error FLW 143 "supply pin of $name unconnected"
      }
    }
  }
  set placed $out_dir/${stage}_placed.odb
  dcs_write $placed

  # Route, then read the router's report
  exec env DCS_DRV_ROUTE=1 DCS_IN=$placed DCS_OUT=$::env(DCS_OUT) \
    openroad -exit -no_init -no_splash -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr
  set drc_file $report_dir/${stage}_drc.rpt
  if {![file exists $drc_file]} {
    utl::error FLW 144 "$drc_file was not written"
  }
  set fh [open $drc_file]
  set violations [regexp -all -line {^\s*violation type:} [read $fh]]
  close $fh
  puts "top_drv: $violations router violations"
  if {$violations > 0} {
    utl::error FLW 145 "detailed route left $violations violations, see $drc_file"
  }
} else {
  dcs_write $::env(DCS_OUT)
}

# Time the result at every corner on its own wires
set spef $out_dir/$stage.spef
exec env DCS_EXTRACT_SPEF=$spef DCS_IN=$::env(DCS_OUT) openroad -exit -no_init -no_splash \
  -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr
judge $stage $::env(DCS_OUT) $spef
