# Top clock trunk

# read the stack from the database
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
set core [$block getCoreArea]
set core_top [um [$core yMax]]
set parts {}
for {set k 0} {$k < 8} {incr k} {
  set inst [$block findInst u_part$k]
  set box [$inst getBBox]
  lassign [centre_of [[$inst findITerm clk_core] getBBox]] pin_x pin_y
  dict set parts $k [dict create x0 [um [$box xMin]] y0 [um [$box yMin]] x1 [um [$box xMax]] y1 [um [$box yMax]] \
    pin_x $pin_x pin_y $pin_y]
}
proc part {k key} {
  return [dict get $::parts $k $key]
}

# split the partitions into rows and columns
set by_height [lsort -real -index 1 [lmap k [dict keys $parts] {list $k [part $k y0]}]]
set south [lmap entry [lrange $by_height 0 3] {lindex $entry 0}]
set north [lmap entry [lrange $by_height 4 7] {lindex $entry 0}]
set south [lsort -command {apply {{a b} {expr {[part $a pin_x] < [part $b pin_x] ? -1 : 1}}}} $south]
set north [lsort -command {apply {{a b} {expr {[part $a pin_x] < [part $b pin_x] ? -1 : 1}}}} $north]
set columns {}
foreach k_north $north k_south $south {
  if {abs([part $k_north pin_x] - [part $k_south pin_x]) > 1.0} {
    utl::error FLW 97 "u_part$k_north and u_part$k_south stand in one column but their clock pins are [expr {abs([part $k_north pin_x] - [part $k_south pin_x])}] um apart"
  }
  lappend columns [list $k_north $k_south [part $k_north pin_x]]
}
set north_top [tcl::mathfunc::max {*}[lmap k $north {part $k y1}]]
set north_bottom [tcl::mathfunc::min {*}[lmap k $north {part $k y0}]]
set south_top [tcl::mathfunc::max {*}[lmap k $south {part $k y1}]]
set west_edge [tcl::mathfunc::min {*}[lmap k $south {part $k x0}]]
set east_edge [tcl::mathfunc::max {*}[lmap k $south {part $k x1}]]
set strip_y [expr {($north_top + $core_top) / 2.0}]
set middle_y [expr {($south_top + $north_bottom) / 2.0}]
lassign [centre_of [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]] clock_x clock_y
puts [format "trunk: clock pin at %.3f %.3f, north strip %.1f to %.1f, middle channel %.1f to %.1f um" \
  $clock_x $clock_y $north_top $core_top $south_top $north_bottom]
foreach column $columns {
  lassign $column k_north k_south x
  puts [format "trunk: column at x %.3f, u_part%d pin y %.3f, u_part%d pin y %.3f" \
    $x $k_north [part $k_north pin_y] $k_south [part $k_south pin_y]]
}

set root_cell BUFx24_ASAP7_75t_L
set trunk_cell BUFx24_ASAP7_75t_L
set pin_cell BUFx16f_ASAP7_75t_L
set pad_cell BUFx4_ASAP7_75t_L
set trunk_insts {}
set trunk_nets {}

proc trunk_buffer {name master x y} {
  global block dbu trunk_insts
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend trunk_insts $name
  return $inst
}
proc out_net {inst} {
  return [[$inst findITerm Y] getNet]
}
proc place_buffer {name master from x y} {
  set inst [trunk_buffer $name $master $x $y]
  [$inst findITerm A] connect [out_net [$::block findInst $from]]
  return $inst
}

# take every sink off the port's net
set port_net [[$block findBTerm clk_core] getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}

