# Floorplan

source $::env(DCS_ROOT)/flow/scripts/common.tcl

dcs_read_lefs
dcs_read_libs SS
read_verilog $::env(DCS_IN)
link_design $::dcs_level
dcs_read_sdc_strict [dcs_sdc func]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops
# The swap comes ahead of the outline, because the core is sized on the
# area of the scan netlist.
source $::env(DCS_ROOT)/flow/scripts/scan_swap.tcl

# find a macro by master and by the instance name of its wrapper
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 10 "[llength $found] instances of $master match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc place_block_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  puts [format "macro %-40s %-16s %3s at (%7.3f, %7.3f)" [$inst getName] \
    [[$inst getMaster] getName] $orient $x $y]
}

if {$::dcs_level eq "dcs_part"} {
  # outline
  # The core is the whole die, frozen at 132.192 x 181.440 um: the planned
  # 110 x 151 um grown at its aspect ratio until the two-unit scan netlist
  # of the RTL freeze (23,909 um2 needed) started at 53% of the free area.
  # The plan fixes the outline at the freeze and lets no partition grow,
  # since the top's die is sized from it. A netlist that needs more than
  # the outline at 53% starts at a higher utilization, and the stage warns;
  # the floorplan check fails it over 55%.
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set target_utilization 0.53
  set die_width 132.192
  set die_height 181.440
  set needed [expr {[dcs_cell_area] / $target_utilization + $macro_area}]
  if {$needed > $die_width * $die_height} {
    utl::warn FLW 13 [format "scan netlist needs %.0f um2 at 53%%, more than the frozen %.3f x %.3f um outline" \
      $needed $die_width $die_height]
  }
  # The core stands two rows inside the die at the south and north edges,
  # so that the outer rails and their vias lie within the die.
  set core_margin 0.54
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]] \
    -site asap7sc7p5t
  source $::dcs_platform/openRoad/make_tracks.tcl

  # sizes of the two memories, from their LEF
  set ram [find_macro fakeram_256x64 *u_obs_lo*]
  set ram_width [expr {double([[$ram getMaster] getWidth]) / $dbu}]
  set ram_height [expr {double([[$ram getMaster] getHeight]) / $dbu}]
  set results [find_macro fakeram7_128x64 *u_results_ram*]
  set results_height [expr {double([[$results getMaster] getHeight]) / $dbu}]

  # Columns are stacked from the south edge with a gap of two rows between
  # macros. The west column is the tallest (3 x 42 + 21.6 = 147.6 um).
  set gap 0.54
  set pitch [expr {$ram_height + $gap}]
  set west_x 0.0
  set east_x [expr {$die_width - $ram_width}]
  set center_x [expr {$die_width / 2.0}]
  set base_y $core_margin
  # The pair ends two rows below the core's north edge, so that snapping to
  # the tracks keeps it inside.
  set center_high_y [expr {$die_height - 2 * $core_margin - $ram_height}]
  set center_low_y [expr {$center_high_y - $pitch}]

  # Stream 0 and the capture macros take the places that face the MAC band
  # (the bottom of each edge column and the bottom of the center pair).
  # west column, pins east
  place_block_macro [find_macro fakeram_256x64 *u_ref0_lo*] $west_x $base_y MY
  place_block_macro [find_macro fakeram_256x64 *u_ref1_lo*] $west_x [expr {$base_y + $pitch}] MY
  place_block_macro [find_macro fakeram_256x64 *u_ref2_lo*] $west_x [expr {$base_y + 2 * $pitch}] MY
  place_block_macro $results $west_x [expr {$base_y + 3 * $pitch}] MY

  # east column, pins west
  place_block_macro [find_macro fakeram_256x64 *u_ref0_hi*] $east_x $base_y R0
  place_block_macro [find_macro fakeram_256x64 *u_ref1_hi*] $east_x [expr {$base_y + $pitch}] R0
  place_block_macro [find_macro fakeram_256x64 *u_ref2_hi*] $east_x [expr {$base_y + 2 * $pitch}] R0

  # center pair, back to back on the center line
  place_block_macro [find_macro fakeram_256x64 *u_obs_lo*] [expr {$center_x - $ram_width}] $center_low_y R0
  place_block_macro [find_macro fakeram_256x64 *u_obs_hi*] $center_x $center_low_y MY
  place_block_macro [find_macro fakeram_256x64 *u_ref3_lo*] [expr {$center_x - $ram_width}] $center_high_y R0
  place_block_macro [find_macro fakeram_256x64 *u_ref3_hi*] $center_x $center_high_y MY

  set macro_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macro_count
      $inst setPlacementStatus FIRM
    }
  }
  if {$macro_count != 11} {
    utl::error FLW 11 "$macro_count macros in dcs_part, expected 11"
  }

} else {
  # outline
  # The stack gives the die height: the south margin, two rows of
  # partitions with the middle channel between them, and the north strip.
  # The width is four columns, three column channels and the two edge
  # margins. Channels stay at the specification's 12 um, and the crossing
  # table below holds every region to 70% of its tracks.
  #
  # The strip is 72.36 um (134 rows). With the merge trees of the solver
  # and results buses, the plan puts 467 nets across the strip at column
  # channel 2, but the placed top of 64.8 um carried 797 there, 71.7% of
  # the 1,111 tracks that M4 and M6 keep once the grid's straps and via
  # stacks are taken off (its M2 serves the cells' pins). The solver and
  # the register file straddle that cut, and the placed count holds their
  # local nets. At 17.2 tracks a micron, 797 nets need 66 um for 70%, and
  # the strip keeps a margin over that. The point-to-point buses before the
  # merge trees had needed 87.48 um.
  #
  # The die then needs at least 597.0 um of width for an aspect ratio of
  # 1.3. The east margin stays at 7 um, and the west margin takes 25.92 um,
  # so that the observation registers and their hold buffers stand in a
  # band of their own at the die edge, 18 um from the partitions' west
  # edges, where the M6 wires of the 7 um margin shorted in route 4.
  # Margins are multiples of the M5 pitch, so that the partitions' pins
  # stay on the top's tracks.
  set part_master [[ord::get_db] findMaster dcs_part]
  set part_width [expr {double([$part_master getWidth]) / $dbu}]
  set part_height [expr {double([$part_master getHeight]) / $dbu}]
  set m5_pitch 0.048
  set south_margin 12.0
  set row_channel 12.0
  set column_channel 12.0
  set north_strip 72.36
  set west_margin [expr {540 * $m5_pitch}]
  set east_margin [expr {146 * $m5_pitch}]
  set die_width [expr {$west_margin + 4 * $part_width + 3 * $column_channel + $east_margin}]
  set die_height [expr {$south_margin + 2 * $part_height + $row_channel + $north_strip}]
  puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um" \
    $part_width $part_height $die_width $die_height]
  puts [format "floorplan: south margin %.3f, middle channel %.3f, north strip %.3f, column channels %.3f, west margin %.3f, east margin %.3f um" \
    $south_margin $row_channel $north_strip $column_channel $west_margin $east_margin]
  set core_margin 0.54
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]] \
    -site asap7sc7p5t
  source $::dcs_platform/openRoad/make_tracks.tcl

  # record the stack for the floorplan check
  foreach {name value} [list south_margin $south_margin row_channel $row_channel \
      north_strip $north_strip column_channel $column_channel west_margin $west_margin \
      east_margin $east_margin] {
    odb::dbDoubleProperty_create $block dcs_$name $value
  }

  set row_y [list $south_margin [expr {$south_margin + $part_height + $row_channel}]]

  # partitions 0 to 3 in the south row, 4 to 7 in the north row, all R0
  for {set k 0} {$k < 8} {incr k} {
    set inst [$block findInst u_part$k]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "dcs_part"} {
      utl::error FLW 12 "partition u_part$k not found"
    }
    set column [expr {$k % 4}]
    set x [expr {$west_margin + $column * ($part_width + $column_channel)}]
    set y [lindex $row_y [expr {$k / 4}]]
    place_block_macro $inst $x $y R0
    $inst setPlacementStatus FIRM
  }

  # check the origins
  # place_macro may move a macro onto the tracks of its pins. A partition
  # that moved would change the channels and margins of the stack.
  for {set k 0} {$k < 8} {incr k} {
    lassign [[$block findInst u_part$k] getLocation] x y
    set want_x [expr {round(($west_margin + ($k % 4) * ($part_width + $column_channel)) * $dbu)}]
    set want_y [expr {round([lindex $row_y [expr {$k / 4}]] * $dbu)}]
    if {$x != $want_x || $y != $want_y} {
      utl::error FLW 14 [format "u_part%d placed at (%.3f, %.3f), expected (%.3f, %.3f)" \
        $k [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {double($want_x) / $dbu}] [expr {double($want_y) / $dbu}]]
    }
  }
}

