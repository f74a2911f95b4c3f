# Flat timing and clock insertion
#
# Usage: DCS_MODE=func DCS_CORNER=SS sta -no_init -no_splash -exit scripts/flat_timing.tcl

set root [file normalize [file dirname [info script]]/..]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting DCS_MODE func]
set corner [setting DCS_CORNER SS]
set level [setting DCS_FLAT_LEVEL top]
set insertion_limit 600.0
set skew_limit 100.0
set path_count [setting DCS_FLAT_PATHS 10]
set report_dir [setting DCS_FLAT_DIR build/checks/flat_timing/${level}_${mode}_$corner]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set failures 0

proc note {message} {
  puts "flat_timing: $message"
  flush stdout
}

proc fail {message} {
  incr ::failures
  note "FAIL $message"
}

proc stop {message} {
  note $message
  note FAIL
  exit 1
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc input_file {variable default} {
  set path [setting $variable $default]
  if {![file isfile $path]} {
    stop "missing input $path (set $variable to name another)"
  }
  note "[format %-22s $variable] $path"
  return $path
}

if {$mode ni {func shift} || $corner ni {SS FF} || $level ni {top part}} {
  stop "DCS_MODE must be func or shift, DCS_CORNER SS or FF, DCS_FLAT_LEVEL top or part"
}
file mkdir $report_dir
note "$level, $mode mode, $corner corner, reports in $report_dir"

# inputs
# The final views of finish.tcl are the defaults. Each can be replaced by the
# variable named beside it, and DCS_FLAT_LEVEL=part times the partition alone.
set part_netlist [input_file DCS_PART_NETLIST build/dcs_part/6_final.v]
set part_spef [input_file DCS_PART_SPEF_$corner build/dcs_part/6_final_$corner.spef]
set part_sdc [input_file DCS_PART_SDC flow/sdc/dcs_part_$mode.sdc]
if {$level eq "top"} {
  set top_netlist [input_file DCS_TOP_NETLIST build/dcs_top/6_final.v]
  set top_spef [input_file DCS_TOP_SPEF_$corner build/dcs_top/6_final_$corner.spef]
  set top_sdc [input_file DCS_TOP_SDC flow/sdc/dcs_top_$mode.sdc]
  # Functional mode times no path to the scan outputs, as in sign-off.
  set top_extra_sdc {}
  if {$mode eq "func"} {
    set top_extra_sdc [input_file DCS_TOP_SCAN_SDC flow/sdc/dcs_top_func_scan.sdc]
  }
}

# kit and SRAM views of the corner
catch {suppress_msg 1212 1171}
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The SIMPLE RVT FF view has two dates, and the flow keeps the older one.
set libs [lsearch -all -inline -not $libs *_250407.lib.gz]
lappend libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib
if {[llength $libs] != 17} {
  stop "found [llength $libs] of the 17 Liberty files of $corner under $lib_dir"
}
note "reading [llength $libs] Liberty files"
foreach lib $libs {
  if {![file isfile $lib]} {
    stop "missing Liberty $lib"
  }
  read_liberty $lib
}

# netlists
note "reading netlists"
read_verilog $part_netlist
if {$level eq "top"} {
  read_verilog $top_netlist
  set design dcs_top
} else {
  set design dcs_part
}
if {[catch {link_design $design} message] || [llength [get_cells *]] == 0} {
  stop "cannot link $design: $message"
}
if {$level eq "top"} {
  set partitions [get_cells -filter "ref_name == dcs_part" *]
  if {[llength $partitions] == 0} {
    stop "$top_netlist holds no dcs_part instance"
  }
} else {
  set partitions {}
}
note "linked $design with [llength [get_cells -hierarchical *]] instances, [llength $partitions] partitions"

# parasitics
# Any warning from read_spef means a name that the netlist does not have.
proc read_parasitics {args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args} message]
  set output [sta::redirect_string_end]
  set warnings [regexp -all -inline -line {^.*[Ww]arning.*$} $output]
  if {$failed} {
    stop "read_spef $args failed: $message"
  }
  if {[llength $warnings] > 0} {
    stop "read_spef $args gives [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

if {$level eq "top"} {
  note "reading $top_spef"
  read_parasitics $top_spef
  foreach partition $partitions {
    set name [get_full_name $partition]
    note "reading $part_spef for $name"
    read_parasitics -path $name $part_spef
  }
} else {
  note "reading $part_spef"
  read_parasitics $part_spef
}

# Unannotated drivers that drive nothing are the unread inputs and unused
# SRAM outputs. Any other means the parasitics do not cover the netlist.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set output [sta::redirect_string_end]
set unannotated [regexp -all -inline -line {^ \S+$} $output]
if {[llength $unannotated] > 2000} {
  stop "[llength $unannotated] drivers have no parasitics"
}
set loaded {}
foreach driver $unannotated {
  set driver [string trim $driver]
  set pin [get_pins -quiet $driver]
  if {[llength $pin] > 0} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $driver]] > 0} {
    set net [get_nets -quiet $driver]
  } else {
    lappend loaded $driver
    continue
  }
  if {[llength $net] == 0} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $ports] > 0} {
    lappend loaded $driver
  }
}
if {[llength $loaded] > 0} {
  stop "[llength $loaded] loaded drivers have no parasitics, first: [lindex $loaded 0]"
}
note "parasitics cover every loaded net ([llength $unannotated] unloaded drivers left out)"