# build the H-tree
# Two roots stand under the clock pin, one for each half. Each drives a
# node between its pair of columns, where one buffer for each column
# drives that column's taps: one for the north partition and one for the
# drop to the south partition. Every tap thus lies the same length of
# strip from the pin, and every buffer drives one branch. The south tap
# stands at the strip's foot, so that the drop, whose delay grows with
# the square of its length, is no longer than the north partition. In top clock
# tree 5 each buffer drove both of its branches, and the south pins came
# to 259 to 265 ps against the 250 ps budget (runs/top-cts-5.rst).
foreach {side pair} {w {0 1} e {2 3}} {
  set root [trunk_buffer ctrunk_root_$side $root_cell $clock_x [expr {$core_top - 2.0}]]
  [$root findITerm A] connect $port_net
  lappend trunk_nets ctrunk_root_${side}_net
  set xs [lmap c $pair {lindex $columns $c 2}]
  set node_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2.0}]
  foreach c $pair {
    place_buffer ctrunk_h$c $trunk_cell ctrunk_root_$side $node_x $strip_y
    lappend trunk_nets ctrunk_h${c}_net
    set x [lindex $columns $c 2]
    place_buffer ctrunk_tapn$c $trunk_cell ctrunk_h$c $x $strip_y
    place_buffer ctrunk_taps$c $trunk_cell ctrunk_h$c [expr {$x + 2.0}] [expr {$north_top + 2.0}]
    lappend trunk_nets ctrunk_tapn${c}_net ctrunk_taps${c}_net
  }
}

# drive the partition pins
# The north tap drives a buffer beside its north partition's pin, and the
# south tap, over an M7 drop across the north partition, one beside its
# south partition's pin in the middle channel. The north branch is matched
# to the drop below. (Driving the south pin from the drop directly read
# 464 ps of slew there on the placement estimate.)
set pin_drivers {}
foreach column $columns c {0 1 2 3} {
  lassign $column k_north k_south x
  place_buffer ctrunk_part$k_north $pin_cell ctrunk_tapn$c $x [expr {$north_top + 2.0}]
  place_buffer ctrunk_part$k_south $pin_cell ctrunk_taps$c $x [expr {$south_top + 2.0}]
}
for {set k 0} {$k < 8} {incr k} {
  [[$block findInst u_part$k] findITerm clk_core] connect [out_net [$block findInst ctrunk_part$k]]
  dict set pin_drivers $k ctrunk_part$k/A
}

# give the trunk double spacing
# The width stays single, because a double-width wire meets the default
# via's enclosure in an L that breaks the RECTONLY rule of M2 to M7.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {double([$layer getWidth]) / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
puts "trunk: [llength $trunk_nets] nets of the H-tree and drops with double spacing on M4 to M7"

# find the observation registers
# They are the registers that an obs_* port reaches through its input
# buffers.
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}]
}
set observation {}
foreach bterm [$block getBTerms] {
  if {![string match obs_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set nets [list [$bterm getNet]]
  for {set i 0} {$i < [llength $nets] && $i < 8} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set observation [$inst getName] 1
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [out_net $inst]
      }
    }
  }
}
puts "trunk: [dict size $observation] observation registers"
if {[dict size $observation] == 0} {
  utl::error FLW 88 "no register behind an obs_* port"
}

# group the top's registers
set groups {observation {} north_w {} north_e {} middle_w {} middle_e {} west {} east {}}
set north_middle [expr {($north_bottom + $north_top) / 2.0}]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  set half [expr {$x < $clock_x ? "w" : "e"}]
  if {[dict exists $observation [$inst getName]]} {
    dict lappend groups observation $iterm
  } elseif {$x < $west_edge} {
    dict lappend groups west $iterm
  } elseif {$x > $east_edge} {
    dict lappend groups east $iterm
  } elseif {$y > $north_middle} {
    dict lappend groups north_$half $iterm
  } else {
    dict lappend groups middle_$half $iterm
  }
}
proc centre {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $iterms]
  return [list [expr {$sx / $n / $::dbu}] [expr {$sy / $n / $::dbu}]]
}

