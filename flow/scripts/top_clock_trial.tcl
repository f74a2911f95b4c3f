# Clock insertion ECO on the routed top: a trial on the slew stage's database,
# not used
# The specification caps the insertion from the clk_core pin to every flop
# and SRAM clock pin at 600 ps at SS, timed flat. The partition's latest
# flops sit about 356 ps after its clock pin (the view's 335.5 ps with the
# SDC's 5% late derate), so a partition pin may be reached at about 240 ps
# at most. This script takes one stage out of every branch of the top's
# tree below the H-tree taps, so that every sink is reached earlier by
# about one buffer:
#   - a partition whose driver is fed through delay buffers (the north
#     row, matched to the south row) loses the delay buffer next to that
#     driver;
#   - a partition whose driver hangs straight on its tap (the south row)
#     loses that driver, and the tap drives the partition's clock pin over
#     the wire of about 193 um down to the middle channel;
#   - each register group's driver loses the delay buffer next to it.
# Only the nets that lose a buffer change; they lose their wires and are
# routed again by top_drv.tcl's routing run, which fails on any router
# violation. The script then extracts the result and reports the arrival
# and edge at each partition clock pin and each group's register arrivals
# at SS and FF, before and after, with setup and hold through the views.
# Its one run (runs/closure-4.rst) left the south row's clock pins with
# edges of 120 to 132 ps, which cost those partitions about 23 ps inside,
# so it is not used. It stays outside the build and CI: no make target of
# this tree runs it, and it ran at commit 55235fa, where make
# top-clock-trial built it on the slew stage's database as 5_3_clock.odb.
# The clock insertion ECO that the flow uses is top_clock.tcl.

source $::env(DCS_ROOT)/flow/scripts/common.tcl

set out_dir [file dirname $::env(DCS_OUT)]
set stage [file rootname [file tail $::env(DCS_OUT)]]
set report_dir [dcs_report_dir]
set pad_master BUFx4_ASAP7_75t_L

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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Take a buffer out: its loads move to its input net, and it and its output
# net are removed. Returns the input net, whose wires no longer fit it.
proc remove_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} {
    utl::error FLW 151 "[$inst getName] is not connected on A and Y"
  }
  if {[llength [$out_net getBTerms]] > 0} {
    utl::error FLW 152 "[$inst getName] drives a port"
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  puts [format "top_clock: removed %s (%s), %d loads of %s moved to %s" [$inst getName] \
    [[$inst getMaster] getName] [llength $loads] [$out_net getName] [$in_net getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return $in_net
}

set changed {}
for {set k 0} {$k < 8} {incr k} {
  set pin [[$block findInst u_part$k] findITerm clk_core]
  set drop [driver_of [$pin getNet]]
  if {$drop eq "NULL" || ![string match ctrunk_* [$drop getName]]} {
    utl::error FLW 153 "u_part$k/clk_core is not driven by a trunk buffer"
  }
  set feed [driver_of [[$drop findITerm A] getNet]]
  if {$feed eq "NULL" || ![string match ctrunk_* [$feed getName]]} {
    utl::error FLW 154 "the driver of u_part$k/clk_core is not fed by a trunk buffer"
  }
  if {[[$feed getMaster] getName] eq $pad_master} {
    lappend changed [remove_buffer $feed]
  } else {
    lappend changed [remove_buffer $drop]
  }
}
foreach inst [$block getInsts] {
  if {![string match ctrunk_group_* [$inst getName]]} {
    continue
  }
  set feed [driver_of [[$inst findITerm A] getNet]]
  if {$feed eq "NULL" || [[$feed getMaster] getName] ne $pad_master} {
    utl::error FLW 155 "[$inst getName] is not fed by a delay buffer"
  }
  lappend changed [remove_buffer $feed]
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
  utl::error FLW 156 "$drc_file was not written"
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
