# Finishing

source $::env(DCS_ROOT)/flow/scripts/common.tcl

set out_dir [file dirname $::env(DCS_OUT)]
set final [file rootname $::env(DCS_OUT)]
set report_dir [dcs_report_dir]
set spef_corners {SS TT FF}

# Time one mode at SS and FF on the extracted parasitics
# Each mode is timed in an openroad run of its own, because its port
# budgets carry reference pins that OpenSTA cannot replace in one run.
if {[info exists ::env(DCS_REPORT_MODE)]} {
  set mode $::env(DCS_REPORT_MODE)
  define_corners SS FF
  foreach corner {SS FF} {
    foreach file [dcs_lib_files $corner] {
      read_liberty -corner $corner $file
    }
  }
  read_db $::env(DCS_IN)

  # Read the SPEF on both sides of the SDC, whose loads would otherwise be
  # timed without it.
  foreach corner {SS FF} {
    read_spef -corner $corner ${final}_$corner.spef
  }
  set ::env(SIGNOFF_MODE) 1
  set ::clock_tree_built 1
  read_sdc [dcs_sdc $mode]
  foreach corner {SS FF} {
    read_spef -corner $corner ${final}_$corner.spef
  }

  set rpt $report_dir/[file tail $final]_$mode
  set lines {}
  foreach corner {SS FF} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 \
      -fields {fanout capacitance slew} -digits 1 > ${rpt}_${corner}_setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 \
      -digits 1 > ${rpt}_${corner}_hold.rpt
    foreach side {max min} {
      set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1]
      if {[llength $ends] == 0} {
        utl::error FLW 71 "no $side path in $mode at $corner"
      }
      set slack($side) [expr {1e12 * [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]}]
    }
    lappend lines [format "%s %s setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $slack(max) $slack(min)]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${rpt}_drv.rpt
  report_clock_skew -digits 1 > ${rpt}_skew.rpt
  report_clock_latency -digits 1 >> ${rpt}_skew.rpt

  lappend lines [format "%s setup TNS %.1f ps" $mode [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  set fh [open $rpt.rpt w]
  puts $fh [join $lines \n]
  close $fh
  foreach line $lines {
    puts "finish: $line"
  }
  exit
}

dcs_load_db SS
set block [ord::get_db_block]

# Fill the rows
# Only filler cells go in, since decaps placed after routing can break the
# spacing to wires.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# Connect every cell to the supplies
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
  utl::error FLW 70 "$loose supply pins unconnected"
}

# Give each net a name that no instance has
# A net named like an instance reads in Verilog as a wire and a cell of one
# name, which Yosys refuses, and its SPEF nodes (NET:INDEX) read as the
# instance's pins. The ECO of commit 734418b named its clock split nets so.
set renamed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new ${name}_net
  if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    utl::error FLW 72 "net $name shares its name with an instance, and $new is taken"
  }
  $net rename $new
  lappend renamed $name
}
puts "finish: [llength $renamed] nets renamed apart from instances of their name: $renamed"

# Write the database, DEF and netlist
# extract_parasitics drops the router's patches, so these come first.
dcs_write $::env(DCS_OUT)
write_def $final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $final.v
puts "finish: wrote $final.def and $final.v"

# Extract parasitics
# The platform has one set of extraction rules, so every corner's SPEF is
# the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::dcs_platform/rcx_patterns.rules
foreach corner $spef_corners {
  write_spef ${final}_$corner.spef
}
puts "finish: wrote SPEF for $spef_corners"

# Stream out the GDS
# The run's own .lyt names every LEF by its full path, because KLayout
# counts relative LEF paths from the DEF's folder.
set fh [open $::dcs_platform/KLayout/asap7.lyt]
set tech [read $fh]
close $fh
set lefs [list $::dcs_platform/lef/asap7_tech_1x_201209.lef]
foreach vt $::dcs_vts {
  lappend lefs $::dcs_platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $::dcs_platform/lef/fakeram_256x64.lef $::dcs_platform/lef/fakeram7_128x64.lef
if {$::dcs_level eq "dcs_top"} {
  lappend lefs $::dcs_abstract/dcs_part.lef
}
set lef_lines ""
foreach lef $lefs {
  append lef_lines "<lef-files>$lef</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $tech $lef_lines tech
set lyt $out_dir/[file tail $final].lyt
set fh [open $lyt w]
puts -nonewline $fh $tech
close $fh

set gds_files {}
foreach vt {L R SL SRAM} {
  lappend gds_files $::dcs_platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
if {$::dcs_level eq "dcs_top"} {
  lappend gds_files $::dcs_build/dcs_part/6_final.gds
}
# The fakeram ships no layout, so its cells stay empty in the stream.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$::dcs_level -rd in_def=$final.def -rd in_files=$gds_files \
  -rd seal_file= -rd out_file=$final.gds -rd tech_file=$lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: wrote $final.gds"

# Time each mode in its own run
foreach mode {func shift} {
  exec env DCS_REPORT_MODE=$mode DCS_IN=$::env(DCS_OUT) openroad -exit -no_init -no_splash -threads $::env(THREADS) \
    [info script] >@ stdout 2>@ stderr
}