# feed each group from the nearest end of a tap's wire
# A feed buffer stands beside the tap or beside the drop's south end, so
# the trunk's nets carry a short stub only.
set feed_points {}
foreach column $columns c {0 1 2 3} {
  lassign $column k_north k_south x
  lappend feed_points [list ctrunk_tapn$c $x $strip_y] [list ctrunk_taps$c $x [expr {$south_top + 2.0}]]
}
set group_nets {}
set group_drivers {}
dict for {group iterms} $groups {
  if {[llength $iterms] == 0} continue
  lassign [centre $iterms] x y
  set best {}
  foreach point $feed_points {
    lassign $point from px py
    set length [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $from $px $py]
    }
  }
  lassign $best length from px py
  place_buffer ctrunk_feed_$group $pin_cell $from [expr {$px + 1.0}] $py
  set driver [place_buffer ctrunk_group_$group $pin_cell ctrunk_feed_$group $x $y]
  foreach iterm $iterms {
    $iterm connect [out_net $driver]
  }
  lappend group_nets [[out_net $driver] getName]
  dict set group_drivers $group [$driver getName]
  puts [format "trunk: group %-11s %5d registers, centre %.1f %.1f, fed from %s %.1f um away" \
    $group [llength $iterms] $x $y $from $length]
}

# build each group's subtree, and clk_reg's tree, with the builder
# The builder's clock-net repair is left off: it buffers the net above
# each root, which is the trunk's, and stops where that net is dont_touch.
clock_tree_synthesis -clk_nets [concat $group_nets [[[$block findBTerm clk_reg] getNet] getName]] \
  -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -sink_clustering_buffer BUFx8_ASAP7_75t_L \
  -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]

# put each group's driver outside the partitions
# The builder moves each group's driver to its subtree's root, which may
# lie over a partition: such a driver goes to the nearest point outside
# it. A feed longer than 90 um then gets repeaters along its path,
# horizontal at the feed's height first and then vertical, which keeps
# them in the channels.
proc outside_partitions {x y} {
  dict for {k box} $::parts {
    set x0 [dict get $box x0]
    set y0 [dict get $box y0]
    set x1 [dict get $box x1]
    set y1 [dict get $box y1]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x0 - 1.0}] $y [expr {$x - $x0}]] [list [expr {$x1 + 1.0}] $y [expr {$x1 - $x}]] \
        [list $x [expr {$y0 - 1.0}] [expr {$y - $y0}]] [list $x [expr {$y1 + 1.0}] [expr {$y1 - $y}]]]
      lassign [lindex [lsort -real -index 2 $moves] 0] x y
    }
  }
  return [list $x $y]
}

dict for {group name} $group_drivers {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x1 y1
  lassign [outside_partitions [um $x1] [um $y1]] x1 y1
  $inst setLocation [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  lassign [[$block findInst ctrunk_feed_$group] getLocation] x0 y0
  set x0 [um $x0]
  set y0 [um $y0]
  set horizontal [expr {abs($x1 - $x0)}]
  set length [expr {$horizontal + abs($y1 - $y0)}]
  set repeaters [expr {int(ceil($length / 90.0)) - 1}]
  puts [format "trunk: group %-11s driver at %.1f %.1f, %.1f um from its feed, %d repeaters" $group \
    $x1 $y1 $length $repeaters]
  set load $name
  for {set n $repeaters} {$n >= 1} {incr n -1} {
    set along [expr {$length * $n / ($repeaters + 1)}]
    if {$along <= $horizontal} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $horizontal)}]
    }
    insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins $load/A] -location [list $x $y] \
      -buffer_name ctrunk_repeat -net_name ctrunk_repeat_net
    set load [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $load/A]] -filter "direction == output"]]]
  }
}

