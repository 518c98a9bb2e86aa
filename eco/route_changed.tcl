source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] net_record.tcl]
source [file join [file dirname [info script]] pin_access.tcl]

# The router moves wires of nets that it was not asked to route, clock trunks among them,
# and marks such as FIXED or dont_touch do not stop it. This session holds them as special
# wires instead, which it never touches. It reads the DEF, since the same from the database
# crashes.
read_def $::env(ECO_PATCHED_DEF)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source [file join [file dirname [info script]] .. flow layers.tcl]
set block [ord::get_db_block]
set start [clock seconds]

# The nets of the round's list are routed, from what is left of their wires. Every other net
# is held, those that an earlier round routed too.
set routed [read_net_record $::env(ECO_ROUTE_LIST)]
foreach name [dict keys $routed] {
    if {[$block findNet $name] eq "NULL"} {
        error "eco: net $name of the list is not in the patched layout"
    }
}
if {![dict size $routed]} {
    error "eco: the list names no net to route"
}

# HELD NETS
# Every other net becomes special, and its wires special wires of the same shapes.
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held {}
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shape_iterator begin $wire
        while {[$shape_iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held $net
}
puts "ECO [llength $held] nets held with $shapes shapes, [dict size $routed] nets to route"

# BRANCHES
# A clock net that gains a load keeps its wires, which are held in the same way, and only a
# branch from its driver to the new load is routed: its other pins leave the net in this
# session, and the splice puts the branch beside the start's wires. ECO_BRANCHES names each
# such net with the driver and the new load, where the ECO has any.
set branch_nets {}
set branch_shapes [dict create]
if {[info exists ::env(ECO_BRANCHES)] && [file exists $::env(ECO_BRANCHES)]} {
    set file [open $::env(ECO_BRANCHES)]
    foreach line [split [string trim [read $file]] "\n"] {
        if {$line eq ""} {
            continue
        }
        set keep [lassign $line name]
        if {![dict exists $routed $name]} {
            continue
        }
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set special [odb::dbSWire_create $net ROUTED]
            $shape_iterator begin $wire
            while {[$shape_iterator next $shape]} {
                dict lappend branch_shapes $name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set box [$via getBBox]
                    odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                        [expr {[$shape yMin] - [$box yMin]}] NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
            }
            odb::dbWire_destroy $wire
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getName] ni $keep} {
                $iterm disconnect
            }
        }
        if {[llength [$net getITerms]] != 2} {
            error "eco: branch net $name keeps [llength [$net getITerms]] pins, not its driver and one new load"
        }
        lappend branch_nets $net
    }
    close $file
}
puts "ECO [llength $branch_nets] clock nets routed as branches"

# CLOCK CLEARANCE
# New wires keep ECO_CLOCK_CLEARANCE tracks clear on each side of every clock wire, on its
# own layer, because a new neighbour loads the clock net and moves register clock arrival.
# The clearance stops short of the pins of the routed nets, so that it shuts none of them in.
set pin_windows [dict create]
set reach [expr {round($::env(ECO_PIN_REACH) * [$block getDbUnitsPerMicron])}]
foreach name [dict keys $routed] {
    set net [$block findNet $name]
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        set window [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        foreach key [access_buckets {*}$window] {
            dict lappend pin_windows $key $window
        }
    }
}

# Pieces of a box along its long side that lie clear of every pin window.
proc clear_pieces {x1 y1 x2 y2 windows} {
    set along_x [expr {$x2 - $x1 >= $y2 - $y1}]
    set pieces [list [expr {$along_x ? [list $x1 $x2] : [list $y1 $y2]}]]
    foreach key [access_buckets $x1 $y1 $x2 $y2] {
        if {![dict exists $windows $key]} {
            continue
        }
        foreach window [dict get $windows $key] {
            lassign $window left bottom right top
            if {$left >= $x2 || $right <= $x1 || $bottom >= $y2 || $top <= $y1} {
                continue
            }
            lassign [expr {$along_x ? [list $left $right] : [list $bottom $top]}] low high
            set kept {}
            foreach piece $pieces {
                lassign $piece start end
                if {$low > $start} {
                    lappend kept [list $start [expr {min($end, $low)}]]
                }
                if {$high < $end} {
                    lappend kept [list [expr {max($start, $high)}] $end]
                }
            }
            set pieces $kept
        }
    }
    lmap piece $pieces {
        lassign $piece start end
        if {$end <= $start} {
            continue
        }
        expr {$along_x ? [list $start $y1 $end $y2] : [list $x1 $start $x2 $end]}
    }
}

