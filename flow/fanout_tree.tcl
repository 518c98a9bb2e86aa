# Reset and scan enable nets reach thousands of flop pins. Left to the design repair, they grow
# into long chains of buffers along one Steiner tree (25 in a row on the clusterer's reset), so
# they get balanced trees here: the pins are cut into groups of eight by location, each group
# gets a buffer at its centre, and the buffers are grouped in the same way up to the driver.
set block [ord::get_db_block]
set tree_master [[ord::get_db] findMaster $::env(FANOUT_TREE_BUFFER)]
set leaf_master [[ord::get_db] findMaster $::env(FANOUT_LEAF_BUFFER)]
set tree_fanout 8

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cut a list of {iterm x y} into groups of at most tree_fanout, halving across the longer side.
proc split_pins {pins} {
    global tree_fanout
    if {[llength $pins] <= $tree_fanout} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $pins]
    # Groups stay full: the first half takes a multiple of tree_fanout pins.
    set groups [expr {([llength $pins] + $tree_fanout - 1) / $tree_fanout}]
    set half [expr {($groups / 2) * $tree_fanout}]
    concat [split_pins [lrange $sorted 0 [expr {$half - 1}]]] [split_pins [lrange $sorted $half end]]
}

proc build_fanout_tree {net} {
    global block tree_master leaf_master tree_fanout
    set driver ""
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend pins [list $iterm {*}[pin_location $iterm]]
        }
    }
    set level 0
    set buffers 0
    set center_x [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / double([llength $pins]))}]
    set center_y [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 2}]] / double([llength $pins]))}]
    set base [regsub -all {[^A-Za-z0-9]+} [$net getName] _]

    # Scan enable is timed at the shift period alone, so its leaves can be small. Reset
    # leaves keep the strong buffer, since recovery is timed at the core clock.
    set leaf $tree_master
    if {[[[lindex $pins 0 0] getMTerm] getName] eq "SCE"} {
        set leaf $leaf_master
    }

    # A constant net gets a tie cell for each group instead, since a tie cell driving buffers
    # across the die left their inputs at 2.67 ns of slew.
    set tie [$driver getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        set port [[$driver getMTerm] getName]
        set group_number 0
        foreach group [split_pins $pins] {
            set name "tie_${base}_${group_number}"
            set cell [odb::dbInst_create $block [$tie getMaster] $name]
            set xs [lmap pin $group {lindex $pin 1}]
            set ys [lmap pin $group {lindex $pin 2}]
            $cell setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
            $cell setPlacementStatus PLACED
            set branch [odb::dbNet_create $block "${name}_net"]
            foreach pin $group {
                set iterm [lindex $pin 0]
                $iterm disconnect
                $iterm connect $branch
            }
            [$cell findITerm $port] connect $branch
            incr group_number
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        puts [format "PLACE constant net %s: %d tie cells" $base $group_number]
        return
    }

    while {[llength $pins] > $tree_fanout} {
        set next {}
        set group_number 0
        foreach group [split_pins $pins] {
            set name "tree_${base}_${level}_${group_number}"
            set buffer [odb::dbInst_create $block [expr {$level == 0 ? $leaf : $tree_master}] $name]
            set xs [lmap pin $group {lindex $pin 1}]
            set ys [lmap pin $group {lindex $pin 2}]
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
            set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set branch [odb::dbNet_create $block "${name}_net"]
            foreach pin $group {
                set iterm [lindex $pin 0]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm X] connect $branch
            [$buffer findITerm A] connect $net
            lappend next [list [$buffer findITerm A] $x $y]
            incr group_number
            incr buffers
        }
        set pins $next
        incr level
    }
    puts [format "PLACE fanout tree %s: %d buffers in %d levels" [$net getName] $buffers $level]
    if {$leaf eq $tree_master} {
        lappend ::reset_tree_drivers [list [$driver getInst] $center_x $center_y]
    }
}

# NETS
# A net gets a tree when it reaches at least 64 reset or scan enable pins. The constant net
# that holds the resets of flops without one is cut up too, for the fanout limit.
set tree_nets {}
set ::reset_tree_drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set wide 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {RESET_B SCE}} {
            incr wide
        }
    }
    if {$wide >= 64} {
        lappend tree_nets $net
    }
}
foreach net $tree_nets {
    build_fanout_tree $net
}
