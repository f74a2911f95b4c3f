# Pin placement
# Sourced at the floorplan and again once the grid stands, so that pins on M5
# keep clear of the straps.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
set center_x [expr {$die_width / 2.0}]

if {$::dcs_level eq "dcs_part"} {
  set ram_width [expr {double([[[ord::get_db] findMaster fakeram_256x64] getWidth]) / $dbu}]

  # Streams enter on the south edge between the edge columns. The service
  # pins share the north edge between the two channels beside the center
  # pair: scheduler, results, reset and scan beside the results macro in the
  # west channel, the solver in the east one. The clock is in the middle.
  set south_lo [expr {$ram_width + 1.0}]
  set south_hi [expr {$die_width - $ram_width - 1.0}]
  set west_lo [expr {$ram_width + 1.0}]
  set west_hi [expr {$center_x - $ram_width - 1.0}]
  set east_lo [expr {$center_x + $ram_width + 1.0}]
  set east_hi [expr {$die_width - 1.0}]
  set clock_lo [expr {$center_x - 1.0}]
  set clock_hi [expr {$center_x + 1.0}]

  set_io_pin_constraint -pin_names {ref_data[*] ref_valid obs_data[*] obs_valid} \
    -region bottom:$south_lo-$south_hi
  set_io_pin_constraint -pin_names {rst_n ctl_* res_* scan_en scan_in[*] scan_out[*]} \
    -region top:$west_lo-$west_hi
  set_io_pin_constraint -pin_names {sol_*} -region top:$east_lo-$east_hi
  set_io_pin_constraint -pin_names {clk_core} -region top:$clock_lo-$clock_hi
} else {
  set part_width [expr {double([[[ord::get_db] findMaster dcs_part] getWidth]) / $dbu}]
  set column_x {}
  for {set column 0} {$column < 4} {incr column} {
    lappend column_x [expr {double([lindex [[$block findInst u_part$column] getLocation] 0]) / $dbu}]
  }

  # Each column's 512 tap bits lie under it, 256 from each partition of the
  # column, at a pitch of 0.27 um under the grown 140.4 um partition.
  for {set column 0} {$column < 4} {incr column} {
    set x_lo [expr {[lindex $column_x $column] + 0.5}]
    set x_hi [expr {$x_lo + $part_width - 1.0}]
    set names {}
    foreach k [list $column [expr {$column + 4}]] {
      for {set bit [expr {256 * $k}]} {$bit < 256 * $k + 256} {incr bit} {
        lappend names "ref_data\[$bit\]"
      }
      lappend names "ref_valid\[$k\]"
    }
    set_io_pin_constraint -pin_names $names -region bottom:$x_lo-$x_hi
  }

  # Observation pins are on the west edge, those of the south row above
  # the mouth of the south margin and those of the north row around the
  # middle channel, so that their registers sit beside the edge on the way
  # in. Each row's 100 pins take 100 um of the edge: in 40 um, their
  # registers and buffers filled the 7 um margin and left 1,461 of the top
  # router's 1,538 violations there (runs/top-route-1.rst).
  set north_row_y [expr {double([lindex [[$block findInst u_part4] getLocation] 1]) / $dbu}]
  foreach row {0 1} lo [list 1.0 [expr {$north_row_y - 60.0}]] {
    set names {}
    for {set k [expr {4 * $row}]} {$k < 4 * $row + 4} {incr k} {
      for {set bit [expr {24 * $k}]} {$bit < 24 * $k + 24} {incr bit} {
        lappend names "obs_data\[$bit\]"
      }
      lappend names "obs_valid\[$k\]"
    }
    set_io_pin_constraint -pin_names $names -region left:$lo-[expr {$lo + 100.0}]
  }

  # The partition chains pass straight through, so their ports stand over
  # the partitions' scan pins (36 to 60 um into the column).
  set scan_lo {}
  for {set column 0} {$column < 4} {incr column} {
    set names {}
    foreach k [list $column [expr {$column + 4}]] {
      for {set chain [expr {4 * $k}]} {$chain < 4 * $k + 4} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
      }
    }
    set x_lo [expr {[lindex $column_x $column] + 36.0}]
    lappend scan_lo $x_lo
    set_io_pin_constraint -pin_names $names -region top:$x_lo-[expr {$x_lo + 24.0}]
  }

  # The core clock and reset, the scan enable and the top's clk_core chains
  # take the middle of the north edge, over the solver. The register port
  # and its clock lie west of them up to column 1's scan ports, the
  # scheduler's switch and trigger east up to column 2's.
  set middle_lo [expr {$center_x - 6.0}]
  set middle_hi [expr {$center_x + 6.0}]
  set_io_pin_constraint -pin_names {clk_core rst_core_n scan_en scan_in[32] scan_out[32] \
    scan_in[33] scan_out[33]} -region top:$middle_lo-$middle_hi
  set_io_pin_constraint -pin_names {reg_* clk_reg rst_reg_n scan_in[34] scan_out[34]} \
    -region top:[expr {[lindex $scan_lo 1] + 25.0}]-[expr {$middle_lo - 1.0}]
  set_io_pin_constraint -pin_names {fbrx_*} \
    -region top:[expr {$middle_hi + 1.0}]-[expr {[lindex $scan_lo 2] - 1.0}]
}

# place on M4 and M5, below the M6 straps
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096 -corner_avoidance 1.0
