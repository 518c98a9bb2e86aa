source [file join [file dirname [info script]] views_port_slack.tcl]

set top $::env(DESIGN_TOP)
set corner $::env(VIEW_CORNER)
read_liberty $::env(VIEW_LIB)

# WRAPPER
# The model is placed alone in a wrapper whose ports carry the block's names, so that the
# block's own constraints apply to it unchanged.
set widths {}
set directions {}
set file [open $::env(VIEW_PINS)]
foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] ne "pin" || [lindex $line 3] ne "signal"} {
        continue
    }
    set name [lindex $line 1]
    set index -1
    regexp {^(.+)\[(\d+)\]$} $name -> name index
    dict set directions $name [lindex $line 2]
    if {![dict exists $widths $name] || $index > [dict get $widths $name]} {
        dict set widths $name $index
    }
}
close $file

set wrapper [open $::env(VIEW_WRAPPER) w]
puts $wrapper "module ${top}_model ([join [dict keys $widths] {, }]);"
dict for {name msb} $widths {
    set range [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]
    puts $wrapper "  [dict get $directions $name] $range$name;"
}
set connections [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }]
puts $wrapper "  $top u_block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $::env(VIEW_WRAPPER)
link_design ${top}_model

set ::clock_tree_built 1
read_sdc $::env(VIEW_MODEL_SDC)
set ports [read_zero_port_delays $::env(VIEW_PORT_DELAYS)]
read_sdc $::env(VIEW_PORT_DELAYS)
write_port_slacks $ports $::env(VIEW_MODEL_SLACK)

# COMPARISON
# A port fails when the model and the block disagree on whether a check exists, or when
# their slacks differ by more than the tolerance.
proc read_slacks {file_name} {
    set slacks {}
    set file [open $file_name]
    foreach line [split [string trim [read $file]] "\n"] {
        lassign $line name direction clock setup hold
        dict set slacks $name [list $clock $setup $hold]
    }
    close $file
    return $slacks
}
set block [read_slacks $::env(VIEW_BLOCK_SLACK)]
set model [read_slacks $::env(VIEW_MODEL_SLACK)]
set tolerance $::env(VIEW_MODEL_TOLERANCE)

set failures 0
if {![dict size $block]} {
    puts "VIEWS FAIL liberty $corner: no port of the block was timed"
    incr failures
}
set largest 0.0
set largest_at none
set report [open $::env(VIEW_COMPARISON) w]
puts $report [format "%-16s %-8s %-6s %10s %10s %10s" port clock check block model difference]
dict for {name values} $block {
    lassign $values clock block_setup block_hold
    if {![dict exists $model $name]} {
        puts "VIEWS FAIL liberty $corner: the model has no port $name"
        incr failures
        continue
    }
    lassign [dict get $model $name] model_clock model_setup model_hold
    foreach check {setup hold} block_slack [list $block_setup $block_hold] model_slack [list $model_setup $model_hold] {
        if {$block_slack eq "none" || $model_slack eq "none"} {
            set difference none
            if {$block_slack ne $model_slack} {
                puts "VIEWS FAIL liberty $corner: $name $check is timed in one view only (block $block_slack, model $model_slack)"
                incr failures
            }
        } else {
            set difference [expr {$model_slack - $block_slack}]
            if {abs($difference) > abs($largest)} {
                set largest $difference
                set largest_at "$name $check"
            }
            if {abs($difference) > $tolerance} {
                puts [format "VIEWS FAIL liberty %s: %s %s slack %.4f ns in the model against %.4f ns in the block" \
                    $corner $name $check $model_slack $block_slack]
                incr failures
            }
            set difference [format %.4f $difference]
        }
        puts $report [format "%-16s %-8s %-6s %10s %10s %10s" $name $clock $check $block_slack $model_slack $difference]
    }
}
close $report

set summary [format "liberty %s: %d ports compared, largest difference %+.4f ns (%s), tolerance %.4f ns" \
    $corner [dict size $block] $largest $largest_at $tolerance]
if {$failures} {
    puts "VIEWS FAIL $summary, $failures failures"
    exit 1
}
puts "VIEWS PASS $summary"
