set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

set_dont_use $::env(PNR_DONT_USE)

# WIRES
# The RC file gives the vias the resistances that suit placement estimates. Extraction takes
# the technology LEF's own values, which are kept here and put back by lef_via_resistance.
set ::lef_via_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        lappend ::lef_via_resistance [$layer getName] [$layer getResistance]
    }
}
source $::env(RC_FILE)

proc lef_via_resistance {} {
    foreach {name ohms} $::lef_via_resistance {
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
}

# Write a report to the stage's report folder.
proc write_report {name command} {
    file mkdir $::env(REPORT_DIR)
    uplevel 1 [list with_output_to_variable ::report_text $command]
    set text $::report_text
    set file [open [file join $::env(REPORT_DIR) $name] w]
    puts $file $text
    close $file
    return $text
}

# PATHS BY UNIT
# A unit is the first level of the hierarchy, and the second inside u_dsp and u_clusterer.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_dsp|u_clusterer)\.([^.]+)\.} $name -> top unit]} {
        return "$top.[regsub {\[\d+\]$} $unit {}]"
    }
    if {[regexp {^([^.]+)\.} $name -> unit]} {
        return $unit
    }
    return "port $name"
}

# The worst slack and the count of endpoints for each pair of start and end units.
proc write_unit_report {name paths} {
    array set worst {}
    array set count {}
    foreach path $paths {
        set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
        set slack [get_property $path slack]
        incr count($key)
        if {![info exists worst($key)] || $slack < $worst($key)} {
            set worst($key) $slack
        }
    }
    set rows {}
    foreach key [array names worst] {
        lappend rows [list $worst($key) $count($key) $key]
    }
    set file [open [file join $::env(REPORT_DIR) $name] w]
    puts $file [format "%9s %9s  %s" "worst ns" endpoints "start unit -> end unit"]
    foreach row [lsort -real -index 0 $rows] {
        puts $file [format "%9.3f %9d  %s" {*}$row]
    }
    close $file
}

# The y of a point in front of an SRAM's pin edge. The pins lie along the bottom edge of its
# LEF, so they face up when the macro is mirrored about the x axis or turned round.
proc pin_edge_y {macro offset} {
    set outline [$macro getBBox]
    if {[$macro getOrient] in {MX R180}} {
        return [expr {[$outline yMax] + $offset}]
    }
    return [expr {[$outline yMin] - $offset}]
}
