# Shared setup of the layout stages

set ::dcs_root     $::env(DCS_ROOT)
set ::dcs_level    $::env(DCS_LEVEL)
set ::dcs_platform $::env(FLOW_HOME)/platforms/asap7
set ::dcs_build    $::dcs_root/build
set ::dcs_kit      $::env(KIT)
set ::dcs_sdc_dir  $::env(SDC_DIR)
set ::dcs_abstract [expr {[info exists ::env(DCS_ABSTRACT)] ? $::env(DCS_ABSTRACT) : "$::dcs_build/dcs_part"}]

set_thread_count $::env(THREADS)

# The detailed router's thread count
# The router wrote the same routes on 8 and on 14 threads from two top
# databases, and the partition's routing stage the same database on 6 and
# on 8 threads (runs/flow-speed-1.rst), so the router's count is a speed
# setting and not a stage setting: ROUTE_THREADS (make's, 14 by default),
# or 8 without it. The stage stamps leave it out.
proc dcs_route_threads {} {
  if {[info exists ::env(ROUTE_THREADS)] && $::env(ROUTE_THREADS) ne ""} {
    return $::env(ROUTE_THREADS)
  }
  return 8
}

# Liberty notes of the kit's views
suppress_message STA 1212
suppress_message STA 1171

# corner names of the platform files and of the partition's views
array set ::dcs_corner_tag {SS SS TT TT FF FF}
array set ::dcs_view_corner {SS slow TT typical FF fast}
set ::dcs_vts {L R SL}

proc dcs_lib_files {corner} {
  set dir $::dcs_platform/lib/NLDM
  if {[file isdirectory $::dcs_kit/lib]} {
    set dir $::dcs_kit/lib
  }
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
    }
    lappend files $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # The SIMPLE RVT FF view has two dates: keep the one of the other groups.
  set files [lsearch -all -inline -not $files *_250407.lib.gz]
  set ram_dir $::dcs_platform/lib/NLDM
  lappend files $ram_dir/fakeram_256x64.lib $ram_dir/fakeram7_128x64.lib
  if {$::dcs_level eq "dcs_top"} {
    lappend files $::dcs_abstract/dcs_part_$::dcs_view_corner($corner).lib
  }
  return $files
}

proc dcs_read_lefs {} {
  read_lef $::dcs_platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::dcs_vts {
    read_lef $::dcs_platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::dcs_platform/lef/fakeram_256x64.lef
  read_lef $::dcs_platform/lef/fakeram7_128x64.lef
  if {$::dcs_level eq "dcs_top"} {
    read_lef $::dcs_abstract/dcs_part.lef
  }
}

proc dcs_read_libs {corner} {
  foreach file [dcs_lib_files $corner] {
    read_liberty $file
  }
}

proc dcs_load_db {corner} {
  dcs_read_libs $corner
  read_db $::env(DCS_IN)
}

# dont-use list
# SLVT cells stay barred unless DCS_SLVT is set, so that repair reaches for
# them only where LVT sizing has run out.
proc dcs_dont_use {} {
  set patterns {DFFHQx4_ASAP7_75t_*}
  set file $::dcs_kit/dont_use.txt
  if {![file exists $file]} {
    error "dont-use list $file is missing"
  }
  set fh [open $file]
  foreach pattern [read $fh] {
    lappend patterns $pattern
  }
  close $fh
  if {![info exists ::env(DCS_SLVT)] || !$::env(DCS_SLVT)} {
    lappend patterns *_ASAP7_75t_SL
  }
  # the scan flops and clock gates are placed by the flow, never by repair
  lappend patterns SDF* ICG*
  set_dont_use [lsort -unique $patterns]
}

proc dcs_sdc {mode} {
  return $::dcs_sdc_dir/$::dcs_level\_$mode.sdc
}

# timing setup
# Setup is judged at SS with 5% on-chip variation on cells and wires.
proc dcs_timing {mode} {
  read_sdc [dcs_sdc $mode]
  source $::dcs_platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

proc dcs_routing_layers {} {
  if {$::dcs_level eq "dcs_top"} {
    set_routing_layers -signal M2-M7 -clock M4-M7
  } else {
    set_routing_layers -signal M2-M6 -clock M4-M6
  }
}

proc dcs_write {odb} {
  file mkdir [file dirname $odb]
  write_db $odb
  puts "wrote $odb"
}

proc dcs_report_dir {} {
  set dir [file dirname $::env(DCS_OUT)]/reports
  file mkdir $dir
  return $dir
}

# standard-cell area in um2, macros left out
proc dcs_cell_area {} {
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# constraints read with warnings as errors
# A get_ports or get_pins that matches nothing only warns in OpenSTA, so the
# messages of read_sdc are captured and any STA warning stops the stage.
proc dcs_read_sdc_strict {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "reading $sdc failed: $message"
  }
  set warnings [regexp -all -inline -line {^.*\[WARNING STA-[0-9]+\].*$} $log]
  if {[llength $warnings] > 0} {
    utl::error FLW 2 "$sdc gives [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  puts "constraints: $sdc read without warnings"
}

# unconstrained endpoints and unclocked registers
proc dcs_check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  if {[regexp {[Ww]arning|unconstrained|no clock} $log]} {
    utl::error FLW 3 "check_setup found problems:\n$log"
  }
  puts "constraints: every endpoint is constrained"
}

# core area less macros, in um2
proc dcs_free_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / $dbu / $dbu}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area - double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}
