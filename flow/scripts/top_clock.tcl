# Clock insertion ECO on the routed top: trunk buffer sizes
# The specification caps the insertion from the clk_core pin to every flop
# and SRAM clock pin at 600 ps at SS, timed flat. The partition's latest
# flops sit about 356 ps after its clock pin (the view's 335.5 ps with the
# SDC's 5% late derate), so every partition pin must be reached by about
# 244 ps; the routed top reached them at 242.4 to 256.1 ps
# (runs/closure-4.rst).
#
# The tree stage (top_trunk.tcl) builds the roots, the H nodes and the taps
# of BUFx24. Each of them drives 7 to 26 fF of wire and pins, where a
# smaller output stage behind the same first stage switches sooner: BUFx12f
# and BUFx16f have BUFx24's input (2.26 fF in the SS Liberty), and timed on
# the routed wires at SS, BUFx12f in place of BUFx24 brought the sinks
# behind a root 4.5 ps earlier, behind an H node 10 to 11 ps, behind a
# south tap 5 to 6 ps and behind a north tap 10 ps; BUFx16f behind a north
# tap 6 ps (runs/closure-5.rst). This stage therefore gives the roots, the
# H nodes and the south taps BUFx12f, and the north taps BUFx16f, so that
# the north row and its register groups come earlier by the same amount as
# the south row and the observation registers: every partition pin and
# register group moved by 20.7 to 22.9 ps at SS and 16.7 to 18.6 ps at FF
# on the database of runs/closure-4.rst, which keeps the relations across
# the partition boundary and the port budgets, which count from the mean
# register arrival.
#
# A smaller cell keeps its origin and lies inside the old one's footprint.
# The nets on the resized cells lose their wires and are routed again by
# top_drv.tcl's routing run, which keeps every other wire and fails on any
# router violation. The script then extracts the result and reports the
# arrival and edge at each partition clock pin and each group's register
# arrivals at SS and FF, before and after, with setup and hold through the
# views. The flat check of the insertion is make flat-timing on the final
# database.
#
# An earlier trial on the slew stage's database (make top-clock-trial at
# 55235fa) took one buffer out of every branch below the taps instead; it
# left 120 to 132 ps edges at the south row's clock pins and was not used
# (runs/closure-4.rst).

source $::env(DCS_ROOT)/flow/scripts/common.tcl

set out_dir [file dirname $::env(DCS_OUT)]
set stage [file rootname [file tail $::env(DCS_OUT)]]
set report_dir [dcs_report_dir]
set old_master BUFx24_ASAP7_75t_L
# new masters by instance name pattern, first match binds
set sizes {
  ctrunk_root_* BUFx12f_ASAP7_75t_L
  ctrunk_h*     BUFx12f_ASAP7_75t_L
  ctrunk_taps*  BUFx12f_ASAP7_75t_L
  ctrunk_tapn*  BUFx16f_ASAP7_75t_L
}

# Time one corner of a database: clock arrivals, setup and hold
if {[info exists ::env(DCS_CLOCK_JUDGE)]} {
  set corner $::env(DCS_CLOCK_JUDGE)
  dcs_load_db $corner
  set ::env(SIGNOFF_MODE) 1
  set ::clock_tree_built 1
  read_spef $::env(DCS_SPEF)
  read_sdc [dcs_sdc func]
  read_spef $::env(DCS_SPEF)
  set tag $::env(DCS_CLOCK_TAG)
  foreach pin [lsort [get_pins u_part*/clk_core]] {
    puts [format "top_clock: %s %s %-18s arrival %6.1f ps, slew %5.1f ps" $tag $corner [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
  # register clock pins behind each group driver, through buffers and
  # clock gates
  proc clock_sinks {out_pin} {
    set sinks {}
    set net [get_nets -quiet -of_objects $out_pin]
    if {$net eq ""} {
      return {}
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set ref [get_property $cell ref_name]
      set cell_name [get_full_name $cell]
      if {[regexp {^(BUF|INV|HB)} $ref]} {
        foreach out [get_pins -quiet $cell_name/Y] {
          lappend sinks {*}[clock_sinks $out]
        }
      } elseif {[regexp {^ICG} $ref]} {
        lappend sinks {*}[clock_sinks [get_pins $cell_name/GCLK]]
      } elseif {[lindex [split [get_full_name $load] /] end] eq "CLK"} {
        lappend sinks $load
      }
    }
    return $sinks
  }
  foreach driver [lsort [get_cells ctrunk_group_*]] {
    set sum 0.0
    set count 0
    set low 1e9
    set high -1e9
    foreach pin [clock_sinks [get_pins [get_full_name $driver]/Y]] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        utl::error FLW 158 "[get_full_name $pin] has no arrival"
      }
      set sum [expr {$sum + $arrival}]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
      incr count
    }
    if {$count == 0} {
      utl::error FLW 150 "no register clock pin found behind [get_full_name $driver]"
    }
    puts [format "top_clock: %s %s %-26s %4d registers, arrival %6.1f to %6.1f ps, mean %6.1f ps" $tag $corner \
      [get_full_name $driver] $count $low $high [expr {$sum / $count}]]
  }
  puts [format "top_clock: %s %s setup %.1f ps, hold %.1f ps, slew pins %d" $tag $corner \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] \
    [sta::max_slew_violation_count]]
  exit
}