# constraints, read as sign-off reads them
# A warning while reading means a constraint that names nothing.
proc read_constraints {sdc} {
  note "reading $sdc"
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    stop "read_sdc $sdc failed: $message"
  }
  set warnings [regexp -all -inline -line {^.*[Ww]arning.*$} $output]
  if {[llength $warnings] > 0} {
    stop "$sdc gives [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
# The netlists carry their clock trees, so the SDC's port budgets count from
# the registers' mean propagated arrival, as in sign-off. Without this flag
# the budgets counted from an ideal clock at 0 ps, which left every input
# launched about 600 ps early.
set ::clock_tree_built 1
if {$level eq "top"} {
  read_constraints $top_sdc
  foreach sdc $top_extra_sdc {
    read_constraints $sdc
  }

  # Only the partition's SRAM derates apply inside a flat top. Its clocks
  # and port budgets are replaced by the top's own.
  set fh [open $part_sdc]
  set command ""
  set applied 0
  foreach line [split [read $fh] \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $command]} {
      uplevel #0 $command
      incr applied
    }
    set command ""
  }
  close $fh
  note "applied $applied SRAM derates of $part_sdc"
} else {
  read_constraints $part_sdc
}
set_propagated_clock [all_clocks]

# clock gates in shift mode
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# would leave every gated register without a clock. Hold SE at 1 on the scan
# flops alone instead, so the gates pass the clock as they do in silicon.
set scan_enable [get_ports -quiet scan_en]
if {$mode eq "shift" && [llength $scan_enable] > 0} {
  unset_case_analysis $scan_enable
  set flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
  set_case_analysis 1 [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
  # No check on the gate enables, because scan_en holds every gate open for
  # the whole of shift mode.
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
  if {[llength $gates] > 0} {
    set_disable_timing -from CLK -to SE $gates
    set_disable_timing -from CLK -to ENA $gates
  }
  note "scan_en held at 1 on [llength $flops] scan flops, [llength $gates] clock gates left open"
}

# scan inputs in functional mode
# dcs_top_func_scan.sdc times no path from scan_in in functional mode, on the
# premise that each scan input reaches only the SI pins of scan flops whose
# SE is at constant 0 there. Any other endpoint fails the check.
set scan_inputs [get_ports -quiet scan_in*]
if {$mode eq "func" && [llength $scan_inputs] > 0} {
  set endpoints 0
  set bad {}
  foreach port $scan_inputs {
    foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs all] {
      if {[get_property $pin is_port]} {
        lappend bad "[get_full_name $pin] (port)"
        continue
      }
      incr endpoints
      set inst [get_cells -of_objects $pin]
      set lib_pin [get_property $pin lib_pin_name]
      set enable [get_pins -quiet -of_objects $inst -filter "lib_pin_name == SE"]
      if {$lib_pin ne "SI" || [llength $enable] != 1} {
        lappend bad "[get_full_name $pin] ([get_property $inst ref_name] pin $lib_pin)"
      } elseif {[sta::pin_sim_logic_value $enable] ne "0"} {
        lappend bad "[get_full_name $pin] (SE at [sta::pin_sim_logic_value $enable])"
      }
    }
  }
  if {[llength $bad] > 0} {
    fail "[llength $bad] endpoints of the scan inputs are not an SI pin under SE = 0, first: [lindex $bad 0]"
  } elseif {$endpoints == 0} {
    fail "the [llength $scan_inputs] scan inputs reach no endpoint"
  } else {
    note "[llength $scan_inputs] scan inputs reach $endpoints SI pins, each with SE at 0"
  }
}

