# ECO on the routed partition

source $::env(DCS_ROOT)/flow/scripts/common.tcl

set out_dir [file dirname $::env(DCS_OUT)]
set stage [file rootname [file tail $::env(DCS_OUT)]]
set report_dir [dcs_report_dir]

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
  puts "eco: wrote $::env(DCS_EXTRACT_SPEF)"
  exit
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

  set rpt $report_dir/${stage}_${mode}_$corner
  report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} \
    -digits 1 > ${rpt}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > ${rpt}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${rpt}_drv.rpt
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1]
    if {[llength $ends] == 0} {
      utl::error FLW 80 "no $side path in $mode at $corner"
    }
    set slack($side) [expr {1e12 * [[lindex $ends 0] slack]}]
    set misses($side) [llength [find_timing_paths -path_delay $side -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]]
  }
  set fh [open $rpt.rpt w]
  puts $fh [format "%s %s setup WNS %.1f ps (%d endpoints below 0), TNS %.1f ps, hold WNS %.1f ps (%d endpoints below 0)" \
    $mode $corner $slack(max) $misses(max) [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    $slack(min) $misses(min)]
  close $fh
  exit
}

# Extract the routed wires
set input_spef $out_dir/${stage}_input.spef
exec env DCS_EXTRACT_SPEF=$input_spef openroad -exit -no_init -no_splash -threads $::env(THREADS) \
  [info script] >@ stdout 2>@ stderr

