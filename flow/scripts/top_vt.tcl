# Threshold swaps on the routed top
# A cell and its other-threshold twins share one layout, so a swap changes
# no wire and the ECO's parasitics stay valid. Three passes:
#  - setup: cells on the failing SS paths go to their SLVT twin;
#  - slew: the drivers of pins over the slew limit at SS go to their SLVT twin;
#  - hold: cells on the failing FF hold paths go to their RVT twin.
# Each swap is taken back if it makes the other side worse. The stage writes
# its database whatever is left, and sign-off judges that.
#
# The partition's vt_swap.tcl reads path points after a swap, which the
# timer has freed by then; this script takes the cell names of a whole round
# first and swaps after.

source $::env(DCS_ROOT)/flow/scripts/common.tcl

define_corners SS FF
foreach corner {SS FF} {
  foreach file [dcs_lib_files $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(DCS_IN)
set spef $::env(DCS_SPEF)
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
read_sdc [dcs_sdc func]
# Read the SPEF again, because the SDC's loads come after it.
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
set report_dir [dcs_report_dir]
set stage [file rootname [file tail $::env(DCS_OUT)]]

# Worst slack over every path group, in ps
proc worst {side corner} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1]
  if {[llength $ends] == 0} {
    error "no $side path at $corner"
  }
  set least ""
  foreach end $ends {
    set slack [$end slack]
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  return [expr {1e12 * $least}]
}

# Names of the cells on each failing path, endpoint first
proc failing_paths {side corner margin count} {
  set paths {}
  foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count $count \
                 -endpoint_path_count 1 -slack_max [expr {$margin * 1e-12}]] {
    set cells {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[lsearch -exact $cells $cell] < 0} {
        lappend cells $cell
      }
    }
    lappend paths [lreverse $cells]
  }
  return $paths
}

# Twin of a cell at threshold vt (L, R or SL), or nothing
proc twin {cell vt} {
  set name [get_name [get_lib_cells -of_objects [get_cells $cell]]]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> base have]} {
    return ""
  }
  if {$have eq $vt} {
    return ""
  }
  # The clock gates keep their threshold, and so do the flops on SLVT,
  # which has no scan flop
  if {[string match ICG* $name]} {
    return ""
  }
  if {$vt eq "SL" && ([string match SDF* $name] || [string match DFF* $name])} {
    return ""
  }
  set found [get_lib_cells -quiet */${base}$vt]
  return [expr {[llength $found] ? [lindex $found 0] : ""}]
}

# Least setup slack on a cell's outputs, in ps (the pin property is in
# the Liberty's time unit)
proc cell_setup_slack {cell} {
  set least 1e6
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $least} {
      set least $slack
    }
  }
  return $least
}

# Pins over the slew limit at SS
proc slew_violators {} {
  set text [sta::redirect_string_begin]
  report_check_types -max_slew -violators -scenes SS -max_count 10000
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc status {label} {
  puts [format "top_vt: %-14s SS setup WNS %7.1f ps, FF hold WNS %6.1f ps, slew pins SS %d" $label \
    [worst max SS] [worst min FF] [llength [slew_violators]]]
}

set margin 4.0
set hold_floor 2.0
set hold_margin 2.0
set setup_margin 10.0
set swapped {}
status before

# setup
for {set round 1} {$round <= 20} {incr round} {
  set paths [failing_paths max SS $margin 50]
  if {[llength $paths] == 0} {
    break
  }
  set progress 0
  foreach cells $paths {
    foreach cell $cells {
      set new [twin $cell SL]
      if {$new eq ""} continue
      set hold_now [worst min FF]
      set old [get_lib_cells -of_objects [get_cells $cell]]
      replace_cell [get_cells $cell] $new
      if {[worst min FF] < min($hold_floor, $hold_now)} {
        replace_cell [get_cells $cell] $old
        continue
      }
      lappend swapped $cell
      set progress 1
      puts [format "top_vt: setup %s %s to %s" $cell [get_name $old] [get_name $new]]
      break
    }
  }
  if {!$progress} {
    break
  }
}
status "after setup"

# slew
foreach pin [slew_violators] {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {[llength $net] != 1} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_full_name [get_cells -of_objects $driver]]
    set new [twin $cell SL]
    if {$new eq ""} continue
    set hold_now [worst min FF]
    set old [get_lib_cells -of_objects [get_cells $cell]]
    replace_cell [get_cells $cell] $new
    if {[worst min FF] < min($hold_floor, $hold_now)} {
      replace_cell [get_cells $cell] $old
      continue
    }
    lappend swapped $cell
    puts [format "top_vt: slew at %s, %s %s to %s" $pin $cell [get_name $old] [get_name $new]]
  }
}
status "after slew"

# hold
for {set round 1} {$round <= 10} {incr round} {
  set paths [failing_paths min FF $hold_margin 50]
  if {[llength $paths] == 0} {
    break
  }
  set progress 0
  foreach cells $paths {
    # launch side first: the start flop and the cells after it
    foreach cell [lreverse $cells] {
      set new [twin $cell R]
      if {$new eq ""} continue
      set old [get_lib_cells -of_objects [get_cells $cell]]
      replace_cell [get_cells $cell] $new
      if {[cell_setup_slack $cell] < $setup_margin} {
        replace_cell [get_cells $cell] $old
        continue
      }
      lappend swapped $cell
      set progress 1
      puts [format "top_vt: hold %s %s to %s" $cell [get_name $old] [get_name $new]]
      break
    }
  }
  if {!$progress} {
    break
  }
}
status after

puts "top_vt: [llength $swapped] swaps on [llength [lsort -unique $swapped]] cells"
report_checks -path_delay max -scenes SS -group_path_count 20 -format full_clock_expanded \
  > $report_dir/${stage}_SS_setup.rpt
report_checks -path_delay min -scene FF -group_path_count 20 -format full_clock_expanded \
  > $report_dir/${stage}_FF_hold.rpt
report_check_types -max_slew -max_capacitance -violators -scenes SS > $report_dir/${stage}_SS_drv.rpt

dcs_write $::env(DCS_OUT)
