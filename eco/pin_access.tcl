# PIN ACCESS
# The routing session holds every old wire, so a pin of a new or changed cell that lies under
# held wires cannot be reached. A pin counts as open where a via on the track grid can land
# on it with no held Metal1 or Metal2 shape nearby.
set ::access_bucket 10000
set ::access_reach 360  ;# half a via's landing plus spacing, in database units

proc access_buckets {x1 y1 x2 y2} {
    set keys {}
    for {set i [expr {$x1 / $::access_bucket}]} {$i <= $x2 / $::access_bucket} {incr i} {
        for {set j [expr {$y1 / $::access_bucket}]} {$j <= $y2 / $::access_bucket} {incr j} {
            lappend keys $i,$j
        }
    }
    return $keys
}

# Metal1 and Metal2 shapes of the wired nets that are not to be routed again, with their net,
# filed by bucket, within the given boxes only.
proc held_shapes {boxes skip} {
    set wanted [dict create]
    foreach box $boxes {
        foreach key [access_buckets {*}$box] {
            dict set wanted $key {}
        }
    }
    set lower [list Metal1 Metal2]
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        set name [$net getName]
        if {$wire eq "NULL" || [dict exists $skip $name]} {
            continue
        }
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            if {[lindex $layers 0] ni $lower && [lindex $layers end] ni $lower} {
                continue
            }
            set entry [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            foreach key [access_buckets {*}[lrange $entry 1 end]] {
                if {[dict exists $wanted $key]} {
                    dict lappend wanted $key $entry
                }
            }
        }
    }
    return $wanted
}

# The held nets with a shape in the window.
proc window_nets {shapes x1 y1 x2 y2} {
    set nets {}
    foreach key [access_buckets $x1 $y1 $x2 $y2] {
        if {![dict exists $shapes $key]} {
            continue
        }
        foreach entry [dict get $shapes $key] {
            lassign $entry name left bottom right top
            if {$left < $x2 && $right > $x1 && $bottom < $y2 && $top > $y1 && $name ni $nets} {
                lappend nets $name
            }
        }
    }
    return $nets
}

# The signal pins of the given instances that no via can reach, each with the fewest held
# nets that would have to give way to open it; a clock net never does, and the list is
# empty where only a clock net could. Every crossing of a Metal2 and a Metal1 track over the
# pin, and its middle, is tried as the place of a via.
proc closed_pins {insts skip} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set reach $::access_reach
    set pins {}
    set boxes {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne "NULL"} {
                set box [$iterm getBBox]
                lappend pins $iterm
                lappend boxes [list [expr {[$box xMin] - 2 * $reach}] [expr {[$box yMin] - 2 * $reach}] \
                    [expr {[$box xMax] + 2 * $reach}] [expr {[$box yMax] + 2 * $reach}]]
            }
        }
    }
    if {![llength $pins]} {
        return {}
    }
    set shapes [held_shapes $boxes $skip]
    lassign [[$block findTrackGrid [$tech findLayer Metal2]] getGridPatternX 0] x_origin x_count x_step
    lassign [[$block findTrackGrid [$tech findLayer Metal1]] getGridPatternY 0] y_origin y_count y_step
    set closed {}
    foreach iterm $pins {
        set found 0
        set best {}
        foreach box [pin_boxes $iterm] {
            lassign $box left bottom right top
            set xs [list [expr {($left + $right) / 2}]]
            for {set x [track_after $x_origin $x_step $left]} {$x <= $right} {incr x $x_step} {
                lappend xs $x
            }
            set ys [list [expr {($bottom + $top) / 2}]]
            for {set y [track_after $y_origin $y_step $bottom]} {$y <= $top} {incr y $y_step} {
                lappend ys $y
            }
            foreach x $xs {
                foreach y $ys {
                    set nets [window_nets $shapes [expr {$x - $reach}] [expr {$y - $reach}] \
                        [expr {$x + $reach}] [expr {$y + $reach}]]
                    if {[llength [lmap name $nets { expr {[[$block findNet $name] getSigType] eq "CLOCK" ? 1 : [continue]} }]]} {
                        continue
                    }
                    if {!$found || [llength $nets] < [llength $best]} {
                        set found 1
                        set best $nets
                    }
                }
            }
        }
        if {!$found || [llength $best]} {
            lappend closed [list $iterm $best]
        }
    }
    return $closed
}