# repair the clock slew at the registers
# The clocks check holds every register clock pin to 60 ps at TT. A net
# that drives a pin over the aim is split in two halves along its longer
# side, and the far half gets a copy of the driver, fed from the same net,
# at its centre. On the builder's clusters of 60 um the wire's resistance,
# not the driver, sets the slew, and a copy keeps every register at the
# depth of its neighbours, where a buffer ahead of each half had put the
# split registers up to 90 ps behind their group. A net of a few loads
# gets the next larger driver instead. This runs on the project's M5
# estimate, the likely layers of the wires below the trunk.
proc clock_slews {} {
  set scene [sta::find_scene TT]
  set slews {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match u_part* [get_full_name [$pin instance]]]} continue
    set text [[lindex [$pin vertices] 0] slew_scenes_string rise [list $scene] max 0 2]
    set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
    if {[llength $values] > 0} {
      lappend slews [list [tcl::mathfunc::max {*}$values] [get_full_name $pin] $pin]
    }
  }
  return [lsort -real -index 0 $slews]
}
set slew_aim 50.0
set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
  BUFx24_ASAP7_75t_L}
set slew_fixes 0
estimate_parasitics -placement
for {set round 0} {$round < 8} {incr round} {
  set nets {}
  foreach entry [clock_slews] {
    lassign $entry slew name pin
    if {$slew <= $slew_aim} continue
    dict set nets [get_full_name [get_nets -of_objects $pin]] $pin
  }
  puts "trunk: slew round $round, [dict size $nets] clock nets over $slew_aim ps at TT"
  if {[dict size $nets] == 0} break
  dict for {name pin} $nets {
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    set output [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {[llength $loads] <= 4 && $output ne "NULL"} {
      set driver [$output getInst]
      set size [lsearch $sizes [[$driver getMaster] getName]]
      if {$size >= 0 && $size < [llength $sizes] - 1} {
        $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
        incr slew_fixes
        continue
      }
    }
    set placed {}
    foreach load $loads {
      lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
      lappend placed [list $load [um $x] [um $y]]
    }
    set xs [lmap entry $placed {lindex $entry 1}]
    set ys [lmap entry $placed {lindex $entry 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set placed [lsort -real -index $axis $placed]
    set half [expr {[llength $placed] / 2}]
    set far [lrange $placed $half end]
    set cx [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 1}]] / [llength $far]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 2}]] / [llength $far]}]
    lassign [outside_partitions $cx $cy] cx cy
    if {$output eq "NULL"} {
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [lmap entry $far {lindex $entry 0}] \
        -location [list $cx $cy] -buffer_name ctrunk_slew -net_name ctrunk_slew_net
    } else {
      set driver [$output getInst]
      set near [lrange $placed 0 [expr {$half - 1}]]
      set nx [expr {[tcl::mathop::+ {*}[lmap entry $near {lindex $entry 1}]] / [llength $near]}]
      set ny [expr {[tcl::mathop::+ {*}[lmap entry $near {lindex $entry 2}]] / [llength $near]}]
      lassign [outside_partitions $nx $ny] nx ny
      $driver setLocation [expr {round($nx * $dbu)}] [expr {round($ny * $dbu)}]
      set copy [odb::dbInst_create $block [$driver getMaster] ctrunk_slew_$slew_fixes]
      $copy setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block ctrunk_slew_${slew_fixes}_net]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$driver findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      foreach entry $far {
        set iterm [sta::sta_to_db_pin [lindex $entry 0]]
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    incr slew_fixes
  }
  estimate_parasitics -placement
}
set worst [lindex [clock_slews] end]
puts [format "trunk: %d slew repairs, register clock slew at TT at most %.1f ps on the M5 estimate (%s)" \
  $slew_fixes [lindex $worst 0] [lindex $worst 1]]

# estimate the clock wires on the trunk's layers
# The H-tree and the drops are laid on M6 and M7, where the project's M5
# estimate would read the drop slower than routed, and the north branches
# would then be padded to a delay that the routed drop does not have. From
# here on every clock wire is estimated at the resistance of M6
# horizontally and of M7 vertically. The builder's subtrees above were
# sized on the M5 estimate.
set scene [sta::cmd_scene]
set clock_rc {}
foreach name {M6 M7} {
  lappend clock_rc [expr {[sta::resistance_sta_ui [est::layer_resistance [$tech findLayer $name] $scene]] * 1e-6}] \
    [expr {[sta::capacitance_sta_ui [est::layer_capacitance [$tech findLayer $name] $scene]] * 1e-6}]
}
lassign $clock_rc h_res h_cap v_res v_cap
set_wire_rc -clock -h_resistance $h_res -h_capacitance $h_cap -v_resistance $v_res -v_capacitance $v_cap
puts [format "trunk: clock wires at %.2f ohm/um and %.3f fF/um across, %.2f ohm/um and %.3f fF/um down" \
  [expr {$h_res * 1e3}] $h_cap [expr {$v_res * 1e3}] $v_cap]
