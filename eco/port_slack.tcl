# PORT SLACK
# Worst setup and hold slack of each port group at each corner, with the count of late
# paths, one line each.
proc port_groups {} {
    list \
        "cand_* out" [get_ports -quiet -filter "direction == output" cand_*] to \
        "cand_* in" [get_ports -quiet -filter "direction == input" cand_*] from \
        "dd_* in" [get_ports -quiet -filter "direction == input" dd_*] from \
        "dd_* out" [get_ports -quiet -filter "direction == output" dd_*] to
}

proc port_slack_lines {label {corners {slow fast}}} {
    set lines {}
    foreach {group ports direction} [port_groups] {
        if {![llength $ports]} {
            error "no port in the group $group"
        }
        foreach corner $corners {
            foreach side {max min} {
                set paths [find_timing_paths -$direction $ports -path_delay $side -corner $corner \
                    -group_path_count 100000 -endpoint_path_count 1]
                set worst ""
                set late 0
                set total 0.0
                foreach path $paths {
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                    if {$slack < 0} {
                        incr late
                        set total [expr {$total + $slack}]
                    }
                }
                if {$worst eq ""} {
                    error "no timed path $direction the group $group at the $corner corner"
                }
                set check [expr {$side eq "max" ? "setup" : "hold"}]
                lappend lines [format "%s %-10s %-5s %-5s worst %+.3f ns, %d of %d paths late, TNS %.3f ns" \
                    $label $group $corner $check $worst $late [llength $paths] $total]
            }
        }
    }
    return $lines
}

# EXTRACTED PARASITICS
# The slow corner takes the extracted capacitance at 112% and the fast corner at 88%, for
# maximum and minimum RC, as the stage reports do.
proc read_extracted {spef} {
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled [file join $::env(REPORT_DIR) extracted_[pid]_$corner.spef]
        exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $scaled
        read_spef -corner $corner $scaled
        file delete $scaled
    }
}
