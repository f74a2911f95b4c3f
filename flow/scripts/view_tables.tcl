# Partition views with slew tables

source $::env(DCS_ROOT)/flow/scripts/common.tcl

set corner $::env(DCS_CORNER)
set out $::env(DCS_OUT)
set work [file dirname $out]/[lindex [split [file tail $out] .] 0]
file mkdir $work

# Load the routed partition
dcs_load_db $corner
set ::clock_tree_built 1
read_spef $::env(DCS_SPEF)

# Read the constraints without their driving cells
# In OpenSTA a driving cell overrides set_input_transition, and no command
# removes one, so set_driving_cell is a no-op while the SDC is read.
set ::env(DCS_TIMING_VIEW) 1
rename set_driving_cell dcs_set_driving_cell
proc set_driving_cell {args} {}
read_sdc [dcs_sdc func]
rename set_driving_cell {}
rename dcs_set_driving_cell set_driving_cell
read_spef $::env(DCS_SPEF)

# Write the scalar model
# Its ports, pin capacitances, load axes and clock tree arcs are kept, and
# its checks and clock-to-output arcs are replaced below. Note that
# write_timing_model sets the SDC's derates aside, so the model has none.
write_timing_model -library_name dcs_part_$corner -cell_name dcs_part $work/model.lib
puts "view_tables: wrote $work/model.lib"

# Launch and capture at the ports at the clock edge
# With no port budgets and no uncertainty, an input's setup margin is the
# period less its slack and its hold margin is its negative slack, and an
# output's arrival is the period less its setup slack or else its hold
# slack. A port's own slack is exact here, because no path from or to a
# port has a common clock path to remove. The top applies its own
# uncertainty.
set clock [get_clocks clk_core]
set period [get_property $clock period]
set_clock_uncertainty 0 $clock
set clock_port [get_ports clk_core]
set outputs [all_outputs]

# Leave out the inputs that load nothing
# OpenSTA can read a slack of 0 at such a port on the first search, which
# would give the view a check that the partition does not have.
set inputs {}
set unloaded 0
foreach port [all_inputs -no_clocks] {
  if {[llength [get_fanout -from $port -endpoints_only -flat]] > 0} {
    lappend inputs $port
  } else {
    incr unloaded
  }
}
set_input_delay 0 -clock clk_core $inputs
set_output_delay 0 -clock clk_core $outputs
set_load 0 $outputs

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

set clock_slews $::env(DCS_VIEW_CLOCK_SLEWS)
set slews $::env(DCS_VIEW_SLEWS)
puts "view_tables: $corner, [llength $inputs] inputs ($unloaded load nothing) at clock transitions $clock_slews\
  and data transitions $slews ps"

# Characterise the checks with the partition's derates
# The top derates no timing check, so each margin keeps the derates that
# flat timing gives the paths inside.
set start [clock seconds]
set checks [open $work/checks.tsv w]
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port
  foreach slew $slews {
    set_input_transition $slew $inputs
    set count 0
    foreach port $inputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        if {[finite $setup]} {
          puts $checks [join [list $name setup $edge $clock_slew $slew [format %.4f [expr {$period - $setup}]]] \t]
          incr count
        }
        set hold [get_property $port slack_min_$edge]
        if {[finite $hold]} {
          puts $checks [join [list $name hold $edge $clock_slew $slew [format %.4f [expr {-$hold}]]] \t]
          incr count
        }
      }
    }
    puts "view_tables: clock $clock_slew ps, data $slew ps, $count checks, [expr {[clock seconds] - $start}] s"
  }
}
close $checks

# Read each output's load axis from the model
set output_names [lmap port $outputs {get_full_name $port}]
set loads [dict create]
set pin ""
set fh [open $work/model.lib]
foreach line [split [read $fh] \n] {
  if {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*index_1\("(.*)"\)} $line -> axis] && $pin in $output_names && ![dict exists $loads $pin]} {
    dict set loads $pin [lmap value [split $axis ,] {string trim $value}]
  }
}
close $fh
set points [tcl::mathfunc::max {*}[lmap axis [dict values $loads] {llength $axis}]]
puts "view_tables: [dict size $loads] of [llength $outputs] outputs have a clock-to-output arc, $points loads each"

# Characterise the clock-to-output arcs
# Each output is loaded in turn with the points of its own load axis, and
# the arrival and transition at the port give the tables.
proc output_arrivals {file derates clock_slews} {
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $::clock_port
    for {set index 0} {$index < $::points} {incr index} {
      set loaded {}
      foreach port $::outputs {
        set name [get_full_name $port]
        if {[dict exists $::loads $name] && $index < [llength [dict get $::loads $name]]} {
          set_load [lindex [dict get $::loads $name] $index] $port
          lappend loaded $port
        } else {
          set_load 0 $port
        }
      }
      foreach port $loaded {
        set name [get_full_name $port]
        set load [lindex [dict get $::loads $name] $index]
        foreach edge {rise fall} {
          set late [get_property $port slack_max_$edge]
          set early [get_property $port slack_min_$edge]
          if {![finite $late] || ![finite $early]} {
            utl::error FLW 160 "$name has no $edge arrival from clk_core"
          }
          set late_slew [get_property $port slew_max_$edge]
          set early_slew [get_property $port slew_min_$edge]
          puts $file [join [list $name $derates $edge late $clock_slew $load \
            [format %.4f [expr {$::period - $late}]] $late_slew] \t]
          puts $file [join [list $name $derates $edge early $clock_slew $load [format %.4f $early] $early_slew] \t]
        }
      }
    }
  }
}

# Find the arrivals without derates, as the scalar model has them
# The merger compares them with the model's tables.
set start [clock seconds]
set arrivals [open $work/arrivals.tsv w]
unset_timing_derate
output_arrivals $arrivals none 0
puts "view_tables: outputs without derates, [expr {[clock seconds] - $start}] s"

# Find the arrivals that the top will derate
# The top derates every arc of the view by 0.95 and 1.05, as flat timing
# does the partition's cells. Only the SRAMs' extra derate of the
# partition's SDC (0.90 and 1.10) is left in, as its ratio to the top's.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -early [expr {0.90 / 0.95}] $srams
set_timing_derate -cell_delay -late [expr {1.10 / 1.05}] $srams
output_arrivals $arrivals view $clock_slews
close $arrivals
puts "view_tables: outputs with the SRAM derates, [expr {[clock seconds] - $start}] s"

# Merge the tables into the view
set merger [list python3 $::env(DCS_ROOT)/flow/scripts/view_merge.py --model $work/model.lib \
  --checks $work/checks.tsv --arrivals $work/arrivals.tsv --out $out]
if {[catch {exec {*}$merger 2>@1} message]} {
  utl::error FLW 161 "view merge failed: $message"
}
puts $message