estimate_parasitics -placement

# a clock pin's rising arrival at each corner in ps, midway between early
# and late, as the port budgets' reference counts it
proc arrivals {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $found clk_core]} {
    utl::error FLW 95 "no clk_core arrival at $pin"
  }
  set result {}
  dict for {corner seconds} [dict get $found clk_core] {
    dict set result $corner [expr {$seconds * 1e12}]
  }
  return $result
}
proc mean_arrivals {pins} {
  sta::worst_slack_cmd max
  set sums {SS 0.0 FF 0.0}
  foreach pin $pins {
    set each [arrivals $pin]
    foreach corner {SS FF} {
      dict set sums $corner [expr {[dict get $sums $corner] + [dict get $each $corner]}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [llength $pins]}}]
}
# clock pins of the registers below a driver, through the builder's buffers
proc group_sinks {driver} {
  set pins {}
  set nets [list [out_net [$::block findInst $driver]]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [out_net $inst]
      } else {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}
# Pad a branch: delay buffers go ahead of a load pin (a driver's input, or
# a partition's clock pin), in each round the count that the smaller room
# of the two corners takes when rounded to the nearest step, so that a
# branch ends within half a step of its target at the corner that binds.
# The steps are measured by the match below and refined on each branch.
set pads 0
set pad_step {}
proc load_location {load} {
  set iterm [sta::sta_to_db_pin [get_pins $load]]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [centre_of [$iterm getBBox]] x y
    return [list $x [expr {$y + 2.0}]]
  }
  lassign [$inst getLocation] x y
  return [list [um $x] [um $y]]
}
proc pad_branch {load pins target} {
  global block pad_cell pads pad_step
  set step $pad_step
  set now [mean_arrivals $pins]
  for {set round 0} {$round < 12} {incr round} {
    set count 1000
    foreach corner {SS FF} {
      set room [expr {[dict get $target $corner] - [dict get $now $corner]}]
      set count [expr {min($count, int(floor($room / [dict get $step $corner] + 0.5)))}]
    }
    if {$count < 1} break
    set location [load_location $load]
    for {set n 0} {$n < $count} {incr n} {
      insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $load] \
        -location $location -buffer_name ctrunk_pad -net_name ctrunk_pad_net
    }
    incr pads $count
    estimate_parasitics -placement
    set before $now
    set now [mean_arrivals $pins]
    foreach corner {SS FF} {
      dict set step $corner [expr {max(1.0, ([dict get $now $corner] - [dict get $before $corner]) / $count)}]
    }
  }
  return $now
}
proc report_pins {label} {
  set values {SS {} FF {}}
  for {set k 0} {$k < 8} {incr k} {
    set a [arrivals u_part$k/clk_core]
    dict for {corner value} $a {
      if {[dict exists $values $corner]} {
        dict lappend values $corner $value
      }
    }
    puts [format "trunk: %s u_part%d clock pin SS %6.1f FF %6.1f ps" $label $k [dict get $a SS] [dict get $a FF]]
  }
  foreach corner {SS FF} {
    set list [lsort -real [dict get $values $corner]]
    puts [format "trunk: %s partition pins at %s %.1f to %.1f ps, spread %.1f ps" $label $corner \
      [lindex $list 0] [lindex $list end] [expr {[lindex $list end] - [lindex $list 0]}]]
  }
}