# rows around macros, taps
# The platform's taps are LVT, like the flops, and are placed at most 25 um
# apart against the kit's 30 um rule.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 0.54

# pins
source $::env(DCS_ROOT)/flow/scripts/pins.tcl

# crossing table
# Every cut line of the top's regions must keep its demand within 70% of
# the tracks left by the grid, and the die within its area and aspect.
if {$::dcs_level eq "dcs_top"} {
  source $::env(DCS_ROOT)/flow/scripts/crossings.tcl
  lassign [dcs_print_crossings [dcs_crossing_table]] worst worst_cut
  set area [expr {$die_width * $die_height}]
  set aspect [expr {$die_width / $die_height}]
  puts [format "floorplan: die area %.0f um2, aspect ratio %.3f, worst cut %.1f%% (%s)" \
    $area $aspect $worst $worst_cut]
  if {$area > 300000.0 || $aspect < 1.3 || $aspect > 1.5} {
    utl::error FLW 15 [format "die %.3f x %.3f um is outside 300,000 um2 or the aspect ratio of 1.3 to 1.5" \
      $die_width $die_height]
  }
  if {$worst > 70.0} {
    utl::error FLW 16 [format "%s carries %.1f%% of its tracks, over 70%%" $worst_cut $worst]
  }
}

# report
set report_dir [dcs_report_dir]
set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / $dbu / $dbu}]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set cell_area [dcs_cell_area]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set fh [open $report_dir/2_floorplan.rpt w]
puts $fh [format "core area %.1f um2, macro area %.1f um2, free area %.1f um2" \
  $core_area $macro_area [expr {$core_area - $macro_area}]]
puts $fh [format "standard-cell area %.1f um2, utilization %.1f%%" $cell_area $utilization]
close $fh
puts [format "floorplan: standard-cell area %.1f um2, utilization %.1f%% of the free area" \
  $cell_area $utilization]

dcs_write $::env(DCS_OUT)
