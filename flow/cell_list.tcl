# ASAP7 approved cell list
#
# Usage: tclsh flow/cell_list.tcl OUTDIR
#
# Off-list cells are removed from run-time copies of the kit's Liberty rather
# than marked dont_use. Yosys, the resizer, CTS and hold repair then have no way
# to pick one, including where a cell is named explicitly (a map file, a hold or
# tie cell, a -buf_list), and a netlist that still holds one fails to map or to
# time. The LEF views are left whole, so fill, taps and the GDS are unchanged.
# The copies keep the kit's file names, so LIB_DIR = OUTDIR/lib replaces the
# kit's folder in the platform's file lists.

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh flow/cell_list.tcl OUTDIR"
    exit 2
}
set out_dir [lindex $argv 0]
set kit_dir /opt/orfs/flow/platforms/asap7
set lib_dir $kit_dir/lib/NLDM
set flavors {R RVT L LVT SL SLVT}

# Read a text file, gzipped or plain
proc read_text {path} {
    set chan [open $path rb]
    set data [read $chan]
    close $chan
    if {[string match *.gz $path]} {
        set data [zlib gunzip $data]
    }
    return [encoding convertfrom iso8859-1 $data]
}

proc write_text {path data} {
    set data [encoding convertto iso8859-1 $data]
    if {[string match *.gz $path]} {
        set data [zlib gzip $data -level 6]
    }
    set chan [open $path wb]
    puts -nonewline $chan $data
    close $chan
}

# Split a cell name into base, drive and flavor
proc cell_parts {name} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base flavor]} {
        return {}
    }
    set drive ""
    if {[regexp {x(\d*)(?:p(\d+))?[A-Za-z]*$} $base -> whole fraction]} {
        if {$whole eq ""} { set whole 0 }
        set drive [expr {$whole + ($fraction eq "" ? 0.0 : "0.$fraction")}]
    }
    return [list $base $drive $flavor]
}

# Decide one cell; kind is logic, flop, latch or gate (from its Liberty group)
proc judge {name kind} {
    lassign [cell_parts $name] base drive flavor
    if {$base eq ""} { return "not an ASAP7 standard cell" }
    if {$kind eq "latch" || [regexp {^D[HL]L} $base]} { return "stand-alone latch" }
    if {$flavor eq "SL" && $kind in {flop gate}} { return "SLVT flop or clock gate" }
    if {$drive eq ""} { return "no drive strength in the name" }
    if {$drive < 1.0} { return "drive below 1x" }
    return ""
}