proc judge {tag odb spef} {
  foreach corner {SS FF} {
    exec env DCS_CLOCK_JUDGE=$corner DCS_CLOCK_TAG=$tag DCS_IN=$odb DCS_SPEF=$spef \
      openroad -exit -no_init -no_splash -threads 1 [info script] 2>@ stderr | grep "^top_clock:" >@ stdout
  }
}

judge before $::env(DCS_IN) $::env(DCS_SPEF)

read_db $::env(DCS_IN)
set block [ord::get_db_block]

# Resize the trunk buffers
# Every instance that a pattern names must be a BUFx24, and the stage needs
# the two roots, four H nodes and eight taps that top_trunk.tcl builds.
set changed {}
set resized 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  set master ""
  foreach {pattern new} $sizes {
    if {[string match $pattern $name]} {
      set master $new
      break
    }
  }
  if {$master eq ""} {
    continue
  }
  if {[[$inst getMaster] getName] ne $old_master} {
    utl::error FLW 151 "$name is a [[$inst getMaster] getName], not a $old_master"
  }
  set new_master [[ord::get_db] findMaster $master]
  if {$new_master eq "NULL"} {
    utl::error FLW 152 "no master $master"
  }
  if {[$new_master getWidth] > [[$inst getMaster] getWidth]} {
    utl::error FLW 153 "$master is wider than $old_master"
  }
  lassign [$inst getLocation] x y
  if {![$inst swapMaster $new_master]} {
    utl::error FLW 154 "$name could not be swapped to $master"
  }
  lassign [$inst getLocation] x1 y1
  if {$x1 != $x || $y1 != $y} {
    utl::error FLW 155 "$name moved in the swap"
  }
  foreach term {A Y} {
    lappend changed [[$inst findITerm $term] getNet]
  }
  puts [format "top_clock: %s %s -> %s" $name $old_master $master]
  incr resized
}
if {$resized != 14} {
  utl::error FLW 156 "$resized trunk buffers resized, where the trunk has 14"
}

# Remove the wires of the changed nets, then route in a run of its own
foreach net [lsort -unique $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach net [$block getNets] {
  $net clearGuides
}
set placed $out_dir/${stage}_placed.odb
dcs_write $placed
exec env DCS_DRV_ROUTE=1 DCS_IN=$placed DCS_OUT=$::env(DCS_OUT) \
  openroad -exit -no_init -no_splash -threads $::env(THREADS) $::env(DCS_ROOT)/flow/scripts/top_drv.tcl \
  >@ stdout 2>@ stderr
set drc_file $report_dir/${stage}_drc.rpt
if {![file exists $drc_file]} {
  utl::error FLW 149 "$drc_file was not written"
}
set fh [open $drc_file]
set violations [regexp -all -line {^\s*violation type:} [read $fh]]
close $fh
puts "top_clock: $violations router violations"
if {$violations > 0} {
  utl::error FLW 157 "detailed route left $violations violations, see $drc_file"
}

# Extract and time the result
set spef $out_dir/$stage.spef
exec env DCS_EXTRACT_SPEF=$spef DCS_IN=$::env(DCS_OUT) openroad -exit -no_init -no_splash \
  -threads $::env(THREADS) $::env(DCS_ROOT)/flow/scripts/top_drv.tcl >@ stdout 2>@ stderr
judge after $::env(DCS_OUT) $spef