# With ECO_CLOCK_STACK_CLEARANCE above 0, new wires also keep that many tracks off each clock
# wire on the layers two above and two below it, which run in its direction, so that no new
# wire runs along a clock wire over or under it.
set clearance $::env(ECO_CLOCK_CLEARANCE)
set stack_clearance [expr {[info exists ::env(ECO_CLOCK_STACK_CLEARANCE)] ? $::env(ECO_CLOCK_STACK_CLEARANCE) : 0}]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer Metal5] getRoutingLevel]
set blockages 0
foreach net $held {
    if {[$net getSigType] ne "CLOCK" || $clearance <= 0} {
        continue
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            set level [$layer getRoutingLevel]
            if {$level < 2} {
                continue
            }
            set keepouts [list $layer $clearance]
            if {$stack_clearance > 0} {
                foreach other [list [expr {$level - 2}] [expr {$level + 2}]] {
                    if {$other >= 2 && $other <= $top_level} {
                        lappend keepouts [$tech findRoutingLayer $other] $stack_clearance
                    }
                }
            }
            foreach {keepout_layer tracks} $keepouts {
                set margin [expr {round($tracks * [$keepout_layer getPitch])}]
                foreach piece [clear_pieces [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] $pin_windows] {
                    odb::dbObstruction_create $block $keepout_layer {*}$piece
                    incr blockages
                }
            }
        }
    }
}
puts "ECO $blockages clock clearance blockages of $clearance tracks, $stack_clearance on the layers two off"

# SPACING OF LONG WIRES
# Routed nets whose pins span more than ECO_SPACED_LENGTH microns keep ECO_NET_SPACING from
# every other wire, to load their neighbours less; short nets keep the default rule, which
# gives them shorter ways among the held wires. The rule holds in this session only, since
# the splice writes the nets with the default one.
set spaced 0
if {$::env(ECO_NET_SPACING) ne ""} {
    create_ndr -name eco_spacing -spacing $::env(ECO_NET_SPACING)
    set length [expr {$::env(ECO_SPACED_LENGTH) * [$block getDbUnitsPerMicron]}]
    foreach name [dict keys $routed] {
        set box [[$block findNet $name] getTermBBox]
        if {[$box dx] + [$box dy] > $length} {
            assign_ndr -ndr eco_spacing -net $name
            incr spaced
        }
    }
}
puts "ECO $spaced long nets spaced by $::env(ECO_NET_SPACING)"

# ROUTE
# Violations between held wires and the clearance blockages do not count; the blockages
# leave with this session. Nor do those of a branch net's held wires alone, at the pins that
# left it for this session. The router may stop before it has parted the routed nets, since
# it counts those violations too, and a further call goes on from its wires.
proc on_held_branch {name box} {
    if {![dict exists $::branch_shapes $name]} {
        return 0
    }
    lassign $box x1 y1 x2 y2
    foreach shape [dict get $::branch_shapes $name] {
        lassign $shape left bottom right top
        if {$x1 <= $right && $x2 >= $left && $y1 <= $top && $y2 >= $bottom} {
            return 1
        }
    }
    return 0
}

proc routed_violations {path routed} {
    set file [open $path]
    set violations 0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach {all sources x1 y1 x2 y2} [regexp -all -inline -line \
            {^\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [read $file]] {
        set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
        set counted 0
        foreach source $sources {
            if {[regexp {^net:(.*)$} $source -> name] && [dict exists $routed $name] && ![on_held_branch $name $box]} {
                set counted 1
            }
        }
        incr violations $counted
    }
    close $file
    return $violations
}

global_route -allow_congestion -congestion_report_file [file join $::env(REPORT_DIR) 7_eco_congestion.rpt]
set drc_report [file join $::env(REPORT_DIR) 7_eco_route_drc.rpt]
for {set call 1} {$call <= 8} {incr call} {
    detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -bridge_antennas -verbose 1 -output_drc $drc_report
    set violations [routed_violations $drc_report $routed]
    puts "ECO route call $call leaves $violations violations on the routed nets"
    if {!$violations} {
        break
    }
}
if {$violations} {
    error "eco: the route leaves $violations violations on the routed nets"
}

set unrouted {}
dict for {name reason} $routed {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "eco: [llength $unrouted] nets were not routed, such as [lindex $unrouted 0]"
}

# The held wires are dropped before the DEF is written, since the patched DEF keeps them in
# their own form, and special wires cannot carry the router's odd-sized patches.
foreach net [concat $held $branch_nets] {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
}
write_def $::env(ECO_ROUTES_DEF)
puts [format "ECO %d nets routed in %.1f min" [dict size $routed] [expr {([clock seconds] - $start) / 60.0}]]