proc sequential_kind {text} {
    if {[regexp {clock_gating_integrated_cell} $text]} { return gate }
    if {[regexp {\mff(_bank)?\s*\(} $text]} { return flop }
    if {[regexp {\mlatch(_bank)?\s*\(} $text]} { return latch }
    return logic
}

# Select the kit's standard-cell Liberty
set lib_files {}
foreach path [lsort [glob -directory $lib_dir asap7sc7p5t_*_nldm_*.lib*]] {
    if {[regexp {^asap7sc7p5t_(AO|OA|SIMPLE|INVBUF|SEQ)_(RVT|LVT|SLVT)_(SS|TT|FF)_nldm_\d+\.lib(\.gz)?$} \
             [file tail $path]]} {
        lappend lib_files $path
    }
}
if {[llength $lib_files] == 0} {
    puts stderr "cell_list: no ASAP7 Liberty found in $lib_dir"
    exit 1
}
file mkdir $out_dir/lib

# Filter each Liberty file
set allowed [dict create]
set removed [dict create]
set cell_head {\n[ \t]*cell[ \t]*\([ \t]*"?([A-Za-z0-9_]+)"?[ \t]*\)[ \t]*\{}
foreach path $lib_files {
    set text [read_text $path]
    set starts [regexp -all -inline -indices $cell_head $text]
    if {[llength $starts] == 0} {
        puts stderr "cell_list: no cell in $path"
        exit 1
    }

    # Each cell runs up to the next cell's head, the last one up to the library's closing brace
    set library_end [string last "\}" $text]
    set pieces [list [string range $text 0 [expr {[lindex $starts 0 0] - 1}]]]
    set kept 0
    set dropped 0
    for {set i 0} {$i < [llength $starts]} {incr i 2} {
        lassign [lindex $starts $i] begin -
        lassign [lindex $starts [expr {$i + 1}]] name_begin name_end
        set name [string range $text $name_begin $name_end]
        if {$i + 2 < [llength $starts]} {
            set end [expr {[lindex $starts [expr {$i + 2}] 0] - 1}]
        } else {
            set end [expr {$library_end - 1}]
        }
        set body [string range $text $begin $end]
        set reason [judge $name [sequential_kind $body]]
        if {$reason eq ""} {
            lappend pieces $body
            dict set allowed $name 1
            incr kept
        } else {
            dict set removed $name $reason
            incr dropped
        }
    }
    lappend pieces "\n[string range $text $library_end end]"
    write_text $out_dir/lib/[file tail $path] [join $pieces ""]
    puts [format "cell_list: %-48s %3d kept %3d removed" [file tail $path] $kept $dropped]
}

# Add physical cells from the LEF views
set physical 0
foreach {tag flavor} $flavors {
    set lef $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    set macro ""
    foreach line [split [read_text $lef] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
        if {$macro ne "" && [regexp {^\s*CLASS\s+CORE\s+(\S+)\s*;} $line -> class]} {
            if {$class in {SPACER WELLTAP TIEHIGH TIELOW ANTENNACELL ENDCAP}} {
                if {![dict exists $allowed $macro]} { incr physical }
                dict set allowed $macro 1
                dict unset removed $macro
            }
            set macro ""
        } elseif {[regexp {^\s*CLASS\s} $line]} {
            set macro ""
        }
    }
}

# Check the result against the list rules
foreach name [dict keys $allowed] {
    lassign [cell_parts $name] base drive flavor
    if {[regexp {^(D[HL]L|HB\d)} $base]} {
        puts stderr "cell_list: $name passed the filter against the list rules"
        exit 1
    }
}
if {[dict size $allowed] < 100} {
    puts stderr "cell_list: only [dict size $allowed] cells allowed, the kit was not read"
    exit 1
}

# Write the allowed list
set names [lsort [dict keys $allowed]]
write_text $out_dir/allowed.txt "[join $names \n]\n"

# Write the clock cells: buffers and inverters of 4x and up, and clock gates, RVT or LVT only
set clock_cells {}
foreach name $names {
    lassign [cell_parts $name] base drive flavor
    if {$flavor ni {R L}} continue
    if {[regexp {^(BUF|INV|CKINV)} $base] && $drive >= 4.0} {
        lappend clock_cells $name
    } elseif {[regexp {^ICG} $base]} {
        lappend clock_cells $name
    }
}
write_text $out_dir/clock_cells.txt "[join $clock_cells \n]\n"

# Write the dont_use list for DONT_USE_CELLS
# DFFHQx4, DFFLQx4 and DFFASRHQNx1 are on the fab's list but are kept out of
# synthesis: they have no scan twin, and every flop must map to DFFHQN or
# DFFLQN so that the scan swap to SDFH or SDFL finds a like cell.
set dont_use [lsort [dict keys $removed]]
foreach {tag flavor} $flavors {
    foreach base {DFFHQx4 DFFLQx4 DFFASRHQNx1} {
        set name ${base}_ASAP7_75t_$tag
        if {[dict exists $allowed $name]} { lappend dont_use $name }
    }
}
write_text $out_dir/dont_use.txt "[join $dont_use " "]\n"

# Report the summary
set reasons [dict create]
dict for {name reason} $removed { dict incr reasons $reason }
puts "cell_list: [llength $lib_files] Liberty files written to $out_dir/lib"
puts "cell_list: [llength $names] cells allowed ($physical physical from LEF),\
      [dict size $removed] removed, [llength $clock_cells] clock cells"
dict for {reason count} $reasons {
    puts [format "cell_list:   %4d %s" $count $reason]
}
puts "cell_list: dont_use.txt holds [llength $dont_use] names"