# Load the slow and fast corners
# Setup is repaired at SS and hold at FF in this session. The SPEF is read
# on both sides of the SDC, whose loads would otherwise be timed without
# it.
define_corners SS FF
foreach corner {SS FF} {
  foreach file [dcs_lib_files $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(DCS_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_parasitics {file} {
  foreach corner {SS FF} {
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

proc report_stage {label} {
  set setup [expr {1e12 * [[lindex [find_timing_paths -path_delay max -scenes SS -group_path_count 1] 0] slack]}]
  set hold [expr {1e12 * [[lindex [find_timing_paths -path_delay min -scenes FF -group_path_count 1] 0] slack]}]
  set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
  puts [format "eco: %-22s SS setup WNS %7.1f ps  TNS %8.1f ps  FF hold WNS %7.1f ps" $label $setup $tns $hold]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}


proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

report_stage "routed"

# Record the placement and connections
# Every net whose pins change or whose cells move is routed again, found
# by comparing against this record.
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
puts "eco: [dict size $insts_before] cells and [dict size $nets_before] nets recorded"

# Start the incremental global route
# The router's guides are loaded from the database first, so that the
# guides of untouched nets are written back unchanged at the end.
set_global_routing_layer_adjustment M2-M6 0.25
if {![grt::have_routes]} {
  utl::error FLW 81 "$::env(DCS_IN) holds no global-route guides"
}
global_route -start_incremental

# Measure the port registers against the mean clock arrival
# Sign-off holds the registers on port paths within 5% of the period
# (47.15 ps) of the mean arrival at every corner. Registers beyond 35 ps
# here are moved, which leaves 12 ps for the re-extraction.
set period [get_property [get_clocks clk_core] period]
set skew_limit [expr {0.05 * $period}]
set skew_target 35.0

proc port_register_offsets {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  set cells {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set cells [get_full_name [$pin instance]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set cells [get_full_name [$pin instance]] 1
    }
  }
  lassign [::clock_arrival::measure clk_core] name pins means
  set offsets {}
  dict for {pin corners} $pins {
    if {![dict exists $cells [get_full_name [$pin instance]]]} continue
    dict for {corner time} $corners {
      dict set offsets $pin $corner [expr {1e12 * ($time - [dict get $means $corner])}]
    }
  }
  return $offsets
}

proc worst_offset {offsets} {
  set worst 0.0
  set where ""
  dict for {pin corners} $offsets {
    dict for {corner offset} $corners {
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set where "[get_full_name $pin] at $corner"
      }
    }
  }
  return [list $worst $where]
}

set offsets [port_register_offsets]
lassign [worst_offset $offsets] worst where
puts [format "eco: %d port registers, worst %.1f ps from the mean arrival (%s)" [dict size $offsets] $worst $where]

# Hang late branches one level up
# A register beyond the target is traced to the branch buffer above its
# leaf, and that branch buffer takes its clock from the net one level
# further up. Every leaf below the branch then moves together, so no leaf
# is split.
set late_branches {}
dict for {pin corners} $offsets {
  set late 0
  dict for {corner offset} $corners {
    if {$offset > $skew_target} {
      set late 1
    }
  }
  if {!$late} continue
  set leaf [[net_driver [[sta::sta_to_db_pin $pin] getNet]] getInst]
  set branch [[net_driver [[$leaf findITerm A] getNet]] getInst]
  dict incr late_branches [$branch getName]
}

set clock_edits {}
set rehung 0
dict for {name count} $late_branches {
  set branch [$block findInst $name]
  set input [$branch findITerm A]
  set upper [[net_driver [$input getNet]] getInst]
  set upper_input [$upper findITerm A]
  if {$upper_input eq "NULL" || [$upper_input getNet] eq "NULL"} {
    utl::warn FLW 82 "$name has no buffer above it to take its clock from"
    continue
  }
  set saving [expr {[get_property [sta_pin $input] arrival_max_rise] - [get_property [sta_pin $upper_input] arrival_max_rise]}]

  # Keep the earliest register below the branch inside the limit
  set earliest ""
  foreach leaf_input [[[$branch findITerm Y] getNet] getITerms] {
    if {![$leaf_input isInputSignal]} continue
    foreach sink [[[[$leaf_input getInst] findITerm Y] getNet] getITerms] {
      if {![$sink isInputSignal]} continue
      set pin [sta_pin $sink]
      if {![dict exists $offsets $pin]} continue
      dict for {corner offset} [dict get $offsets $pin] {
        if {$earliest eq "" || $offset < $earliest} {
          set earliest $offset
        }
      }
    }
  }
  if {$earliest ne "" && $earliest - $saving < -$skew_target} {
    utl::warn FLW 83 [format "%s not moved, its earliest port register would land %.1f ps before the mean" \
      $name [expr {$earliest - $saving}]]
    continue
  }
  set old_net [$input getNet]
  $input disconnect
  $input connect [$upper_input getNet]
  lappend clock_edits $input [net_driver $old_net]
  incr rehung
  puts [format "eco: %s (%d late port registers) moved from %s to %s, about %.1f ps earlier" \
    $name $count [$old_net getName] [[$upper_input getNet] getName] $saving]
}

# Split slow pins off their leaves
# The clock-pin slew limit is 60 ps at TT, which reads about 70 ps at SS.
# Pins over 65 ps at SS are the far ends of long leaves, so each group
# gets a buffer of its own near them, fed from the leaf's parent net.
set clock_slew_target 65.0
set clock_buffer BUFx4_ASAP7_75t_L
set slow_leaves {}
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew eq "" || $slew <= $clock_slew_target} continue
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend slow_leaves [[$iterm getNet] getName] $iterm
}
set split_buffers 0
dict for {name iterms} $slow_leaves {
  set leaf [[net_driver [$block findNet $name]] getInst]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [pin_center $iterm] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $iterms]}]
    set y [expr {$y + $pin_y / [llength $iterms]}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] eco_clk_split_$split_buffers]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block eco_clk_split_${split_buffers}_y]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend clock_edits [$buffer findITerm A] [$buffer findITerm Y] [$leaf findITerm Y]
  incr split_buffers
  puts [format "eco: %d clock pins of %s moved to %s at (%.1f, %.1f)" [llength $iterms] $name \
    $clock_buffer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Estimate the edited clock nets
# The placement estimate covers every net and the SPEF is read over it
# again, so that only the nets edited above keep an estimate. Repair also
# estimates the nets that it changes.
estimate_parasitics -placement
read_parasitics $input_spef
foreach iterm $clock_edits {
  est::estimate_parasitic_net [get_nets -of_objects [sta_pin $iterm]]
}

set offsets [port_register_offsets]
lassign [worst_offset $offsets] worst where
puts [format "eco: %d branches moved, worst port register now %.1f ps from the mean (%s)" $rehung $worst $where]
set worst_slew 0.0
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew ne "" && $slew > $worst_slew} {
    set worst_slew $slew
  }
}
puts [format "eco: %d clock split buffers, worst clock-pin slew at SS %.1f ps" $split_buffers $worst_slew]
report_stage "clock edits"

# Buffer the ports
# Sign-off wants a buffer or an inverter between each switching port and
# its logic. An input port that reaches any other cell, or an output port
# driven by any other cell, gets a buffer of its own.
set port_buffer BUFx2_ASAP7_75t_R
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {$name eq "clk_core"} continue
  set port [get_ports $name]
  if {[llength $port] != 1} {
    utl::error FLW 90 "port $name not found in the timing graph"
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set loads {}
    set bare 0
    foreach iterm [$net getITerms] {
      lappend loads [sta_pin $iterm]
      if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} continue
    lassign [pin_center $bterm] x y
    insert_buffer -buffer_cell $port_buffer -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_port -net_name eco_port
  } else {
    set driver [net_driver $net]
    if {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} continue
    lassign [pin_center $bterm] x y
    insert_buffer -buffer_cell $port_buffer -load_pins $port \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_port -net_name eco_port
  }
  lappend buffered $name
}
puts "eco: [llength $buffered] port buffers: $buffered"

# Repair slew and capacitance
# The limits are read with 3% in hand, because the ECO nets are timed on
# estimates until the wires are extracted again.
repair_design -slew_margin 3 -cap_margin 3
report_stage "repair_design"

# Repair setup at SS
repair_timing -setup -skip_pin_swap -max_passes 3 -repair_tns 100 -setup_margin 3
report_stage "setup repair"