report_pins unpadded
foreach pin {ctrunk_root_w/A ctrunk_h0/A ctrunk_tapn0/A ctrunk_taps0/A ctrunk_part4/A ctrunk_part0/A u_part4/clk_core u_part0/clk_core} {
  set a [arrivals $pin]
  puts [format "trunk: node %-16s SS %6.1f FF %6.1f ps" $pin [dict get $a SS] [dict get $a FF]]
}
dict for {group driver} $group_drivers {
  set a [mean_arrivals [group_sinks $driver]]
  puts [format "trunk: unpadded group %-11s mean SS %6.1f FF %6.1f ps" $group [dict get $a SS] [dict get $a FF]]
}

# match each north branch to its column's drop
# The drop is mostly wire and takes about as long at FF as at SS, while a
# delay buffer is a cell and scales, so no count of buffers fits both
# corners. The pins' budget (250 ps, the eight within 15 ps) is set at SS,
# so the count, none included, that leaves the smallest error at SS is
# taken, measured with a first buffer that is taken out again when none
# serves best.
proc remove_pad {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
proc match_branch {driver pin target} {
  global block pad_cell pads pad_step
  set before [arrivals $pin]
  lassign [[$block findInst $driver] getLocation] x y
  insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $driver/A] \
    -location [list [um $x] [um $y]] -buffer_name ctrunk_match -net_name ctrunk_match_net
  set first [[[[$block findInst $driver] findITerm A] getNet] getFirstOutput]
  estimate_parasitics -placement
  set after [arrivals $pin]
  foreach corner {SS FF} {
    dict set pad_step $corner [expr {[dict get $after $corner] - [dict get $before $corner]}]
  }
  set best {}
  for {set count 0} {$count <= 6} {incr count} {
    set error [expr {abs([dict get $target SS] - [dict get $before SS] - $count * [dict get $pad_step SS])}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $count $error]
    }
  }
  lassign $best count error
  if {$count == 0} {
    remove_pad [$first getInst]
  }
  for {set n 1} {$n < $count} {incr n} {
    insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $driver/A] \
      -location [list [um $x] [um $y]] -buffer_name ctrunk_match -net_name ctrunk_match_net
  }
  incr pads $count
  estimate_parasitics -placement
  return $count
}
foreach column $columns {
  lassign $column k_north k_south
  set count [match_branch ctrunk_part$k_north u_part$k_north/clk_core [arrivals u_part$k_south/clk_core]]
  set a [arrivals u_part$k_north/clk_core]
  set b [arrivals u_part$k_south/clk_core]
  puts [format "trunk: u_part%d matched to u_part%d with %d buffers, off by SS %+.1f FF %+.1f ps" \
    $k_north $k_south $count [expr {[dict get $a SS] - [dict get $b SS]}] [expr {[dict get $a FF] - [dict get $b FF]}]]
}

# bring every partition pin to the latest at each corner
set latest {SS 0.0 FF 0.0}
for {set k 0} {$k < 8} {incr k} {
  set a [arrivals u_part$k/clk_core]
  foreach corner {SS FF} {
    dict set latest $corner [expr {max([dict get $latest $corner], [dict get $a $corner])}]
  }
}
for {set k 0} {$k < 8} {incr k} {
  pad_branch [dict get $pin_drivers $k] [list u_part$k/clk_core] $latest
}
report_pins padded
set pin_low {SS 1e9 FF 1e9}
set pin_high {SS 0.0 FF 0.0}
set pin_sum {SS 0.0 FF 0.0}
for {set k 0} {$k < 8} {incr k} {
  set a [arrivals u_part$k/clk_core]
  foreach corner {SS FF} {
    dict set pin_low $corner [expr {min([dict get $pin_low $corner], [dict get $a $corner])}]
    dict set pin_high $corner [expr {max([dict get $pin_high $corner], [dict get $a $corner])}]
    dict set pin_sum $corner [expr {[dict get $pin_sum $corner] + [dict get $a $corner]}]
  }
}
if {[dict get $pin_high SS] > 250.0 || [dict get $pin_high SS] - [dict get $pin_low SS] > 15.0} {
  utl::warn FLW 98 [format "partition pins at SS %.1f to %.1f ps, against 250 ps and a spread of 15 ps" \
    [dict get $pin_low SS] [dict get $pin_high SS]]
}

