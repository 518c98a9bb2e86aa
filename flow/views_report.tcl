source [file join [file dirname [info script]] report_stage.tcl]
source [file join [file dirname [info script]] views_port_slack.tcl]

# MODE CONSTRAINTS
# The mode's constraints as the routed block was timed, with the mean-arrival reference
# pins resolved.
write_sdc $::env(VIEW_MODE_SDC)

# PORT PATHS
# Ports are grouped by interface (the name up to its first underscore) and direction. The
# worst setup and hold path of each group is reported at both corners, and the slack of
# every port is listed.
set groups {}
set clock_ports [clock_ports]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction ni {input output}} {
        continue
    }
    regexp {^([^_\[]+)} $name -> interface
    dict lappend groups "$interface $direction" $name
}

foreach corner $corners {
    write_report ${stage}_${mode}_${corner}_ports.rpt {
        dict for {group names} $groups {
            set side [expr {[lindex $group 1] eq "input" ? "-from" : "-to"}]
            foreach delay {max min} {
                report_checks $side [get_ports $names] -path_delay $delay -corner $corner -format full_clock_expanded
            }
        }
    }
}

set table [open [file join $::env(REPORT_DIR) ${stage}_${mode}_port_slack.rpt] w]
puts $table [format "%-16s %-6s %12s %12s %12s %12s" port dir "setup slow" "hold slow" "setup fast" "hold fast"]
dict for {group names} $groups {
    set side [expr {[lindex $group 1] eq "input" ? "-from" : "-to"}]
    set worst {}
    foreach name [lsort -dictionary $names] {
        set row {}
        foreach corner $corners {
            foreach delay {max min} {
                set slack [worst_slack $side [get_ports $name] -path_delay $delay -corner $corner]
                lappend row $slack
                set key "$corner $delay"
                if {$slack ne "none" && (![dict exists $worst $key] || $slack < [dict get $worst $key])} {
                    dict set worst $key $slack
                }
            }
        }
        puts $table [format "%-16s %-6s %12s %12s %12s %12s" $name [lindex $group 1] {*}$row]
    }
    set figures {}
    foreach corner $corners {
        foreach delay {max min} check {setup hold} {
            set key "$corner $delay"
            lappend figures "$check $corner [expr {[dict exists $worst $key] ? [dict get $worst $key] : {none}}]"
        }
    }
    puts "VIEWS $mode ports $group ([llength $names]): [join $figures {, }]"
}
close $table
