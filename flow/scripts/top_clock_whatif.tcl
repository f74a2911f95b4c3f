# Trunk buffer sizes, judged in the timer on a routed top
# Reads one database and its SPEF at one corner (DCS_IN, DCS_SPEF,
# DCS_CORNER), traces the trunk to u_part0's clock pin, and reports the
# arrival and edge at each partition clock pin and each register group's
# arrivals, with setup and hold through the views. Then, for each entry of
# DCS_WHATIF (a Tcl list; each entry a list of instance pattern and master
# pairs), it replaces those cells in the timer only, on the same wires,
# reports the same figures and puts the cells back. Nothing is written.
# The sizes of top_clock.tcl were chosen from these figures
# (runs/closure-5.rst).
#
#   DCS_ROOT=. DCS_LEVEL=dcs_top KIT=build/kit SDC_DIR=flow/sdc THREADS=4 \
#   FLOW_HOME=/opt/orfs/flow DCS_IN=build/dcs_top/5_5_vt.odb \
#   DCS_SPEF=build/dcs_top/5_4_flat.spef DCS_CORNER=SS \
#   DCS_WHATIF='{ctrunk_h* BUFx12f_ASAP7_75t_L}' \
#   openroad -exit -no_init -no_splash flow/scripts/top_clock_whatif.tcl

source $::env(DCS_ROOT)/flow/scripts/common.tcl

set corner $::env(DCS_CORNER)
dcs_load_db $corner
set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
read_spef $::env(DCS_SPEF)
read_sdc [dcs_sdc func]
read_spef $::env(DCS_SPEF)

proc arrival {name} {
  set pin [get_pins $name]
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    utl::error FLW 170 "$name has no arrival"
  }
  return $value
}

foreach name {ctrunk_root_w/A ctrunk_root_w/Y ctrunk_h0/A ctrunk_h0/Y ctrunk_taps0/A ctrunk_taps0/Y
              ctrunk_part0/A ctrunk_part0/Y u_part0/clk_core} {
  puts [format "whatif: %s trace %-18s %6.1f ps, slew %5.1f ps" $corner $name [arrival $name] \
    [get_property [get_pins $name] slew_max_rise]]
}

# register clock pins behind each group driver, through buffers,
# inverters and clock gates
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
    if {[regexp {^(BUF|INV|HB|CKINV)} $ref]} {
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
set groups {}
foreach driver [lsort [get_cells ctrunk_group_*]] {
  set sinks [clock_sinks [get_pins [get_full_name $driver]/Y]]
  if {[llength $sinks] == 0} {
    utl::error FLW 171 "no register clock pin found behind [get_full_name $driver]"
  }
  dict set groups [string range [get_full_name $driver] 13 end] $sinks
}

proc report {tag} {
  for {set k 0} {$k < 8} {incr k} {
    set name u_part$k/clk_core
    puts [format "whatif: %s %s %-18s %6.1f ps, slew %5.1f ps" $::corner $tag $name [arrival $name] \
      [get_property [get_pins $name] slew_max_rise]]
  }
  dict for {group pins} $::groups {
    set low 1e9
    set high -1e9
    set sum 0.0
    foreach pin $pins {
      set value [get_property $pin arrival_max_rise]
      set low [expr {min($low, $value)}]
      set high [expr {max($high, $value)}]
      set sum [expr {$sum + $value}]
    }
    puts [format "whatif: %s %s %-18s %4d registers, %6.1f to %6.1f ps, mean %6.1f ps" $::corner $tag $group \
      [llength $pins] $low $high [expr {$sum / [llength $pins]}]]
  }
  puts [format "whatif: %s %s setup %.1f ps, hold %.1f ps" $::corner $tag \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
}

report base
set entries [expr {[info exists ::env(DCS_WHATIF)] ? $::env(DCS_WHATIF) : {}}]
set n 0
foreach entry $entries {
  incr n
  set saved {}
  foreach {pattern master} $entry {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
      utl::error FLW 172 "entry $n: $pattern names no instance"
    }
    foreach cell $cells {
      lappend saved [get_full_name $cell] [get_property $cell ref_name]
      replace_cell $cell $master
    }
  }
  puts "whatif: entry $n: $entry"
  report entry$n
  foreach {cell master} $saved {
    replace_cell [get_cells $cell] $master
  }
}