# the partitions' mean flop insertion at each corner
# DCS_PART_INSERTION gives it as "SS ps FF ps", from the partition's tree
# stage. Without it the middle of the view's clock tree paths stands in.
proc view_insertion {view} {
  set fh [open $::dcs_abstract/dcs_part_$view.lib]
  set lines [split [read $fh] \n]
  close $fh
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [lsearch -regexp $lines "timing_type : $kind;"]
    if {$at < 0} {
      utl::error FLW 94 "no $kind arc in $::dcs_abstract/dcs_part_$view.lib"
    }
    set value ""
    foreach line [lrange $lines $at [expr {$at + 4}]] {
      if {[regexp {values\("([0-9.]+)"\)} $line - value]} break
    }
    if {$value eq ""} {
      utl::error FLW 96 "no $kind rise value in $::dcs_abstract/dcs_part_$view.lib"
    }
    lappend values $value
  }
  return $values
}
set part_range {}
foreach {corner view} {SS slow FF fast} {
  dict set part_range $corner [view_insertion $view]
}
if {[info exists ::env(DCS_PART_INSERTION)] && $::env(DCS_PART_INSERTION) ne ""} {
  set part_mean $::env(DCS_PART_INSERTION)
  set source DCS_PART_INSERTION
} else {
  set part_mean [dict map {corner range} $part_range {expr {([lindex $range 0] + [lindex $range 1]) / 2.0}}]
  set source "the views' middle"
}
foreach corner {SS FF} {
  lassign [dict get $part_range $corner] low high
  puts [format "trunk: partition insertion at %s %.1f to %.1f ps in its view, mean flop insertion %.1f ps (%s)" \
    $corner $low $high [dict get $part_mean $corner] $source]
}
set flat_low [dict map {corner value} $pin_low {expr {$value + [lindex [dict get $part_range $corner] 0]}}]
set flat_high [dict map {corner value} $pin_high {expr {$value + [lindex [dict get $part_range $corner] 1]}}]
set reg_target [dict map {corner sum} $pin_sum {expr {$sum / 8.0 + [dict get $part_mean $corner]}}]

# bring the other groups' means to the target
dict for {group driver} $group_drivers {
  if {$group ne "observation"} {
    pad_branch $driver/A [group_sinks $driver] $reg_target
  }
}
set main_sum {SS 0.0 FF 0.0}
set main_count 0
dict for {group driver} $group_drivers {
  if {$group eq "observation"} continue
  set pins [group_sinks $driver]
  set a [mean_arrivals $pins]
  foreach corner {SS FF} {
    dict set main_sum $corner [expr {[dict get $main_sum $corner] + [llength $pins] * [dict get $a $corner]}]
  }
  incr main_count [llength $pins]
}
set main_mean [dict map {corner sum} $main_sum {expr {$sum / $main_count}}]