# setup and hold
note "timing setup and hold"
set setup [ps [sta::worst_slack_cmd max]]
set hold [ps [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count $path_count -fields {slew capacitance fanout} \
  -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count $path_count -fields {slew capacitance fanout} \
  -digits 1 > $report_dir/hold.rpt
note [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup \
  [ps [sta::total_negative_slack_cmd max]] $hold]
if {$setup < 0} {
  fail [format "setup misses by %.1f ps, see %s/setup.rpt" [expr {-$setup}] $report_dir]
}
if {$hold < 0} {
  fail [format "hold misses by %.1f ps, see %s/hold.rpt" [expr {-$hold}] $report_dir]
}

# paths across a partition boundary
if {$level eq "top"} {
  set boundary {}
  foreach partition $partitions {
    foreach pin [get_pins [get_full_name $partition]/*] {
      if {[lindex [split [get_full_name $pin] /] end] ne "clk_core"} {
        lappend boundary $pin
      }
    }
  }
  foreach {side name} {max setup min hold} {
    set failed [catch {
      report_checks -path_delay $side -through $boundary -group_path_count $path_count \
        -fields {slew capacitance fanout} -digits 1 > $report_dir/boundary_$name.rpt
    } message]
    if {!$failed} {
      sta::redirect_string_begin
      set failed [catch {
        report_checks -path_delay $side -through $boundary -format end -digits 1
      } message]
      set output [sta::redirect_string_end]
    }
    if {$failed} {
      puts $::errorInfo
      fail "boundary $name report failed: $message"
      continue
    }
    set rows [regexp -all -inline -line {^\S.*\s-?[0-9]+\.[0-9]+ \((MET|VIOLATED)\)$} $output]
    if {[llength $rows] == 0} {
      note "no $name path crosses a partition boundary"
    } else {
      note "worst $name path across a boundary: [string trim [lindex $rows 0]]"
    }
  }
}

# clock insertion and skew, per clock
# Every register and SRAM clock pin counts. Insertion is the late arrival of
# the rising edge, taken from the clock port.
note "measuring clock insertion"
set fh [open $report_dir/clock.rpt w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set source [lindex [get_property $clock sources] 0]
  set origin [get_property $source arrival_max_rise]
  if {$origin eq ""} {
    set origin 0.0
  }
  set arrivals {}
  set unclocked {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || !(abs($arrival) < 1e9)} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend arrivals [list [expr {$arrival - $origin}] [get_full_name $pin]]
  }
  if {[llength $unclocked] > 0} {
    fail "$clock_name has no rising edge at [llength $unclocked] sinks, first: [lindex $unclocked 0]"
  }
  if {[llength $arrivals] == 0} {
    fail "$clock_name reaches no register"
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] early early_pin
  lassign [lindex $arrivals end] late late_pin
  set skew [expr {$late - $early}]
  note [format "%s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" $clock_name \
    [llength $arrivals] $early $late $skew]
  puts $fh [format "%s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" $clock_name \
    [llength $arrivals] $early $late $skew]
  puts $fh "  earliest:"
  foreach item [lrange $arrivals 0 9] {
    puts $fh [format "    %8.1f  %s" {*}$item]
  }
  puts $fh "  latest:"
  foreach item [lreverse [lrange $arrivals end-9 end]] {
    puts $fh [format "    %8.1f  %s" {*}$item]
  }
  if {$late > $insertion_limit} {
    fail [format "%s insertion %.1f ps at %s, limit %.0f ps" $clock_name $late $late_pin $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew %.1f ps between %s and %s, limit %.0f ps" $clock_name $skew \
      $early_pin $late_pin $skew_limit]
  }
}
close $fh

if {$failures > 0} {
  note "$failures checks failed"
  note FAIL
  exit 1
}
note PASS
exit 0
