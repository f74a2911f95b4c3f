# Partition view load check

set view $::env(DCS_VIEW)

# Read the view after the corner's kit, as the top's stages do
if {[info commands ord::get_db_block] ne ""} {
  set tool openroad
  source $::env(DCS_ROOT)/flow/scripts/common.tcl
  foreach file [lrange [dcs_lib_files $::env(DCS_CORNER)] 0 end-1] {
    read_liberty $file
  }
} else {
  set tool sta
}
read_liberty $view

# Count the arcs of the cell
set cell [get_lib_cells */dcs_part]
if {[llength $cell] != 1} {
  puts "view_check: error, $view holds [llength $cell] dcs_part cells"
  exit 1
}
set roles {}
foreach arc_set [$cell timing_arc_sets] {
  dict incr roles [$arc_set role]
}
puts "view_check: $tool read $view"
dict for {role count} $roles {
  puts [format "view_check: %5d %s" $count $role]
}