# observation register offset
# The obs_* ports launch at the mean register arrival taken early and are
# caught at their registers taken late, so the derate costs each input's
# hold twice the derate of the mean at FF, plus the hold uncertainty. The
# clocks check holds every port register within 5% of the period of the
# mean at every corner, and SS, where the offset is largest, binds. An
# offset of cells scales by about 1.5 from FF to SS while the derate's cost
# scales as the mean does, so the registers are clocked ahead by what the
# port-skew limit allows at SS, less half their own spread, and the rest
# of the FF hold is left to hold repair. Their target lies half a delay
# step later, so that the nearest step never ends ahead of it.
set limits_file $::dcs_root/signoff/dcs_top.limits.toml
proc limit_pair {file name key} {
  set fh [open $file]
  set text [read $fh]
  close $fh
  set at [string first "name = \"$name\"" $text]
  if {$at < 0 || ![regexp -start $at "$key = \\\[(\[0-9.\]+), (\[0-9.\]+)\\\]" $text - low high]} {
    utl::error FLW 99 "no $key for $name in $file"
  }
  return [list [expr {$low * 1e3}] [expr {$high * 1e3}]]
}
set derate 0.05
set period [get_property [get_clocks clk_core] period]
lassign [limit_pair $limits_file clk_core uncertainty_ns] hold_uncertainty setup_uncertainty
lassign [limit_pair $limits_file obs_* input_ns] - obs_budget
lassign [limit_pair $limits_file ref_* input_ns] - ref_budget
set driver [dict get $group_drivers observation]
set observation_pins [group_sinks $driver]
set values [lsort -real [lmap pin $observation_pins {dict get [arrivals $pin] SS}]]
set observation_spread [expr {[lindex $values end] - [lindex $values 0]}]
set hold_need [expr {(2 * $derate * [dict get $main_mean FF] + $hold_uncertainty) / (1 + $derate)}]
set skew_room [expr {0.05 * $period - $observation_spread / 2.0}]
set offset_ss [expr {min($hold_need * [dict get $main_mean SS] / [dict get $main_mean FF], $skew_room)}]
# The mean the ports count from includes these registers themselves.
set weight [expr {double($main_count + [llength $observation_pins]) / $main_count}]
set observation_target [dict create SS [expr {[dict get $main_mean SS] - $weight * $offset_ss + [dict get $pad_step SS] / 2.0}] FF 1e9]
set obs_room [expr {$period - $setup_uncertainty - $obs_budget - 2 * $derate * [dict get $main_mean SS] \
  - (1 - $derate) * $offset_ss}]
set ref_room [expr {$period - $setup_uncertainty - $ref_budget - 2 * $derate * [dict get $main_mean SS]}]
puts [format "trunk: observation offset at SS %.1f ps (FF hold needs %.1f ps, %.1f ps scaled to SS; the port-skew limit leaves %.1f ps)" \
  $offset_ss $hold_need [expr {$hold_need * [dict get $main_mean SS] / [dict get $main_mean FF]}] $skew_room]
puts [format "trunk: input setup room at SS: obs_* %.1f ps, ref_* %.1f ps for the input path and the flop" \
  $obs_room $ref_room]
if {$obs_room < 0 || $ref_room < 0} {
  utl::error FLW 89 "the input budgets leave no setup room at the register target"
}
pad_branch $driver/A $observation_pins $observation_target
set a [mean_arrivals $observation_pins]
set register_mean [dict map {corner sum} $main_sum {expr {($sum + [llength $observation_pins] * [dict get $a $corner]) / \
  ($main_count + [llength $observation_pins])}}]
puts [format "trunk: observation registers ahead of the mean by SS %.1f FF %.1f ps, FF hold left to repair %.1f ps" \
  [expr {[dict get $register_mean SS] - [dict get $a SS]}] [expr {[dict get $register_mean FF] - [dict get $a FF]}] \
  [expr {$hold_need - ([dict get $register_mean FF] - [dict get $a FF])}]]

foreach corner {SS FF} {
  puts [format "trunk: register target at %s %.1f ps, mean %.1f ps, the partitions' flat range %.1f to %.1f ps" \
    $corner [dict get $reg_target $corner] [dict get $register_mean $corner] \
    [dict get $flat_low $corner] [dict get $flat_high $corner]]
}
dict for {group driver} $group_drivers {
  set pins [group_sinks $driver]
  set a [mean_arrivals $pins]
  set values [lsort -real [lmap pin $pins {dict get [arrivals $pin] SS}]]
  puts [format "trunk: group %-11s %5d registers at SS %6.1f to %6.1f ps, mean SS %6.1f FF %6.1f ps" \
    $group [llength $pins] [lindex $values 0] [lindex $values end] [dict get $a SS] [dict get $a FF]]
}
puts "trunk: [llength $trunk_insts] trunk buffers, $pads delay buffers"
