# INSTANCE AND NET STATES
# Each instance's master, place and orientation, and each signal net's pins with the place of
# its ports, to find what an edit changed.
proc instance_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isFiller]} {
            dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $states
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins "[$bterm getName] [$box xMin] [$box yMin]"
    }
    lsort $pins
}

proc net_states {} {
    set states [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set states [$net getName] [list [net_pins $net] [expr {[$net getWire] ne "NULL"}]]
        }
    }
    return $states
}

proc changed_instances {states_before} {
    set touched [dict create]
    dict for {name state} [instance_states] {
        if {![dict exists $states_before $name] || [dict get $states_before $name] ne $state} {
            dict set touched $name 1
        }
    }
    return $touched
}

# The nets to route again, each with its reason: new, or the cause of the change (a pin
# added, taken off or moved, or its cell added, moved or resized). A clock net among them
# stops the ECO, since the tree is frozen, unless the ECO names it in ::eco_clock_nets.
proc changed_nets {states_before nets_before cause} {
    set block [ord::get_db_block]
    set touched [changed_instances $states_before]
    set changed [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $nets_before $name]} {
            set reason new
        } else {
            lassign [dict get $nets_before $name] pins had_wire
            set reason ""
            if {$pins ne [net_pins $net] || ($had_wire && [$net getWire] eq "NULL")} {
                set reason $cause
            } else {
                foreach iterm [$net getITerms] {
                    if {[dict exists $touched [[$iterm getInst] getName]]} {
                        set reason $cause
                        break
                    }
                }
            }
            if {$reason eq ""} {
                continue
            }
        }
        if {[$net getSigType] eq "CLOCK" && !([info exists ::eco_clock_nets] && [dict exists $::eco_clock_nets $name])} {
            error "eco: clock net $name would be routed again ($reason)"
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            dict set changed $name $reason
        }
    }
    return $changed
}

# One line a net: name, then reason.
proc write_net_record {path changed} {
    set file [open $path w]
    dict for {name reason} $changed {
        puts $file "$name $reason"
    }
    close $file
}

proc read_net_record {path} {
    set changed [dict create]
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(\S+) (.+)$} $line -> name reason]} {
            dict set changed $name $reason
        }
    }
    close $file
    return $changed
}
