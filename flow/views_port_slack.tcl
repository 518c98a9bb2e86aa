# PORT SLACK
# Each port is timed against its own clock with its external delay set to zero at that
# clock's edge, so that its slacks give its setup and hold times (inputs) or its clock to
# output delays (outputs) at the pin. The routed block and its timing model are measured
# this way under the same constraints.

proc clock_ports {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend names [get_full_name $source]
        }
    }
    return $names
}

# The clock of each timed port under the loaded constraints, as {port direction clock}.
# Clock sources, the ports in skip and ports with no timed path are left out.
proc timed_ports {{skip {}}} {
    set left_out [concat $skip [clock_ports]]
    set found {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $left_out} {
            continue
        }
        set direction [get_property $port direction]
        if {$direction eq "input"} {
            set path [lindex [find_timing_paths -from $port -path_delay min_max] 0]
            set end startpoint_clock
        } else {
            set path [lindex [find_timing_paths -to $port -path_delay min_max] 0]
            set end endpoint_clock
        }
        if {$path eq ""} {
            continue
        }
        lappend found [list $name $direction [get_property [get_property $path $end] name]]
    }
    return $found
}

proc write_zero_port_delays {ports file_name} {
    set file [open $file_name w]
    foreach entry $ports {
        lassign $entry name direction clock
        set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
        puts $file "$command 0.0 -clock \[get_clocks $clock\] \[get_ports {$name}\]"
    }
    close $file
}

proc read_zero_port_delays {file_name} {
    set ports {}
    set file [open $file_name]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^set_(input|output)_delay 0.0 -clock \[get_clocks (\S+)\] \[get_ports \{(.+)\}\]$} $line -> direction clock name]} {
            lappend ports [list $name $direction $clock]
        }
    }
    close $file
    return $ports
}

proc worst_slack {args} {
    set path [lindex [find_timing_paths {*}$args -sort_by_slack] 0]
    if {$path eq ""} {
        return none
    }
    format %.4f [get_property $path slack]
}

# One line for each port: name, direction, clock, setup slack and hold slack in ns.
proc write_port_slacks {ports file_name} {
    set file [open $file_name w]
    foreach entry $ports {
        lassign $entry name direction clock
        if {$direction eq "input"} {
            set range [list -from [get_ports $name] -to [get_clocks $clock]]
        } else {
            set range [list -from [get_clocks $clock] -to [get_ports $name]]
        }
        puts $file [list $name $direction $clock [worst_slack {*}$range -path_delay max] [worst_slack {*}$range -path_delay min]]
    }
    close $file
}