# Repair hold at FF
# scan_en is let free, so that the shift paths into SI are repaired too.
# The 10 ps margin covers the 4 to 6 ps that the partition's hold reads
# worse in flat timing at the top.
unset_case_analysis [get_ports scan_en]
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 10 -max_buffer_percent 2
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
set_case_analysis 0 [get_ports scan_en]
puts "eco: $hold_buffers hold buffers"
report_stage "hold repair"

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

# Find the nets to route again
set changed_insts 0
set changed {}
set reroute {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq [inst_state $inst]} continue
  incr changed_insts
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set reroute $name $net
  }
}

# Route every signal net again
# Rerouting only the changed nets, and then the nets of their neighbours,
# stopped on DRT-1231 at scan pins of nets that the ECO had not touched,
# one after another (runs/part-eco-1.rst). Every signal wire is therefore
# destroyed and the detailed router lays the whole partition again on the
# global route's guides, which are kept for the untouched nets and made
# again for the changed ones.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $changed_insts cells new, resized or moved; [dict size $reroute] nets changed; the wires of all $rerouted signal nets destroyed"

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
  utl::error FLW 84 "$loose supply pins unconnected after the ECO"
}

# Route the changed nets
# The incremental route leaves the guides of the untouched nets where they
# are, so a changed net can end on an edge that is already full. The route
# then ends congested (GRT-0115, a warning under -allow_congestion, and it
# writes no congestion report). The detailed router below lays every wire
# again, and the stage fails unless it ends with no violation and every net
# routed.
global_route -end_incremental -allow_congestion

# Detailed route
# The router can stop with DRT-1231 on a pin of a net that the ECO did not
# touch. The nets on that cell and on the cells within 1 um of it then lose
# their wires as well, and the router runs again.
proc clear_around {inst} {
  global block dbu
  set box [$inst getBBox]
  set margin $dbu
  set cleared {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin ||
        [$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      lappend cleared [$net getName]
    }
  }
  return $cleared
}

set drc_file $report_dir/${stage}_drc.rpt
file delete $drc_file
set attempts 4
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  utl::teeStringBegin
  set_thread_count [dcs_route_threads]
  set failed [catch {detailed_route -output_drc $drc_file -verbose 1 -drc_report_iter_step 10} message]
  set_thread_count $::env(THREADS)
  set log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {[llength $pins] == 0 || $attempt == $attempts} {
    utl::error FLW 85 "detailed route failed: $message"
  }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 86 "no cell for pin $pin in the router's message"
    }
    set cleared [clear_around $inst]
    puts "eco: [llength $cleared] nets around $pin routed again (DRT-1231)"
  }
}

# Check the routing
set violations 0
if {[file exists $drc_file]} {
  set fh [open $drc_file]
  set violations [regexp -all -line {^\s*violation type:} [read $fh]]
  close $fh
}
puts "eco: $violations router violations"
if {$violations > 0} {
  utl::error FLW 87 "detailed route left $violations violations, see $drc_file"
}
if {![design_is_routed]} {
  utl::error FLW 88 "the design has unrouted nets"
}

dcs_write $::env(DCS_OUT)

# Time both modes on the new wires
# Each mode and corner is timed in an openroad run of its own, with only
# that corner's views loaded. The four runs share the stage's threads.
set spef $out_dir/$stage.spef
exec env DCS_EXTRACT_SPEF=$spef DCS_IN=$::env(DCS_OUT) openroad -exit -no_init -no_splash \
  -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr
set runs {}
foreach mode {func shift} {
  foreach corner {SS FF} {
    file delete $report_dir/${stage}_${mode}_$corner.rpt
    lappend runs "env DCS_REPORT_MODE=$mode DCS_REPORT_CORNER=$corner DCS_SPEF=$spef DCS_IN=$::env(DCS_OUT) THREADS=1 openroad -exit -no_init -no_splash -threads 1 [info script] > $report_dir/${stage}_${mode}_$corner.log 2>&1"
  }
}
exec bash -c "[join $runs { & }] & wait"

set lines {}
foreach mode {func shift} {
  foreach corner {SS FF} {
    set file $report_dir/${stage}_${mode}_$corner.rpt
    if {![file exists $file]} {
      utl::error FLW 89 "timing of $mode at $corner failed, see $report_dir/${stage}_${mode}_$corner.log"
    }
    set fh [open $file]
    lappend lines [string trim [read $fh]]
    close $fh
  }
}
set fh [open $report_dir/$stage.rpt w]
puts $fh [join $lines \n]
puts $fh "branches moved $rehung\nclock split buffers $split_buffers\nport buffers [llength $buffered]"
puts $fh "hold buffers $hold_buffers\ncells new, resized or moved $changed_insts\nnets routed again [dict size $reroute]"
puts $fh "router violations $violations"
close $fh
foreach line $lines {
  puts "eco: $line"
}