proc track_after {origin step at} {
    expr {$origin + int(ceil(double($at - $origin) / $step)) * $step}
}

# The Metal1 shapes of a pin in the layout's coordinates.
proc pin_boxes {iterm} {
    set transform [[$iterm getInst] getTransform]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] ne "Metal1"} {
                continue
            }
            set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
            $transform apply $rect
            lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $boxes
}

# LEGALIZING
# Only new and changed cells are legalized; every other cell is locked meanwhile. A cell set
# under or beside a clock wire adds to that wire's capacitance and moves the arrival of every
# register below, so the shapes of clock nets within ::clock_keepout_reach of a movable cell,
# where that is set, are placement blockages meanwhile, widened by ::clock_keepout_margin.
proc legalize {movable} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set blockages {}
    if {[info exists ::clock_keepout_reach] && [dict size $movable]} {
        set reach $::clock_keepout_reach
        set windows [dict create]
        dict for {name flag} $movable {
            set box [[$block findInst $name] getBBox]
            set window [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
            foreach key [access_buckets {*}$window] {
                dict lappend windows $key $window
            }
        }
        set shape_iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
                continue
            }
            $shape_iterator begin [$net getWire]
            while {[$shape_iterator next $shape]} {
                if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] < 2} {
                    continue
                }
                set margin $::clock_keepout_margin
                set box [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                    [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
                set near 0
                foreach key [access_buckets {*}$box] {
                    if {[dict exists $windows $key]} {
                        set near 1
                        break
                    }
                }
                if {$near} {
                    lappend blockages [odb::dbBlockage_create $block {*}$box]
                }
            }
        }
    }
    detailed_placement
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# A pin that lies under held wires is opened in one of two ways. A new cell moves: a
# placement blockage goes over it and the changed cells are legalized again, and the
# blockages are taken out afterwards. A resized cell stays, and the fewest held nets that
# cover its pin give way and are routed again; where only a clock net could, it moves too.
# From round ::eco_new_cells_stay_from on, where it is set, new cells stay as resized ones do,
# and so do the cells named in ::eco_fixed_cells in every round.
# Returns the nets that give way.
proc open_closed_pins {states_before nets_before} {
    set block [ord::get_db_block]
    set blockages {}
    set giving_way [dict create]
    for {set round 1} {1} {incr round} {
        set movable [changed_instances $states_before]
        set skip [dict merge [changed_nets $states_before $nets_before moved] $giving_way]
        set closed [closed_pins [lmap name [dict keys $movable] { $block findInst $name }] $skip]
        if {![llength $closed] || $round > 5} {
            break
        }
        set moved 0
        foreach entry $closed {
            lassign $entry iterm nets
            set inst [$iterm getInst]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            set relocated [expr {[info exists ::eco_relocated] && [dict exists $::eco_relocated [$inst getName]]}]
            set stays [expr {[dict exists $states_before [$inst getName]] \
                || ([info exists ::eco_new_cells_stay_from] && $round >= $::eco_new_cells_stay_from)
                || ([info exists ::eco_fixed_cells] && [dict exists $::eco_fixed_cells [$inst getName]])}]
            if {[llength $nets] && $stays && !$relocated} {
                foreach name $nets {
                    dict set giving_way $name 1
                }
                puts "ECO round $round: $pin lies under held wires of [join $nets {, }], which give way"
            } else {
                set box [$inst getBBox]
                lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                puts "ECO round $round: $pin lies under held wires and its cell moves"
                set moved 1
            }
        }
        if {$moved} {
            legalize $movable
        }
    }
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    if {[llength $closed]} {
        error "eco: [llength $closed] pins of new or changed cells still lie under held wires"
    }
    dict keys $giving_way
}
